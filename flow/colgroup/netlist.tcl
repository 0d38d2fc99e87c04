# eoc_colgroup placed netlist

source flow/colgroup/settings.tcl
set build $::env(COLGROUP_BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_db $build/place.odb

# Logic cells only
write_verilog -remove_cells $tap_master $build/place.v
