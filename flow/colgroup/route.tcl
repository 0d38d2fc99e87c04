# eoc_colgroup decap and detailed route

source flow/colgroup/settings.tcl
source scripts/flow_checks.tcl
set build $::env(COLGROUP_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(LIB_SLOW)
read_db $build/global_route.odb
set ::clock_tree_built 1
read_sdc_strict $::env(COLGROUP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Decap and fill
# The gaps are filled before the wires, so that the router sees every shape. Gaps too narrow for the
# smallest decap take plain fill.
filler_placement -prefix FILLER_ [concat $decap_masters $fill_masters]
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Checks
check_antennas -report_file $reports/route_antenna.txt
check_supply_pins

write_db $build/route.odb
write_def $build/route.def
