# eoc_top on the compact outline: placement

source flow/top/load.tcl
read_db $build/pdn.odb
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Scan chains
# The chains follow a first placement, and the second one then sees their wires.
global_placement -density $place_density
source flow/top/scan_stitch.tcl

# Every endpoint is timed
check_constrained

# Global placement
# Without -timing_driven: on this die the timing-driven mode added about 8,600 buffers on the long band routes
# and left the functional slack 0.08 ns worse than plain placement followed by repair.
global_placement -density $place_density

# Regions
# The floorplan's regions guide global placement alone. The detailed placer keeps every cell that is not a member
# out of a region, which pushed the clock taps of the first trial 130 um away from their sinks, so the regions go
# before the repair buffers and the clock tree need sites beside the groups.
set regions 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr regions
}
puts "place: $regions regions removed after global placement"

# Port buffers and electrical repair
# Every switching port gets a buffer. The column ports' buffers land in the two rows above the partitions.
estimate_parasitics -placement
buffer_ports
repair_design

# Detailed placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 has an npc notch 0.16 um inside its left edge, which broke npc.2 against its neighbours in the first
# routed layout. One free site on each side keeps them apart.
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# scan_en reaches the scan flops through a buffer tree
set scan_nets {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL"} {
        dict incr scan_nets [[$pin getNet] getName]
    }
}
set widest [tcl::mathfunc::max {*}[dict values $scan_nets]]
puts "place: scan_en reaches its flops and clock gates over [dict size $scan_nets] nets of at most $widest pins"
if {[dict size $scan_nets] < 2} {
    error "place: scan_en has no buffer tree"
}

# Reports
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/place.odb
write_def $build/place.def
