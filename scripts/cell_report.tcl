source flow/config.tcl
source flow/load.tcl
source flow/spare_report.tcl
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

# instances by kind; logic cells are the ones that the function's estimate counts
set counts [dict create macros 0 logic 0 buffers 0 clock 0 ties 0 diodes 0 physical 0 spares 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
    } elseif {[string match spare_* $name]} {
        dict incr counts spares
    } elseif {[regexp {^sg13g2_(fill|decap)} $master]} {
        dict incr counts physical
    } elseif {[string match sg13g2_antennanp $master]} {
        dict incr counts diodes
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[string match clk* $name] || [string match sg13g2_slgcp* $master]} {
        dict incr counts clock
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}
set channel [open $::env(REPORT) w]
puts $channel "database $::env(ROUTE_ODB)"
puts $channel [format "logic cells %d (%.0f%% of the %d estimate), inverters and gates that repair added among them" \
    [dict get $counts logic] [expr {100.0 * [dict get $counts logic] / $cell_estimate}] $cell_estimate]
foreach {kind label} {buffers "buffers and delay cells" clock "clock tree cells and clock gates" ties "tie cells" \
        diodes "antenna diodes" spares "spare cells" macros "macros" physical "fill and decap cells"} {
    puts $channel [format "%s %d" $label [dict get $counts $kind]]
}
close $channel
report_spares $::env(REPORT).spares
exec cat $::env(REPORT).spares >> $::env(REPORT)
file delete $::env(REPORT).spares
puts [exec cat $::env(REPORT)]
