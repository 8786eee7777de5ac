source flow/config.tcl

# slow and fast corners, macros in both
set corner_libs [dict create slow [concat [list $cell_lib] $macro_libs] fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach name $macro_names {
    dict lappend corner_libs fast $kit/sg13g2_sram/lib/${name}_fast_1p32V_m55C.lib
}

# slack, latency and hold cells at each corner
proc report_corners {stage} {
    set summary [open $::report_dir/${stage}_corners.txt w]
    set macro_inputs [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"]
    foreach corner {slow fast} {
        foreach clock {clk_acq clk_fab} {
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $corner -group_path_count 1 -sort_by_slack]
                set slack [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
                puts $summary "$corner $check slack $clock $slack ns"
            }
        }
        set paths [find_timing_paths -path_delay min -to $macro_inputs -scenes $corner -group_path_count 1 -sort_by_slack]
        puts $summary [format "$corner hold slack macro inputs %.3f ns" [sta::time_sta_ui [[lindex $paths 0] slack]]]
        sta::redirect_string_begin
        report_clock_latency -scenes $corner -digits 3
        set lines [sta::redirect_string_end]
        foreach line [split $lines \n] {
            if {[regexp {^Clock (\S+)} $line -> clock]} {
                set edge 0
            }
            if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+) latency} $line -> early late] && !$edge} {
                puts $summary "$corner latency $clock $early to $late ns, skew [format %.3f [expr {$late - $early}]] ns"
                set edge 1
            }
        }
    }
    set hold_cells [instances_matching hold*]
    puts $summary [format "hold cells %d, %.0f um2" [llength $hold_cells] [cell_area $hold_cells]]
    set largest 0
    foreach inst [instances_matching clk*] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        set largest [expr {max($largest, $sinks)}]
    }
    puts $summary "register clock pins per leaf at most $largest"
    close $summary
    puts [exec cat $::report_dir/${stage}_corners.txt]
}
