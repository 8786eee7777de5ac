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
