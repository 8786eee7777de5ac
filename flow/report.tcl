proc report_stage {stage} {
    estimate_parasitics -placement
    set summary [open $::report_dir/${stage}_summary.txt w]
    foreach clock {clk_acq clk_fab} {
        set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
        puts $summary [format "setup slack %s %.3f ns" $clock $slack]
    }
    puts $summary [format "setup tns %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    set cells {}
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        } else {
            lappend cells $inst
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set area [cell_area $cells]
    set utilization [expr {100 * ($area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
    puts $summary [format "standard cells %d, %.0f um2, utilization %.1f%%" [llength $cells] $area $utilization]
    close $summary
    puts [exec cat $::report_dir/${stage}_summary.txt]

    sta::redirect_file_begin $::report_dir/${stage}_timing.txt
    foreach clock {clk_acq clk_fab} {
        report_checks -path_delay max -to [get_clocks $clock] -group_path_count 5 -fields {slew cap fanout} -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

# An endpoint without a constraint would leave a path untimed at sign-off, so the flow stops on one.
proc require_constrained {stage {ignored {}}} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set problems {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[string trim $line] eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
        if {$ignored ne "" && [string match $ignored [string trim $line]]} continue
        # check_setup counts a pin that only a max-delay bound reaches (a reset pin into a synchronizer's
        # first stage) as unconstrained, so a pin with a timed path stays out of the list
        set pins [get_pins -quiet [string trim $line]]
        if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} continue
        lappend problems $line
    }
    set problems [join $problems \n]
    set channel [open $::report_dir/${stage}_check_setup.txt w]
    puts $channel $problems
    close $channel
    if {$problems ne ""} {
        puts $problems
        error "$stage: check_setup found unconstrained or unclocked paths"
    }
}
