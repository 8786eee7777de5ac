source flow/corners.tcl
source flow/load.tcl
source flow/report.tcl
source flow/legalize.tcl
set ::clock_tree_built 1
load_stage 7_1_global_route

# fill
# plain fill only: the kit's decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# detailed route
detailed_route -output_drc $report_dir/7_2_route_drc.rpt -verbose 1

# antennas on the detailed routes
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $report_dir/7_2_antennas_$round.rpt]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    release_edge_routes
    detailed_route -output_drc $report_dir/7_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/7_2_antennas.rpt
save_stage 7_2_detail_route
