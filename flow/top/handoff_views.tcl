# eoc_top views for chip integration: the abstract, or the parasitics and timing view of one corner

source flow/top/settings.tcl
set build $::env(TOP_BUILD)
set views $::env(HANDOFF_DIR)
set view $::env(VIEW)
file mkdir $views

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(COLGROUP_LEF)

# Abstract
if {$view eq "abstract"} {
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $views/eoc_top.lef
    exit
}

# Parasitics and timing view
# One corner a session, for the same reason as the partition's views, and the timing view on the SPEF of the
# same session. The SRAM has only its typical view, which stands in at every corner.
set rc_rules_nom $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
array set liberty [list \
    ss_100C_1v60 [list $::env(LIB_SLOW) $::env(COLGROUP_LIB_SLOW)] \
    tt_025C_1v80 [list $::env(LIB_TYPICAL) $::env(COLGROUP_LIB_TYPICAL)] \
    ff_n40C_1v95 [list $::env(LIB_FAST) $::env(COLGROUP_LIB_FAST)]]
array set rc_rules [list \
    ss_100C_1v60 $rc_rules_max \
    tt_025C_1v80 $rc_rules_nom \
    ff_n40C_1v95 $rc_rules_min]
foreach lib $liberty($view) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_db $build/final.odb

extract_parasitics -ext_model_file $rc_rules($view)
write_spef $views/eoc_top_$view.spef
read_spef $views/eoc_top_$view.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name eoc_top_$view -cell_name eoc_top $views/eoc_top_$view.lib
