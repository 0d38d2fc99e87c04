# eoc_top on the compact outline: global route, repair and antenna diodes, release 2.1's clock

set corners {slow fast}
source flow/top/load.tcl
source flow/compact/settings.tcl
source flow/compact/settings_r21.tcl
source flow/top/reports.tcl
source flow/top/sram_clocks.tcl
source flow/clock_spine.tcl
source flow/compact/spine.tcl
source flow/clock_leaves.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
set_mode flow
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 has an npc notch 0.16 um inside its left edge, which broke npc.2 against its neighbours in the first
# routed layout. One free site on each side keeps them apart.
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1

# Global route
# The die is a third full, so the layers keep their whole capacity, as in the partition. The SRAM gaps keep the
# soft blockages of the floorplan, which leave their tracks to the side pins' routes.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
# The first route of release 2.1's top ends with three gcell edges one track over below SRAM 2's lower left corner,
# as release 2.0's first route ends with three at SRAM 1's, but the router stopped on it (GRT-0116, r21-top-2):
# at those edges it judged the area unlikely to close. A hundred rounds of rip-up left 224 edges over. The first
# route is accepted with its overflow, since the repair's incremental route follows, and the detailed route and
# its check in the route stage judge whether the wires close.
global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion

# Clock balance
# Release 2.0 padded the top's taps here until the column bus met hold on the global route's estimate, which reads
# the spine about 0.25 ns slower at ff than extraction, and so padded about 0.4 ns more than extraction needs. The
# closing stage now balances the column bus on extracted parasitics, and this stage keeps the clock stage's
# balance on the placement estimate. The hold repair below leaves the column-bus inputs to it.
set block [ord::get_db_block]
puts "clock balance: [spine_freeze clock_*] cells kept as built"

# Repair on the global routes
estimate_parasitics -global_routing
report_stage global_route_before_repair

# Lower ends of the central channels
# Below the inner SRAMs' bottom edge the channels carry the captured words and the bottom-edge pins' nets into
# the central block, and 193 nets crossed there with 184 tracks once the repair had put its buffers in them
# (trial t1), each buffer a crossing more. Hard blockages keep this stage's new cells out of them, and the cells
# already placed there stay where they are.
set channel_blocks {}
set core [$block getCoreArea]
set inner_spans [lrange [compact_sram_spans 0.0] 1 2]
set sram_bottom [lindex [lsort -integer [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq \
    $sram_master ? [[$inst getBBox] yMin] : [continue]}}]] 0]
foreach x0 [list [lindex $inner_spans 0 1] [expr {[lindex $inner_spans 1 0] - $central_channel}]] {
    lappend channel_blocks [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [$core yMin] \
        [ord::microns_to_dbu [expr {$x0 + $central_channel}]] $sram_bottom]
}
# Legalizes new and resized cells only, so that cells already in the blocked channels stay
proc place_new_cells {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}
set placed_masters [dict create]
foreach inst [$block getInsts] {
    dict set placed_masters [$inst getName] [[$inst getMaster] getName]
}

# The antenna diodes come after this repair and load its nets, so it keeps a fifth of each limit in hand.
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
# Hold repair pads only the ends that miss its margin. By default it also keeps more in hand at ends that meet
# it, and after this stage's clock balance that put 2,031 buffers on the far partitions' column-bus inputs, whose
# hold slack was already 0.15 ns (trial t1); ends under the margin were 120, and they took 32 buffers.
repair_timing -setup
# The column-bus inputs' nets are held out of the hold repair, since the estimate would buffer inputs that meet
# hold once extracted
set column_nets {}
foreach bterm [$block getBTerms] {
    if {[regexp $column_input_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend column_nets [$bterm getNet]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $colgroup_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [regexp $column_input_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend column_nets [$iterm getNet]
        }
    }
}
# The cells on those nets are held out as well: with the nets alone, the repair sized the input buffers of two
# column inputs of partition 3 into dlygate4sd1_1 delay cells, which stood in the final layouts of r21-top-10 and
# r21-top-11 against the column bus's target of no delay cells (row H of the design review).
set column_nets [lsort -unique $column_nets]
set column_cells {}
foreach net $column_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $colgroup_master && ![$inst isDoNotTouch] && $inst ni $column_cells} {
            lappend column_cells $inst
        }
    }
}
foreach inst $column_cells {
    $inst setDoNotTouch 1
}
puts "hold repair: [llength $column_nets] column-bus nets and their [llength $column_cells] cells held out"
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
foreach net $column_nets {
    $net setDoNotTouch 0
}
foreach inst $column_cells {
    $inst setDoNotTouch 0
}
# A hold buffer on a long wire broke the slew limit, so the electrical repair runs once more after them.
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
place_new_cells $placed_masters
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Antennas
# The SRAMs' input pins have the gate area of the copy of their LEF, so the nets into them are protected too.
# With diodes alone, sign-off's check still found 37 nets over their side-area ratio on met3, so the repair
# may also choose repeaters and load gates. These load their nets after every repair, and one broke the slew
# limit, so the electrical repair runs once more on the routes as they stand.
repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_margin
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
place_new_cells $placed_masters
global_route -end_incremental

# Full route after the repairs
# The first route is accepted with its overflow, and the incremental routes of the repairs keep the overflow
# that they find and route each new net around it. In r21-top-6 they left the lower band's nets detoured: the
# stage ended at setup -1.394 ns at ss on the estimate with 137 pins over the slew or capacitance limit, and the
# closing stage's first repair on the extracted wires then put 202 buffers into that band, whose route did not
# close. Routing every net again once the cells stand, and repairing once more on those routes, ended the stage
# at setup +0.337 ns with 2 such pins (trial r21-top-t6).
global_route -congestion_report_file $reports/congestion_full.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
place_new_cells $placed_masters
global_route -end_incremental -congestion_report_file $reports/congestion_full_repair.rpt
foreach blockage $channel_blocks {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose
check_antennas -report_file $reports/global_route_antenna.txt

# Checks
global_connect
check_constrained
check_supply_pins

# Reports
estimate_parasitics -global_routing
report_stage global_route
report_capture_skew global_route $corners

write_db $build/global_route.odb
write_def $build/global_route.def
