source flow/load.tcl
source flow/report.tcl
source flow/clock_domain.tcl
load_stage 5_1_spares
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}

set synchronizers {}
set channel [open $build_dir/synchronizers.txt]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
        lappend synchronizers [string trim $line]
    }
}
close $channel

proc first_stage {inst} {
    set name [string map {\\ ""} [$inst getName]]
    foreach path $::synchronizers {
        if {[string match $path.* $name] && [string match *stage1* [string range $name [string length $path] end]]} {
            return 1
        }
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $port]} {
        error "[$inst getName] is clocked from '$port', which owns no scan chain"
    }
    dict lappend flops $port $inst
}

# order by placement
# Each domain is read in a serpentine of 50 um bands from south to north and cut into equal chains.
set band [dbu 50]
set chains {}
dict for {clock chain_ids} $scan_chains {
    set keyed {}
    foreach inst [dict get $flops $clock] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set count [llength $chain_ids]
    set total [llength $ordered]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        set members [lrange $ordered $first $last]
        # a chain may not end on a synchronizer's first stage
        if {[first_stage [lindex $members end]]} {
            for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
                if {![first_stage [lindex $members $k]]} break
            }
            if {$k < 0} {
                error "chain [lindex $chain_ids $i] holds only synchronizer first stages"
            }
            set tail [lindex $members end]
            set members [lreplace $members end end [lindex $members $k]]
            set members [lreplace $members $k $k $tail]
        }
        dict set chains [lindex $chain_ids $i] [list $clock $members]
    }
}

# stitching
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
proc place_at_port {inst port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

set order [open $build_dir/scan_chains.txt w]
dict for {id chain} $chains {
    lassign $chain clock members
    set scan_in [$block findBTerm "scan_in\[$id\]"]
    set scan_out [$block findBTerm "scan_out\[$id\]"]

    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$id]
    set net [odb::dbNet_create $block scan_chain_${id}_in]
    [$buffer findITerm A] connect [$scan_in getNet]
    [$buffer findITerm X] connect $net
    place_at_port $buffer "scan_in\[$id\]"

    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain_${id}_[$inst getId]]
            $output connect $net
        }
    }

    # scan_out is tied low in the RTL until the chain drives it
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$id]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    place_at_port $buffer "scan_out\[$id\]"

    puts $order "chain $id clock $clock scan_in scan_in\[$id\] scan_out scan_out\[$id\] length [llength $members]"
    foreach inst $members {
        puts $order "  [string map {\\ ""} [$inst getName]]"
    }
}
close $order

estimate_parasitics -placement
repair_design_rules

report_stage 5_2_scan_stitch
require_constrained 5_2_scan_stitch
save_stage 5_2_scan_stitch
