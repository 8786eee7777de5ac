source flow/config.tcl

# one corner per session
# OpenSTA's pin arrival properties take the worst over every corner loaded, so each corner gets a
# session of its own with only its Liberty.
set corner $::env(CORNER)
set suffixes {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix
set corner_libs [dict create $corner [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]]
foreach name $macro_names {
    dict lappend corner_libs $corner $kit/sg13g2_sram/lib/${name}_$macro_suffix.lib
}
source flow/load.tcl

set route_odb $::env(ROUTE_ODB)
if {![file exists $route_odb]} {
    error "$route_odb not found"
}
read_db $route_odb
set ::clock_tree_built 1
read_constraints $sdc_func
set first_session $::env(FIRST_SESSION)
set report [open $::env(REPORT) a]

# area
if {$first_session} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macros
        } elseif {![string match sg13g2_fill_* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    puts $report "database $route_odb"
    puts $report [format "area standard cells %d, %.0f um2 (fill excluded)" $cells $cell_area]
    puts $report [format "area macros %d, %.0f um2" $macros $macro_area]
    puts $report [format "area core %.2f x %.2f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
    puts $report [format "area utilization %.1f%% (standard cells and macros over the core)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    puts $report "clock arrival in ns, late, with extracted wires and the functional SDC's derates; the mean is the insertion delay"
}

# wires, extracted in the first session with the flow's rules and via resistances
set spef $::env(SPEF)
if {$first_session} {
    foreach {layer ohms} $via_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
}
read_spef $spef

# clock arrival at register and macro clock pins
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set kind [expr {[lsearch $macro_names [get_property [get_cells -of_objects $pin] ref_name]] >= 0 ? "macros" : "registers"}]
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] $kind $arrival
    }
}
foreach clock {clk_acq clk_fab} {
    foreach kind {registers macros} {
        set values {}
        foreach {pin_kind arrival} [dict get $arrivals $clock] {
            if {$pin_kind eq $kind} {
                lappend values $arrival
            }
        }
        if {[llength $values] == 0 || ![string is double -strict [lindex $values 0]]} {
            error "$corner $clock: no clock arrival at $kind"
        }
        set values [lsort -real $values]
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        set minimum [lindex $values 0]
        set maximum [lindex $values end]
        set line [format "clock %s %-4s %-9s %5d pins  min %.3f  mean %.3f  max %.3f" \
            $clock $corner $kind [llength $values] $minimum [expr {$total / [llength $values]}] $maximum]
        if {$kind eq "registers"} {
            append line [format "  skew %.3f" [expr {$maximum - $minimum}]]
        }
        puts $report $line
    }
}
close $report
