yosys -import
source flow/config.tcl
set eco_dir [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco"}]
set out_dir [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : $eco_dir}]
file mkdir $out_dir

read_liberty -lib $cell_lib
read_slang --top eco_logic --compat=vcs eco/eco_logic.sv $eco_dir/rtl/loop_guard.sv
hierarchy -check -top eco_logic

synth -top eco_logic -flatten -run begin:coarse
yosys proc
flatten
synth -top eco_logic -flatten -run coarse:check

splitnets -driver
yosys rename -wire -suffix _reg t:*DFF*

# flops as in the flow: reset flops only, an enable becomes a mux
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DFFE_PN0P_} 01
techmap -map flow/enable_map.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -liberty $cell_lib {*}$dont_use_args -D $clock_period_ps -constr $constraint_file
opt_clean -purge

# abc buffers a flop output that is also a port; the buffer is dropped, since every cell counts
set channel [open $out_dir/buffer_map.v w]
puts $channel "module sg13g2_buf_1 (input A, output X); assign X = A; endmodule"
close $channel
techmap -map $out_dir/buffer_map.v
opt_clean -purge
splitnets -ports
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

tee -o $out_dir/eco_logic_check.txt check
check -assert -mapped
tee -o $out_dir/eco_logic_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/eco_logic.v
