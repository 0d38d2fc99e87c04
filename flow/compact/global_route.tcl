# eoc_top on the compact outline: global route, clock balance on its wires, repair and antenna diodes

set corners {slow fast}
source flow/top/load.tcl
source flow/compact/settings.tcl
source flow/top/reports.tcl
source flow/top/sram_clocks.tcl
source flow/clock_spine.tcl
source flow/compact/spine.tcl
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
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Clock balance on the routed wires
# The spine's segments run 7 mm on met4 and met5 and come out about 0.25 ns slower at the fast corner on the global
# route than on the placement estimate that the clock stage balanced, while the top's taps by the trunk hardly
# move. The far partitions' receive registers then trail the top's mean arrival, from which the column bus's
# input delay counts, and the column bus misses hold at ff on thousands of inputs. The top's taps are padded
# here until their registers' early arrival at the fast corner covers every partition's late clk pin arrival plus
# the largest hold check of its view's column-bus inputs, the hold uncertainty and the repair's margin. The column bus's setup at the slow
# corner has over 1.5 ns to give for it.
estimate_parasitics -global_routing
set column_hold [compact_view_input_hold $::env(COLGROUP_LIB_FAST) $column_input_pattern]
set block [ord::get_db_block]
set balance_target -inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $colgroup_master} {
        continue
    }
    set late [compact_arrival [list [$inst findITerm clk]] late fast]
    set need [expr {$late + $column_hold + $hold_uncertainty}]
    puts [format "clock balance: %s/clk late at %.3f ns fast, top registers early by %.3f ns" [$inst getName] $late \
        $need]
    set balance_target [expr {max($balance_target, $need)}]
}
set balanced_taps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_tap_* $name] || [string match *_pad_* $name]} {
        continue
    }
    # A branched tap is padded at its branch buffer on the spine
    set padded $inst
    set driver [spine_driver [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [string match clock_branch_* [$driver getName]]} {
        set padded $driver
    }
    set sinks [spine_sinks [[$inst findITerm X] getNet]]
    set step [expr {max(1, [llength $sinks] / 48)}]
    set sample {}
    for {set i 0} {$i < [llength $sinks]} {incr i $step} {
        lappend sample [lindex $sinks $i]
    }
    lappend balanced_taps [list $padded [list compact_arrival $sample early fast]]
}
foreach tap $balanced_taps {
    lassign $tap inst figure
    puts [format "clock balance: %s early at %.3f ns fast before" [$inst getName] [{*}$figure]]
}
set balance_pads [compact_balance_routed $balanced_taps $balance_target $balance_tolerance $spine_pad $spine_rounds]
foreach tap $balanced_taps {
    lassign $tap inst figure
    puts [format "clock balance: %s early at %.3f ns fast after" [$inst getName] [{*}$figure]]
}
puts [format "clock balance: column-bus hold check %.3f ns in the view, target %.3f ns fast, %d padding buffers" \
    $column_hold $balance_target $balance_pads]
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
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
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
