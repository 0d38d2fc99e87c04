# eoc_colgroup abstract and timing views for the top, one corner a session

set build $::env(TOP_BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_db $::env(COLGROUP_DB)

# Abstract
if {$corner eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/eoc_colgroup.lef
    exit
}

# Timing view
# Each corner is written in a session of its own, because with several corners loaded every view gets the slow
# clock-to-output. The SDC has no set_driving_cell, which would otherwise be counted into every arc.
array set corner_lib [list slow $::env(LIB_SLOW) fast $::env(LIB_FAST) typical $::env(LIB_TYPICAL)]
read_liberty $corner_lib($corner)
read_sdc $views/colgroup_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name eoc_colgroup_$corner -cell_name eoc_colgroup $views/eoc_colgroup_$corner.lib
