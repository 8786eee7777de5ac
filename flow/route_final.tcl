source flow/corners.tcl
source flow/signoff_corners.tcl
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 7_5_repair

# names
# A backslash that escapes no bracket breaks the SPEF reader (STA-1670). The clock tree stage built
# such names from escaped instance names, so they lose the backslash here.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {![regexp {\\[^][]} $name]} continue
    $object rename [regsub -all {\\([^][])} $name {\1}]
    incr renamed
}
puts "names without stray backslashes: $renamed"

# final database
# Written before extraction, which drops the router's patch wires (the Metal2 to Metal4 minimum-area
# patches) from the database.
save_stage 7_route
write_def $build_dir/7_route.def
write_verilog $build_dir/7_route.v

# extracted parasitics
# The same rules and via resistances as the sign-off extraction. Sign-off scales the capacitance of its
# one extraction to each corner, so each corner reads a copy with that scale in its capacitance unit.
# Read unscaled, the slow corner gave 0.45 ns more slack on clk_fab than sign-off (run r09).
foreach {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route.spef
foreach {corner scale} {slow slow fast fast typical typ} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $corner_cap_scale $scale] PF/" $build_dir/7_route.spef \
        > $build_dir/7_route_$corner.spef
    read_spef -corner $corner $build_dir/7_route_$corner.spef
}
# The port budgets count from the registers' mean clock arrival, found when the SDC is read, so it is
# read again on the extracted parasitics, as the sign-off reads it.
read_constraints $sdc_func
report_corners 7_route
check_antennas -report_file $report_dir/7_route_antennas.rpt
