source flow/load.tcl
source flow/report.tcl
load_stage 5_2_scan_stitch
set_dont_use $place_dont_use
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 200
remove_buffer_chains

# The second placement pass fixes the fences' members but places other cells inside the fences too,
# and repair buffers join no group. Every cell inside a fence joins it, so that legalization does not
# push it hundreds of microns out of it.
set block [ord::get_db_block]
set fences {}
foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
        lassign $fence group x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
puts "cells joined to fences: $joined"
detailed_placement -max_displacement {500 100}
optimize_mirroring

# repair again on the legal placement, and legalize what it changed
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 200
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 20 -skip_buffering
detailed_placement -max_displacement {500 100}
check_placement -verbose

report_stage 5_3_detail_place
require_constrained 5_3_detail_place
save_stage 5_3_detail_place
