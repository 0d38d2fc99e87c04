# Clock spine of both levels: buffers placed by hand along the floorplan, leaves from the tree builder, and taps
# evened out by measured padding
#
# Every object is found by query on the placed database: the clock net from its port, the sinks from the net's
# loads and their places. Distances are in microns. The levels' cts.tcl set out the spine itself from their
# settings (see Clocks and modes in the plan for its derivation).

# Cells that pass the clock on
proc spine_is_buffer {master} {
    expr {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__clkdlybuf* $master]}
}

proc spine_is_gate {master} {
    string match sky130_fd_sc_hd__sdlclkp_* $master
}

# Loads of a net: its input pins on cells, without the driver
proc spine_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Centre of a pin, in microns: of its shapes on a block or macro, of its cell otherwise
proc spine_xy {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cell that drives a net
proc spine_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A clock buffer at x y that takes the given loads off their net and is driven from that net. Its output net
# is named after it with _net, since a Verilog netlist cannot give a cell and a wire one name. The legalizer
# moves the buffer to the nearest free site.
proc spine_buffer {name master x y loads} {
    if {[llength $loads] == 0} {
        error "clock spine: $name would drive nothing"
    }
    set block [ord::get_db_block]
    set source [[lindex $loads 0] getNet]
    foreach load $loads {
        if {[$load getNet] ne $source} {
            error "clock spine: the loads of $name lie on different nets"
        }
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "clock spine: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "clock spine: $name exists already"
    }
    set width [$cell getWidth]
    set height [$cell getHeight]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [expr {[ord::microns_to_dbu $y] - $height / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $source
    return $inst
}

# Register and macro clock pins behind a net, through clock buffers and gates. A clock mux ends the walk, since
# the flow's constraints cut its clk input.
proc spine_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [spine_loads $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[spine_is_buffer $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[spine_is_gate $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                }
            } elseif {![string match sky130_fd_sc_hd__mux* $master]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Mean rising clock arrival at pins, midway between early and late, in each corner, in ns as {slow fast}. A
# figure of many pins is taken on an even sample of them.
proc spine_mean_arrival {iterms {sample 48}} {
    set step [expr {max(1, [llength $iterms] / $sample)}]
    set result {}
    foreach corner {slow fast} {
        set sum 0.0
        set count 0
        for {set i 0} {$i < [llength $iterms]} {incr i $step} {
            set pin [sta::db_to_sta_pin [lindex $iterms $i]]
            with_output_to_variable text {report_arrival -scene $corner $pin}
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                set sum [expr {$sum + ($early + $late) / 2}]
                incr count
            }
        }
        if {$count == 0} {
            error "clock spine: no clock arrival at [llength $iterms] pins in $corner"
        }
        lappend result [expr {$sum / $count}]
    }
    return $result
}

# Range of the latest rising arrivals at pins, in ns, as {min max}
proc spine_arrival_range {iterms} {
    set values {}
    foreach iterm $iterms {
        set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e6} {
            lappend values $arrival
        }
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# One padding buffer ahead of a spine buffer, beside it. The first pad of a tap hangs on the spine's long net,
# so it is a spine buffer itself, whose large input keeps the net's antenna ratios in bounds.
proc spine_pad {inst master} {
    set input [$inst findITerm A]
    set driver [spine_driver [$input getNet]]
    if {$driver ne "NULL" && ([string match clock_spine_* [$driver getName]] || [$driver getName] eq "clock_root")} {
        set master $::spine_buffer
    }
    set count 0
    while {[[ord::get_db_block] findInst "[$inst getName]_pad_$count"] ne "NULL"} {
        incr count
    }
    lassign [spine_xy $input] x y
    spine_buffer "[$inst getName]_pad_$count" $master $x $y [list $input]
}

# Pads taps until each one's sinks arrive with the target, on the legalized placement. Each tap is
# {instance figure}, where the command figure gives the tap's arrival {slow fast} in ns, and the target is
# {slow fast} too. A tap is padded while the weighted mean of its two gaps, the fast one scaled to the slow
# corner by the padding cell's ratio, exceeds the tolerance: the spine's wires scale less from corner to corner
# than cells, so no cell closes both gaps at once. Returns the number of padding buffers.
proc spine_balance {taps target tolerance cell max_rounds} {
    lassign $target target_slow target_fast
    set pads 0
    for {set round 0} {$round <= $max_rounds} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set short {}
        foreach tap $taps {
            lassign $tap inst figure
            lassign [{*}$figure] slow fast
            set gap [expr {(1 - $::spine_fast_weight) * ($target_slow - $slow) + \
                $::spine_fast_weight * ($target_fast - $fast) * $::spine_corner_ratio}]
            if {$gap > $tolerance} {
                lappend short [list $inst $gap]
            }
        }
        if {[llength $short] == 0} {
            return $pads
        }
        if {$round == $max_rounds} {
            lassign [lindex $short 0] inst gap
            error [format "clock spine: %s still %.3f ns early after %d rounds" [$inst getName] $gap $max_rounds]
        }
        foreach item $short {
            spine_pad [lindex $item 0] $cell
            incr pads
        }
    }
}

# Keeps the spine's cells as built, through repair and the later stages. Their nets stay open to the antenna
# repair, which would leave a net under dont_touch with its violations; repair does not buffer clock nets.
proc spine_freeze {pattern} {
    set frozen 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [spine_is_buffer [[$inst getMaster] getName]]} {
            set_dont_touch [sta::db_to_sta_inst $inst]
            incr frozen
        }
    }
    return $frozen
}

# A hardened block's clock insertion from its timing view: the mean of the minimum and maximum clock tree path
# of its clk pin, rising, at the given input slew, in ns
proc spine_view_insertion {liberty slew} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set at [string first "lu_table_template(template_4)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> index]} {
        error "clock spine: no template_4 in $liberty"
    }
    set index [split $index ,]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text]
        if {$at < 0 || ![regexp -start $at {cell_rise\(template_4\) \{\s*values\("([^"]+)"\)} $text -> row]} {
            error "clock spine: no $kind in $liberty"
        }
        set row [split $row ,]
        set value [lindex $row end]
        for {set i 0} {$i < [llength $index] - 1} {incr i} {
            set low [lindex $index $i]
            set high [lindex $index [expr {$i + 1}]]
            if {$slew >= $low && $slew <= $high} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set value [expr {[lindex $row $i] + $share * ([lindex $row [expr {$i + 1}]] - [lindex $row $i])}]
                break
            }
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

# An antenna diode beside each load of the spine's long nets. The nets are kept as built, so the antenna repair
# after global routing leaves them alone. Returns the number of diodes.
proc spine_diodes {driver_patterns master} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "clock spine: no cell $master"
    }
    set diodes 0
    foreach inst [$block getInsts] {
        set matched 0
        foreach pattern $driver_patterns {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
            }
        }
        if {!$matched || ![spine_is_buffer [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        foreach load [spine_loads $net] {
            lassign [spine_xy $load] x y
            set diode [odb::dbInst_create $block $cell "[$net getName]_diode_$diodes"]
            $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            set_dont_touch [sta::db_to_sta_inst $diode]
            incr diodes
        }
    }
    return $diodes
}
