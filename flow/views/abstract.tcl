source flow/config.tcl
set_thread_count $thread_count
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "$::env(VIEWS_ODB) holds [$block getName], not $design"
}

# abstract
# The writer covers every layer that holds a shape, TopMetal1 too. The TopMetal1 obstruction is taken
# out, because that layer holds only the supply straps, and they are the pins that the chip's grid joins.
set whole $out/work/saintes_acq_occupied.lef
write_abstract_lef -bloat_occupied_layers $whole
set channel [open $whole]
set text [read $channel]
close $channel
if {[regsub {(\n  OBS\n(?:    LAYER Metal\d ;\n     RECT [^\n]*\n)+)    LAYER TopMetal1 ;\n     RECT [^\n]*\n(  END\n)} $text {\1\2} text] != 1} {
    error "$whole: no TopMetal1 obstruction after Metal1 to Metal5"
}
set channel [open $out/saintes_acq.lef w]
puts -nonewline $channel $text
close $channel

# netlists
# Fill, tap and antenna cells are found by their LEF class.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/saintes_acq.v
write_verilog -include_pwr_gnd $out/saintes_acq.pg.v
