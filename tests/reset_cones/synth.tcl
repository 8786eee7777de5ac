yosys -import
source flow/config.tcl

set rtl_dir $::env(RESET_CONES_RTL)
set out $::env(RESET_CONES_OUT)

foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty -lib $lib
}
package require json
set channel [open design.json]
set description [json::json2dict [read $channel]]
close $channel
set rtl_files {}
foreach file [dict get $description files] {
    lappend rtl_files $rtl_dir/[file tail $file]
}
read_slang --top reset_cones_top --compat=vcs --ignore-assertions {*}$rtl_files tests/reset_cones/functional_top.sv
hierarchy -check -top reset_cones_top
synth -top reset_cones_top -flatten -run begin:fine
opt -fast
techmap
opt -fast
opt_clean
write_json $out
