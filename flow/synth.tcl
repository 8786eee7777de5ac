yosys -import
source flow/config.tcl
file mkdir $build_dir $report_dir

# sources
set include_dirs {}
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
} elseif {[file exists design.json]} {
    package require json
    set channel [open design.json]
    set description [json::json2dict [read $channel]]
    close $channel
    set rtl_files [dict get $description files]
    if {[dict exists $description inc] && [dict get $description inc] ne "null"} {
        set include_dirs [dict get $description inc]
    }
} else {
    set rtl_files [lsort [glob rtl/*.sv]]
}

foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty -lib $lib
}

set slang_args [list --top $design --keep-hierarchy --compat=vcs --ignore-assertions]
foreach dir $include_dirs {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# synchronizer instances, whose first stages no scan chain may end on
tee -q -o $build_dir/modules.txt ls
set channel [open $build_dir/modules.txt]
set modules [read $channel]
close $channel
set channel [open $build_dir/synchronizers.txt w]
foreach line [split $modules \n] {
    if {[regexp [format {^\s*\\?(sync2|rst_sync)\$%s\.(\S+)} $design] $line -> module path]} {
        puts $channel $path
    }
}
close $channel

# generic synthesis
synth -top $design -flatten -run begin:coarse
yosys proc
flatten
# Registers of the event and fraction copy tree are equal by design and carry keep.
# opt_merge would fold them into one flop, so their cells get keep as well.
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff,\$adff,\$aldff,\$dffe,\$adffe,\$aldffe,\$sdff,\$sdffe,\$sdffce,\$dffsr,\$dffsre\[Q\] c:* %i
synth -top $design -flatten -run coarse:fine

# adders
# The generic map gives ripple-carry adders. The Han-Carlson prefix map took the loop's pairing
# subtract from -0.365 to -0.023 ns without wires, for 141 more cells (run r09 record).
opt -fast -full
memory_map
# opt -full would run opt_share, which merged the loop's three pairing subtracts into one adder behind
# their select, so the late select from the sweep limit rode the whole carry chain (run r10, -1.405 ns)
opt
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top $design -flatten -run fine:check

# register names
splitnets -driver
yosys rename -wire -suffix _reg t:*DFF*

# flops
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
# Every flop of the kit has an asynchronous reset and none an enable. An enable becomes a mux2 cell here,
# since abc maps a bare enable mux as two gates.
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DFFE_PN0P_} 01
techmap -map flow/enable_map.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge

# logic
setundef -zero
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
# abc's own delay script: the area script (map -B 0.9) built ripple chains that cost 0.5 ns at placement.
# The target leaves room for clock-to-output, setup, uncertainty, derate and wires; at the full period abc
# recovered area on the prefix adders until they were ripple chains again (run r10).
set abc_target_ps 6000
# Two cones are mapped first, each on its own, with a delay-oriented restructuring (abc's if -g, SOP
# balancing) ahead of the mapping and a tighter target. Under the design's target abc rebuilt both as
# ripple chains, which its wireless delay model passed and the routed block did not:
#  - u_loop.distance_q, the loop's crossing distance: the select from the sweep limit (limit_next_q,
#    end_now, flush, paired_arrival) rode a 32-bit borrow chain. It limited clk_acq in every build; run
#    r24 closed it at +0.036 ns in the base, and the guard revision, whose routes beside it moved its
#    clocks, at -0.021 ns.
#  - u_resampler.g_lane*.u_lane.result, each lane's carry-propagate add: +0.068 ns in run r24's base.
#  - u_writer.gap_count_q, the gap count's 32-bit add: with the two cones above it became the worst
#    clk_acq path after the tree (-0.377 ns in run r25's first build), and the guard revision's routes
#    beside it had taken it to -0.024 ns in run r18.
# On the netlist alone (slow corner, ideal clocks, no wires) the trials for run r25 gave the distance
# 1.254 to 3.025 ns of slack, the lanes' result 0.893 to 2.381 ns and the gap count 0.739 to
# 2.509 ns, for 1,321 more logic cells.
# Each cone ends at its registers' D pins and stops at flops; abc maps only the generic gates in it.
set cone_targets {
    u_loop.distance_q*_reg 3000
    u_resampler.g_lane*.u_lane.result*_reg 5000
    u_writer.gap_count_q*_reg 5000
}
foreach {registers target_ps} $cone_targets {
    set script_file $build_dir/abc_cone_$target_ps.script
    set channel [open $script_file w]
    puts $channel [join [list strash dc2 {if -g} strash {dch -f} "map -D $target_ps" buffer \
        "upsize -D $target_ps" "dnsize -D $target_ps" {stime -p}] \n]
    close $channel
    select -set cone c:$registers {%ci:+[D]} {%ci*:-sg13g2_dfrbpq_1}
    # an empty cone (a renamed register) fails the synthesis rather than map nothing
    select -assert-min 1 c:$registers
    select -assert-min 100 @cone {t:$_*_} %i
    abc -liberty $cell_lib {*}$dont_use_args -D $target_ps -constr $constraint_file -script $script_file @cone
}
abc -liberty $cell_lib {*}$dont_use_args -D $abc_target_ps -constr $constraint_file
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# reports
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped

set counts {}
foreach {kind selection} {
    all {t:sg13g2_* t:RM_IHPSG13_*}
    buffers t:sg13g2_buf_*
    ties t:sg13g2_tie*
    macros t:RM_IHPSG13_*
    flops t:sg13g2_dfrbpq_*
    clock_gates t:sg13g2_slgcp_*
} {
    tee -q -o $build_dir/select_count.txt select -count {*}$selection
    set channel [open $build_dir/select_count.txt]
    regexp {(\d+) objects} [read $channel] -> count
    close $channel
    dict set counts $kind $count
}
set logic_cells [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
set channel [open $report_dir/synth_cells.txt w]
puts $channel "logic cells without buffers and ties: $logic_cells ([format %.0f [expr {100.0 * $logic_cells / $cell_estimate}]]% of the $cell_estimate estimate)"
dict for {kind count} $counts {
    puts $channel "$kind: $count"
}
close $channel
log [exec cat $report_dir/synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
