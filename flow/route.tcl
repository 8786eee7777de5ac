source flow/corners.tcl
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 6_cts
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}

# global route
# Metal1 carries the rails and pin access only. Metal2 is held back most, since crowding it slows
# detailed routing most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 7_global_route

# antennas
# The macros' LEF gives their inputs' gate area, so repair covers the nets into them too.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement

# fill
# plain fill only: the kit's decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# detailed route
detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/7_route_antennas.rpt

save_stage 7_route
write_def $build_dir/7_route.def
estimate_parasitics -global_routing
report_corners 7_route
