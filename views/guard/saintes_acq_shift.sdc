create_clock -name clk_acq -period 40.0 [get_ports clk_acq]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]

# shift mode
# the tester holds test_mode and scan_en high for the whole shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# crossings between clk_acq and clk_fab
# The clocks are asynchronous, so every crossing is bounded instead of timed.
# The bound stays below the faster period so that a Gray pointer changes one bit at a time at the receiver.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_fab]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_acq]
# hold has no meaning between unrelated clocks; the synchronizers take the metastability
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_acq]

# resets
# rst_acq_n and rst_fab_n clear their own domain's kept registers asynchronously and are released
# through synchronizers. The logic that either pin clears samples both pins in synchronizers of its own
# domain, assertion included. The bound keeps the port-to-synchronizer wire shorter than one clk_acq period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_acq_n rst_fab_n}]
# every edge of the pins that reaches logic through a clock is resynchronized, so a hold check from the
# port has nothing to protect
set_false_path -hold -from [get_ports {rst_acq_n rst_fab_n}]

# Every port gets half of the 40 ns shift cycle outside the block (see doc/physical.rst, Shift-mode budgets).

# west ports on clk_acq
# clk_acq budgets count from u_resampler.g_lane[3].u_lane.previous_sum[17]_reg/CLK, the register nearest the mean arrival of clk_acq over every corner
set_input_delay -clock clk_acq -reference_pin [get_pins {u_resampler.g_lane[3].u_lane.previous_sum[17]_reg/CLK}] -max 20.0 [get_ports {adc_data* adc_valid sweep_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay -clock clk_acq -reference_pin [get_pins {u_resampler.g_lane[3].u_lane.previous_sum[17]_reg/CLK}] -min 0.0 [get_ports {adc_data* adc_valid sweep_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay -clock clk_acq -reference_pin [get_pins {u_resampler.g_lane[3].u_lane.previous_sum[17]_reg/CLK}] -max 20.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay -clock clk_acq -reference_pin [get_pins {u_resampler.g_lane[3].u_lane.previous_sum[17]_reg/CLK}] -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# east ports and pass-through bus on clk_fab
# clk_fab budgets count from u_tables.held_q[19]_reg/CLK, the register nearest the mean arrival of clk_fab over every corner
set_input_delay -clock clk_fab -reference_pin [get_pins {u_tables.held_q[19]_reg/CLK}] -max 20.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* drain_ready pt_in* scan_in[6] scan_in[7]}]
set_input_delay -clock clk_fab -reference_pin [get_pins {u_tables.held_q[19]_reg/CLK}] -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* drain_ready pt_in* scan_in[6] scan_in[7]}]
set_output_delay -clock clk_fab -reference_pin [get_pins {u_tables.held_q[19]_reg/CLK}] -max 20.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp drain_data* drain_kind drain_valid irq pt_out* scan_out[6] scan_out[7]}]
set_output_delay -clock clk_fab -reference_pin [get_pins {u_tables.held_q[19]_reg/CLK}] -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp drain_data* drain_kind drain_valid irq pt_out* scan_out[6] scan_out[7]}]
