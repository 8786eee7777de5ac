# The router cannot read back its own jogs onto off-grid macro and port pins (DRT-1010, run r09
# record), so the routes of those nets are removed before any later detailed_route and made again.
proc release_edge_routes {} {
    set released 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set edge [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set edge 1
                break
            }
        }
        if {$edge} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    puts "routes released at macro and port pins: $released"
}

# The second placement pass fixes the fences' members but places other cells inside the fences too,
# and repair and clock buffers join no group. Every cell inside a fence joins it before each
# legalization, so that legalization does not push it hundreds of microns out of it.
proc join_fences {} {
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
}

# The tree builder can place a cell outside the core. Under a macro's halo such a cell is further
# from a free row than legalization reaches: run r25's tree put five leaf buffers and a dummy load
# 3.7 um below the core, under the line table's blockage, 120 um from the first free row above.
# Each cell outside the core is moved into it and, if it then lies in a hard blockage, to that
# blockage's nearest edge inside the core.
proc pull_into_core {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard [$blockage getBBox]
        }
    }
    set pulled 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x_min [$core xMin]
        set y_min [$core yMin]
        set x_max [expr {[$core xMax] - $width}]
        set y_max [expr {[$core yMax] - $height}]
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} continue
        set new_x [expr {min(max($x, $x_min), $x_max)}]
        set new_y [expr {min(max($y, $y_min), $y_max)}]
        foreach box $hard {
            if {$new_x + $width <= [$box xMin] || $new_x >= [$box xMax]
                || $new_y + $height <= [$box yMin] || $new_y >= [$box yMax]} continue
            set exits {}
            if {[$box yMax] <= $y_max} { lappend exits [list [expr {[$box yMax] - $new_y}] $new_x [$box yMax]] }
            if {[$box yMin] - $height >= $y_min} { lappend exits [list [expr {$new_y + $height - [$box yMin]}] $new_x [expr {[$box yMin] - $height}]] }
            if {[$box xMax] <= $x_max} { lappend exits [list [expr {[$box xMax] - $new_x}] [$box xMax] $new_y] }
            if {[$box xMin] - $width >= $x_min} { lappend exits [list [expr {$new_x + $width - [$box xMin]}] [expr {[$box xMin] - $width}] $new_y] }
            if {[llength $exits]} {
                lassign [lindex [lsort -integer -index 0 $exits] 0] distance new_x new_y
            }
        }
        $inst setLocation $new_x $new_y
        puts [format "pulled into the core: %s from (%.2f, %.2f) to (%.2f, %.2f) um" [$inst getName] \
            [microns $x] [microns $y] [microns $new_x] [microns $new_y]]
        incr pulled
    }
    puts "cells pulled into the core: $pulled"
}
