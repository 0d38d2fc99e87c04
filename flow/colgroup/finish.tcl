# eoc_colgroup final database, netlist and extracted timing

source flow/colgroup/settings.tcl
source scripts/flow_checks.tcl
source flow/colgroup/reports.tcl
set build $::env(COLGROUP_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $build/route.odb

set block [ord::get_db_block]

# Remaining gaps
filler_placement -prefix FILLER_ $fill_masters
global_connect

# Checks
check_placement -verbose
check_no_macros
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
if {[check_antennas -report_file $reports/final_antenna.txt] > 0} {
    error "antenna violations left after routing"
}

# Final layout and netlist
# Taps, decap and fill carry no logic. They are left out of the netlist, which the top and the equivalence
# check read.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $tap_master $decap_masters $fill_masters] $build/final.v

# Extracted timing
# Written after the database, because extraction drops the router's patches. Each corner gets the kit's
# matching RC rules, as in sign-off.
set ::clock_tree_built 1
read_sdc_strict $::env(COLGROUP_SDC)
set_propagated_clock [all_clocks]
foreach {corner rules} [list slow $rc_rules_max fast $rc_rules_min] {
    extract_parasitics -ext_model_file $rules
    write_spef $build/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}
report_stage final

set cells 0
set physical 0
set physical_masters [concat $tap_master $decap_masters $fill_masters]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_masters} {
        incr physical
    } else {
        incr cells
    }
}
puts "final: $cells cells, $physical taps, decap and fill"
