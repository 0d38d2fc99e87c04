# eoc_top on the compact outline: release 2.0's placed database read again with release 2.1's partition views
# and grid
#
# Release 2.1 changes the clock alone, so its top keeps release 2.0's floorplan and placement, with a grid of its
# own. The same placement scripts, run on the new partition's timing views, put 30% more slew buffers into the
# lower band under the inner SRAMs, whose first global route then overflowed (runs r21-top-2 to r21-top-4), while
# release 2.1's clock on release 2.0's placement routed (trial r21-top-t5).

source flow/top/load.tcl
read_def $build/place_kept.def

# Supply connections, which a DEF does not carry, as the grid stage sets them
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Checks
check_placement -verbose
check_constrained
check_supply_pins

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min

write_db $build/place.odb
write_def $build/place.def
