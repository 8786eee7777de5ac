if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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
