# eoc_top netlist and estimated parasitics from the placed database, for flat timing before the top is routed

source flow/top/load.tcl
read_db $build/place.odb
set out $::env(CHECKS_BUILD)
file mkdir $out

# Placement estimates give one set of wire values for both corners. The clock is not built yet, so clk is one
# estimated net and every skew and insertion figure taken from these files means nothing.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $out/top_place.spef

write_verilog $out/top_place.v
