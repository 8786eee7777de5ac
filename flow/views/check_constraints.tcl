source flow/config.tcl
source flow/views/check_result.tcl
set out $::env(VIEWS_OUT)
set mode $::env(VIEWS_MODE)
foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty $lib
}
read_verilog $out/saintes_acq.v
link_design $design

# stand-alone constraints on the netlist without physical cells
set sdc $out/saintes_acq_$mode.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
if {$failed || [llength $warnings]} {
    result 0 sdc/$mode "$sdc: [expr {$failed ? $message : "[llength $warnings] warnings, first [lindex $warnings 0]"}]"
    finish
}

# They must give the constraints that the mode's SDC gave on the routed database.
set written $out/work/check/saintes_acq_${mode}_netlist.sdc
write_sdc -no_timestamp -digits 4 $written
set reference $out/work/saintes_acq_${mode}_as_read.sdc
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
set channel [open $reference]
set expected [split [read $channel] \n]
close $channel
set first ""
for {set index 0} {$index < max([llength $lines], [llength $expected])} {incr index} {
    if {[lindex $lines $index] ne [lindex $expected $index]} {
        set first "line [expr {$index + 1}]: '[lindex $lines $index]' against '[lindex $expected $index]'"
        break
    }
}
result [expr {$first eq ""}] sdc/$mode "[llength $lines] lines as read on the netlist, equal to the mode SDC on the database[expr {$first eq "" ? "" : ", differs at $first"}]"
finish
