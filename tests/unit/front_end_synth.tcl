yosys -import

set top $::env(UNIT_TOP)
set build_dir $::env(FRONT_END_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {}
foreach pattern {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*} {
    lappend dont_use -dont_use $pattern
}

read_liberty -lib $cell_lib
read_slang --top $top --compat=vcs --ignore-assertions rtl/saintes_pkg.sv rtl/clock_gate.sv \
    rtl/input_stage.sv rtl/crossing_divider.sv rtl/crossing_detector.sv rtl/tracking_loop.sv \
    rtl/event_queue.sv rtl/line_finder.sv
hierarchy -check -top $top
synth -top $top -flatten
tee -o $build_dir/generic_$top.txt stat

splitnets -driver
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use
opt -purge
abc -liberty $cell_lib -D 8695 {*}$dont_use
opt_clean -purge
tee -o $build_dir/stat_$top.txt stat -liberty $cell_lib
write_verilog -noattr $build_dir/net_$top.v
