# gated branch balance
# The tree builder balances the clock gates' branches only coarsely. Delay cells are put in front of
# each gate's clock pin, one at a time, until its registers' mean arrival at the slow corner is within
# half a cell's delay of the mean of the registers that no gate drives. After routing, the new nets
# have no extracted parasitics and are timed on their pins alone unless a refresh command is given.
# On a routed block the cells go behind the gate's output instead, so that the trunk feeding the gate
# keeps its route: rerouted after a cell was put ahead of the gate, the trunk to lane 7's gate grew
# from 2.0 to 3.6 mm and clocked the lane 1 ns late (trial on run r12's block).
proc clock_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [$inst getName]/CLK
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc balance_gated_branches {delay_master step prefix {refresh {estimate_parasitics -placement}} {side input}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $delay_master]
    set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? [$inst getName] : ""}
    }] ?*]
    set gated {}
    foreach gate $gates {
        set sinks [lsearch -all -inline -not -glob [clock_sinks [[[$block findInst $gate] findITerm GCLK] getNet]] *u_macro*]
        dict set gated $gate $sinks
    }
    foreach clock {clk_acq clk_fab} {
        set free [clock_sinks [$block findNet $clock]]
        set free [lsearch -all -inline -not -glob $free *u_cell/CLK]
        set free [lsearch -all -inline -not -glob $free *u_macro/*]
        set target [mean_arrival $free]
        puts [format "%s: %d registers without a gate, mean arrival %.3f ns" $clock [llength $free] $target]
        foreach gate $gates {
            if {[lsearch -exact [clock_sinks [$block findNet $clock]] $gate/CLK] < 0} continue
            set sinks [dict get $gated $gate]
            set start [mean_arrival $sinks]
            set added 0
            while {[mean_arrival $sinks] < $target - $step / 2 && $added < 8} {
                set inst [$block findInst $gate]
                set name "${prefix}_${added}_[string map {\\ {} . _ [ _ ] _} $gate]"
                set cell [odb::dbInst_create $block $master $name]
                lassign [$inst getLocation] x y
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                set net [odb::dbNet_create $block "${name}_net"]
                $net setSigType CLOCK
                if {$side eq "input"} {
                    set pin [$inst findITerm CLK]
                    set feed [$pin getNet]
                    $pin disconnect
                    [$cell findITerm A] connect $feed
                    [$cell findITerm X] connect $net
                    $pin connect $net
                } else {
                    set pin [$inst findITerm GCLK]
                    set branch [$pin getNet]
                    $pin disconnect
                    [$cell findITerm X] connect $branch
                    [$cell findITerm A] connect $net
                    $pin connect $net
                }
                [$cell findITerm VDD] connect [$block findNet VDD]
                [$cell findITerm VSS] connect [$block findNet VSS]
                eval $refresh
                incr added
            }
            puts [format "%s: %d registers, mean arrival %.3f ns, %d delay cells, now %.3f ns" \
                $gate [llength $sinks] $start $added [mean_arrival $sinks]]
        }
    }
}
