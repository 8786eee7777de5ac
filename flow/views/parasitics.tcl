source flow/config.tcl
set_thread_count $thread_count
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)

# extraction
# The same rules and via resistances as the sign-off extraction. The rules hold one model (DensityModel 0),
# so this is the typical corner's SPEF.
foreach {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
set typical $out/saintes_acq_typ_1p20V_25C.spef
write_spef $typical

# slow and fast corners
# Sign-off derives them from the one extraction by scaling the capacitance unit by 1.12 and 0.88 and
# keeping the resistance, so the views do the same.
set channel [open $typical]
set text [read $channel]
close $channel
foreach {corner unit} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $unit PF\n" scaled] != 1} {
        error "$typical: no line '*C_UNIT 1 PF' to scale"
    }
    set channel [open $out/saintes_acq_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
