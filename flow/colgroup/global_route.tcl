# eoc_colgroup global route, repair on its wires and antenna diodes

source flow/colgroup/settings.tcl
source scripts/flow_checks.tcl
source flow/colgroup/reports.tcl
set build $::env(COLGROUP_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(COLGROUP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 has an npc notch 0.16 um inside its left edge, which breaks npc.2 against a neighbour whose npc
# reaches its own edge (o21ai_1 in the first routed layout). One free site on that side keeps them apart.
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Global route
# The strip runs out of horizontal tracks first, since met1 and met3 carry three quarters of its wire. The
# usual cuts of 0.6 to 0.15 left 15,000 tracks of overflow on them and even 0.1 left 200, while the detailed
# route closes without any cut. The layers therefore keep their whole capacity.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_stage global_route_before_repair

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Antennas
repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/global_route_antenna.txt

# Checks
global_connect
check_constrained
check_supply_pins

# Reports
estimate_parasitics -global_routing
report_stage global_route

write_db $build/global_route.odb
write_def $build/global_route.def
