source flow/load.tcl
source flow/report.tcl
load_stage 5_2_scan_stitch
set_dont_use $place_dont_use
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 200

puts "buffers joined to fences: [adopt_into_fences]"
detailed_placement -max_displacement {500 100}
optimize_mirroring
check_placement -verbose

report_stage 5_3_detail_place
require_constrained 5_3_detail_place
save_stage 5_3_detail_place
