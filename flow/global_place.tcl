source flow/load.tcl
source flow/report.tcl
load_stage 4_pdn
set block [ord::get_db_block]
set_dont_use $place_dont_use

set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal $min_route_layer-$max_route_layer
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The global placer counts every blockage against every region and then diverges, so the fences are
# lifted while it runs and the halos and corridor mouths keep their blockages. Their members are then
# mapped into them, keeping their arrangement, and detailed placement legalizes them inside.
set fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    dict set fences [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

dict for {name fence} $fences {
    lassign $fence region_x0 region_y0 region_x1 region_y1 members
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set spread_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set spread_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set usable_x [expr {$region_x1 - $region_x0 - [dbu 10]}]
    set usable_y [expr {$region_y1 - $region_y0 - [dbu 4]}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$region_x0 + int(double($x - $x0) / $spread_x * $usable_x)}] \
            [expr {$region_y0 + int(double($y - $y0) / $spread_y * $usable_y)}]
    }
    make_fence $name $region_x0 $region_y0 $region_x1 $region_y1 $members
}

# buffering for slew, capacitance and fanout
estimate_parasitics -placement
repair_design_rules

report_stage 5_1_global_place
# scan inputs stay open until the chains are stitched
require_constrained 5_1_global_place */SCD
save_stage 5_1_global_place
