# Clock spine and antenna guard of the compact top: repeater sites from the floorplan, segment tables, and gates
# protected beyond the inner SRAMs

# SRAM x ranges, in microns, widened by a clearance, sorted left to right
proc compact_sram_spans {clearance} {
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            set box [$inst getBBox]
            lappend spans [list [expr {[ord::dbu_to_microns [$box xMin]] - $clearance}] \
                [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}]]
        }
    }
    lsort -real -index 0 $spans
}

proc compact_site_free {x spans} {
    foreach span $spans {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
            return 0
        }
    }
    return 1
}

# Nearest x to the given one that no SRAM lies under
proc compact_free_x {x spans} {
    foreach span $spans {
        lassign $span low high
        if {$x > $low && $x < $high} {
            return [expr {$x - $low < $high - $x ? $low : $high}]
        }
    }
    return $x
}

# Repeater offsets of one side of the spine, from the trunk at offset 0 to the far load at offset far. Each
# segment is at most max_length long and each repeater stands where no SRAM lies under it. Of the plans with the
# fewest segments the one with the shortest longest segment is taken.
proc compact_spine_offsets {port_x sign far max_length spans step} {
    set sites {0.0}
    for {set offset $step} {$offset < $far} {set offset [expr {$offset + $step}]} {
        if {[compact_site_free [expr {$port_x + $sign * $offset}] $spans]} {
            lappend sites $offset
        }
    }
    lappend sites $far
    set best(0) [list 0 0.0 {}]
    for {set i 1} {$i < [llength $sites]} {incr i} {
        set offset [lindex $sites $i]
        set choice {}
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            set previous [lindex $sites $j]
            if {$offset - $previous > $max_length} {
                break
            }
            if {![info exists best($j)]} {
                continue
            }
            lassign $best($j) count longest path
            set candidate [list [expr {$count + 1}] [expr {max($longest, $offset - $previous)}] \
                [concat $path $previous]]
            if {$choice eq {} || [lindex $candidate 0] < [lindex $choice 0] ||
                    ([lindex $candidate 0] == [lindex $choice 0] && [lindex $candidate 1] < [lindex $choice 1])} {
                set choice $candidate
            }
        }
        if {$choice ne {}} {
            set best($i) $choice
        }
    }
    set last [expr {[llength $sites] - 1}]
    if {![info exists best($last)]} {
        error "clock spine: no repeater plan with segments of at most $max_length um"
    }
    lindex $best($last) 2
}

# One line for each clock distribution net: driver, span, loads, pin and wire capacitance, worst slew at the slow
# corner with the parasitics that are loaded
proc compact_spine_table {label patterns} {
    set block [ord::get_db_block]
    set rows {}
    foreach net [$block getNets] {
        set name [$net getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set xs {}
        set ys {}
        set slew 0.0
        set loads 0
        foreach iterm [$net getITerms] {
            lassign [spine_xy $iterm] x y
            lappend xs $x
            lappend ys $y
            if {[$iterm isInputSignal]} {
                incr loads
                set pin [sta::db_to_sta_pin $iterm]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        with_output_to_variable text {report_net -corner slow $name}
        # A figure may be printed as a range, whose upper end is taken
        foreach kind {Pin Wire} {
            if {![regexp "$kind capacitance: *(\\S+)" $text -> value]} {
                error "spine table: no $kind capacitance for $name"
            }
            set [string tolower $kind]_cap [lindex [split $value -] end]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lappend rows [list $name [lindex [lsort -real $xs] 0] [lindex [lsort -real $xs] end] $span $loads $pin_cap \
            $wire_cap $slew]
    }
    puts "spine table ($label): net, x from, x to, half perimeter um, loads, pin pF, wire pF, slew ns at ss"
    foreach row [lsort -index 0 $rows] {
        puts [format "spine table (%s): %-32s %8.1f %8.1f %7.1f %3d %7.4f %7.4f %6.3f" $label {*}$row]
    }
    return $rows
}

# Gate area of a pin, in um2, from its antenna model; a pin without one counts nothing
proc compact_gate_area {iterm} {
    set mterm [$iterm getMTerm]
    if {![$mterm hasDefaultAntennaModel]} {
        return 0.0
    }
    set area 0.0
    foreach item [[$mterm getDefaultAntennaModel] getGateArea] {
        set area [expr {$area + [lindex $item 0]}]
    }
    return $area
}

proc compact_gate_area_of {master pin} {
    set mterm [$master findMTerm $pin]
    set area 0.0
    foreach item [[$mterm getDefaultAntennaModel] getGateArea] {
        set area [expr {$area + [lindex $item 0]}]
    }
    return $area
}

# Antenna guard
# Every signal net with pins on both sides of an inner SRAM must cross it, and over the macro only met5 is free. If
# the net's gates are too small for that much met5 at the guard ratio, a buffer with a large input takes the loads
# beyond the SRAM. Returns the guard buffers added and the loads sized up.
proc compact_antenna_guard {prefix inner_spans thickness ratio master} {
    set block [ord::get_db_block]
    set guards {}
    set nets [$block getNets]
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq {} || [llength $loads] == 0} {
            continue
        }
        lassign [spine_xy $driver] driver_x
        foreach span $inner_spans {
            lassign $span low high
            if {$driver_x < $low} {
                set far [lmap iterm $loads {expr {[lindex [spine_xy $iterm] 0] > $high ? $iterm : [continue]}}]
            } elseif {$driver_x > $high} {
                set far [lmap iterm $loads {expr {[lindex [spine_xy $iterm] 0] < $low ? $iterm : [continue]}}]
            } else {
                continue
            }
            if {[llength $far] == 0} {
                continue
            }
            set gate 0.0
            foreach iterm $loads {
                set gate [expr {$gate + [compact_gate_area $iterm]}]
            }
            set needed [expr {2.0 * $thickness * ($high - $low) / $ratio}]
            if {$gate >= $needed} {
                continue
            }
            # A lone buffer beyond the SRAM is sized up instead, which adds no stage
            if {[llength $far] == 1} {
                set load [[lindex $far 0] getInst]
                if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$load getMaster] getName]]} {
                    set rest [expr {$gate - [compact_gate_area [lindex $far 0]]}]
                    foreach size {8 12 16} {
                        set larger [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$size]
                        if {$rest + [compact_gate_area_of $larger A] >= $needed || $size == 16} {
                            break
                        }
                    }
                    $load swapMaster $larger
                    lappend guards $load
                    break
                }
            }
            # The guard stands among the loads, where the net comes down from met5 anyway, so that it adds no
            # pins to the channel beside the SRAM
            set x [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [spine_xy $iterm] 0}]] / [llength $far]}]
            set y [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [spine_xy $iterm] 1}]] / [llength $far]}]
            set name ${prefix}_[llength $guards]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            set guarded [odb::dbNet_create $block ${name}_net]
            $guarded setSigType SIGNAL
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $guarded
            }
            [$inst findITerm X] connect $guarded
            [$inst findITerm A] connect $net
            lappend guards $inst
            break
        }
    }
    return $guards
}

# Largest hold constraint of a hardened block's input pins whose names match the pattern, from its timing view,
# over every table entry, in ns
proc compact_view_input_hold {liberty pattern} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set worst -inf
    set pins 0
    foreach range [regexp -all -inline -indices {pin\("[^"]+"\) \{} $text] {
        lassign $range start end
        if {![regexp -start $start {pin\("([^"]+)"\)} $text -> name] || ![regexp $pattern $name]} {
            continue
        }
        incr pins
        set next [string first "pin(\"" $text [expr {$end + 1}]]
        if {$next < 0} {
            set next [string length $text]
        }
        set block [string range $text $start $next]
        set at [string first "timing_type : hold_rising;" $block]
        if {$at < 0} {
            error "view hold: no hold check at $name in $liberty"
        }
        set arc_end [string first "timing()" $block [expr {$at + 1}]]
        if {$arc_end < 0} {
            set arc_end end
        }
        set arc [string range $block $at $arc_end]
        foreach values [regexp -all -inline {values\(([^;]+)\);} $arc] {
            if {[string match values* $values]} {
                continue
            }
            foreach value [regexp -all -inline {[-0-9.]+} $values] {
                set worst [expr {max($worst, $value)}]
            }
        }
    }
    if {$pins == 0} {
        error "view hold: no pin matches $pattern in $liberty"
    }
    return $worst
}

# Mean early or late rising clock arrival at pins in one corner, in ns
proc compact_arrival {iterms kind corner} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        with_output_to_variable text {report_arrival -scene $corner [sta::db_to_sta_pin $iterm]}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($kind eq "early" ? $early : $late)}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock balance: no clock arrival at [llength $iterms] pins in $corner"
    }
    expr {$sum / $count}
}

# Top taps evened out on the global route
# Each entry of taps is {instance figure}, where the command figure gives the tap's registers' arrival at the
# fast corner, and target is the arrival that every tap must reach, less the tolerance. Pads go in between incremental global routes, so that each round is
# timed on routed wires. Returns the number of padding buffers.
proc compact_balance_routed {taps target tolerance cell max_rounds} {
    set pads 0
    for {set round 0} {$round <= $max_rounds} {incr round} {
        set short {}
        foreach tap $taps {
            lassign $tap inst figure
            set fast [{*}$figure]
            if {$target - $fast > $tolerance} {
                lappend short [list $inst [expr {$target - $fast}]]
            }
        }
        if {[llength $short] == 0} {
            return $pads
        }
        if {$round == $max_rounds} {
            lassign [lindex $short 0] inst gap
            error [format "clock balance: %s still %.3f ns early at the fast corner after %d rounds" \
                [$inst getName] $gap $max_rounds]
        }
        global_route -start_incremental
        foreach item $short {
            # The spine's cells and nets are dont_touch since the tree was built, and are freed for the pad alone
            set inst [lindex $item 0]
            set net [[$inst findITerm A] getNet]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            set pad [spine_pad $inst $cell]
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
            $pad setDoNotTouch 1
            [[$pad findITerm X] getNet] setDoNotTouch 1
            incr pads
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
}
