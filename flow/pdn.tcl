source flow/load.tcl
load_stage 3_scan
set block [ord::get_db_block]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the block's supply pins. They stay under 5 um wide, so no wide-metal spacing applies.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 straps run along the rows, so they sit between two rails where the rails' via stacks to TopMetal1 stay free.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset [format %.3f [expr {(floor($metal5_pitch / 4 / $row_height) + 0.5) * $row_height}]] \
    -spacing [format %.3f [expr {$metal5_pitch / 2 - $metal5_width}]] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset \
    -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grids
# A macro's VDD! pins end in its lower part and VDDARRAY! starts above them, so the two VDD stripes sit
# at mirrored heights and reach both in R0 and MX. VSS! runs the full height and takes one stripe in the middle.
foreach name $macro_names {
    set master [[ord::get_db] findMaster $name]
    set height [microns [$master getHeight]]
    set vdd_top $height
    set array_bottom 0.0
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                if {[$mterm getName] eq "VDD!"} {
                    set vdd_top [expr {min($vdd_top, [microns [$box yMax]])}]
                } elseif {[$mterm getName] eq "VDDARRAY!"} {
                    set array_bottom [expr {max($array_bottom, [microns [$box yMin]])}]
                }
            }
        }
    }
    set reach [format %.2f [expr {min($vdd_top, $height - $array_bottom) / 2}]]
    set width [format %.2f [expr {min(3.0, $reach)}]]
    set pitch [format %.2f [expr {$height - 2 * $reach}]]
    define_pdn_grid -name grid_$name -macro -cells $name -voltage_domains CORE -halo 0 -grid_over_boundary
    add_pdn_stripe -grid grid_$name -layer Metal5 -width $width -pitch $pitch -offset $reach \
        -spacing [format %.2f [expr {$pitch / 2 - $width}]] -starts_with POWER
    add_pdn_connect -grid grid_$name -layers {Metal4 Metal5}
    add_pdn_connect -grid grid_$name -layers {Metal5 TopMetal1}
}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.txt
}
save_stage 4_pdn
