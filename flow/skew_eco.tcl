source flow/config.tcl
source flow/signoff_corners.tcl
source flow/load.tcl
source flow/report.tcl
source flow/legalize.tcl
source flow/fences.tcl
set ::clock_tree_built 1
load_stage 7_3_post_route
set_dont_use $place_dont_use
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}
set block [ord::get_db_block]

# names
# A backslash that escapes no bracket breaks the SPEF reader (STA-1670).
foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[regexp {\\[^][]} $name]} {
        $object rename [regsub -all {\\([^][])} $name {\1}]
    }
}

# extracted parasitics at each corner
proc extract_corners {name} {
    foreach {layer ohms} $::via_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::build_dir/$name.spef
    set channel [open $::build_dir/$name.spef]
    set nominal [read $channel]
    close $channel
    # slow with the capacitance 12% up and fast with it 12% down, as the sign-off extraction
    foreach {corner scale} {slow 1.12 fast 0.88 typical 1} {
        set channel [open $::build_dir/${name}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $::build_dir/${name}_$corner.spef
    }
    # The port budgets count from the registers' mean clock arrival, which the SDC finds when it is
    # read, so it is read again on the extracted parasitics as the sign-off reads it. Read before
    # them, it hid a hold miss of 0.122 ns at adc_data[45].
    read_constraints $::sdc_func
}

define_process_corner -ext_model_index 0 extracted
extract_corners 7_4_extracted

# routes as the router wrote them
# Extraction rewrites every wire of the block in connected order, which drops the router's patch
# wires and turns the short jogs onto off-grid pins into diagonal segments that the router cannot
# read back (DRT-1010). Routed so, run r09's block gave 531,098 violations after the first pass.
# The routes are therefore copied back from an untouched second database, by net id, which both
# databases share.
set pristine [odb::dbDatabase_create]
odb::read_db $pristine $build_dir/7_3_post_route.odb
set pristine_block [[$pristine getChip] getBlock]
set restored 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set source [[odb::dbNet_getNet $pristine_block [$net getId]] getWire]
    if {$source eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $source
    incr restored
}
odb::dbDatabase_destroy $pristine
puts "routes restored after extraction: $restored"

# figures of the round
proc worst_and_total {corner clock delay} {
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    if {[llength $paths]} {
        set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
    } else {
        set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $corner -group_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "nan"}]
    }
    return [format "%8.3f %9.3f %5d" $worst $total [expr {$total < 0 ? [llength $paths] : 0}]]
}

proc round_figures {label} {
    set lines {}
    foreach corner {slow fast typical} {
        foreach clock {clk_acq clk_fab} {
            foreach {check delay} {setup max hold min} {
                lappend lines [format "%-7s %-8s %-8s %-6s %s" $label $corner $clock $check [worst_and_total $corner $clock $delay]]
            }
        }
    }
    # fanout is left out, since sta::max_fanout_violation_count crashes here (signal 11)
    lappend lines [format "%-7s pins over the repair's slew limit (%.1f ns or the pin's own) %d, over capacitance %d" $label $::flow_max_slew \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $lines
}

# both counts of slew against the limit that the repair works to
set_max_transition $::flow_max_slew [current_design]
set summary [list "stage    corner   clock    check     worst ns    tns ns  ends"]
lappend summary {*}[round_figures before]
puts [join $summary \n]

remove_fillers

# cells and connections before repair
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# incremental routing of the changed nets
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# memory pins near their slew limit
# The buffers at the memory pins before global routing go by the driver's distance, so a pin on a long
# net with a near driver keeps the long net's slew (run r16: bank 6's read address at 0.834 ns and two
# memory enables at 0.686 ns, against 0.595 ns at the slow corner). Each memory input whose extracted
# slew comes within 15% of that limit gets its own buffer at the pin edge.
source flow/macro_pins.tcl
set pin_master [[ord::get_db] findMaster sg13g2_buf_2]
set pin_slew_limit [expr {0.85 * 0.5952}]
set pin_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew < $pin_slew_limit} continue
        lassign [$iterm getAvgXY] found px py
        lassign [macro_edge_point $inst $px $py [dbu 2.0]] bx by
        set name macropin_eco_$pin_buffers
        set buffer [odb::dbInst_create $block $pin_master $name]
        $buffer setLocation [expr {$bx - [$pin_master getWidth] / 2}] [expr {$by - [$pin_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        $iterm connect $branch
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        incr pin_buffers
        puts [format "%s: slew %.3f ns, buffer %s" $pin_name $slew $name]
    }
}
puts "memory pin buffers: $pin_buffers"

# useful skew at the endpoints that fail or nearly fail
# The paths left after the post-route round are long in logic (run r14: the FIFO writer's gap count,
# a 32-bit ripple sum behind a late select, 7.5 ns of cells) and start at registers clocked 0.4 ns
# later than their ends. Sizing had already been tried on them. Each such endpoint register
# gets delay cells ahead of its clock pin, one at a time, while its own outgoing paths keep 0.35 ns
# of setup slack, which covers the next cell. Hold repair follows.
set skew_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set skew_target 0.05
set skew_reserve 0.35
set skewed 0
# Endpoints within the target are taken too: routing the changed nets again moved slacks by up to
# 20 ps (run r17: u_loop.distance_q[31], not failing here, ended at -0.004 ns).
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $skew_target -sort_by_slack]
# paths go stale once the netlist changes, so only their end pins are kept
set end_pins [lmap path $ends {$path pin}]
foreach end_pin $end_pins {
    set sta_inst [get_cells -of_objects $end_pin]
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    if {[$inst findITerm CLK] eq "NULL" || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} continue
    set outputs [get_pins -of_objects $sta_inst -filter "direction == output"]
    for {set cell 0} {$cell < 3} {incr cell} {
        set end_slack [get_property $end_pin slack_max]
        set out_slack [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
        if {$end_slack >= $skew_target || $out_slack < $skew_reserve} break
        set pin [$inst findITerm CLK]
        set feed [$pin getNet]
        set delay_name "clkskew_${skewed}"
        set delay [odb::dbInst_create $block $skew_master $delay_name]
        lassign [$inst getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${delay_name}_net"]
        $net setSigType CLOCK
        $pin disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm X] connect $net
        $pin connect $net
        [$delay findITerm VDD] connect [$block findNet VDD]
        [$delay findITerm VSS] connect [$block findNet VSS]
        incr skewed
        puts [format "%s: slack %.3f ns, outgoing %.3f ns, delay cell %s" [get_full_name $end_pin] $end_slack $out_slack $delay_name]
    }
    puts [format "%s: slack now %.3f ns" [get_full_name $end_pin] [get_property $end_pin slack_max]]
}
puts "clock delay cells for useful skew: $skewed"

# repair on extracted parasitics
# Setup is repaired by sizing and pin swaps only, as in the post-route round, then hold.
repair_timing -setup -setup_margin $::route_setup_margin -repair_tns 100 -max_passes 50 -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 0.05

# Unchanged cells are locked while the new and resized ones are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [straddles_fence $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
join_fences
detailed_placement -max_displacement {500 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# changed cells and their nets
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
        incr resized
    } elseif {[dict get $before $name] ne $now} {
        incr moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
# pin swaps and removed buffers change a net's pins without moving a cell
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "cells added $added, resized $resized, moved $moved, removed $removed; routes removed $destroyed"
global_route -end_incremental -congestion_report_file $report_dir/7_4_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "nets to route: $unrouted"

# detailed route of the changed nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $report_dir/7_4_route_drc.rpt -verbose 1

# antennas on the detailed routes
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $report_dir/7_4_antennas_$round.rpt]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $report_dir/7_4_route_drc.rpt -verbose 1
}
set antenna_nets [check_antennas -report_file $report_dir/7_4_antennas.rpt]
save_stage 7_4_skew

# figures after the round
# extraction comes after the database is written, since it drops the patch wires
extract_corners 7_4_skew
lappend summary {*}[round_figures after]
set channel [open $report_dir/7_4_route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
lappend summary "cells added $added, resized $resized, moved $moved, removed $removed"
lappend summary "memory pin buffers $pin_buffers"
lappend summary "nets rerouted $unrouted (routes removed for changed pins $destroyed)"
lappend summary "router violations $router_violations, antenna nets $antenna_nets"
set channel [open $report_dir/7_4_skew.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
