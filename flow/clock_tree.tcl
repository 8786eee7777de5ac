source flow/corners.tcl
source flow/load.tcl
source flow/report.tcl
source flow/legalize.tcl
load_stage 5_3_detail_place
set_dont_use $place_dont_use
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}
set block [ord::get_db_block]

# scan enable tree
# Case analysis holds scan_en at 0, so repair_design left its 9,400 loads on one port buffer.
# repair_design_rules releases it for the repair.
estimate_parasitics -placement
repair_design_rules

# macro clock pins off the tree
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# register trees
# Leaves hold at most 6 sinks everywhere, which keeps room for new flops within the fanout limit of 8.
# Buffers every 300 um keep the trunks shallow; at 100 um clk_acq took 20 levels and 3.2 ns.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 6 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -apply_ndr none -repair_clock_nets

# clock buffer fanout
# The tree builder leaves the first buffer behind each clock gate with 16 to 32 loads. Those loads are
# split by position into groups of at most 8, each behind a new buffer at its centre.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
        if {[llength $loads] <= $limit} continue
        set sorted {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            lappend sorted [list $load $x $y]
        }
        set sorted [lsort -integer -index 1 $sorted]
        set groups [expr {int(ceil(double([llength $sorted]) / $limit))}]
        for {set g 0} {$g < $groups} {incr g} {
            set group [lrange $sorted [expr {$g * $limit}] [expr {($g + 1) * $limit - 1}]]
            set sx 0
            set sy 0
            foreach entry $group {
                incr sx [lindex $entry 1]
                incr sy [lindex $entry 2]
            }
            set name "clksplit_${added}_[$net getName]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            $branch setSigType CLOCK
            foreach entry $group {
                set load [lindex $entry 0]
                $load disconnect
                $load connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            [$buffer findITerm VDD] connect [$block findNet VDD]
            [$buffer findITerm VSS] connect [$block findNet VSS]
            incr added
        }
    }
    puts "clock buffers added for fanout: $added"
}
split_clock_fanout 8

# registers far from their clock buffer
# The tree builder hung the input stage's index registers 750 to 890 um from the buffers that drive
# them (run r12, u_input.sample_index), which gave 235 ps of clock slew at typical against 150. A
# register more than 200 um from its driver gets a buffer at the centre of the far registers within
# 100 um of it. Clock gates are left out: in run r14 such a buffer in front of the register file's
# write gate read 0.9 ns after routing, and the gate's branch came 0.8 ns late.
proc isolate_far_clock_sinks {reach span} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set reach [dbu $reach]
    set span [dbu $span]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] dx dy
        set far {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] ne "CLK" || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > $reach} {
                lappend far [list $iterm $x $y]
            }
        }
        while {[llength $far]} {
            lassign [lindex $far 0] first fx fy
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry iterm x y
                if {abs($x - $fx) + abs($y - $fy) <= $span} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set sx 0
            set sy 0
            foreach entry $group {
                incr sx [lindex $entry 1]
                incr sy [lindex $entry 2]
            }
            set name "clkfar_${added}"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            $branch setSigType CLOCK
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            [$buffer findITerm VDD] connect [$block findNet VDD]
            [$buffer findITerm VSS] connect [$block findNet VSS]
            puts [format "clock buffer %s on %s for %d registers %.0f um from their driver" $name \
                [$net getName] [llength $group] [microns [expr {abs($fx - $dx) + abs($fy - $dy)}]]]
            incr added
        }
    }
    puts "clock buffers added for far registers: $added"
}
isolate_far_clock_sinks 200 100

# port budgets on the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# registers on trunk nets
# The tree builder hangs a few registers straight on trunk nets that also feed leaf buffers hundreds
# of microns away, which gave 332 ps of clock slew at typical in run r08. Each gets its own buffer.
set block [ord::get_db_block]
set isolated 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set trunk [$pin getNet]
    set feeds_buffers 0
    foreach iterm [$trunk getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set feeds_buffers 1
            break
        }
    }
    if {!$feeds_buffers} continue
    set name "clkisolate_$isolated"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $leaf
    $pin connect $leaf
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    incr isolated
}
puts "registers moved off trunk nets: $isolated"
estimate_parasitics -placement

# gated branch balance
# The tree builder balances the clock gates' branches only coarsely: in run r08 the lanes' and the input
# stage's registers were clocked 0.6 to 1.0 ns before the delay lines and the FIFO writer, which cost
# setup into the lanes, hold out of the input stage, and the port register skew. Delay cells are put in
# front of each gate's clock pin, one at a time, until its registers' mean arrival at the slow corner
# is within half a cell's delay of the mean of the registers that no gate drives.
source flow/clock_balance.tcl
balance_gated_branches sg13g2_dlygate4sd1_1 0.3 clkdelay

# macro clock taps
# Each macro clock pin is fed from the nearest net of its register tree that the clock reaches within
# 1.0 ns at the slow corner and that has room under the fanout limit. Registers see 1.8 to 2.4 ns, so
# the macros are clocked early, which covers most of their input hold and gives the read data more time.
# The taps' first buffer stands beside the trunk's driver and a repeater follows every 400 um: hung on
# the trunk with up to 1,800 um of wire, the taps slowed whole subtrees by 0.3 ns (run r10).
set macro_tap_arrival 1.0
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_reach [dbu 400]
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found px py
    set best ""
    foreach driver [instances_matching clk*_$root*] {
        set output [$driver findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getITerms]] > 8} continue
        if {[get_property [get_pins [$driver getName]/X] arrival_max_rise] > $macro_tap_arrival} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance $driver $dx $dy]
        }
    }
    lassign $best feed distance driver dx dy
    set name "clkmacro_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    regsub -all {[\[\]\\.]} $name _ name
    set stages [expr {1 + $distance / $tap_reach}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {$stages > 1 ? double($stage) / ($stages - 1) : 1.0}]
        set tap [odb::dbInst_create $block $tap_master ${name}_$stage]
        $tap setLocation [expr {round($dx + $fraction * ($px - $dx))}] [expr {round($dy + $fraction * ($py - 5000 - $dy))}]
        $tap setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block "${name}_${stage}_net"]
        $leaf setSigType CLOCK
        [$tap findITerm A] connect $feed
        [$tap findITerm X] connect $leaf
        [$tap findITerm VDD] connect [$block findNet VDD]
        [$tap findITerm VSS] connect [$block findNet VSS]
        set feed $leaf
    }
    $iterm connect $feed
    puts [format "macro tap %s from %s, %.0f um, %d buffers" $name [$driver getName] [microns $distance] $stages]
}
pull_into_core
join_fences
detailed_placement -max_displacement {500 100}
estimate_parasitics -placement
report_corners 6_cts_tree

# repair with both corners loaded
repair_design_rules -slew_margin 5 -cap_margin 5
join_fences
detailed_placement -max_displacement {500 100}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 100
remove_buffer_chains
join_fences
detailed_placement -max_displacement {500 100}
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
join_fences
detailed_placement -max_displacement {500 100}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 100
remove_buffer_chains
join_fences
detailed_placement -max_displacement {500 100}
estimate_parasitics -placement
repair_design_rules -slew_margin 5 -cap_margin 5
# No mirroring pass here: the next stage's legalization puts every cell back in its row's orientation,
# and the pass flipped one register differently on another host (doc/physical.rst, "Repeatable builds").
join_fences
detailed_placement -max_displacement {500 100}
check_placement -verbose

report_corners 6_cts
report_stage 6_cts
require_constrained 6_cts
save_stage 6_cts
