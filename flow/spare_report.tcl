# spare cells by kind, their area and the utilization that they add, and the spares near the registers
# that late register-file changes end on
proc report_spares {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set macro_area 0.0
    set cells {}
    set spares {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        } elseif {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            lappend cells $inst
        }
    }
    set kinds {}
    foreach inst $spares {
        dict lappend kinds [[$inst getMaster] getName] $inst
    }
    set clusters [lsort -unique [lmap inst $spares {regsub {^(spare_\d+)_.*} [$inst getName] {\1}}]]

    set targets {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^u_regs\.(hrdata_q\[\d+\]|irq_q)_reg$} $name]} {
            lappend targets $inst
        }
    }
    set reach [dbu 150]

    set channel [open $file w]
    puts $channel "clusters [llength $clusters], spare cells [llength $spares]"
    puts $channel [format "%-22s %6s %10s %8s" kind cells "area um2" "<=150um"]
    set spare_area 0.0
    foreach master [lsort [dict keys $kinds]] {
        set insts [dict get $kinds $master]
        set area [cell_area $insts]
        set spare_area [expr {$spare_area + $area}]
        set near 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            foreach target $targets {
                lassign [$target getLocation] tx ty
                if {hypot($x - $tx, $y - $ty) <= $reach} {
                    incr near
                    break
                }
            }
        }
        puts $channel [format "%-22s %6d %10.1f %8d" $master [llength $insts] $area $near]
    }
    set logic_area [cell_area $cells]
    puts $channel [format "spare area %.0f um2, %.2f%% of the other standard cells' %.0f um2" \
        $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
    puts $channel [format "utilization without spares %.2f%%, with spares %.2f%%" \
        [expr {100 * ($logic_area + $macro_area) / $core_area}] \
        [expr {100 * ($logic_area + $spare_area + $macro_area) / $core_area}]]
    puts $channel "registers counted for reach: [llength $targets] (u_regs.hrdata_q and irq_q)"
    foreach name {{u_regs.hrdata_q\[6\]_reg} u_regs.irq_q_reg u_regs.u_hrdata_hook.u_aoi u_regs.u_irq_hook.u_or} {
        set target [$block findInst $name]
        if {$target eq "NULL"} {
            puts $channel "$name not found"
            continue
        }
        lassign [$target getLocation] tx ty
        set near {}
        foreach inst $spares {
            lassign [$inst getLocation] x y
            if {hypot($x - $tx, $y - $ty) <= $reach} {
                dict incr near [[$inst getMaster] getName]
            }
        }
        puts $channel "within 150 um of [string map {\\ ""} $name]: [join [lmap {master count} $near {string cat $count " " [regsub ^sg13g2_ $master ""]}] {, }]"
    }
    close $channel
    puts [exec cat $file]
}
