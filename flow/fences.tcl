# A cell that lies partly across a fence's edge fails the region check. The router's antenna diodes
# can land so (run r27's ANTENNA_335), and a locked cell is never moved, so such a cell stays free in
# the legalization after a repair.
proc straddles_fence {inst} {
    set box [$inst getBBox]
    foreach group [[ord::get_db_block] getGroups] {
        set fence [lindex [[$group getRegion] getBoundaries] 0]
        if {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax] ||
            [$box yMax] <= [$fence yMin] || [$box yMin] >= [$fence yMax]} continue
        if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
            [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
            return 1
        }
    }
    return 0
}
