source flow/config.tcl
source flow/signoff_corners.tcl
source flow/load.tcl
source flow/clock_domain.tcl
set out_dir $::env(METAL_OUT)
set stage $::env(METAL_STAGE)
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $::env(METAL_BASE_DB)
set ::clock_tree_built [expr {[llength [instances_matching clkbuf_*]] > 0}]
source [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2 setRC.tcl]
read_constraints $sdc_func
set block [ord::get_db_block]
source $out_dir/metal_logic.tcl

set summary {}
proc note {text} {
    lappend ::summary $text
    puts $text
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc pin_net {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# the register-side net of a port, behind its input buffer and any hold delay cells ahead of it
proc port_signal {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} continue
            set iterm
        }]
        if {[llength $loads] != 1} {
            error "port $port does not feed a single input buffer"
        }
        set inst [[lindex $loads 0] getInst]
        set cell [[$inst getMaster] getName]
        if {![string match sg13g2_dlygate* $cell] && ![string match sg13g2_buf_* $cell]} {
            error "port $port feeds $cell, not an input buffer"
        }
        set net [pin_net $inst X]
        if {[string match sg13g2_buf_* $cell]} {
            return $net
        }
    }
}

# start state
set snapshot {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
note "instances before the change: [dict size $snapshot]"

# free spares by kind
# A spare is free while every input is on one of its cluster's ties; the flops count as free while D
# and RESET_B are tied.
proc tie_driven {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} continue
    if {$master eq "sg13g2_sdfrbpq_1"} {
        if {[tie_driven [pin_of $inst D]] && [tie_driven [pin_of $inst RESET_B]]} {
            dict lappend free $master $inst
        }
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tie_driven $iterm]} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free $master $inst
    }
}
note "free spares: [join [lmap {master insts} $free {string cat [llength $insts] " " [regsub ^sg13g2_ $master ""]}] {, }]"

proc take_nearest {master x y} {
    if {![dict exists $::free $master] || ![llength [dict get $::free $master]]} {
        error "no free spare $master left"
    }
    set best ""
    set best_distance 1e18
    foreach inst [dict get $::free $master] {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    # odb refuses to edit the pins of a dont_touch instance
    $best setDoNotTouch 0
    return $best
}

# the change's registers: the four clk_fab spare flops nearest to the kept AND-OR ahead of hrdata_q[6]
# The read values end on the register file's read path, while the interrupt term has most of a cycle
# to spare, so the registers and the gates between them stand by the read path's hook.
set hrdata_flop [inst_of {u_regs.hrdata_q\[6\]_reg}]
set irq_flop [inst_of u_regs.irq_q_reg]
set status_flop [inst_of {u_status.status_q\[72\]_reg}]
lassign [[inst_of u_regs.u_hrdata_hook.u_aoi] getLocation] center_x center_y
set fabric_flops {}
foreach inst [dict get $free sg13g2_sdfrbpq_1] {
    if {[clock_port [pin_net $inst CLK]] eq "clk_fab"} {
        lappend fabric_flops $inst
    }
}
dict set free sg13g2_sdfrbpq_1 $fabric_flops
set registers {}
foreach name {locked_previous sweep_previous lock_lost lock_lost_enable} {
    dict set registers $name [take_nearest sg13g2_sdfrbpq_1 $center_x $center_y]
}

# a tied input of a kept hook ahead of a register
proc hook_input {cell pin tie} {
    set inst [inst_of $cell]
    set input [pin_of $inst $pin]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] ne $tie} {
        error "$cell/$pin is not on its own tie $tie"
    }
    $inst setDoNotTouch 0
    return $input
}

# what each port of the change reads or drives in the base
# Field positions in the status copy follow status_t: sweep_number[0] is bit 58, locked bit 72 and
# anchored bit 73.
set reads [dict create \
    status_valid [pin_net [inst_of u_status.valid_q_reg] Q] \
    status_seen [pin_net [inst_of u_regs.status_seen_q_reg] Q] \
    locked [pin_net $status_flop Q] \
    anchored [pin_net [inst_of {u_status.status_q\[73\]_reg}] Q] \
    sweep_number_0 [pin_net [inst_of {u_status.status_q\[58\]_reg}] Q] \
    write_pending [pin_net [inst_of u_regs.write_pending_q_reg] Q] \
    hwdata_6 [port_signal {ahb_hwdata[6]}]]
for {set b 0} {$b < 4} {incr b} {
    dict set reads write_index\[$b\] [pin_net [inst_of "u_regs.write_index_q\\\[$b\\\]_reg"] Q]
}
dict for {name inst} $registers {
    # a scan chain link in the routed base; only a database ahead of scan stitching lacks it
    if {[[pin_of $inst Q] getNet] eq "NULL"} {
        [pin_of $inst Q] connect [odb::dbNet_create $block metal_${name}_q]
    }
    dict set reads $name [pin_net $inst Q]
}
set drives [dict create \
    read_status_6 [hook_input u_regs.u_hrdata_hook.u_aoi A2 u_regs.u_hrdata_hook.u_low_0] \
    read_enable_6 [hook_input u_regs.u_hrdata_hook.u_aoi B2 u_regs.u_hrdata_hook.u_low_1] \
    irq_term [hook_input u_regs.u_irq_hook.u_or B u_regs.u_irq_hook.u_low]]
dict for {name inst} $registers {
    dict set drives ${name}_next [pin_of $inst D]
}

# bits of the mapped change: the base net that an input reads, and the pins that an output drives
set bit_net {}
set bit_targets {}
foreach {port direction bit} $logic_ports {
    if {$direction eq "input"} {
        if {![dict exists $reads $port]} {
            error "input $port of the change reads nothing in the base"
        }
        dict set bit_net $bit [dict get $reads $port]
    } else {
        if {![dict exists $drives $port]} {
            error "output $port of the change drives nothing in the base"
        }
        dict lappend bit_targets $bit [dict get $drives $port]
    }
}

# Gates are taken in order of how many of their connections are already placed, each from the free
# spare of its kind nearest to those connections.
proc bit_points {bit} {
    set points {}
    if {[dict exists $::bit_net $bit]} {
        set driver [[dict get $::bit_net $bit] getFirstOutput]
        if {$driver ne "NULL"} {
            lappend points [location $driver]
        }
    }
    if {[dict exists $::bit_targets $bit]} {
        foreach iterm [dict get $::bit_targets $bit] {
            lappend points [location $iterm]
        }
    }
    if {[dict exists $::bit_cells $bit]} {
        foreach name [dict get $::bit_cells $bit] {
            if {[dict exists $::assigned $name]} {
                lappend points [[dict get $::assigned $name] getLocation]
            }
        }
    }
    return $points
}
set bit_cells {}
foreach {name master pins} $logic_cells {
    foreach {pin bit} $pins {
        dict lappend bit_cells $bit $name
    }
}
set assigned {}
set pending [lmap {name master pins} $logic_cells {set name}]
set cell_info {}
foreach {name master pins} $logic_cells {
    dict set cell_info $name [list $master $pins]
}
while {[llength $pending]} {
    set best ""
    set best_known -1
    foreach name $pending {
        lassign [dict get $cell_info $name] master pins
        set points {}
        foreach {pin bit} $pins {
            lappend points {*}[bit_points $bit]
        }
        if {[llength $points] > $best_known} {
            set best $name
            set best_known [llength $points]
            set best_points $points
        }
    }
    if {!$best_known} {
        set best_points [list [list $center_x $center_y]]
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $best_points {lindex $point 0}]] / double([llength $best_points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $best_points {lindex $point 1}]] / double([llength $best_points]))}]
    dict set assigned $best [take_nearest [lindex [dict get $cell_info $best] 0] $x $y]
    set pending [lsearch -all -inline -not -exact $pending $best]
}

# slack at the change's endpoints before it
set endpoints [concat [list [pin_of $hrdata_flop D] [pin_of $irq_flop D]] [lmap {name inst} $registers {pin_of $inst D}]]
proc endpoint_slacks {label} {
    set lines {}
    foreach iterm $::endpoints {
        set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
        lappend lines [format "%-7s %-40s setup %8s hold %8s" $label \
            [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $lines
}
if {$stage eq "route"} {
    # the base's own extraction, scaled to each corner by its final stage; a routed database from an
    # earlier stage has none and is timed on placement estimates instead
    set base_dir [file dirname $::env(METAL_BASE_DB)]
    if {[file exists $base_dir/7_route_slow.spef] && [file tail $::env(METAL_BASE_DB)] eq "7_route.odb"} {
        foreach corner {slow fast typical} {
            read_spef -corner $corner $base_dir/7_route_$corner.spef
        }
        read_constraints $sdc_func
    } else {
        estimate_parasitics -placement
        note "before figures on placement estimates: no extraction of [file tail $::env(METAL_BASE_DB)]"
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.1} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
} else {
    estimate_parasitics -placement
}
set timing_lines [endpoint_slacks before]

# connections
# A used spare's inputs leave their ties, and the tie nets are routed again with the other nets whose
# pins change.
set created 0
proc new_net {name} {
    incr ::created
    return [odb::dbNet_create $::block metal_$name]
}
set output_net {}
foreach {name master pins} $logic_cells {
    set inst [dict get $assigned $name]
    foreach {pin bit} $pins {
        if {[[pin_of $inst $pin] isOutputSignal]} {
            dict set output_net $bit [new_net [regsub -all {[^A-Za-z0-9_]} [$inst getName]_$pin _]]
        }
    }
}
foreach {port direction bit} $logic_ports {
    if {$direction eq "output" && ![dict exists $output_net $bit]} {
        # an output that is one of the inputs unchanged
        dict set output_net $bit [dict get $bit_net $bit]
    }
}
foreach {name master pins} $logic_cells {
    set inst [dict get $assigned $name]
    foreach {pin bit} $pins {
        set iterm [pin_of $inst $pin]
        if {[$iterm isOutputSignal]} {
            $iterm connect [dict get $output_net $bit]
        } elseif {[dict exists $bit_net $bit]} {
            $iterm disconnect
            $iterm connect [dict get $bit_net $bit]
        } else {
            $iterm disconnect
            $iterm connect [dict get $output_net $bit]
        }
    }
}
dict for {bit targets} $bit_targets {
    foreach iterm $targets {
        $iterm disconnect
        $iterm connect [dict get $output_net $bit]
    }
}

# revision field
# ID bits 7:0 read 0x03 in this revision and 0x01 in the base, so bit 1's read pins move from its tie
# pair's low output to its high output. Both cells of every pair stay, for later revisions.
set revision_prefix {u_regs.g_revision\[1\].u_tie}
set revision_low [pin_net [inst_of $revision_prefix.u_low] L_LO]
set revision_high [pin_net [inst_of $revision_prefix.u_high] L_HI]
proc read_pins {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
}
set revision_pins [read_pins $revision_low]
if {![llength $revision_pins] || [llength [read_pins $revision_high]]} {
    error "revision bit 1 does not read its tie pair's low output alone"
}
foreach iterm $revision_pins {
    $iterm disconnect
    $iterm connect $revision_high
}
note "revision field: bit 1's [llength $revision_pins] read pins from [$revision_low getName] to [$revision_high getName]"

# Each used flop leaves its reset tie for the fabric reset net of irq_q, which resets the register file.
set reset_net [pin_net $irq_flop RESET_B]
foreach {name inst} $registers {
    [pin_of $inst RESET_B] disconnect
    [pin_of $inst RESET_B] connect $reset_net
}

# Fanout of the nets that the change reads
# A base net that would drive more than eight pins, the kit's fanout limit, once the change's gates or
# flops read it (run r24's first metal stage: u_regs.write_index_q[2] and the fabric reset leaf of
# irq_q, each at 9 in the sign-off's electrical check) gets a spare buffer beside the change's loads,
# which drives them. A net that already drove eight pins would then drive nine, with the buffer, so its
# base loads nearest to the buffer move to the buffer too, as many as that takes. Antenna diodes count
# as capacitance and not as fanout, as in the sign-off.
proc fanout_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} continue
        incr count
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}
set change_insts [concat [dict values $assigned] [dict values $registers]]
set read_nets [dict create [$reset_net getName] $reset_net]
dict for {bit net} $bit_net {
    dict set read_nets [$net getName] $net
}
set fanout_buffers 0
dict for {name net} $read_nets {
    set fanout [fanout_of $net]
    if {$fanout <= 8} continue
    set change_loads {}
    set base_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} continue
        if {[$iterm getInst] in $change_insts} {
            lappend change_loads $iterm
        } else {
            lappend base_loads $iterm
        }
    }
    if {![llength $change_loads]} {
        error "[$net getName] drives $fanout pins without the change"
    }
    set xs [lmap iterm $change_loads {lindex [location $iterm] 0}]
    set ys [lmap iterm $change_loads {lindex [location $iterm] 1}]
    set buffer [take_nearest sg13g2_buf_4 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lassign [$buffer getLocation] bx by
    set moved $change_loads
    # base loads by distance to the buffer
    set by_distance [lsort -integer -index 0 [lmap iterm $base_loads {
        lassign [location $iterm] px py
        list [expr {abs($px - $bx) + abs($py - $by)}] $iterm
    }]]
    set extra [expr {[llength $base_loads] + 1 - 8}]
    set moved_base {}
    for {set i 0} {$i < $extra} {incr i} {
        set iterm [lindex $by_distance $i 1]
        lappend moved $iterm
        lappend moved_base "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    if {[llength $moved] > 8} {
        error "spare buffer for [$net getName] would drive [llength $moved] pins"
    }
    set branch [new_net fanout_branch_$fanout_buffers]
    [pin_of $buffer A] disconnect
    [pin_of $buffer A] connect $net
    [pin_of $buffer X] connect $branch
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set assigned fanout_buffer_$fanout_buffers $buffer
    lappend change_insts $buffer
    note "fanout: [string map {\\ {}} [$net getName]] would drive $fanout pins; spare buffer [$buffer getName] drives the change's [llength $change_loads][expr {[llength $moved_base] ? " and [join $moved_base {, }]" : ""}]"
    incr fanout_buffers
}
note "spare buffers for fanout $fanout_buffers"

# what was used
set channel [open $report_dir/metal_spares.txt w]
puts $channel "register            spare                         distance to u_regs.irq_q_reg um"
lassign [$irq_flop getLocation] ix iy
dict for {name inst} $registers {
    lassign [$inst getLocation] x y
    puts $channel [format "%-19s %-29s %.1f" $name [$inst getName] [microns [expr {abs($x - $ix) + abs($y - $iy)}]]]
}
puts $channel "gate                spare                         master"
foreach {name master pins} $logic_cells {
    puts $channel [format "%-19s %-29s %s" $name [[dict get $assigned $name] getName] $master]
}
close $channel
set used_kinds {}
foreach inst [concat [dict values $assigned] [dict values $registers]] {
    dict incr used_kinds [regsub ^sg13g2_ [[$inst getMaster] getName] ""]
}
note "spares used: [join [lmap {kind count} $used_kinds {string cat $count " " $kind}] {, }]"

# nets whose pins changed
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
        dict set touched $name $net
    }
}
note "nets created $created, nets whose pins changed [dict size $touched]"
dict for {name net} $touched {
    if {[$net getFirstOutput] ne "NULL" && [fanout_of $net] > 8} {
        error "[$net getName] drives [fanout_of $net] pins after the change, over the kit's fanout of eight"
    }
}
set channel [open $report_dir/metal_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# gates stay out of reach of any later repair
foreach inst [dict values $assigned] {
    $inst setDoNotTouch 1
}

# no cell added, removed, moved or resized
proc check_cells {} {
    set changed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        if {![dict exists $::snapshot $name]} {
            incr changed
            note "added $name"
        } elseif {[lrange [dict get $::snapshot $name] 0 3] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
            incr changed
            note "changed $name"
        }
    }
    set missing [expr {[dict size $::snapshot] - ([llength [$::block getInsts]] - 0)}]
    if {$changed || $missing} {
        error "the change added, moved or resized $changed cells and removed $missing"
    }
}
# a bad input for the check: one used spare moved by a site, which must stop the stage
if {[info exists ::env(METAL_BREAK)] && $::env(METAL_BREAK) ne ""} {
    set moved [lindex [dict values $assigned] 0]
    lassign [$moved getLocation] x y
    $moved setLocation [expr {$x + [[$moved getMaster] getWidth]}] $y
    note "moved [$moved getName] by its width for the check's bad input"
}
check_cells

proc write_timing {label} {
    set channel [open $::report_dir/metal_${label}_timing.txt w]
    puts $channel [join $::timing_lines \n]
    close $channel
    sta::redirect_file_begin $::report_dir/metal_${label}_paths.txt
    foreach iterm $::endpoints {
        report_checks -path_delay max -to [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]] \
            -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -to [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]] \
            -fields {slew cap fanout} -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

if {$stage ne "route"} {
    estimate_parasitics -placement
    lappend timing_lines {*}[endpoint_slacks after]
    write_timing dry
    set channel [open $report_dir/metal_dry.txt w]
    puts $channel [join $summary \n]
    puts $channel [join $timing_lines \n]
    close $channel
    puts [join $timing_lines \n]
    exit
}

# routing: only the nets whose pins changed
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/metal_congestion.rpt
detailed_route -output_drc $report_dir/metal_route_drc.rpt -verbose 1

# Antennas are repaired with the clusters' diodes only: the free diode nearest to each input pin of a
# failing net joins the net, and the net is routed again.
set diodes_used 0
for {set round 1} {$round <= 3} {incr round} {
    set failing {}
    foreach net [concat [dict values $touched]] {
        if {[check_antennas -net [$net getName]] > 0} {
            lappend failing $net
        }
    }
    note "antenna round $round: [llength $failing] of the changed nets fail"
    if {![llength $failing]} break
    global_route -start_incremental
    foreach net $failing {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} continue
            lassign [location $iterm] x y
            set diode [take_nearest sg13g2_antennanp $x $y]
            [pin_of $diode A] disconnect
            [pin_of $diode A] connect $net
            $diode setDoNotTouch 1
            incr diodes_used
            note "diode [$diode getName] on [$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/metal_route_drc.rpt -verbose 1
}
note "spare diodes used $diodes_used"
set antenna_nets [check_antennas -report_file $report_dir/metal_antennas.rpt]
set channel [open $report_dir/metal_route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
note "router violations $router_violations, antenna nets $antenna_nets"
check_cells

write_db $out_dir/7_route.odb
write_def $out_dir/7_route.def
write_verilog $out_dir/7_route.v

# extracted slack at the sign-off corners, as the flow's final stage extracts
define_process_corner -ext_model_index 0 extracted
foreach {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/7_route.spef
set channel [open $out_dir/7_route.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88 typical 1} {
    set channel [open $out_dir/7_route_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $out_dir/7_route_$corner.spef
}
read_constraints $sdc_func
lappend timing_lines {*}[endpoint_slacks after]
foreach clock {clk_acq clk_fab} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
        lappend timing_lines [format "worst %s %s %.3f ns" $clock $check [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
}
write_timing route
set channel [open $report_dir/metal_route.txt w]
puts $channel [join $summary \n]
puts $channel [join $timing_lines \n]
close $channel
puts [join $timing_lines \n]
