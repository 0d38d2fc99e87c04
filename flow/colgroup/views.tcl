# eoc_colgroup views for the top: the abstract, or the parasitics and timing view of one corner

source flow/colgroup/settings.tcl
set build $::env(COLGROUP_BUILD)
set views $build/views
set view $::env(VIEW)
file mkdir $views

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

# Abstract
if {$view eq "abstract"} {
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $views/eoc_colgroup.lef
    exit
}

# Parasitics and timing view
# One corner a session, because with several loaded every view gets the slow clock-to-output. The timing view is
# written on the SPEF of the same session. The SDC has no set_driving_cell, which would otherwise be counted
# into every arc.
array set liberty [list \
    ss_100C_1v60 $::env(LIB_SLOW) \
    tt_025C_1v80 $::env(LIB_TYPICAL) \
    ff_n40C_1v95 $::env(LIB_FAST)]
array set rc_rules [list \
    ss_100C_1v60 $rc_rules_max \
    tt_025C_1v80 $rc_rules_nom \
    ff_n40C_1v95 $rc_rules_min]
read_liberty $liberty($view)
read_db $build/final.odb

extract_parasitics -ext_model_file $rc_rules($view)
write_spef $views/eoc_colgroup_$view.spef
read_spef $views/eoc_colgroup_$view.spef

set ::clock_tree_built 1
read_sdc $views/eoc_colgroup_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name eoc_colgroup_$view -cell_name eoc_colgroup $views/eoc_colgroup_$view.lib
