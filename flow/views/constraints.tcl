source flow/config.tcl
set out $::env(VIEWS_OUT)
set mode $::env(VIEWS_MODE)
set mode_sdc constraints/saintes_acq_$mode.sdc

# every corner, as sign-off reads them
set macro_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
set corner_libs {}
dict for {corner macro_corner} $macro_corners {
    dict lappend corner_libs $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
    foreach name $macro_names {
        dict lappend corner_libs $corner $kit/sg13g2_sram/lib/${name}_$macro_corner.lib
    }
}
source flow/load.tcl
read_db $::env(VIEWS_ODB)
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $out/saintes_acq_$corner.spef
}

# the mode's constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
read_constraints $mode_sdc
write_sdc -no_timestamp -digits 4 $out/work/saintes_acq_${mode}_as_read.sdc

# The port budgets count from the register nearest the mean clock arrival at every corner, which the
# helper that the mode SDC sources finds on this layout. The stand-alone copy names that register.
proc reference {clock} {
    lassign [at_mean_arrival $clock] -> name -> pin
    if {$pin eq ""} {
        error "$clock: no clock arrival at its registers"
    }
    set pin_name [sta::get_full_name $pin]
    return [list "-clock $name -reference_pin \[get_pins {$pin_name}\]" $pin_name]
}

# stand-alone copy
# Files that the SDC sources from the repository are copied in, the helper from outside it is dropped,
# and every variable is replaced by its value. Any other Tcl fails the script.
proc expand {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set result {}
    set values {}
    set in_tree_branch 0
    foreach line $lines {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            lappend result {*}[expand [file join [file dirname $file] $name]]
        } elseif {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
            continue
        } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
            lassign [reference $clock] words pin_name
            dict set values $variable $words
            lappend result "# $clock budgets count from $pin_name, the register nearest the mean arrival of $clock over every corner"
        } elseif {[regexp {^set (\w+) (\[get_ports \{[^\}]+\}\])$} $line -> variable words]} {
            dict set values $variable $words
        } elseif {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$} $line]} {
            set in_tree_branch 1
        } elseif {$in_tree_branch && $line eq "\}"} {
            set in_tree_branch 0
        } else {
            dict for {variable words} $values {
                set line [string map [list "{*}\$$variable" $words "\$$variable" $words] $line]
            }
            if {![string match "#*" $line] && [regexp {[$]|\[info |^\s*(if|set|source|proc|foreach) } $line]} {
                error "$file: no stand-alone form for: $line"
            }
            set line [string trimleft $line]
            if {$line ne "" || [lindex $result end] ne ""} {
                lappend result $line
            }
        }
    }
    return $result
}

set lines [expand $mode_sdc]
set channel [open $out/saintes_acq_$mode.sdc w]
puts $channel [join $lines \n]
close $channel

# timing model constraints
# the functional mode without a driving cell on the clock ports
if {$mode eq "func"} {
    set driver {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]}
    set index [lsearch -exact $lines $driver]
    if {$index < 0} {
        error "$mode_sdc: no line '$driver'"
    }
    set lines [lreplace $lines $index $index {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]}]
    set channel [open $out/work/saintes_acq_func_model.sdc w]
    puts $channel [join $lines \n]
    close $channel
}
