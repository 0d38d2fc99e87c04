# eoc_top ECO 1: SRAM chip selects and read captures held in test mode, on the release's routed database

set corners {slow fast}
source flow/top/load.tcl
source flow/top/reports.tcl
source eco/eco1/settings.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_START_SPEF_[string toupper $corner])
}

set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]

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
        foreach bterm [$net getBTerms] {
            lappend pins [list PIN [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [net_signatures]
global_route -start_incremental

# Fill out of the way
# Every free site of the release holds fill or decap. It is taken out for the change and put back afterwards under
# its own name wherever no new cell stands, so that only the fill under the new cells is gone. The fill guards
# beside and2_0 stay where they are.
set fill_names [concat $decap_masters $fill_masters]
set start_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_names && ![string match FILLER_GUARD_* [$inst getName]]} {
        lappend start_fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# New cells start at their targets and are legalized together further down
proc add_cell {name master_name target_x target_y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {int($target_x)}] [expr {int($target_y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Test mode source
# The new gates take test_mode behind the port's input buffer, through a buffer of their own there. The repair
# further down buffers its long branches to the SRAM corners.
set port_net [[$block findBTerm test_mode] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
    error "test_mode port drives [llength $port_loads] pins, expected its input buffer alone"
}
set input_buffer [[lindex $port_loads 0] getInst]
set input_net {}
foreach iterm [$input_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        set input_net [$iterm getNet]
    }
}
set buffer_box [$input_buffer getBBox]
set source [add_cell eco1_test_mode_buffer $test_mode_buffer [$buffer_box xMin] [$buffer_box yMin]]
set source_net [odb::dbNet_create $block eco1_test_mode]
[$source findITerm A] connect $input_net
[$source findITerm X] connect $source_net

# SRAMs, left to right
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]]
if {[llength $srams] != 4} {
    error "found [llength $srams] SRAMs"
}

# Gate a pin with test_mode
# The pin's old net feeds the gate, and the gate drives the pin alone.
proc gate_pin {iterm name master_name data_pin mode_pin mode_net target_x target_y} {
    global block
    set old_net [$iterm getNet]
    set gate [add_cell $name $master_name $target_x $target_y]
    set new_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$gate findITerm $data_pin] connect $old_net
    [$gate findITerm $mode_pin] connect $mode_net
    [$gate findITerm X] connect $new_net
    return $gate
}

# Chip selects: an OR with test_mode at each macro pin
# csb0 enters near the macro's top corner and csb1 near its bottom corner, so their gates stand in the bands above
# and below the SRAM row, clear of the channels between the macros.
foreach sram $srams index {0 1 2 3} {
    foreach pin {csb0 csb1} {
        set iterm [$sram findITerm $pin]
        set box [$iterm getBBox]
        set target_y [expr {$pin eq "csb0" ? [[$sram getBBox] yMax] : [[$sram getBBox] yMin] - 2 * $row_height * $dbu}]
        gate_pin $iterm eco1_sram_${index}_$pin $csb_gate A B $source_net [$box xMin] $target_y
    }
}

# Read sample and read captures: an AND with the inverse of test_mode
# read_sampled takes the held csb1, and neither capture register loads in a capture cycle, so dout1 never reaches
# a scan flop there. The wrappers' registers are found by name, since synthesis keeps them.
foreach index {0 1 2 3} {
    set targets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_sram_$index.read_sampled* $name]} {
            lappend targets [list [$inst findITerm D] eco1_sram_${index}_read_sample]
        } elseif {[string match u_sram_$index.u_gate_word?.u_gate $name]} {
            set word [string index [lindex [split $name .] 1] end]
            lappend targets [list [$inst findITerm GATE] eco1_sram_${index}_load_word$word]
        }
    }
    if {[llength $targets] != 3} {
        error "u_sram_$index: found [llength $targets] of read_sampled and the two capture gates"
    }
    foreach target $targets {
        lassign $target iterm name
        lassign [[$iterm getInst] getLocation] x y
        gate_pin $iterm $name $enable_gate B A_N $source_net $x $y
    }
}

# Repair of the new nets
# Every start cell and net is held, so the repair buffers only the test_mode tree. Sign-off has read slews on
# extracted wires 9% above the router's figure, so a fifth of each limit is kept in hand. The new buffers are
# named for the ECO and legalized with the gates.
proc hold_start_design {held} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch $held
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![string match eco1_* [$net getName]]} {
            $net setDoNotTouch $held
        }
    }
}
hold_start_design 1
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
hold_start_design 0
set repeater 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match eco1_* [$inst getName]]} {
        $inst rename eco1_test_mode_repeater_$repeater
        incr repeater
    }
}

# Legalize only the new cells
# The padding of the release's stages lives only in their sessions. It is set again so that no new cell takes the
# free sites beside conb_1 and and2_0.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set new_rows [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax]]
        puts [format "eco1: %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}

# Fill back under its own names, then new fill in what is left
set removed_fill 0
foreach fill $start_fill {
    lassign $fill name master location orient
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $new_rows $y]} {
        foreach range [dict get $new_rows $y] {
            if {[lindex $range 0] < $x_end && [lindex $range 1] > $x} {
                set covered 1
            }
        }
    }
    if {$covered} {
        incr removed_fill
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
filler_placement -prefix FILLER_ECO1_ [concat $decap_masters $fill_masters]
global_connect
puts "eco1: $removed_fill fill cells under new cells"

# Legality of the new cells, every start cell being where it was
check_placement -verbose
set moved 0
dict for {name cell} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $cell} {
        puts "eco1: start cell $name changed from $cell"
        incr moved
    }
}
if {$moved > 0} {
    error "$moved start cells moved or changed"
}

# Reroute the changed nets
set after [net_signatures]
set rerouted {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "eco1: [llength $rerouted] nets to route: [lsort $rerouted]"
global_route -end_incremental -congestion_report_file $reports/congestion_eco1.rpt

# Hold every other net
# The router rips up neighbours to clear its violations, and neither a fixed wire type nor dont_touch stops it. Nets
# marked special are left alone, so while the router runs every net is special but the changed ones and those
# with first-metal wires or vias over a new cell, whose pins would otherwise have no access.
set margin [expr {int($pin_access_margin * $dbu)}]
set windows {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $rerouted} {
        continue
    }
    set wire [$net getWire]
    set over_new_cell 0
    if {$wire ne "NULL"} {
        $shape_iterator begin $wire
        while {!$over_new_cell && [$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $pin_access_layers} {
                continue
            }
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    set over_new_cell 1
                    break
                }
            }
        }
    }
    if {$over_new_cell} {
        lappend freed [$net getName]
    } else {
        $net setSpecial
        lappend held $net
    }
}
puts "eco1: [llength $freed] nets over new cells free to move: [lsort $freed]"
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
if {[check_antennas -report_file $reports/eco1_antenna_routed.txt] > 0} {
    repair_antennas $diode_master -jumper_only -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
}
foreach net $held {
    $net clearSpecial
}

check_placement -verbose

# Checks
drt::check_drc -output_file $reports/eco1_drc_filled.rpt
foreach report [list $reports/eco1_drc.rpt $reports/eco1_drc_filled.rpt] {
    if {[file size $report] > 0} {
        error "router violations left after the ECO, see $report"
    }
}
if {[check_antennas -report_file $reports/eco1_antenna.txt] > 0} {
    error "antenna violations left after the ECO"
}
check_supply_pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Final layout and netlist
set physical_masters [concat $tap_master $decap_masters $fill_masters]
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_masters $build/final.v

# Extracted parasitics, each corner with the kit's matching rules
foreach {corner rules} [list slow $rc_rules_max fast $rc_rules_min] {
    extract_parasitics -ext_model_file $rules
    write_spef $build/final_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}
report_stage final
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$violations > 0} {
    error "$violations slew or capacitance violations after the ECO"
}

# Figures of the change
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set removed 0
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set summary [open $reports/eco1_summary.txt w]
puts $summary "cells added [llength $added]"
puts $summary "logic cells added [llength [lsearch -all -inline -not $added FILLER_ECO1_*]]"
puts $summary "start cells removed $removed, of which fill under new cells $removed_fill"
puts $summary "nets rerouted [llength $rerouted]"
foreach name [lsort $added] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $summary [format "added %s %s %.2f %.2f" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
}
foreach name [lsort $rerouted] {
    puts $summary "rerouted $name"
}
close $summary
