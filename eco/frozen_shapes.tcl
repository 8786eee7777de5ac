read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

# broken copy: the first macro moved by one site and the first Metal5 strap removed
if {$::env(BREAK) ne ""} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
            $inst setPlacementStatus FIRM
            puts "moved [$inst getName] by one site"
            break
        }
    }
    set cut 0
    foreach net [$block getNets] {
        if {$cut || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
                    puts "removed a Metal5 strap of [$net getName] at [$box xMin] [$box yMin]"
                    odb::dbSBox_destroy $box
                    set cut 1
                    break
                }
            }
            if {$cut} break
        }
    }
}

set lines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend lines "macro [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
            lappend lines "strap [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        }
    }
}
set channel [open $::env(LIST) w]
puts $channel [join [lsort $lines] \n]
close $channel
