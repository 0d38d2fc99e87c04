# eoc_top pins

# Column bus, top edge
# Each column pin lies straight above the partition pin that its net reaches, on the same layer, so that the
# matrix sees the partition's own pitch and order and the port buffer sits in the rows between the two.
set column_count 0
foreach inst $partitions {
    set origin_x [lindex [$inst getOrigin] 0]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match col_* $pin]} {
            continue
        }
        set net [$iterm getNet]
        set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $ports] != 1} {
            error "pins: [$inst getName]/$pin does not reach exactly one port"
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set x [ord::dbu_to_microns [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]]
        place_pin -pin_name [[lindex $ports 0] getName] -layer $layer -location [list $x $die_height] \
            -force_to_die_boundary
        incr column_count
    }
}
puts "pins: $column_count column pins above their partition pins"

# Bottom edge
# Links, register port, clocks, resets and scan at the centre, at four met2 tracks. Groups 0 and 1 take their
# scan pins on the left, groups 2 and 3 on the right.
proc bus_bits {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set bottom_pins [concat \
    [bus_bits scan_in 0 8] [bus_bits scan_out 0 8] \
    [bus_bits link_symbol 0 40] \
    scan_en test_mode clk rst_n reg_clk reg_rst_n \
    reg_req reg_we [bus_bits reg_addr 0 8] [bus_bits reg_wdata 0 32] [bus_bits reg_rdata 0 32] reg_ack \
    [bus_bits link_symbol 40 40] \
    [bus_bits scan_in 8 8] [bus_bits scan_out 8 8]]

set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer] getPitchX]]
set bottom_pitch [expr {4 * $track}]
set first [expr {$die_width / 2.0 - ([llength $bottom_pins] - 1) * $bottom_pitch / 2.0}]
set first [expr {$track / 2.0 + $track * round(($first - $track / 2.0) / $track)}]
foreach name $bottom_pins {
    place_pin -pin_name $name -layer $pin_layer -location [list $first 0.0] -force_to_die_boundary
    set first [expr {$first + $bottom_pitch}]
}

# Every port has its place
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] is not placed"
    }
}
