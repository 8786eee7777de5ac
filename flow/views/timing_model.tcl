source flow/config.tcl
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)

# one corner per session
# With several corners loaded, the model of the fast corner gets the slow corner's clock-to-output,
# which would hide hold misses at the chip.
set macro_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
set corner_libs [dict create $corner [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]]
foreach name $macro_names {
    dict lappend corner_libs $corner $kit/sg13g2_sram/lib/${name}_[dict get $macro_corners $corner].lib
}
source flow/load.tcl
read_db $::env(VIEWS_ODB)

# The model's constraints are the functional mode's without a driving cell on the clock ports, which
# would otherwise be counted into every arc.
read_constraints $out/work/saintes_acq_func_model.sdc
read_spef $out/saintes_acq_$corner.spef

write_timing_model -library_name saintes_acq_$corner -cell_name $design $out/saintes_acq_$corner.lib
