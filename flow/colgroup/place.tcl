# eoc_colgroup placement

source flow/colgroup/settings.tcl
source scripts/flow_checks.tcl
set build $::env(COLGROUP_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(LIB_SLOW)
read_db $build/floorplan.odb
read_sdc_strict $::env(COLGROUP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Scan chains
# The chains follow a first placement, and the timed placement then sees their wires.
global_placement -density $place_density
source flow/colgroup/scan_stitch.tcl

# Global placement
global_placement -density $place_density -timing_driven

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Detailed placement
# conb_1 beside some cells breaks the kit's npc.2 rule, so it keeps a site free on both sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Checks
global_connect
check_placement -verbose
check_no_macros
check_constrained
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

set cells 0
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
    } else {
        incr cells
    }
}
puts "placed: $cells cells and $taps taps"

write_db $build/place.odb
write_def $build/place.def
