create_clock -name clk_acq -period 40.0 [get_ports clk_acq]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]

# shift mode
# the tester holds test_mode and scan_en high for the whole shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] saintes_acq_shared.sdc]

source /opt/signoff/sdc.tcl

# Every port gets half of the 40 ns shift cycle outside the block (see doc/physical.rst, Shift-mode budgets).

# west ports on clk_acq
set outside [at_mean_arrival clk_acq]
set west_inputs [get_ports {adc_data* adc_valid sweep_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set west_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 20.0 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 20.0 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# east ports and pass-through bus on clk_fab
set outside [at_mean_arrival clk_fab]
set east_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* drain_ready pt_in* scan_in[6] scan_in[7]}]
set east_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp drain_data* drain_kind drain_valid irq pt_out* scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 20.0 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 20.0 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
