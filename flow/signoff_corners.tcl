# corners as the sign-off reads them
# The standard cells come from the platform's Liberty (revision 0.1.3), as in the sign-off. The kit's
# own files (0.1.4) give pin capacitance ranges, whose maxima made run r09's block read 0.38 ns worse
# than the sign-off on clk_acq. The typical corner holds the macros' tightest slew limits.
set platform_libs [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2 lib]
set corner_libs {}
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C typical typ_1p20V_25C typ_1p20V_25C} {
    dict lappend corner_libs $corner $platform_libs/sg13g2_stdcell_$cells.lib
    foreach name $macro_names {
        dict lappend corner_libs $corner $kit/sg13g2_sram/lib/${name}_$macros.lib
    }
}
