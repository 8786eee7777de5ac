source flow/corners.tcl
source flow/load.tcl
source flow/report.tcl
source flow/legalize.tcl
source flow/macro_pins.tcl
set ::clock_tree_built 1
load_stage 6_cts
set_dont_use $place_dont_use
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}

# buffers at the macros' pin edges (see flow/macro_pins.tcl): an input whose driver stands beyond
# 250 um, and an output with a load beyond 150 um
buffer_macro_pins 250 150 sg13g2_buf_2 sg13g2_buf_4
join_fences
detailed_placement -max_displacement {500 100}

# global route
# Metal1 carries the rails and pin access only. Metal2 is held back most, since crowding it slows
# detailed routing most. Clock nets keep to Metal4 and Metal5, the layers that the tree was built and
# balanced for: on Metal2 to Metal5 the registers' clock arrivals spread over 1.2 ns after routing (run r09).
# Metal5 keeps 90% of its tracks: at 85% run r22 ended with an overflow of 39 on Metal5, all in the
# middle gap between the bank stacks (capacity 22, usage 23), where the leaf and macro clock nets cross.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The most critical fifth of the nets get the upper layers first, with their resistance weighed: on
# run r11's tree that took the slow-corner slack on global routes from -1.763 to -0.880 ns (clk_acq).
global_route -critical_nets_percentage 20 -resistance_aware -congestion_iterations 50 \
    -congestion_report_file $report_dir/7_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 7_1_global_route

# repair on the global routes
# Hold cells and long nets to the macros broke the slew limits after routing in run r08, so slew and
# capacitance are repaired here with the routes' own lengths, then setup, then hold. Setup repair works
# on the worst paths only and without buffering: over all 2,162 failing endpoints its first pass had not
# ended after 10 minutes, and its buffer chains cannot be removed under incremental global routing
# (GRT-0703). A hold margin of 0.05 ns left 84 endpoints failing at the fast corner after detailed
# routing (run r09), so the margin is 0.1 ns. Buffer removal is left out, since it would take the
# buffers at the macro pins away again.
repair_design_rules -slew_margin 5 -cap_margin 5
global_route -start_incremental
join_fences
detailed_placement -max_displacement {500 100}
global_route -end_incremental -congestion_report_file $report_dir/7_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 20 -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
global_route -start_incremental
join_fences
detailed_placement -max_displacement {500 100}
global_route -end_incremental -congestion_report_file $report_dir/7_1_congestion_timing.rpt
estimate_parasitics -global_routing
report_corners 7_1_repaired

# antennas
# The macros' LEF gives their inputs' gate area, so repair covers the nets into them too.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement
save_stage 7_1_global_route
