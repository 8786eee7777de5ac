source flow/config.tcl
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_2_scan_stitch.odb"}]
set start [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "$build_dir/3_scan.odb"}]
file mkdir $report_dir
read_db $placed
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# open items of this check stand in signoff/pending as floorplan_NAME; a listed item that
# fails is printed as OPEN, and a listed item that passes fails until its row is removed
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^floorplan_(\S+)\s} $line -> item]} {
            lappend pending $item
        }
    }
    close $channel
}

set results {}
set failures 0
proc check {name passed detail} {
    set listed [expr {[lsearch -exact $::pending $name] >= 0}]
    if {$passed && $listed} {
        set verdict FAIL
        set detail "$detail; passes, so remove floorplan_$name from signoff/pending"
        incr ::failures
    } elseif {$passed} {
        set verdict PASS
    } elseif {$listed} {
        set verdict OPEN
    } else {
        set verdict FAIL
        incr ::failures
    }
    lappend ::results [format "%-4s %-28s %s" $verdict $name $detail]
}

proc um {value} {
    return [expr {double($value) / $::unit}]
}

proc area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
check outline [expr {abs($core_x1 - $core_x0 - $core_width) < 0.01 && abs($core_y1 - $core_y0 - $core_height) < 0.01}] \
    [format "core %.2f x %.2f um against %.2f x %.2f in the settings" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_width $core_height]
check aspect_ratio [expr {$ratio >= 1.55 && $ratio <= 1.65}] [format "%.3f (1.55 to 1.65)" $ratio]

# starting utilization, after scan replacement and before repair
if {[file exists $start]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start
    set used 0.0
    foreach inst [[[$start_db getChip] getBlock] getInsts] {
        set used [expr {$used + [area [$inst getMaster]]}]
    }
    set utilization [expr {100 * $used / ($core_width * $core_height)}]
    check utilization [expr {abs($utilization - 100 * $target_utilization) <= 2.0}] \
        [format "%.1f%% after scan replacement, target %.0f%% within 2 points" $utilization [expr {100 * $target_utilization}]]
} else {
    check utilization 0 "no database after scan replacement at $start"
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check macro_count [expr {[llength $macros] == 11}] "[llength $macros] macros"
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {g_lane\[(\d+)\]\.u_sample_bank} $name -> lane]} {
        set expected [expr {$lane % 2 ? "R0" : "MX"}]
    } elseif {[string match *u_line_table* $name]} {
        set expected MX
    } else {
        set expected R0
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    check "orientation $name" [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], expected $expected"
    check "placed $name" [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "[$inst getPlacementStatus] at [um [$box xMin]] [um [$box yMin]]"
}
set overlaps 0
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            incr overlaps
        }
    }
}
check macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# keep-outs: halos free of cells, pass-through channel free of macros
set halos {}
set channel_x0 1e9
set channel_x1 -1e9
foreach inst $macros {
    set box [$inst getBBox]
    set below [expr {[$inst getOrient] eq "R0" ? $halo_pin_edge : $halo_side}]
    set above [expr {[$inst getOrient] eq "R0" ? $halo_side : $halo_pin_edge}]
    lappend halos [list [expr {[um [$box xMin]] - $halo_side}] [expr {[um [$box yMin]] - $below}] \
                        [expr {[um [$box xMax]] + $halo_side}] [expr {[um [$box yMax]] + $above}]]
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach halo $halos {
        lassign $halo hx0 hy0 hx1 hy1
        if {$x0 < $hx1 - 0.01 && $x1 > $hx0 + 0.01 && $y0 < $hy1 - 0.01 && $y1 > $hy0 + 0.01} {
            incr intruders
            break
        }
    }
}
# before legalization the global placer may still overlap the halos, so only their keep-outs are judged there
set legalized [string match *detail_place* [file tail $placed]]
if {$legalized} {
    check halo_cells [expr {$intruders == 0}] "$intruders cells inside macro halos ($halo_pin_edge um at pin edges, $halo_side um elsewhere)"
}
set open_halos 0
foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [um [$box xMin]] <= max($hx0, $core_x0) + 0.5 && [um [$box xMax]] >= min($hx1, $core_x1) - 0.5 \
                && [um [$box yMin]] <= max($hy0, $core_y0) + 0.5 && [um [$box yMax]] >= min($hy1, $core_y1) - 0.5} {
            set covered 1
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box xMin]] < $hx1 - 0.5 && [um [$box xMax]] > $hx0 + 0.5 && [um [$box yMin]] < $hy1 - 0.5 && [um [$box yMax]] > $hy0 + 0.5} {
            set covered 0
        }
    }
    if {!$covered} {
        incr open_halos
    }
}
check halo_keepouts [expr {$open_halos == 0}] "$open_halos of [llength $halos] halos lack a hard blockage or still hold rows"

set bank_x {}
foreach inst $macros {
    if {[string match *u_sample_bank* [$inst getName]]} {
        lappend bank_x [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
    }
}
set columns [lsort -real -unique $bank_x]
set gap_x0 [expr {[lindex $columns 1] + $halo_side}]
set gap_x1 [expr {[lindex $columns 2] - $halo_side}]
set blocked 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $gap_x0 && [um [$box xMin]] < $gap_x1} {
        incr blocked
    }
}
check channel [expr {$blocked == 0 && $gap_x1 - $gap_x0 >= $channel_width - 1.0}] \
    [format "%.1f um free of macros from south to north edge (%.0f um planned), %d macros in it" [expr {$gap_x1 - $gap_x0}] $channel_width $blocked]

# pin sides and layers
set wrong_side {}
set wrong_layer {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set die [$block getDieArea]
    if {$x <= [um [$die xMin]] + 1} {
        set side west
    } elseif {$x >= [um [$die xMax]] - 1} {
        set side east
    } elseif {$y <= [um [$die yMin]] + 1} {
        set side south
    } else {
        set side north
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
        set expected [expr {$chain in [dict get $scan_chains clk_acq] ? "west" : "east"}]
    } elseif {[string match pt_in* $name]} {
        set expected south
    } elseif {[string match pt_out* $name]} {
        set expected north
    } elseif {[regexp {^(adc_|sweep_start|clk_acq|rst_acq_n|test_mode|scan_en)} $name]} {
        set expected west
    } else {
        set expected east
    }
    if {$side ne $expected || ($side in {south north} && ($x < $gap_x0 || $x > $gap_x1))} {
        lappend wrong_side "$name:$side"
    }
    if {$layer ni {Metal2 Metal3}} {
        lappend wrong_layer "$name:$layer"
    }
}
check pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] ports off their side [lrange $wrong_side 0 4]"
check pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] ports off Metal2 and Metal3 [lrange $wrong_layer 0 4]"

# routing layers and supply layers
check routing_layers [expr {$min_route_layer eq "Metal2" && $max_route_layer eq "Metal5"}] "signals on $min_route_layer to $max_route_layer, Metal1 for cell pins"
set supply_layers {}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    foreach wire [$supply getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
check grid_layers [expr {"TopMetal2" ni $supply_layers && "TopMetal1" in $supply_layers && "Metal5" in $supply_layers}] "supply wires on $supply_layers"
set supply_pins {}
foreach net {VDD VSS} {
    foreach term [[$block findNet $net] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
check supply_pins [expr {[lsort -unique $supply_pins] eq "TopMetal1"}] "VDD and VSS pins on [lsort -unique $supply_pins]"

# fences
proc inside_all {pattern x0 y0 x1 y1} {
    set count 0
    set outside 0
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        incr count
        set box [$inst getBBox]
        if {[um [$box xMin]] < $x0 || [um [$box xMax]] > $x1 || [um [$box yMin]] < $y0 || [um [$box yMax]] > $y1} {
            incr outside
        }
    }
    return [list $count $outside]
}
lassign [inside_all *u_pt.stage1_q* $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $pt_stage_reach}]] count outside
check pt_first_stage [expr {$count >= 160 && $outside == 0}] "$count registers, $outside beyond $pt_stage_reach um of the south edge"
lassign [inside_all *u_pt.stage2_q* $core_x0 [expr {$core_y1 - $pt_stage_reach}] $core_x1 $core_y1] count outside
check pt_second_stage [expr {$count >= 160 && $outside == 0}] "$count registers, $outside beyond $pt_stage_reach um of the north edge"

# scan chains
proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# repair may buffer a chain's links
proc behind_buffers {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set synchronizers {}
set sync_file $build_dir/synchronizers.txt
if {[file exists $sync_file]} {
    set channel [open $sync_file]
    set synchronizers [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
}
set chain_file $build_dir/scan_chains.txt
set chained {}
set chain_errors {}
set chain_count 0
if {[file exists $chain_file]} {
    set channel [open $chain_file]
    set text [read $channel]
    close $channel
    set chains {}
    foreach line [split $text \n] {
        if {[regexp {^chain (\d+) clock (\S+)} $line -> id clock]} {
            dict set chains $id [list $clock {}]
        } elseif {[string trim $line] ne ""} {
            set entry [dict get $chains $id]
            dict set chains $id [list [lindex $entry 0] [concat [lindex $entry 1] [list [string trim $line]]]]
        }
    }
    set chain_count [dict size $chains]
    dict for {id entry} $chains {
        lassign $entry clock members
        if {$id ni [dict get $scan_chains $clock]} {
            lappend chain_errors "chain $id is not a $clock chain"
        }
        set previous_net [[$block findBTerm "scan_in\[$id\]"] getNet]
        foreach name $members {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                lappend chain_errors "chain $id: $name not found"
                break
            }
            dict set chained $name 1
            if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
                lappend chain_errors "chain $id: $name is not on $clock"
            }
            if {[behind_buffers [[$inst findITerm SCD] getNet]] ne $previous_net} {
                lappend chain_errors "chain $id: $name does not follow its predecessor"
            }
            set previous_net [[$inst findITerm Q] getNet]
        }
        set last [lindex $members end]
        foreach path $synchronizers {
            if {[string match $path.* $last] && [string match *stage1* $last]} {
                lappend chain_errors "chain $id ends on the synchronizer stage $last"
            }
        }
        if {[behind_buffers [[$block findBTerm "scan_out\[$id\]"] getNet]] ne $previous_net} {
            lappend chain_errors "chain $id does not reach scan_out\[$id\]"
        }
    }
}
set scan_flops 0
set unchained 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [string map {\\ ""} [$inst getName]]]} {
            incr unchained
        }
    }
}
check chains [expr {$chain_count == 8 && ![llength $chain_errors] && $unchained == 0 && $scan_flops > 0}] \
    "$chain_count chains, $scan_flops scan flops, $unchained unchained, [llength $chain_errors] faults [lrange $chain_errors 0 2]"

# spare cells
proc gated_clock {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {$net eq "NULL"}]
}
proc tied {iterm kind} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie$kind [[[$driver getInst] getMaster] getName]]}]
}
set spare_clusters {}
set spare_flops 0
set spare_gates 0
set spare_faults {}
set spare_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![string match spare_* $name]} {
        set other_area [expr {$other_area + [area $master]}]
        continue
    }
    set spare_area [expr {$spare_area + [area $master]}]
    dict set spare_clusters [regsub {^(spare_\d+)_.*} $name {\1}] 1
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr spare_flops
        if {[gated_clock [[$inst findITerm CLK] getNet]]} {
            lappend spare_faults "$name not on an ungated clock"
        }
        if {![tied [$inst findITerm D] lo] || ![tied [$inst findITerm RESET_B] hi]} {
            lappend spare_faults "$name: D not tied low or reset not tied inactive"
        }
        continue
    }
    if {![$inst isDoNotTouch]} {
        lappend spare_faults "$name is not dont_touch"
    }
    if {![string match sg13g2_tie* [$master getName]] && ![string match sg13g2_antenna* [$master getName]]} {
        incr spare_gates
    }
}
set cluster_count [dict size $spare_clusters]
set share [expr {100 * $spare_area / max(1.0, $other_area)}]
check spare_clusters [expr {$cluster_count >= 25 && $cluster_count <= 50 && $spare_flops == 4 * $cluster_count && $share >= 1.0 && $share <= 3.0}] \
    [format "%d clusters (25 to 50), %d flops, %d gates, %.0f um2 or %.2f%% of the other standard cells (1 to 3)" \
        $cluster_count $spare_flops $spare_gates $spare_area $share]
check spare_cells [expr {![llength $spare_faults]}] "[llength $spare_faults] faults [lrange $spare_faults 0 2]"

set overloaded {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 9} {
            lappend overloaded [$inst getName]
        }
    }
}
check tie_fanout [expr {![llength $overloaded]}] "[llength $overloaded] ties drive more than 8 pins [lrange $overloaded 0 2]"

# spare gates within reach of the hooks ahead of the read data and interrupt registers, where a change
# in metal ends
foreach target {u_regs.u_hrdata_hook.u_aoi u_regs.u_irq_hook.u_or} {
    set register [$block findInst $target]
    if {$register eq "NULL"} {
        check "spare_reach_[regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $target] _]" 0 "register not found"
        continue
    }
    lassign [$register getLocation] tx ty
    set near 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* $master] || [string match sg13g2_antenna* $master]} continue
        lassign [$inst getLocation] x y
        if {hypot($x - $tx, $y - $ty) <= 150 * $unit} {
            incr near
        }
    }
    check "spare_reach_[regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $target] _]" [expr {$near >= 40}] \
        "$near spare gates and flops within 150 um of [string map {\\ ""} $target] (at least 40)"
}

set channel [open $report_dir/check_floorplan.txt w]
puts $channel "database $placed"
puts $channel [join $results \n]
puts $channel [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
close $channel
puts [exec cat $report_dir/check_floorplan.txt]
if {$failures} {
    exit 1
}
