read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

# broken copy
# Swapping the scan inputs of register 400 of chain 2 and register 700 of chain 4 joins the head of
# each chain to the tail of the other, so both chains change length.
if {$::env(SCAN_BREAK) eq "swap"} {
    set members {}
    set channel [open $::env(SCAN_CHAINS)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+)} $line -> chain]} {
            set index 0
        } elseif {[string trim $line] ne ""} {
            dict set members $chain,$index [string trim $line]
            incr index
        }
    }
    close $channel
    set swapped {}
    foreach key {2,400 4,700} {
        set name [string map {[ \\[ ] \\]} [dict get $members $key]]
        set iterm [[$block findInst $name] findITerm SCD]
        lappend swapped $iterm [$iterm getNet]
    }
    lassign $swapped first first_net second second_net
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "scan inputs swapped: [dict get $members 2,400] and [dict get $members 4,700]"
}

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} $::env(NETLIST)
