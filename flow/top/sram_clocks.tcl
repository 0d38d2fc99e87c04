# SRAM clock pins on the register tree, and the read capture against clk1

# The spine's helpers tell clock buffers from other cells
source flow/clock_spine.tcl

proc sram_pin {group pin} {
    [[ord::get_db_block] findInst "u_sram_$group.u_macro"] findITerm $pin
}

# Centre of a macro pin's first shape, in microns
proc centre_of_iterm {iterm} {
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    lassign [[$iterm getInst] getLocation] x y
    set inst [$iterm getInst]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [odb::Point [lindex [$inst getOrigin] 0] [lindex [$inst getOrigin] 1]]
    $transform apply $box
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a clock buffer hangs on the clk port through clock buffers alone, with no gate or mux above it
proc ungated {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![spine_is_buffer [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}

# Leaf clock net whose buffer stands nearest a place, among the ungated leaves that clock registers straight
proc nearest_leaf {x y} {
    set best NULL
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match sky130_fd_sc_hd__sdf* [$master getName]]} {
                incr registers
            }
        }
        if {$registers == 0 || ![ungated $inst]} {
            continue
        }
        lassign [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Place of the cell that drives a net, in microns
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lmap value [[$iterm getInst] getLocation] { ord::dbu_to_microns $value }]
        }
    }
    error "[$net getName] has no driver"
}

# Clock buffers from a leaf's buffer to an SRAM clock pin, at most one step apart, and the pin's place
proc buffer_to_pin {group pin leaf cell step} {
    set iterm [sram_pin $group $pin]
    $iterm connect $leaf
    lassign [driver_location $leaf] from_x from_y
    lassign [centre_of_iterm $iterm] pin_x pin_y
    set count [expr {max(1, int(ceil((abs($pin_x - $from_x) + abs($pin_y - $from_y)) / $step)))}]
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {double($index) / $count}]
        set location [list [expr {$from_x + $share * ($pin_x - $from_x)}] [expr {$from_y + $share * ($pin_y - $from_y)}]]
        insert_buffer -buffer_cell $cell -load_pins [get_pins "u_sram_$group.u_macro/$pin"] -location $location \
            -buffer_name u_sram_${group}_${pin}_buffer -net_name u_sram_${group}_$pin
    }
    list $count $pin_x $pin_y
}

# Clock net at the CLK pin of the first cell whose name matches
proc clock_net_of {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return [[$inst findITerm CLK] getNet]
        }
    }
    error "no cell matches $pattern"
}

# Rising-edge clock arrival at a pin in one corner, as {early late}
proc clock_arrival {pin corner} {
    with_output_to_variable arrivals { report_arrival -scene $corner $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $corner"
    }
    list $early $late
}

# Latest arrival at the read-capture registers less the earliest at clk1, in the corner given. The capture
# registers are the ones behind the two clock gates of the SRAM's wrapper.
proc capture_skew {group corner} {
    set latest -inf
    foreach pin [get_pins "u_sram_$group.capture_word*/CLK"] {
        set latest [expr {max($latest, [lindex [clock_arrival $pin $corner] 1])}]
    }
    set clk1 [lindex [clock_arrival [get_pins "u_sram_$group.u_macro/clk1"] $corner] 0]
    list $latest $clk1 [expr {$latest - $clk1}]
}

proc report_capture_skew {stage corners} {
    set report [open $::env(TOP_BUILD)/reports/${stage}_capture_clk1.txt w]
    puts $report [format "%-6s %-6s %12s %12s %12s" sram corner capture_ns clk1_ns difference]
    set worst -inf
    foreach group {0 1 2 3} {
        foreach corner $corners {
            lassign [capture_skew $group $corner] capture clk1 difference
            puts $report [format "%-6s %-6s %12.3f %12.3f %12.3f" $group $corner $capture $clk1 $difference]
            set worst [expr {max($worst, $difference)}]
        }
    }
    close $report
    puts [format "%s: read capture clock less clk1, worst %.3f ns" $stage $worst]
    return $worst
}
