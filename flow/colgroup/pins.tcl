# eoc_colgroup pins

# Places a row of pins centred on x, at a pitch of whole tracks
proc place_pin_row {names layer centre y pitch} {
    set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitchX]]
    set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set first [expr {$track / 2.0 + $track * round(($first - $track / 2.0) / $track)}]
    set index 0
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list [expr {$first + $index * $pitch}] $y] \
            -force_to_die_boundary
        incr index
    }
}

proc bus_bits {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Column bus, top edge
# The strip sits 10 um right of its first double column, half of the 20 um channel, so double column l is
# centred at 110 l + 45 um. Its 39 pins spread over 87 um at five met2 tracks, which keeps them inside the
# column's 110 um slot with room to spare on both sides.
set column_slot 110.0
set column_centre_offset 45.0
set column_pin_pitch 2.30
for {set column 0} {$column < 32} {incr column} {
    set names [concat "col_valid\[$column\]" [bus_bits col_data [expr {37 * $column}] 37] "col_ready\[$column\]"]
    set centre [expr {$column_slot * $column + $column_centre_offset}]
    place_pin_row $names $pin_layer $centre $die_height $column_pin_pitch
}

# Packet, config, clock, reset and scan, bottom centre
set bottom_pins [concat [bus_bits scan_in 0 4] scan_en test_mode \
    cfg_enable [bus_bits cfg_group 0 2] cfg_write [bus_bits cfg_byte 0 2] [bus_bits cfg_data 0 8] \
    rst_n clk \
    pkt_ready pkt_valid pkt_idle [bus_bits pkt_data 0 55] [bus_bits scan_out 0 4]]
set bottom_pin_pitch 1.38
place_pin_row $bottom_pins $pin_layer [expr {$die_width / 2.0}] 0.0 $bottom_pin_pitch

# Every port has its place
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] is not placed"
    }
}
