# eoc_top decap, fill and detailed route

source flow/top/load.tcl
read_db $build/global_route.odb
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Decap and fill
# Each and2_0 gets a plain fill cell in the free site on either side first, since a decap cell against its npc
# notch broke npc.2. The other gaps are filled before the wires, so that the router sees every shape, and gaps
# too narrow for the smallest decap take plain fill.
set block [ord::get_db_block]
set guards [place_fill_guards]
puts "route: $guards plain fill cells beside and2_0"
filler_placement -prefix FILLER_ [concat $decap_masters $fill_masters]
global_connect
check_placement -verbose

# Detailed route
# Antennas are cured with metal bridges alone. The cells that the router would add otherwise come after every
# repair, and one of them broke the slew limit. A second round of bridges keeps the same margin as the diodes
# of the global route, because sign-off's antenna check read one net 3% over the ratio that the router passed.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
repair_antennas $diode_master -jumper_only -ratio_margin $antenna_margin
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1

# Checks
check_antennas -report_file $reports/route_antenna.txt
check_supply_pins

write_db $build/route.odb
write_def $build/route.def
