source flow/config.tcl
source flow/views/check_result.tcl
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set check_dir $out/work/check

# model
set model $out/saintes_acq_$corner.lib
sta::redirect_string_begin
set failed [catch {read_liberty $model} message]
set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
if {$failed || [llength $warnings]} {
    result 0 lib/$corner "$model: [expr {$failed ? $message : [lindex $warnings 0]}]"
    finish
}
set cell [get_lib_cells -quiet saintes_acq_$corner/$design]
if {$cell eq ""} {
    result 0 lib/$corner "$model: no cell saintes_acq_$corner/$design"
    finish
}

# a top with every port of the netlist wired to the model
set channel [open $out/saintes_acq.v]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} [read $channel]]
close $channel
set names {}
set connections {}
foreach declaration $declarations {
    set name [string trimright [lindex $declaration end] {;}]
    lappend names $name
    lappend connections ".$name\($name\)"
}
set top $check_dir/model_top_$corner.v
set channel [open $top w]
puts $channel "module model_top ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "$design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
sta::redirect_string_begin
set failed [catch {read_verilog $top; link_design model_top} message]
set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
set pins [llength [get_pins u_block/*]]
set ports [llength [get_ports *]]
set supplies [llength [get_pins -quiet {u_block/VDD u_block/VSS}]]
result [expr {!$failed && ![llength $warnings] && $pins == $ports + 2 && $supplies == 2}] lib/$corner \
    "[expr {$failed ? $message : "$pins model pins for $ports netlist ports and $supplies supplies[expr {[llength $warnings] ? ", [lindex $warnings 0]" : ""}]"}]"

# clock to output
# Propagated clocks take in the model's insertion delay, which an ideal clock leaves out.
create_clock -name clk_acq -period 8.695 [get_ports clk_acq]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]

# OpenSTA crashes on an arrival property read before any timing, so the timing is found first.
sta::find_timing
set arrivals {}
set missing {}
foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set pin [get_pins u_block/$name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        lappend missing $name
        continue
    }
    dict set arrivals $name [list $late $early]
}
result [expr {![llength $missing] && [dict size $arrivals]}] clock_to_output/$corner \
    "[dict size $arrivals] outputs with an arrival, without: [expr {[llength $missing] ? [lrange $missing 0 9] : "none"}]"
set channel [open $check_dir/clock_to_output_$corner.txt w]
dict for {name times} $arrivals {
    puts $channel "$name $times"
}
close $channel

# The fast model must launch every output earlier than the slow model does.
if {[string match fast_* $corner]} {
    set slow_file [lindex [glob -nocomplain $check_dir/clock_to_output_slow_*.txt] 0]
    if {$slow_file eq ""} {
        result 0 clock_to_output/fast_against_slow "no slow corner figures in $check_dir"
        finish
    }
    set channel [open $slow_file]
    set slow {}
    foreach line [split [string trim [read $channel]] \n] {
        dict set slow [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    set late_fast 0.0
    set late_slow 0.0
    set not_earlier {}
    dict for {name times} $arrivals {
        lassign $times late early
        if {![dict exists $slow $name]} {
            lappend not_earlier "$name (no slow figure)"
            continue
        }
        lassign [dict get $slow $name] slow_late slow_early
        if {$late >= $slow_late || $early >= $slow_early} {
            lappend not_earlier "$name $late against $slow_late"
        }
        set late_fast [expr {max($late_fast, $late)}]
        set late_slow [expr {max($late_slow, $slow_late)}]
    }
    result [expr {![llength $not_earlier]}] clock_to_output/fast_against_slow \
        [format "latest output %.3f ns at fast, %.3f ns at slow; not earlier at fast: %s" $late_fast $late_slow \
        [expr {[llength $not_earlier] ? [lrange $not_earlier 0 4] : "none"}]]
}
finish
