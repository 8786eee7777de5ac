source flow/config.tcl
source flow/signoff_corners.tcl
source flow/load.tcl
source flow/report.tcl
source flow/legalize.tcl
source flow/fences.tcl
set ::clock_tree_built 1
load_stage 7_4_skew
set_dont_use $place_dont_use
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}
set block [ord::get_db_block]

# The last violations, repaired on the routed database.
# The useful-skew stage repairs on its own extraction and then routes the changed nets again, which
# moves other paths: run r19's block left it with every endpoint positive and then, routed, with
# u_regs.hrdata_q[8] at -0.003 ns behind an O21AI (which has no larger size) driving 65 fF at the
# slow corner. This stage extracts the block again and, only when a setup slack at the slow corner
# is under the flow's post-route margin, repairs those paths by sizing and buffering to it, keeps
# the hold delay cells, legalizes the changed cells with every other cell locked, and routes their
# nets again. The repair leaves clock nets alone; only the port-register rule below sizes clock
# buffers. Without a violation the database passes through unchanged.
set repair_margin $route_setup_margin

# the same extraction as the useful-skew stage
proc extract_corners {name} {
    foreach {layer ohms} $::via_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::build_dir/$name.spef
    set channel [open $::build_dir/$name.spef]
    set nominal [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88 typical 1} {
        set channel [open $::build_dir/${name}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $channel
    }
    read_corners $name
}
proc read_corners {name} {
    foreach corner {slow fast typical} {
        read_spef -corner $corner $::build_dir/${name}_$corner.spef
    }
    read_constraints $::sdc_func
}
define_process_corner -ext_model_index 0 extracted
extract_corners 7_5_extracted

# routes as the router wrote them, copied back by net id (extraction drops the patch wires)
set pristine [odb::dbDatabase_create]
odb::read_db $pristine $build_dir/7_4_skew.odb
set pristine_block [[$pristine getChip] getBlock]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set source [[odb::dbNet_getNet $pristine_block [$net getId]] getWire]
    if {$source eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $source
}
odb::dbDatabase_destroy $pristine

proc worst {corner clock delay} {
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $corner -group_path_count 1 -sort_by_slack]
    return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "nan"}]
}
proc figures {label} {
    set lines {}
    foreach corner {slow fast typical} {
        foreach clock {clk_acq clk_fab} {
            foreach {check delay} {setup max hold min} {
                lappend lines [format "%-7s %-8s %-8s %-6s %8.3f" $label $corner $clock $check [worst $corner $clock $delay]]
            }
        }
    }
    return $lines
}
# memory inputs over their slew limit, grouped by macro and net
# The useful-skew stage buffers memory inputs on its own extraction and then routes its changed nets
# again, and a net that it changed can come out slower: run r20 left six byte-mask pins of bank 5, on
# the net that had lost A_BM[16] to a pin buffer, at 0.609 ns against 0.595 ns. Here each group of
# pins on one net over 95% of the limit gets one buffer at the macro edge. The memories' limit is
# lower at the faster corners, and the slew falls less than the limit: in run r25 eight byte-mask
# pins of bank 1 on one shared tie cell read 0.538 ns at the slow corner (90% of its limit) and
# 0.445 ns at the fast one, against 0.38 ns. Each pin is therefore judged at every corner against
# that corner's limit.
source flow/macro_pins.tcl
set pin_slew_limits {slow 0.5952 typical 0.476 fast 0.38}
proc pin_slew_ratio {pin_name} {
    set worst {0.0 ""}
    foreach {corner limit} $::pin_slew_limits {
        array unset keys
        array set keys [list -scenes $corner]
        set scenes [sta::parse_scenes_or_all keys]
        foreach vertex [[get_pins $pin_name] vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
                set ratio [expr {$slew / $limit}]
                if {$ratio > [lindex $worst 0]} {
                    set worst [list $ratio $corner $slew]
                }
            }
        }
    }
    return $worst
}
proc slow_memory_pins {limit} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            # tie nets count too: a shared tie cell drives up to eight macro pins over its wire
            if {[$net getFirstOutput] eq "NULL"} continue
            set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            set ratio [lindex [pin_slew_ratio $pin_name] 0]
            if {$ratio >= $limit} {
                dict lappend groups [list [$inst getName] [$net getName]] [list $iterm $pin_name $ratio]
            }
        }
    }
    return $groups
}
proc worst_memory_pin {} {
    set worst {"" 0.0}
    dict for {key pins} [slow_memory_pins 0.75] {
        foreach pin $pins {
            if {[lindex $pin 2] > [lindex $worst 1]} {
                set worst [lrange $pin 1 2]
            }
        }
    }
    if {[lindex $worst 0] eq ""} {
        return "worst memory input slew under 75% of its limit at every corner"
    }
    lassign [pin_slew_ratio [lindex $worst 0]] ratio corner slew
    return [format "worst memory input slew %.3f ns at the %s corner (%s), %.0f%% of its limit" $slew $corner [lindex $worst 0] [expr {100 * $ratio}]]
}

set summary [list "stage    corner   clock    check     worst ns"]
lappend summary {*}[figures before]
set worst_setup [tcl::mathfunc::min [worst slow clk_acq max] [worst slow clk_fab max]]
lappend summary [format "worst setup slack at the slow corner %.3f ns, margin %.3f ns" $worst_setup $repair_margin]
set slow_pins [slow_memory_pins 0.95]
lappend summary [worst_memory_pin]
lappend summary "memory pin groups over 95% of the limit [dict size $slow_pins]"

# Gates that the kit's antenna deck passes but a stricter reading, which counts a diode only where it
# joins at or below the layer being checked, finds over the ratio of 200 (make antenna-strict on run
# r21's GDS). Each gets a diode beside its pin.
set strict_antenna_pins {
    {g_lane[2].u_sample_bank.u_macro} {A_ADDR[2]}
    u_axis_bank.u_macro {A_DIN[22]}
    {u_resampler.u_coef.g_pair[3].first_copy[21]_reg} SCD
}
set diode_pins {}
foreach {inst_name pin_name} $strict_antenna_pins {
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend summary "strict antenna pin $inst_name/$pin_name not found"
        continue
    }
    lappend diode_pins $iterm
}
lappend summary "strict antenna pins to get a diode [llength $diode_pins]"

# The read hooks' strobe inputs are held by tie cells until a metal change moves their partners, so
# no timing of the base sees the paths that such a change turns on, and the repairs leave small
# buffers there. In run r25 two buf_1 on them drove 148 fF and 116 fF, and the metal revision missed
# setup at hrdata_q[6] by 0.043 ns. Every buffer of x2 or less within three cells ahead of a tied
# strobe pin, or between the hook and its register, is sized to x4.
proc tied_partner {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
proc hook_buffers {} {
    set found {}
    foreach hook [instances_matching *_hook.u_aoi] {
        set frontier {}
        foreach {pin partner} {A1 A2 B1 B2} {
            if {[tied_partner $hook $partner]} {
                lappend frontier [[$hook findITerm $pin] getNet]
            }
        }
        for {set level 0} {$level < 3} {incr level} {
            set next {}
            foreach net $frontier {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set inst [$driver getInst]
                if {[$inst isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]]} continue
                if {[regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]] && $inst ni $found} {
                    lappend found $inst
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next [$iterm getNet]
                    }
                }
            }
            set frontier $next
        }
        set net [[$hook findITerm Y] getNet]
        for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
            set follow "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_buf_[12]$} $master] && $inst ni $found} {
                    lappend found $inst
                }
                if {[string match sg13g2_buf_* $master] || [string match *_hook.u_inv [$inst getName]]} {
                    set follow [[$inst findITerm [expr {[string match *_hook.u_inv [$inst getName]] ? "Y" : "X"}]] getNet]
                }
            }
            set net $follow
        }
    }
    return $found
}
set hook_sizes [lsearch -all -inline -not [hook_buffers] {}]
lappend summary "hook path buffers to size [llength $hook_sizes]"

# memory outputs near their capacitance limit
# The memories' Liberty views allow 64 fF on every output pin, and no repair before this stage judges a
# macro output on routed wires: run r28 left two of the coefficient table's read data nets,
# A_DOUT[55] and A_DOUT[20], at 101 fF and 74 fF at the slow corner, and sign-off's electrical check
# failed on them. Each memory output whose net carries more than 80% of that limit at any corner gets
# a buffer at the macro edge beside the pin, which then drives the old net, so that the pin sees only
# the short branch and the buffer's input.
set memory_output_limit 0.064e-12
proc loaded_memory_outputs {ratio} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ![$iterm isOutputSignal]} continue
            set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            set sta_net [get_nets -of_objects [get_pins $pin_name]]
            set worst 0.0
            foreach corner {slow fast typical} {
                set load [$sta_net capacitance [sta::find_scene $corner] max]
                if {$load > $worst} {
                    set worst $load
                }
            }
            if {$worst > $ratio * $::memory_output_limit} {
                lappend found [list $iterm $pin_name $worst]
            }
        }
    }
    return $found
}
set loaded_outputs [loaded_memory_outputs 0.8]
lappend summary "memory outputs over 80% of their capacitance limit [llength $loaded_outputs]"
foreach entry $loaded_outputs {
    lappend summary [format "  %s %.1f fF" [lindex $entry 1] [expr {1e15 * [lindex $entry 2]}]]
}

# port registers' clock arrival
# Sign-off holds the registers on port paths within 0.5 ns of their mean clock arrival at every
# corner. In run r28 u_input.sample_data[96] came 0.544 ns after the mean at the slow corner: its
# clock runs through a far-register buffer at the end of a 0.434 pF leaf net that a sg13g2_buf_8
# drives (0.333 ns of slew there, 0.495 ns at the far buffer). A register is on a port path where
# an input port reaches its D input, or its output reaches an output port, through buffers,
# inverters and delay cells only. For each one over 90% of the bound, the buffer on its clock path
# (up to four levels up) with the largest output slew at the slow corner is sized to sg13g2_buf_16:
# on run r28's routed wires, before routing again, that moved the register 0.125 ns earlier.
set port_skew_bound 0.5
proc passes_through {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|dlygate4sd[0-9]_)} [[$inst getMaster] getName]]
}
proc clocked_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$master getName] ne "sg13g2_slgcp_1"}]
}
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set frontier [list $net]
            for {set level 0} {$level < 5 && [llength $frontier]} {incr level} {
                set next {}
                foreach n $frontier {
                    foreach iterm [$n getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set inst [$iterm getInst]
                        if {[clocked_register $inst]} {
                            if {[[$iterm getMTerm] getName] eq "D"} {
                                dict set found [$inst getName] $inst
                            }
                        } elseif {[passes_through $inst]} {
                            foreach out [$inst getITerms] {
                                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                    lappend next [$out getNet]
                                }
                            }
                        }
                    }
                }
                set frontier $next
            }
        } else {
            set n $net
            for {set level 0} {$level < 5 && $n ne "NULL"} {incr level} {
                set driver [$n getFirstOutput]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                if {[clocked_register $inst]} {
                    dict set found [$inst getName] $inst
                    break
                }
                if {![passes_through $inst]} break
                set n "NULL"
                foreach in [$inst getITerms] {
                    if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                        set n [$in getNet]
                    }
                }
            }
        }
    }
    return [dict values $found]
}
# each port register's clock, clock pin and arrival at the slow corner, and each clock's mean
proc port_arrivals {} {
    set rows {}
    set sums [dict create]
    foreach inst [port_registers] {
        set pin [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_property $clocks full_name]
        set arrival [get_property $pin arrival_max_rise]
        lappend rows [list $inst $clock $arrival]
        dict lappend sums $clock $arrival
    }
    set means [dict create]
    dict for {clock values} $sums {
        dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return [list $rows $means]
}
proc port_spread {label} {
    lassign [port_arrivals] rows means
    set lines {}
    dict for {clock mean} $means {
        set worst 0.0
        set count 0
        foreach row $rows {
            if {[lindex $row 1] ne $clock} continue
            incr count
            set off [expr {abs([lindex $row 2] - $mean)}]
            if {$off > $worst} {
                set worst $off
                set name [[lindex $row 0] getName]
            }
        }
        lappend lines [format "%-7s port registers of %s %d, mean clock arrival at slow %.3f ns, furthest %.3f ns from it (%s)" \
            $label $clock $count $mean $worst [string map {\\ {}} $name]]
    }
    return $lines
}
lappend summary {*}[port_spread before]
set clock_sizes {}
lassign [port_arrivals] port_rows port_means
foreach row $port_rows {
    lassign $row inst clock arrival
    if {$arrival - [dict get $port_means $clock] <= 0.9 * $port_skew_bound} continue
    set best ""
    set best_slew 0.0
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set buffer [$driver getInst]
        set slew [get_property [get_pins "[string map {\\ {}} [$buffer getName]]/X"] slew_max]
        if {$slew > $best_slew} {
            set best $buffer
            set best_slew $slew
        }
        set net [[$buffer findITerm A] getNet]
    }
    if {$best ne "" && [[$best getMaster] getName] ne "sg13g2_buf_16" && $best ni $clock_sizes} {
        lappend clock_sizes $best
        lappend summary [format "port register %s %.3f ns after the mean: clock buffer %s (%s, slew %.3f ns) to sg13g2_buf_16" \
            [string map {\\ {}} [$inst getName]] [expr {$arrival - [dict get $port_means $clock]}] \
            [$best getName] [[$best getMaster] getName] $best_slew]
    }
}
lappend summary "clock buffers to size for port registers [llength $clock_sizes]"
# The far-register buffers of the clock tree stage stand among the registers that they clock, at the
# end of the long wire from their leaf driver. Sizing that driver alone took u_input.sample_data[96]
# only 0.067 ns earlier after routing (run r29's first last repair: 0.512 ns from the mean at
# sign-off), since the wire's own delay rose to 0.239 ns with 0.472 ns of slew at the far buffer. For
# each port register over 90% of the bound whose clock pin a far-register buffer drives, that buffer
# moves beside its driver and is sized to sg13g2_buf_16, so that it drives the long wire itself: on
# the same database, routed and extracted again, the register came 0.220 ns earlier.
set far_moves {}
foreach row $port_rows {
    lassign $row inst clock arrival
    if {$arrival - [dict get $port_means $clock] <= 0.9 * $port_skew_bound} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match clkfar_* [$buffer getName]] || $buffer in $far_moves} continue
    set feed [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL"} continue
    lappend far_moves $buffer
    lassign [[$feed getInst] getLocation] fx fy
    lassign [$buffer getLocation] bx by
    lappend summary [format "port register %s: far-register buffer %s moves %.0f um to beside %s" \
        [string map {\\ {}} [$inst getName]] [$buffer getName] [microns [expr {abs($bx - $fx) + abs($by - $fy)}]] [[$feed getInst] getName]]
}
lappend summary "far-register buffers to move for port registers [llength $far_moves]"

set changed {}
if {$worst_setup < $repair_margin || [dict size $slow_pins] || [llength $diode_pins] || [llength $hook_sizes] ||
    [llength $loaded_outputs] || [llength $clock_sizes] || [llength $far_moves]} {
    remove_fillers
    # buffering needs an estimate for the nets that it makes; the extraction is read again over it
    estimate_parasitics -placement
    read_corners 7_5_extracted
    set before {}
    set held_delays {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        # hold delay cells keep their delay
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_delays $inst
        }
    }
    set connections {}
    foreach net [$block getNets] {
        dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.1} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # Timing is repaired first, on the extraction as read. The memory pin buffers and diodes below are
    # made by hand, and a repair after them stops at once (EST-0104, inconsistent parasitics state:
    # run r24), since the estimator holds the nets that they changed as invalid.
    # The repair sizes cells only: buffering builds its trees from the incremental global routes, and
    # in run r27 a net whose route reached one of its two pins stopped it (RSZ-0074).
    if {$worst_setup < $repair_margin} {
        repair_timing -setup -setup_margin $repair_margin -repair_tns 100 -max_passes 20 \
            -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
    }

    set hook_master [[ord::get_db] findMaster sg13g2_buf_4]
    foreach inst $hook_sizes {
        if {[$inst isDoNotTouch]} continue
        $inst swapMaster $hook_master
    }

    set clock_master [[ord::get_db] findMaster sg13g2_buf_16]
    foreach inst $clock_sizes {
        $inst swapMaster $clock_master
    }
    foreach inst $far_moves {
        set feed [[[$inst findITerm A] getNet] getFirstOutput]
        lassign [[$feed getInst] getLocation] fx fy
        $inst setLocation [expr {$fx + [dbu 6.0]}] $fy
        $inst setPlacementStatus PLACED
        if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
            $inst swapMaster $clock_master
        }
    }

    # one buffer for each loaded memory output, at the macro edge beside the pin
    set output_master [[ord::get_db] findMaster sg13g2_buf_4]
    set output_buffers 0
    foreach entry $loaded_outputs {
        lassign $entry iterm pin_name load
        set inst [$iterm getInst]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found px py
        lassign [macro_edge_point $inst $px $py [dbu 2.0]] bx by
        set name lastout_$output_buffers
        set buffer [odb::dbInst_create $block $output_master $name]
        $buffer setLocation [expr {$bx - [$output_master getWidth] / 2}] [expr {$by - [$output_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        $iterm connect $branch
        [$buffer findITerm A] connect $branch
        [$buffer findITerm X] connect $net
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        lappend summary [format "%s: %.1f fF, buffer %s" $pin_name [expr {1e15 * $load}] $name]
        incr output_buffers
    }
    lappend summary "memory output buffers $output_buffers"

    # one buffer for each group, at the macro edge beside the group's pins; the net is the pins' net
    # after the repair
    set pin_master [[ord::get_db] findMaster sg13g2_buf_2]
    set pin_buffers 0
    dict for {key pins} $slow_pins {
        lassign $key inst_name net_name
        set inst [$block findInst $inst_name]
        set net [[lindex $pins 0 0] getNet]
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[lindex $pin 0] getAvgXY] found px py
            lappend xs $px
            lappend ys $py
        }
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        lassign [macro_edge_point $inst $cx $cy [dbu 2.0]] bx by
        set name lastpin_$pin_buffers
        set buffer [odb::dbInst_create $block $pin_master $name]
        $buffer setLocation [expr {$bx - [$pin_master getWidth] / 2}] [expr {$by - [$pin_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${name}_net"]
        foreach pin $pins {
            [lindex $pin 0] disconnect
            [lindex $pin 0] connect $branch
            lappend summary [format "%s: %.0f%% of its slew limit, buffer %s" [lindex $pin 1] [expr {100 * [lindex $pin 2]}] $name]
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        incr pin_buffers
    }
    lappend summary "memory pin buffers $pin_buffers"

    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach iterm $diode_pins {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found px py
        if {[[$inst getMaster] isBlock]} {
            lassign [macro_edge_point $inst $px $py [dbu 2.0]] px py
        }
        set diode [odb::dbInst_create $block $diode_master strict_diode_$diodes]
        $diode setLocation [expr {$px - [$diode_master getWidth] / 2}] [expr {$py - [$diode_master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        [$diode findITerm VDD] connect [$block findNet VDD]
        [$diode findITerm VSS] connect [$block findNet VSS]
        lappend summary "strict antenna diode strict_diode_$diodes on [$inst getName]/[[$iterm getMTerm] getName]"
        incr diodes
    }

    foreach inst $held_delays {
        $inst setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
            lappend summary "added $name [[$inst getMaster] getName]"
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            lappend summary "sized $name [lindex [dict get $before $name] 0] to [[$inst getMaster] getName]"
        }
    }
    foreach inst $far_moves {
        if {$inst ni $changed} {
            lappend changed $inst
        }
        lappend summary "moved [$inst getName] beside its driver"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED" && ![straddles_fence $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_fences
    detailed_placement -max_displacement {500 100}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
        if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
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
    lappend summary "cells changed [llength $changed], routes removed $destroyed"
    global_route -end_incremental -congestion_report_file $report_dir/7_5_congestion.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $report_dir/7_5_route_drc.rpt -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $report_dir/7_5_antennas_$round.rpt]} break
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 10
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $report_dir/7_5_route_drc.rpt -verbose 1
    }
    set antenna_nets [check_antennas -report_file $report_dir/7_5_antennas.rpt]
    set channel [open $report_dir/7_5_route_drc.rpt]
    set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    lappend summary "router violations $router_violations, antenna nets $antenna_nets"
    save_stage 7_5_repair
    # figures after, on a new extraction, written after the database since it drops the patch wires
    extract_corners 7_5_repair
    lappend summary {*}[figures after]
    lappend summary [worst_memory_pin]
    lappend summary "memory outputs over 80% of their capacitance limit after [llength [loaded_memory_outputs 0.8]]"
    lappend summary {*}[port_spread after]
} else {
    lappend summary "no repair needed; database unchanged"
    save_stage 7_5_repair
}
set channel [open $report_dir/7_5_repair.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
