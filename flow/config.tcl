set design saintes_acq
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    lappend macro_lefs $kit/sg13g2_sram/lef/$name.lef
    lappend macro_libs $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}

# constraints
set sdc_func constraints/saintes_acq_func.sdc
set sdc_shift constraints/saintes_acq_shift.sdc

# synthesis
set clock_period_ps 8695
set flop_cell sg13g2_dfrbpq_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set synth_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set cell_estimate 32000

# floorplan
# fixed at RTL freeze from the netlist's area (see doc/physical.rst)
set core_width 2770.56
set core_height 1731.24
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite
set west_zone_width 815.0
set channel_width 160.0
set corridor_height 380.0
set middle_gap 60.0
set halo_pin_edge 40.0
set halo_side 15.0
set mouth_length 20.0
set pt_stage_reach 150.0
set target_utilization 0.52

# scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains {
    clk_acq {0 1 2 3 4 5}
    clk_fab {6 7}
}

# power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 151.2
set topmetal1_width 4.0
set topmetal1_pitch 100.8
set topmetal1_offset 20.0

# extraction
# ohms per cut, as the sign-off extraction sets them
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# capacitance scale of each corner's parasitics, as the sign-off extraction writes them
set corner_cap_scale {slow 1.12 fast 0.88 typ 1.0}

# placement
set place_density 0.62
set min_route_layer Metal2
set max_route_layer Metal5
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}
set place_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# routing repair
# The stages after detailed routing repair setup to 0.1 ns, so that a change order routed beside a
# path leaves it positive: in run r24 the guard revision's routes took 0.057 ns from a base path
# that the base had closed at +0.036 ns.
set route_setup_margin 0.1
