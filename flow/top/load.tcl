# Kit, macro views and the previous stage of eoc_top, at the slow corner

source flow/top/settings.tcl
source scripts/flow_checks.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(COLGROUP_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(COLGROUP_LIB_SLOW)
