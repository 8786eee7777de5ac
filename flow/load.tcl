source flow/config.tcl
set_thread_count $thread_count
file mkdir $build_dir $report_dir

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    read_lef $lef
}
# a stage that repairs hold reads every corner that corner_libs lists
if {[info exists corner_libs]} {
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat [list $cell_lib] $macro_libs] {
        read_liberty $lib
    }
}

# An SDC line that matches nothing only warns in OpenSTA, so the flow stops on any warning instead.
proc read_constraints {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set warnings [sta::redirect_string_end]
    puts -nonewline $warnings
    if {$failed} {
        error $message
    }
    if {[regexp {WARNING} $warnings]} {
        error "$file: warnings while reading constraints"
    }
}

# design-rule repair
# The cells' own slew limit is 2.5 ns at the slow corner. Repaired only to that, run r12 kept x1 gates
# driving 130 to 190 fF at 1.0 to 2.6 ns of slew on its worst paths: lane 5's encoder nets cost 4 ns
# on the worst clk_acq path and the reset fan-out 0.5 ns on the shift mode's bound to the input stage's
# clock gate. Every repair therefore works to a slew of 1.0 ns, set in the repair's own session only, so
# that reports and views keep the specification's constraints. Case analysis holds test_mode and scan_en,
# and repair_design skips a constant net: run r12's test_mode net reached 3.2 ns at 27 loads, among
# them a macro read enable, and a scan enable buffer 4.3 ns. Both are released for the repair.
set flow_max_slew 1.0
proc repair_design_rules {args} {
    set_max_transition $::flow_max_slew [current_design]
    set held [get_ports {test_mode scan_en}]
    unset_case_analysis $held
    repair_design {*}$args
    set_case_analysis 0 $held
}

# The platform's layer resistance and capacitance are correlated with extraction. The technology
# LEF's own values gave half the extracted wire capacitance (run r09 record), so every repair before
# routing saw too little load.
proc load_stage {name} {
    read_db $::build_dir/$name.odb
    source [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2 setRC.tcl]
    read_constraints $::sdc_func
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc make_fence {name x0 y0 x1 y1 members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    return $group
}

# cell area, counting each flop as its scan twin
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[dict exists $::scan_twins [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# repair_timing can string dozens of one-load rebuffer cells on a side path and then fail on that
# path (30 of them cost 3 ns in run r05, 50 cost 5 ns in run r09). Such chains are removed after each repair.
proc remove_buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set loads [lsearch -all -inline -not -exact [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        set next_in_chain [expr {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]}]
        set previous_in_chain [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
        if {$next_in_chain || $previous_in_chain} {
            lappend names [$inst getName]
        }
    }
    puts "rebuffer cells removed from chains: [llength $names]"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}

