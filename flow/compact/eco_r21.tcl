# eoc_top on the compact outline: closing repair on the routed database, with release 2.1's column-bus balance

set corners {slow fast}
source flow/top/load.tcl
source flow/compact/settings.tcl
source flow/compact/settings_r21.tcl
source flow/top/reports.tcl
source flow/clock_spine.tcl
source flow/compact/spine.tcl
source flow/clock_leaves.tcl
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

# test_mode in the electrical repairs
# Capture holds test_mode at 1, and the router computes no slew on a net that case analysis holds, so the
# test_mode tree that this stage routes again went unchecked, while sign-off, which reads every net's slew in
# every mode, found 9 of its pins over the limit (compact-7). The electrical repairs and counts run with test_mode
# free, and the hold repair and the timing reports with it held.
proc hold_test_mode {held} {
    if {$held} {
        set_case_analysis 1 [get_ports test_mode]
    } else {
        unset_case_analysis [get_ports test_mode]
    }
}

# Extracted parasitics, from a session of the extraction step (flow/compact/extract.tcl gives the reason)
source flow/compact/extract.tcl
proc extract_corners {stage} {
    extract_in_session $::build/${stage}_extract.def $::build/${stage}_slow.spef $::build/${stage}_fast.spef \
        $::build/${stage}_extract.log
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

# Router markers
# A round of routing can end with a few markers, and extraction keeps no parasitics on a layout with a short: the
# route stage of compact-10 left seven met2 spacings at partition 0's pins and a net on the lowest supply pair,
# and its closing stage's second round five shorts in the lower band at SRAM 1's corner. The nets that a marker
# names lose their wires and are routed again, up to four times. A spacing marker at partition 0's pins came
# back on the same net in every round, so only shorts stop the stage here, and its last check judges the rest.
proc route_marked {report label} {
    set block [ord::get_db_block]
    for {set pass 0} {$pass < 4} {incr pass} {
        set marked_nets {}
        set shorts 0
        set markers 0
        set closed {}
        set closing {}
        set drc_report [open $report]
        while {[gets $drc_report line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr markers
                if {[string match "violation type: Short*" $line]} {
                    incr shorts
                }
            }
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set name [string map {\\ {}} $name]
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && $name ni $marked_nets} {
                    lappend marked_nets $name
                }
            }
            # From the second pass on, the nets of a block's pins within 3 um of a marker are routed again too,
            # and the marker's place is closed on its layer for that route. A spacing marker at partition 0's
            # cfg_data[6] came back on the same access to the pin in every round (compact-10), where the
            # partition's own wire into the pin stays an obstruction of the abstract 0.135 um beside it.
            if {$pass > 0 && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line \
                    -> x0 y0 x1 y1]} {
                set closing {}
                foreach inst [$block getInsts] {
                    if {![[$inst getMaster] isBlock]} {
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net isSpecial]} {
                            continue
                        }
                        set box [$iterm getBBox]
                        set gap_x [expr {max([ord::dbu_to_microns [$box xMin]] - $x1, $x0 - [ord::dbu_to_microns [$box xMax]], 0)}]
                        set gap_y [expr {max([ord::dbu_to_microns [$box yMin]] - $y1, $y0 - [ord::dbu_to_microns [$box yMax]], 0)}]
                        if {$gap_x < 3.0 && $gap_y < 3.0} {
                            set closing [list $x0 $y0 $x1 $y1]
                            if {[$net getName] ni $marked_nets} {
                                lappend marked_nets [$net getName]
                            }
                        }
                    }
                }
            }
            if {[regexp {on Layer (\S+)} $line -> layer_name] && $pass > 0 && $closing ne {}} {
                set layer [[ord::get_db_tech] findLayer $layer_name]
                lassign $closing x0 y0 x1 y1
                set margin 0.1
                lappend closed [odb::dbObstruction_create $block $layer \
                    [ord::microns_to_dbu [expr {$x0 - $margin}]] [ord::microns_to_dbu [expr {$y0 - $margin}]] \
                    [ord::microns_to_dbu [expr {$x1 + $margin}]] [ord::microns_to_dbu [expr {$y1 + $margin}]]]
                set closing {}
            }
        }
        close $drc_report
        puts "eco: $label, pass $pass: $markers markers, $shorts shorts, [llength $marked_nets] nets to route again"
        if {$markers == 0} {
            return 0
        }
        global_route -start_incremental
        foreach name $marked_nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -bottom_routing_layer $::min_routing_layer \
            -top_routing_layer $::max_routing_layer -bridge_antennas -verbose 1
        foreach obstruction $closed {
            odb::dbObstruction_destroy $obstruction
        }
    }
    set drc_report [open $report]
    set shorts [regexp -all {violation type: Short} [read $drc_report]]
    close $drc_report
    return $shorts
}

file copy -force $reports/route_drc.rpt $reports/eco_marked_drc.rpt
if {[route_marked $reports/eco_marked_drc.rpt "route stage"] > 0} {
    error "shorts left after routing the marked nets again, see $reports/eco_marked_drc.rpt"
}

extract_corners eco_before
report_stage eco_before
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical_capture.txt
hold_test_mode 0
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical_free.txt
hold_test_mode 1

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

# Sizes chosen on the flow's constraints
# This stage times the capture mode, whose 50 ns clock would give the functional paths' slack away, so cell sizes
# for power or setup are chosen in a session of its own on the flow's constraints (flow/compact/recover_r21.tcl),
# on the database and parasitics that this stage gives it, and applied here. Returns the number of cells resized.
proc sizes_on_flow_constraints {step db spef_stage margin} {
    if {![info exists ::env(RECOVER_RUN)] || $::env(RECOVER_RUN) eq ""} {
        error "eco: RECOVER_RUN is not set"
    }
    set block [ord::get_db_block]
    set list $::build/eco_${step}_sizes.txt
    set log $::build/eco_${step}_sizes.log
    file delete -force $list
    set settings [list RECOVER_STEP=$step RECOVER_DB=$db RECOVER_SPEF_SLOW=$::build/${spef_stage}_slow.spef \
        RECOVER_SPEF_FAST=$::build/${spef_stage}_fast.spef RECOVER_MARGIN=$margin RECOVER_LIST=$list]
    if {[catch {exec env {*}$settings {*}$::env(RECOVER_RUN) flow/compact/recover_r21.tcl > $log 2>@1} message]} {
        error "eco: the $step sizing session failed, see $log: $message"
    }
    set text [read [set channel [open $log]]]
    close $channel
    if {![regexp "(?n)^recover: $step: (\\d+) cells to resize" $text -> expected] || ![file exists $list]} {
        error "eco: the $step sizing session wrote no list, see $log"
    }
    set channel [open $list]
    set resized 0
    while {[gets $channel line] >= 0} {
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: the $step sizing session names $name, which the database does not hold"
        }
        replace_cell $inst $master
        incr resized
    }
    close $channel
    if {$resized != $expected} {
        error "eco: the $step sizing session listed $expected cells and $resized were read"
    }
    foreach line [regexp -all -inline {(?n)^recover: .*$} $text] {
        puts "eco: $line"
    }
    return $resized
}

# Power recovery on the extracted wires
# Release 2.1's shorter insertion left the routed top +1.03 ns of setup slack at ss (r21-top-10), and its logic
# kept the sizes that the placement's repairs gave it for the longer insertion of release 2.0, so the top's
# combinational cells drew 0.06 mW more than release 2.0's (run record Clock of release 2.1). Cells on paths with
# slack take a smaller size here, down to recover_power_margin of setup slack at the slow corner, on the route
# stage's database and the parasitics just extracted. The legalization and the reroute below take the resized
# cells with the rest, and the electrical and hold repairs that follow mend any pin that a smaller driver left
# near a limit.
if {$recover_power_margin ne ""} {
    sizes_on_flow_constraints power $build/route.odb eco_before $recover_power_margin
    report_stage eco_recovered
}

# Column-bus balance on the extracted wires
# The column bus is timed from the mean arrival at the top's registers, and its hold at ff is met when the top's
# registers arrive no earlier than each partition's late clk pin arrival plus the largest hold check of the view's
# column-bus inputs and the hold uncertainty. The clock stage balanced the taps on the placement estimate. Here,
# on extracted parasitics, each top tap that is still short of that by more than the tolerance gets padding cells
# at its input (at its branch, for a branched tap), sized to the gap scaled from ff to ss by the cells' ratio.
set column_hold [compact_view_input_hold $::env(COLGROUP_LIB_FAST) $column_input_pattern]
set balance_target -inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $colgroup_master} {
        continue
    }
    set late [compact_arrival [list [$inst findITerm clk]] late fast]
    set balance_target [expr {max($balance_target, $late + $column_hold + $hold_uncertainty)}]
    puts [format "column balance: %s/clk late at %.3f ns fast" [$inst getName] $late]
}
set balance_pads 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_tap_* $name] || [string match *_pad_* $name]} {
        continue
    }
    set padded $inst
    set driver [spine_driver [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [string match clock_branch_* [$driver getName]]} {
        set padded $driver
    }
    set sinks [spine_sinks [[spine_output $inst] getNet]]
    set step [expr {max(1, [llength $sinks] / 48)}]
    set sample {}
    for {set i 0} {$i < [llength $sinks]} {incr i $step} {
        lappend sample [lindex $sinks $i]
    }
    set early [compact_arrival $sample early fast]
    set gap [expr {($balance_target - $early) * $spine_corner_ratio}]
    puts [format "column balance: %s early at %.3f ns fast, %.3f ns short of %.3f" $name $early \
        [expr {$balance_target - $early}] $balance_target]
    while {$gap > $balance_tolerance * $spine_corner_ratio} {
        set cell [pad_cell_for $padded $pad_cells $gap]
        set input [$padded findITerm A]
        set net [$input getNet]
        $padded setDoNotTouch 0
        $net setDoNotTouch 0
        set count 0
        while {[$block findInst "[$padded getName]_pad_$count"] ne "NULL"} {
            incr count
        }
        lassign [spine_xy $input] x y
        set pad [spine_buffer "[$padded getName]_pad_$count" $cell $x $y [list $input]]
        $padded setDoNotTouch 1
        $net setDoNotTouch 1
        $pad setDoNotTouch 1
        [[$pad findITerm X] getNet] setDoNotTouch 1
        incr balance_pads
        set delay [lindex [lsearch -inline -index 0 $pad_cells $cell] 1]
        set gap [expr {$gap - ($delay ne "" ? $delay : $pad_on_spine_delay)}]
    }
}
puts [format "column balance: hold check %.3f ns in the view, target %.3f ns fast, %d padding cells" \
    $column_hold $balance_target $balance_pads]

hold_test_mode 0
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
hold_test_mode 1
repair_timing -hold -hold_margin $capture_hold_margin -hold_missed_only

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
hold_test_mode 0

# Legalize only new and resized cells
# The padding of the earlier stages lives only in their sessions. It is set again so that no new cell takes the
# free sites beside conb_1 and and2_0. Those two stay free to move as well: the electrical repair can push a
# neighbour aside to make room for its buffer, and in r21-top-11's first closing stage it moved a conb_1 one site
# onto the next cell, against its padding, where a locked conb_1 failed the placement check.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [[$inst getMaster] getName] ni $padded_masters} {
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
    if {[route_marked $::reports/eco_drc.rpt $label] > 0} {
        error "shorts left after the $label, see $::reports/eco_drc.rpt"
    }
}
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Landing gates of long met5 wires
# Met5 across an inner SRAM can land on a gate too small for its side area even beside a diode, since the kit's
# ratio with diffusion rises only to 11,600, and the diode rounds above left the same 41 nets over their ratio
# in each round (compact-10). A landing buffer placed at each such gate takes the met5 wire on its larger input
# and drives the gate over a short wire.
set landed 0
proc land_long_met5 {report_file label} {
    set block [ord::get_db_block]
    if {[check_antennas -report_file $report_file] == 0} {
        return
    }
    set gates {}
    set report [open $report_file]
    set gate {}
    set layer {}
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> name pin]} {
            set gate [list $name $pin]
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[string match *VIOLATED* $line] && $layer eq "met5" && $gate ne {} && $gate ni $gates} {
            lappend gates $gate
        }
    }
    close $report
    set landing_buffer sky130_fd_sc_hd__buf_8
    set before [net_signatures]
    set masters [cell_masters]
    global_route -start_incremental
    set count 0
    foreach gate $gates {
        lassign $gate name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [string match *diode* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $landing_buffer -load_pins [get_pins $name/$pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_landing_$::landed -net_name eco_landing_${::landed}_net
        incr ::landed
        incr count
    }
    puts "eco: $count landing buffers at gates under long met5 wires ($label)"
    global_connect
    reroute_changed $before $masters "landing buffers, $label"
}
land_long_met5 $reports/eco_antenna_landing.txt "first round"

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
# The second round's new wires can land met5 on a small gate again (net10965 in the first layout of release 2.1),
# so the landing buffers are placed once more
land_long_met5 $reports/eco_antenna_landing2.txt "second round"

# Setup on the flow's constraints
# The electrical repairs of this stage are timed in the capture mode and blind to the functional clock. After the
# power recovery they buffered the long reset path to partition 3 with small cells, and r21-top-11's first
# complete closing stage ended at -0.174 ns of setup at ss on it, against +0.532 ns when the sizes were chosen.
# Once the repairs stand, the database and its extracted wires go to the sizing session once more, which sizes
# up the cells of each path under setup_repair_margin, and the resized cells' nets are routed again. The sizing
# rounds below then judge the slews of the new wires.
if {$recover_power_margin ne ""} {
    extract_corners eco_setup
    write_db $build/eco_setup.odb
    set before [net_signatures]
    set masters [cell_masters]
    global_route -start_incremental
    if {[sizes_on_flow_constraints setup $build/eco_setup.odb eco_setup $setup_repair_margin] > 0} {
        reroute_changed $before $masters "setup sizing"
    } else {
        global_route -end_incremental
    }
    file delete $build/eco_setup.odb
}

# Last violations
# A third full round left two shorts that the router could not open, so what remains is mended by sizing alone: the
# driver of each pin still over the slew or capacitance limit takes the next larger size of its cell, and only its
# nets are routed again.
# The sizing aims below the limits by sizing_margin, since sign-off's extraction and the fill that follows move
# slews by a few percent: compact-b3 ended with one pin at 0.500 ns after its fill.
# A repeater or a larger driver changes the wires that it drives, so each sizing is extracted and read again, up to
# sizing_rounds times, until no pin is near a limit or nothing is left to change. In compact-14 repeaters that went
# in unread broke the limit on three other pins.
# A repeater goes in at buf_8 and grows one size a round, so a driver of the largest size took three rounds to
# its repeater's buf_16: in r21-top-8 the third round ended there with one pin at 0.50 ns, and sign-off read it at
# 0.504 ns. Two more rounds give such a repeater a repeater of its own. A round that changes nothing ends the loop.
set sizing_rounds 5
set repeaters 0
for {set sizing_round 1} {$sizing_round <= $sizing_rounds} {incr sizing_round} {
    set_max_transition $max_slew_limit [current_design]
    extract_corners [expr {$sizing_round == 1 ? "eco_round2" : "eco_sizing$sizing_round"}]
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: sizing round $sizing_round, $violations slew or capacitance violations"
    # Drivers of pins over the limit itself
    set violating_drivers {}
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_round2_violators.txt
    set report [open $reports/eco_round2_violators.txt]
    while {[gets $report line] >= 0} {
        if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set load [$inst findITerm $pin]
            if {$load eq "NULL" || [$load getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$load getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend violating_drivers [[$iterm getInst] getName]
                }
            }
        }
    }
    close $report
    set_max_transition [expr {$max_slew_limit * (1.0 - $sizing_margin / 100.0)}] [current_design]
    set near [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $near pins within $sizing_margin% of the slew limit or over a capacitance limit"
    if {$near == 0} {
        break
    }
    set changed 0
    if {$near > 0} {
        set report_file $reports/eco_round2_electrical.txt
        report_check_types -max_slew -max_capacitance -violators > $report_file
        set drivers {}
        set near_loads [dict create]
        set report [open $report_file]
        while {[gets $report line] >= 0} {
            if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm_near [$inst findITerm $pin]
            set net [$iterm_near getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    if {[[$iterm getInst] getName] ni $drivers} {
                        lappend drivers [[$iterm getInst] getName]
                    }
                    if {[$iterm_near isInputSignal]} {
                        dict lappend near_loads [[$iterm getInst] getName] $name/$pin
                    }
                }
            }
        }
        close $report
        set before [net_signatures]
        set masters [cell_masters]
        set repeater_buffer sky130_fd_sc_hd__buf_8
        global_route -start_incremental
        foreach name $drivers {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                puts "eco: $name ($master) drives a pin near the limit from inside a macro or partition"
                continue
            }
            # The clock spine, taps, pads and gates are kept as built: this stage does no clock-tree surgery
            set output_net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set output_net [$iterm getNet]
                }
            }
            # A buffer of the tree builder's trees below the taps is sized up, a size a round: in r21-top-9 a
            # clkbuf_4 of the gated tap by SRAM 1 drove its net with an edge near the limit and took 0.67 ns,
            # and the SRAM's read-capture registers behind it were clocked 6.008 ns after clk at ss, over the
            # aim of 6.0 ns. The spine, taps, pads and gates are dont_touch and stay as built.
            if {![$inst isDoNotTouch] && $output_net ne "NULL" && ![$output_net isDoNotTouch]
                    && [$output_net getSigType] eq "CLOCK" && [string match clkbuf_* $name]
                    && [regexp {^sky130_fd_sc_hd__clkbuf_([0-9]+)$} $master -> size] && $size < 16} {
                set larger sky130_fd_sc_hd__clkbuf_[expr {$size * 2}]
                replace_cell $inst $larger
                incr changed
                puts "eco: $name from $master to $larger on the clock tree"
                continue
            }
            if {[$inst isDoNotTouch] || ($output_net ne "NULL" && ([$output_net isDoNotTouch]
                    || [$output_net getSigType] eq "CLOCK"))} {
                puts "eco: $name ($master) drives a pin near the limit on the clock tree, which is kept as built"
                continue
            }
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
            if {$larger eq {} && $name ni $violating_drivers} {
                puts "eco: $name ($master) drives a pin near the limit and has no larger size"
                continue
            }
            if {$larger eq {}} {
                # A driver of the largest size that still breaks the limit gets a repeater halfway to its loads. In
                # compact-b3 and compact-12 a clkbuf_16 in the central channel drove 1,050 um of wire across SRAM 2 to
                # one buffer in bay 2, and the routed detour over the macro read 0.50 and 0.55 ns. A halfway point
                # over an SRAM is moved to the band beside the nearer of its top and bottom edges, since the
                # legalizer alone took one 175 um away from the wire (compact-13).
                set net [[$inst findITerm X] getNet]
                if {$net eq "NULL"} {
                    set net [[$inst findITerm Y] getNet]
                }
                lassign [$inst getLocation] driver_x driver_y
                # The repeater takes the loads near the limit, where the report names them, and the driver keeps
                # the rest. In trial r21-top-t7 a repeater at the middle of all loads stood 130 um from its
                # driver, since one of the two loads lay beside it, and the far load 670 um away read 0.54 ns.
                set wanted {}
                if {[dict exists $near_loads $name]} {
                    set wanted [dict get $near_loads $name]
                }
                set loads {}
                set load_x 0
                set load_y 0
                foreach iterm [$net getITerms] {
                    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                    if {[$iterm isInputSignal] && ($wanted eq {} || $pin_name in $wanted)} {
                        lappend loads [get_pins $pin_name]
                        lassign [[$iterm getInst] getLocation] x y
                        set load_x [expr {$load_x + $x}]
                        set load_y [expr {$load_y + $y}]
                    }
                }
                set count [llength $loads]
                set x [ord::dbu_to_microns [expr {($driver_x + $load_x / $count) / 2}]]
                set y [ord::dbu_to_microns [expr {($driver_y + $load_y / $count) / 2}]]
                foreach macro [$block getInsts] {
                    if {[[$macro getMaster] getName] ne $sram_master} {
                        continue
                    }
                    set box [$macro getBBox]
                    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                        {ord::dbu_to_microns $value}] left bottom right top
                    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                        set y [expr {$top - $y < $y - $bottom ? $top + 3.0 : $bottom - 3.0}]
                    }
                }
                insert_buffer -buffer_cell $repeater_buffer -load_pins $loads -location [list $x $y] \
                    -buffer_name eco_repeater_$repeaters -net_name eco_repeater_${repeaters}_net
                incr repeaters
                incr changed
                puts [format "eco: %s (%s) drives a pin near the limit, repeater at (%.1f, %.1f) for its %d loads" \
                    $name $master $x $y $count]
                continue
            }
            replace_cell $inst $larger
            incr changed
            puts "eco: $name from $master to $larger"
        }
        reroute_changed $before $masters "sizing round $sizing_round"
    }
    if {$changed == 0} {
        break
    }
}
set_max_transition $max_slew_limit [current_design]

# Antennas after the sizing rounds
# A sizing round reroutes the nets of the cells that it changes, and in r21-top-12 the rerouted net of a tree
# buffer that it sized up reached a side-area ratio of 405 against 400 at a clkbuf_4's input, which the finish
# stage's check stops on. The diode repair of the first round runs again here, up to three rounds, and the nets
# that it changes are routed again; markers of the route are mended as after every route of this stage.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    puts "eco: antenna round $round after the sizing rounds, $violations nets over their ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas $diode_master -iterations 3 -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
    if {[route_marked $reports/eco_drc.rpt "antenna round $round after the sizing rounds"] > 0} {
        error "shorts left after the antenna round $round after the sizing rounds, see $reports/eco_drc.rpt"
    }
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
# Antenna nets that remain are written out and left to sign-off's antenna check, which judges the layout with
# the diode counted as diffusion only
set antenna_nets [check_antennas -report_file $reports/eco_antenna.txt]
puts "eco: $antenna_nets nets over an antenna ratio after the ECO, see $reports/eco_antenna.txt"
check_supply_pins

extract_corners eco
hold_test_mode 1
report_stage eco
hold_test_mode 0
# Pins still over a limit are written out and left to sign-off's electrical check, which reads slews a few
# percent above this stage's own figures anyway
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_left.txt
puts "eco: $violations slew or capacitance violations left after the ECO, see $reports/eco_electrical_left.txt"

write_db $build/eco.odb
write_def $build/eco.def
