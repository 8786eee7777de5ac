source flow/load.tcl
source flow/report.tcl
source flow/clock_domain.tcl
source flow/spare_report.tcl
load_stage 5_1_global_place
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}

# Spare cells, in clusters on a grid, placed after global placement so that legalization and the
# clock tree see them (doc/physical.rst, "Spare cells and the revision field").
set cluster_gates {
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 2 sg13g2_or2_1 2 sg13g2_xor2_1 2
    sg13g2_mux2_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_inv_1 2 sg13g2_buf_4 2
}
set cluster_flops 4
set flop_master sg13g2_sdfrbpq_1
set diode_master sg13g2_antennanp
set tie_fanout 8
set coarse_pitch 300.0
set fine_pitch 100.0
set coarse_diodes 2
set fine_diodes 8
set cluster_width 40.0
set cluster_clearance 25.0
set zone_margin 50.0

# exclusions: macros with their halos, soft blockages at the corridor mouths, and the fences
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]

proc free_site {x y} {
    set clearance [dbu $::cluster_clearance]
    set core $::core
    if {$x - $clearance < [$core xMin] || $x + $clearance > [$core xMax] ||
        $y - $clearance < [$core yMin] || $y + $clearance > [$core yMax]} {
        return 0
    }
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
            return 0
        }
    }
    return 1
}

# zones where late changes land: the read data and interrupt registers of the register file, the
# cells on the AHB ports and the loop's registers, each the box that holds the middle of its cells in x
# and in y, widened by a margin
proc percentile_box {insts low high} {
    set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
    set count [llength $xs]
    set first [expr {int($low * $count)}]
    set last [expr {int($high * ($count - 1))}]
    set margin [dbu $::zone_margin]
    return [list [expr {[lindex $xs $first] - $margin}] [expr {[lindex $ys $first] - $margin}] \
                 [expr {[lindex $xs $last] + $margin}] [expr {[lindex $ys $last] + $margin}]]
}
set read_registers {}
set loop_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_regs\.(hrdata_q\[\d+\]|irq_q)_reg$} $name]} {
        lappend read_registers $inst
    } elseif {[string match u_loop.* $name] && [[$inst getMaster] isSequential]} {
        lappend loop_registers $inst
    }
}
set ahb_cells {}
foreach term [$block getBTerms] {
    if {![string match ahb_* [$term getName]] || [$term getNet] eq "NULL"} continue
    foreach iterm [[$term getNet] getITerms] {
        lappend ahb_cells [$iterm getInst]
    }
}
set zones [dict create \
    register_file [percentile_box $read_registers 0.05 0.95] \
    ahb_interface [percentile_box [lsort -unique $ahb_cells] 0.25 0.75] \
    loop [percentile_box $loop_registers 0.25 0.75]]

proc in_zone {x y} {
    dict for {name box} $::zones {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# grid points: fine over the zones, coarse elsewhere
set sites {}
dict for {name box} $zones {
    lassign $box x0 y0 x1 y1
    set pitch [dbu $fine_pitch]
    set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
    set rows [expr {max(1, round(double($y1 - $y0) / $pitch))}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + round(($column + 0.5) * double($x1 - $x0) / $columns)}]
            set y [expr {$y0 + round(($row + 0.5) * double($y1 - $y0) / $rows)}]
            set near 0
            foreach site $sites {
                if {abs([lindex $site 0] - $x) < $pitch / 2 && abs([lindex $site 1] - $y) < $pitch / 2} {
                    set near 1
                    break
                }
            }
            if {!$near && [free_site $x $y]} {
                lappend sites [list $x $y fine]
            }
        }
    }
}
# the free site nearest to a point, searched in rings 10 um apart up to 300 um; empty if none
proc nearest_free_site {hx hy} {
    set step [dbu 10]
    for {set ring 0} {$ring <= 30} {incr ring} {
        set candidates {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                lappend candidates [list [expr {hypot($dx, $dy)}] [expr {$hx + $dx * $step}] [expr {$hy + $dy * $step}]]
            }
        }
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance x y
            if {[free_site $x $y]} {
                return [list $x $y]
            }
        }
    }
    return ""
}

# A hook that global placement leaves where no cluster fits within 100 um (run r27 put the hrdata hook
# in the 26 um channel between two sample banks) is moved, with the read register that it feeds, past
# the free site nearest to it by 40 um in the same direction, into open rows where clusters fit around
# it. The move is kept that short because the hook's inputs stay where global placement put them: run
# r27 moved the hook to the middle of the register file's zone instead, and after detailed routing the
# read data paths missed setup by up to 1.8 ns. Legalization settles both.
foreach {hook register} {u_regs.u_hrdata_hook.u_aoi {u_regs.hrdata_q\[6\]_reg} u_regs.u_irq_hook.u_or u_regs.irq_q_reg} {
    set hook_inst [$block findInst $hook]
    set register_inst [$block findInst $register]
    if {$hook_inst eq "NULL" || $register_inst eq "NULL"} {
        error "no instance $hook or $register"
    }
    lassign [$hook_inst getLocation] hx hy
    set found [nearest_free_site $hx $hy]
    if {$found eq ""} {
        error "no free site within 300 um of $hook"
    }
    lassign $found fx fy
    set distance [expr {hypot($fx - $hx, $fy - $hy)}]
    if {$distance <= [dbu 100.0]} continue
    set share [expr {($distance + [dbu 40.0]) / $distance}]
    set x [expr {round($hx + ($fx - $hx) * $share)}]
    set y [expr {round($hy + ($fy - $hy) * $share)}]
    puts [format "hook %s moved from %.1f %.1f to %.1f %.1f um, 40 um past the free site at %.1f %.1f, with %s" \
        $hook [microns $hx] [microns $hy] [microns $x] [microns $y] [microns $fx] [microns $fy] $register]
    $hook_inst setLocation $x $y
    $register_inst setLocation [expr {$x + [dbu 5]}] $y
}

# The kept hooks ahead of hrdata_q[6] and irq_q, where a change in metal ends, each get a zone of
# their own, 200 um square, and a cluster at the free site nearest to them: run r23's placement put
# hrdata_q[6] in the middle gap between the bank stacks and its hook 300 um south of it, both outside
# the other zones.
foreach hook {u_regs.u_hrdata_hook.u_aoi u_regs.u_irq_hook.u_or} {
    set inst [$block findInst $hook]
    if {$inst eq "NULL"} {
        error "no instance $hook"
    }
    lassign [$inst getLocation] hx hy
    set found [nearest_free_site $hx $hy]
    if {$found eq ""} {
        error "no free site within 300 um of $hook"
    }
    set hook_sites [list $found]
    foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
        set x [expr {$hx + $dx * [dbu $fine_pitch] / 2}]
        set y [expr {$hy + $dy * [dbu $fine_pitch] / 2}]
        if {[free_site $x $y]} {
            lappend hook_sites [list $x $y]
        }
    }
    foreach candidate $hook_sites {
        set near 0
        foreach site $sites {
            if {abs([lindex $site 0] - [lindex $candidate 0]) < [dbu $fine_pitch] / 2 &&
                abs([lindex $site 1] - [lindex $candidate 1]) < [dbu $fine_pitch] / 2} {
                set near 1
            }
        }
        if {!$near} {
            lappend sites [list {*}$candidate fine]
        }
    }
    dict set zones $hook [list [expr {$hx - [dbu $fine_pitch]}] [expr {$hy - [dbu $fine_pitch]}] \
        [expr {$hx + [dbu $fine_pitch]}] [expr {$hy + [dbu $fine_pitch]}]]
}

set pitch [dbu $coarse_pitch]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {![in_zone $x $y] && [free_site $x $y]} {
            lappend sites [list $x $y coarse]
        }
    }
}

# clock domain around a site: the domain of most of its 16 nearest registers
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend registers [list {*}[$inst getLocation] $inst]
    }
}
proc nearest_registers {x y count} {
    set keyed [lmap entry $::registers {
        list [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}] [lindex $entry 2]
    }]
    return [lmap entry [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# The spare flops join the clock net at its port, ahead of every clock gate, so that each one sits on an
# ungated leaf once the tree is built.
set clock_roots {}
foreach clock [dict keys $scan_chains] {
    dict set clock_roots $clock [[$block findBTerm $clock] getNet]
}

set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

proc create_spare {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect $::vdd
    [$inst findITerm VSS] connect $::vss
    return $inst
}

# ties for a list of input pins, at most eight pins each
proc tie_pins {cluster kind pins x y} {
    set master [expr {$kind eq "high" ? $::tie_high_master : $::tie_low_master}]
    set output [expr {$kind eq "high" ? [lindex $::tie_high 1] : [lindex $::tie_low 1]}]
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
        set name ${cluster}_tie_${kind}_[llength $ties]
        set tie [create_spare $name [$master getName] $x $y]
        set net [odb::dbNet_create $::block ${name}_net]
        [$tie findITerm $output] connect $net
        foreach pin [lrange $pins $first [expr {$first + $::tie_fanout - 1}]] {
            $pin connect $net
        }
        lappend ties $tie
    }
    return $ties
}

set clusters {}
set index 0
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
    lassign $site cx cy grid
    set cluster [format spare_%02d $index]
    set diodes [expr {$grid eq "fine" ? $fine_diodes : $coarse_diodes}]

    set domains {}
    foreach inst [nearest_registers $cx $cy 16] {
        dict incr domains [clock_port [[$inst findITerm CLK] getNet]]
    }
    set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]
    set scan_enable [[[lindex [nearest_registers $cx $cy 1] 0] findITerm SCE] getNet]

    # cells in rows of about 40 um around the site
    set masters {}
    for {set i 0} {$i < $cluster_flops} {incr i} {
        lappend masters [list flop_$i $flop_master]
    }
    foreach {master count} $cluster_gates {
        for {set i 0} {$i < $count} {incr i} {
            lappend masters [list [regsub {^sg13g2_} $master ""]_$i $master]
        }
    }
    for {set i 0} {$i < $diodes} {incr i} {
        lappend masters [list diode_$i $diode_master]
    }
    set x [expr {$cx - [dbu [expr {$cluster_width / 2}]]}]
    set y [expr {$cy - 2 * $row_height}]
    set members {}
    set low_pins {}
    set high_pins {}
    foreach entry $masters {
        lassign $entry suffix master
        set width [[[ord::get_db] findMaster $master] getWidth]
        if {$x + $width > $cx + [dbu [expr {$cluster_width / 2}]]} {
            set x [expr {$cx - [dbu [expr {$cluster_width / 2}]]}]
            incr y $row_height
        }
        set inst [create_spare ${cluster}_$suffix $master $x $y]
        incr x $width
        lappend members $inst
        if {$master eq $flop_master} {
            lappend low_pins [$inst findITerm D]
            lappend high_pins [$inst findITerm RESET_B]
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm CLK] connect [dict get $clock_roots $clock]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend low_pins $iterm
                }
            }
        }
    }
    lappend members {*}[tie_pins $cluster low $low_pins $cx $cy]
    lappend members {*}[tie_pins $cluster high $high_pins $cx $cy]

    # Gates, ties and diodes are kept from repair, which would remove or size them. The flops stay
    # free, since a dont_touch flop stops the clock tree builder.
    foreach inst $members {
        if {[[$inst getMaster] getName] ne $flop_master} {
            $inst setDoNotTouch 1
        }
    }
    lappend clusters [list $cluster $grid $clock [microns $cx] [microns $cy] [llength $members]]
    incr index
}

set channel [open $report_dir/5_1_spares_clusters.txt w]
puts $channel "cluster   grid    clock    x um      y um      cells"
foreach cluster $clusters {
    puts $channel [format "%-9s %-7s %-8s %-9.1f %-9.1f %d" {*}$cluster]
}
dict for {name box} $zones {
    puts $channel [format "zone %s: %.0f %.0f to %.0f %.0f um" $name {*}[lmap value $box {microns $value}]]
}
close $channel

report_spares $report_dir/5_1_spares.txt

estimate_parasitics -placement
report_stage 5_1_spares
require_constrained 5_1_spares */SCD
save_stage 5_1_spares
