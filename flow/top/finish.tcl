# eoc_top final database, netlist and extracted parasitics

set corners {slow fast}
source flow/top/load.tcl
source flow/top/reports.tcl
source flow/top/sram_clocks.tcl
read_db $build/eco.odb

set block [ord::get_db_block]

# Checks
check_placement -verbose
check_supply_pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
if {[check_antennas -report_file $reports/final_antenna.txt] > 0} {
    error "antenna violations left after routing"
}

# Final layout and netlist
# Taps, decap and fill carry no logic and are left out of the netlist.
set physical_masters [concat $tap_master $decap_masters $fill_masters]
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_masters $build/final.v

# Extracted parasitics
# Written after the database, because extraction drops the router's patches. Each corner gets the kit's
# matching RC rules, as in sign-off.
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRACT_RUN)]} {
    # The compact top takes both corners from the extraction step's own session, for the reason given in
    # flow/compact/extract.tcl
    source flow/compact/extract.tcl
    extract_in_session $build/final_extract.def $build/final_slow.spef $build/final_fast.spef \
        $build/final_extract.log
} else {
    foreach {corner rules} [list slow $rc_rules_max fast $rc_rules_min] {
        extract_parasitics -ext_model_file $rules
        write_spef $build/final_$corner.spef
    }
}
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}
report_stage final
report_capture_skew final $corners

set cells 0
set physical 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] in $physical_masters} {
        incr physical
    } else {
        incr cells
    }
}
puts "final: $cells cells, $physical taps, decap and fill"
