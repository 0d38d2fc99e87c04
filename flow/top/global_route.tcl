# eoc_top global route, repair on its wires and antenna diodes

set corners {slow fast}
source flow/top/load.tcl
source flow/top/reports.tcl
source flow/top/sram_clocks.tcl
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

# Repair on the global routes
estimate_parasitics -global_routing
report_stage global_route_before_repair

# The antenna diodes come after this repair and load its nets, so it keeps a fifth of each limit in hand.
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# A hold buffer on a long wire broke the slew limit, so the electrical repair runs once more after them.
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Antennas
# The SRAMs' input pins have the gate area of the copy of their LEF, so the nets into them are protected too.
# With diodes alone, sign-off's check still found 37 nets over their side-area ratio on met3, so the repair
# may also choose repeaters and load gates. These load their nets after every repair, and one broke the slew
# limit, so the electrical repair runs once more on the routes as they stand.
repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_margin
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
global_route -end_incremental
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
