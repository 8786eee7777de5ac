create_clock -name clk_acq -period 8.695 [get_ports clk_acq]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]

# functional mode
# scan and the test overrides of clock gates, reset bypass and macro enables are off in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] saintes_acq_shared.sdc]

source /opt/signoff/sdc.tcl

# west ports on clk_acq
set outside [at_mean_arrival clk_acq]
set_input_delay {*}$outside -max 3.5 [get_ports {adc_data* adc_valid sweep_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_data* adc_valid sweep_start}]
# scan ports idle in this mode and carry the budgets of their side
set_input_delay {*}$outside -max 3.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$outside -max 4.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# east ports on clk_fab
set outside [at_mean_arrival clk_fab]
set east_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* drain_ready}]
set east_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp drain_data* drain_kind drain_valid irq}]
set_input_delay {*}$outside -max 4.0 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 4.5 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 4.5 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6] scan_out[7]}]

# pass-through bus on clk_fab
set_input_delay {*}$outside -max 5.0 [get_ports pt_in*]
set_input_delay {*}$outside -min 0.0 [get_ports pt_in*]
set_output_delay {*}$outside -max 5.0 [get_ports pt_out*]
set_output_delay {*}$outside -min 0.0 [get_ports pt_out*]
