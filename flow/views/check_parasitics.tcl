source flow/config.tcl
source flow/views/check_result.tcl
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set macro_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach name $macro_names {
    read_liberty $kit/sg13g2_sram/lib/${name}_[dict get $macro_corners $corner].lib
}

# netlist with physical cells
# The kit's Liberty has no supply pins, so each supply connection warns (STA-0201); any other warning fails.
sta::redirect_string_begin
set failed [catch {read_verilog $out/saintes_acq.pg.v; link_design $design} message]
set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
set other [lsearch -all -inline -not -regexp $warnings {^Warning 201: .* port (VDD|VSS|VDD!|VDDARRAY!|VSS!) not found\.$}]
if {$failed || [llength $other]} {
    result 0 netlist/physical/$corner "$out/saintes_acq.pg.v: [expr {$failed ? $message : [lindex $other 0]}]"
    finish
}
set cells [get_cells *]
set physical [llength [get_cells -quiet -filter {ref_name =~ sg13g2_fill_* || ref_name =~ sg13g2_decap_* || ref_name == sg13g2_antennanp}]]
result [expr {$physical > 0}] netlist/physical/$corner "[llength $cells] instances, $physical fill and antenna cells"

# parasitics
set spef $out/saintes_acq_$corner.spef
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
if {$failed || [llength $warnings]} {
    result 0 spef/$corner "$spef: [expr {$failed ? $message : "[llength $warnings] warnings, first [lindex $warnings 0]"}]"
    finish
}

# Drivers without parasitics must drive nothing: unread inputs, spare macro outputs and clock load cells.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set loaded {}
set unannotated 0
set in_list 0
foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set in_list 1
    } elseif {[regexp {^Found} $line]} {
        set in_list 0
    } elseif {$in_list && [regexp {^ (\S+)$} $line -> name]} {
        incr unannotated
        set driver [get_pins -quiet $name]
        set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
}
result [expr {[llength $loaded] == 0 && [regexp {Found 0 partially unannotated drivers} $report]}] spef/$corner \
    "[llength [get_nets *]] nets; $unannotated drivers without parasitics, of which loaded: [expr {[llength $loaded] ? [lrange $loaded 0 9] : "none"}]"
finish
