source flow/corners.tcl
source flow/load.tcl
source flow/report.tcl
source flow/legalize.tcl
set ::clock_tree_built 1
load_stage 7_2_detail_route
set_dont_use $place_dont_use
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}
set block [ord::get_db_block]

# extracted parasitics
# The same rules and via resistances as the sign-off extraction, so that repair sees the same delays.
# One extraction serves both corners.
foreach {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 extracted
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::build_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}
read_extracted 7_2_detail_route
report_corners 7_3_extracted

# cells and connections before repair
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# repair on extracted parasitics
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 100 -skip_buffering
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 50 -skip_buffering

# Unchanged cells are locked while the new and resized ones are legalized, so that only those
# move and the router redoes only their nets.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
join_fences
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets to route again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
# pin swaps change connections without moving a cell
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set changed_cells [expr {[llength [$block getInsts]] - [llength $locked]}]
puts "cells added, resized or moved: $changed_cells; nets to route again: [dict size $touched]"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/7_3_congestion.rpt
release_edge_routes

# detailed route of the changed nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $report_dir/7_3_route_drc.rpt -verbose 1

# antennas on the detailed routes
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $report_dir/7_3_antennas_$round.rpt]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    release_edge_routes
    detailed_route -output_drc $report_dir/7_3_route_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/7_3_antennas.rpt
check_placement

read_extracted 7_route
report_corners 7_route
save_stage 7_route
write_def $build_dir/7_route.def
write_verilog $build_dir/7_route.v
