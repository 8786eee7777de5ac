yosys -import
source flow/config.tcl
set out_dir [expr {[info exists ::env(METAL_OUT)] ? $::env(METAL_OUT) : "build/metal_route"}]
file mkdir $out_dir

read_liberty -lib $cell_lib
read_slang --top metal_logic --compat=vcs eco/metal/metal_logic.sv
hierarchy -check -top metal_logic
synth -top metal_logic -flatten

# The change is built from the spare clusters' gates only, so every other cell of the kit is kept out
# of the mapping. The clusters' buffers serve the reset connection and are kept out as well.
set spare_kinds {
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1
    sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_1
}
set mapping_kinds [concat $spare_kinds sg13g2_buf_1]
set channel [open $cell_lib]
set names [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $channel]]
close $channel
set dont_use_args {}
foreach {match name} $names {
    if {$name ni $mapping_kinds} {
        lappend dont_use_args -dont_use $name
    }
}

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_inv_1"
puts $channel "set_load 10.0"
close $channel
abc -liberty $cell_lib {*}$dont_use_args -D $clock_period_ps -constr $constraint_file
opt_clean -purge

# a port driven straight from another port is a plain connection, not a cell
set channel [open $out_dir/buffer_map.v w]
puts $channel "module sg13g2_buf_1 (input A, output X); assign X = A; endmodule"
close $channel
techmap -map $out_dir/buffer_map.v
opt_clean -purge
splitnets -ports

tee -o $out_dir/metal_logic_check.txt check
check -assert -mapped
tee -o $out_dir/metal_logic_stat.txt stat -liberty $cell_lib
select -assert-none t:* {*}[lmap kind $spare_kinds {string cat t: $kind}] {*}[lrepeat [expr {[llength $spare_kinds] - 1}] %u] %d
write_verilog -noattr -noexpr -nohex -nodec $out_dir/metal_logic.v
write_json $out_dir/metal_logic.json
