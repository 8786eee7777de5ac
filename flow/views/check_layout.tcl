source flow/config.tcl
source flow/views/check_result.tcl
set out $::env(VIEWS_OUT)

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty $lib
}

# netlist without physical cells
if {[catch {read_verilog $out/saintes_acq.v; link_design $design} message]} {
    result 0 netlist "$out/saintes_acq.v: $message"
    finish
}
set block [ord::get_db_block]
set physical 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        incr physical
    }
}
result [expr {$physical == 0}] netlist "[llength [$block getInsts]] instances, $physical fill, tap or antenna cells"

# abstract
set libraries_before [llength [[ord::get_db] getLibs]]
if {[catch {read_lef $out/saintes_acq.lef} message]} {
    result 0 lef "$out/saintes_acq.lef: $message"
    finish
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [llength [[ord::get_db] getLibs]] == $libraries_before} {
    result 0 lef "$out/saintes_acq.lef has no macro $design"
    finish
}
result [expr {[$master getType] eq "BLOCK"}] lef/class "[$master getType]"
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "size %.3f %.3f" [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}]]

# pins against the netlist's ports
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}
set missing {}
set extra {}
set misplaced {}
set supplies {}
set signal_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set on_edge 0
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
                set on_edge 1
            }
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] $layers $shapes]
        continue
    }
    incr signal_pins
    if {![dict exists $ports $name]} {
        lappend extra $name
    } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
        lappend misplaced "$name is [$mterm getIoType], port [dict get $ports $name]"
    } elseif {!$on_edge || [lsearch -not -inline -all -regexp $layers {^Metal[234]$}] ne ""} {
        lappend misplaced "$name on $layers, [expr {$on_edge ? "on" : "off"} ] the edge"
    }
}
dict for {name direction} $ports {
    if {[$master findMTerm $name] eq "NULL"} {
        lappend missing $name
    }
}
result [expr {[llength $missing] == 0}] lef/pins "$signal_pins signal pins for [dict size $ports] ports; missing: [expr {[llength $missing] ? [lrange $missing 0 9] : "none"}]"
result [expr {[llength $extra] == 0}] lef/extra_pins "not in the netlist: [expr {[llength $extra] ? [lrange $extra 0 9] : "none"}]"
result [expr {[llength $misplaced] == 0}] lef/pin_edges "signal pins on the edge on Metal2 to Metal4, with the ports' directions; wrong: [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "none"}]"
set expected {VDD {POWER TopMetal1} VSS {GROUND TopMetal1}}
set passed [expr {[dict size $supplies] == 2}]
dict for {name type_layer} $expected {
    if {![dict exists $supplies $name] || [lrange [dict get $supplies $name] 0 1] ne $type_layer} {
        set passed 0
    }
}
set found {}
dict for {name type_layer} $supplies {
    lassign $type_layer type layers shapes
    lappend found "$name $type on $layers ($shapes shapes)"
}
result $passed lef/supplies "[expr {[llength $found] ? [join $found ", "] : "none"}]"

# obstructions
set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
result [expr {$obstructed eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] lef/obstructions "layers [expr {[llength $obstructed] ? $obstructed : "none"}]"

finish
