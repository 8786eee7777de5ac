source flow/load.tcl
load_stage 2_floorplan
set block [ord::get_db_block]

set enable_buffer [instances_matching input_scan_en*]
if {[llength $enable_buffer] != 1} {
    error "scan_en has no port buffer"
}
set scan_enable [[[lindex $enable_buffer 0] findITerm X] getNet]

# swap every flop for its scan twin
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
set replaced 0
foreach inst [lmap inst [$block getInsts] {set inst}] {
    set master [$inst getMaster]
    if {![dict exists $scan_twins [$master getName]]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr replaced
}

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ni {sg13g2_slgcp_1} && ![string match sg13g2_sdf* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}

set channel [open $report_dir/scan_replace.txt w]
puts $channel "flops replaced by scan twins: $replaced"
close $channel
puts "flops replaced by scan twins: $replaced"
save_stage 3_scan
