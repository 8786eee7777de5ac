source flow/config.tcl
set mode_sdc $::env(MODE_SDC)
set mode [lindex [split [file rootname [file tail $mode_sdc]] _] end]
set report [open $::env(REPORT) a]

# clock-path transition limits in the mode's SDC and the files it sources
set limits {}
set files [list $mode_sdc]
for {set index 0} {$index < [llength $files]} {incr index} {
    set file [lindex $files $index]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*source\s.*?([\w.]+\.sdc)} $line -> name]} {
            lappend files [file join [file dirname $mode_sdc] $name]
        }
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
            set values [lsearch -all -inline -regexp [split $line] {^[0-9.]+$}]
            if {[llength $values] != 1} {
                error "$file: cannot read the limit of '$line'"
            }
            lappend limits [lindex $values 0]
        }
    }
    close $channel
}
if {[llength $limits] == 0} {
    puts $report "$mode: [join $files {, }] set no clock-path transition, so there is nothing to measure"
    close $report
    exit 0
}
set limit [lindex [lsort -real $limits] 0]

# every corner in one session, so each pin's slew is its worst over the corners
set corner_libs {}
foreach {corner cell_suffix macro_suffix} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C} {
    dict lappend corner_libs $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach name $macro_names {
        dict lappend corner_libs $corner $kit/sg13g2_sram/lib/${name}_$macro_suffix.lib
    }
}
source flow/load.tcl
read_db $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_constraints $mode_sdc

# wires, with the flow's rules and via resistances
foreach {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# slew at every pin of the clock network: buffers, inverters, gates and clock pins
set pins 0
set over {}
set worst 0.0
foreach pin [get_pins *] {
    if {[llength [get_property $pin clocks]] == 0} continue
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}
if {$pins == 0} {
    error "$mode: no clock pins found"
}
puts $report [format "%s: limit %.3f ns, %d clock network pins, worst %.3f ns at %s, %d over" \
    $mode $limit $pins $worst $worst_pin [llength $over]]
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts $report [format "  %.3f ns %s" [lindex $item 1] [lindex $item 0]]
}
close $report
exit [expr {[llength $over] > 0}]
