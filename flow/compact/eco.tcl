# eoc_top on the compact outline: closing repair on the routed database

set corners {slow fast}
source flow/top/load.tcl
source flow/compact/settings.tcl
source flow/top/reports.tcl
source flow/clock_spine.tcl
source flow/compact/spine.tcl
read_db $build/route.odb
set ::clock_tree_built 1
# The stage reads the capture constraints, in which scan_en is free. The layout's earlier stages time the scan side
# with scan_en held, so its hold from the scan_en port to the scan enables of the register port's side, clocked by
# clk through the clock mux in test mode, is repaired here. Electrical limits are the same in every mode.
read_sdc_strict $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Extracted parasitics
proc extract_corners {stage} {
    foreach {corner rules} [list slow $::rc_rules_max fast $::rc_rules_min] {
        extract_parasitics -ext_model_file $rules
        write_spef $::build/${stage}_$corner.spef
    }
    foreach corner $::corners {
        read_spef -corner $corner $::build/${stage}_$corner.spef
    }
}

# Pins, masters and places of the cells on every signal net
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

extract_corners eco_before
report_stage eco_before

# Repair
# Sign-off has read slews on extracted wires 9% above the router's own figure, so the repair keeps a fifth of
# each limit in hand, as at global route.
remove_fillers
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -hold -hold_margin $capture_hold_margin

# Spine segments of the even plan
# The upper band over the SRAMs is crowded, and on the extracted wires the spine's first segment left of the trunk
# reached 0.61 ns of slew at release 1.1's pitch. A segment over spine_split_slew gets a clkbuf_16 that takes its
# farther half of loads, placed between them and the driver. Those loads' clock then comes about 0.15 ns later at
# the slow corner, which the timing of the final database includes.
if {$spine_plan eq "even"} {
    foreach net [$block getNets] {
        if {![string match clock_spine_*_net [$net getName]]} {
            continue
        }
        set driver {}
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $pin]
        }
        if {$worst <= $spine_split_slew || $driver eq {} || [llength $loads] < 2} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set loads [lsort -real -index 0 [lmap load $loads {list [expr {abs([lindex $load 0] - $driver_x)}] {*}$load}]]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
        set location [list [ord::dbu_to_microns [expr {round(($driver_x + $far_x) / 2.0)}]] \
            [ord::dbu_to_microns $driver_y]]
        # The spine's cells are dont_touch since the tree was built; the loads are freed for the split alone
        set far_cells [lmap load $far {get_cells -of_objects [lindex $load 3]}]
        unset_dont_touch $far_cells
        insert_buffer -buffer_cell $spine_buffer -load_pins [lmap load $far {lindex $load 3}] -location $location \
            -buffer_name [$net getName]_split -net_name [$net getName]_split
        set_dont_touch $far_cells
        puts [format "eco: %s at %.3f ns, %d of its loads moved behind a new %s" [$net getName] $worst [llength $far] \
            $spine_buffer]
    }
}

# Antenna guard on the repaired nets
if {$antenna_guard} {
    set sram_spans [compact_sram_spans $spine_sram_clearance]
    set met5_thickness [ord::dbu_to_microns [lindex [[[[ord::get_db] getTech] findLayer met5] getThickness] 1]]
    set guards [compact_antenna_guard eco_antenna_guard [lrange $sram_spans 1 2] $met5_thickness \
        $antenna_guard_ratio $antenna_guard_buffer]
    foreach inst $guards {
        set_dont_touch [sta::db_to_sta_inst $inst]
    }
    global_connect
    puts "eco: [llength $guards] antenna guards on the repaired nets"
}

puts [format "eco: capture hold WNS %.3f ns at the slow corner, %.3f ns at the fast one" \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# Legalize only new and resized cells
# The padding of the earlier stages lives only in their sessions. It is set again so that no new cell takes the
# free sites beside conb_1 and and2_0.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized"

# Reroute the changed nets
# A net whose pins changed, or whose cells were resized or moved, loses its wires, so that the router routes it
# again from its new global route.
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Detailed route
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
repair_antennas $diode_master -jumper_only -ratio_margin $antenna_margin
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1

# Antenna diodes
# The long met5 wires over the SRAMs left about 20 small gates over their side-area ratio after the jumpers, so
# diodes go beside those gates and the router runs again, up to three rounds.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    puts "eco: antenna round $round, $violations nets over their ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas $diode_master -iterations 3 -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
}

# Gates that the diode repair misses
# Two repeaters of long met5 wires across an inner SRAM stand against the macro, and the repair placed no diode
# beside them in three rounds; sizing them up did not help, because the wire was routed longer again. Each gets a
# diode at its own place, which the legalizer moves to the nearest free site, and its net is routed again.
if {[check_antennas -report_file $reports/eco_antenna_diodes.txt] > 0} {
    set gates {}
    set report [open $reports/eco_antenna_diodes.txt]
    set gate {}
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> name pin]} {
            set gate [list $name $pin]
        } elseif {[string match *VIOLATED* $line] && $gate ne {} && $gate ni $gates} {
            lappend gates $gate
        }
    }
    close $report
    set diode [[ord::get_db] findMaster $diode_master]
    set diodes {}
    set diode_nets {}
    foreach gate $gates {
        lassign $gate name pin
        set inst [$block findInst $name]
        set net [[$inst findITerm $pin] getNet]
        set cell [odb::dbInst_create $block $diode eco_antenna_diode_[llength $diodes]]
        [$cell findITerm DIODE] connect $net
        $cell setOrient [$inst getOrient]
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        lappend diodes [$cell getName]
        lappend diode_nets $net
        puts "eco: diode [$cell getName] on [$net getName] at $name/$pin"
    }
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $diodes} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -start_incremental
    foreach net $diode_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
}

# Second electrical round
# The nets that the first repair and the antenna repair changed were routed anew, and their new wires left a few
# buffers over the slew limit (1.37 ns at most in the first complete run), so the repair runs once more on the
# extracted wires, and the nets that it changes are routed again.
proc reroute_changed {before masters label} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set rerouted 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $label, $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -bridge_antennas -verbose 1
}
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

extract_corners eco_round1
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $violations slew or capacitance violations on the rerouted wires"
if {$violations > 0} {
    set before [net_signatures]
    set masters [cell_masters]
    global_route -start_incremental
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    reroute_changed $before $masters "second round"
}

# Last violations
# A third full round left two shorts that the router could not open, so what remains is mended by sizing alone: the
# driver of each pin still over the slew or capacitance limit takes the next larger size of its cell, and only its
# nets are routed again.
extract_corners eco_round2
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $violations slew or capacitance violations after the second round"
if {$violations > 0} {
    set report_file $reports/eco_round2_electrical.txt
    report_check_types -max_slew -max_capacitance -violators > $report_file
    set drivers {}
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ni $drivers} {
                lappend drivers [[$iterm getInst] getName]
            }
        }
    }
    close $report
    set before [net_signatures]
    set masters [cell_masters]
    global_route -start_incremental
    foreach name $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
            error "eco: no size family for $name ($master)"
        }
        set larger {}
        foreach candidate {2 4 6 8 12 16} {
            if {$candidate > $size && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} {
                set larger ${family}_$candidate
                break
            }
        }
        if {$larger eq {}} {
            error "eco: $name ($master) drives a violation and has no larger size"
        }
        replace_cell $inst $larger
        puts "eco: $name from $master to $larger"
    }
    reroute_changed $before $masters "sizing"
}

# Decap and fill
# Each and2_0 gets a plain fill cell in the free site on either side first, since a decap cell against its npc
# notch broke npc.2.
set guards [place_fill_guards]
puts "eco: $guards plain fill cells beside and2_0"
filler_placement -prefix FILLER_ [concat $decap_masters $fill_masters]
global_connect
check_placement -verbose

# Checks
# The rules are checked once more with the fill in place, since the fill came after the wires.
drt::check_drc -output_file $reports/eco_drc_filled.rpt
foreach report [list $reports/eco_drc.rpt $reports/eco_drc_filled.rpt] {
    if {[file size $report] > 0} {
        error "router violations left after the ECO, see $report"
    }
}
if {[check_antennas -report_file $reports/eco_antenna.txt] > 0} {
    error "antenna violations left after the ECO"
}
check_supply_pins

extract_corners eco
report_stage eco
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$violations > 0} {
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_left.txt
    error "$violations slew or capacitance violations left after the ECO, see $reports/eco_electrical_left.txt"
}

write_db $build/eco.odb
write_def $build/eco.def
