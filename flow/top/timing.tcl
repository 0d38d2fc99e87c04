# eoc_top routed timing in one mode at both corners, on the extracted parasitics

set corners {slow fast}
source flow/top/load.tcl
read_db $build/final.odb
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}

set summary [open $reports/final_timing_$mode.txt w]
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew} > $reports/final_setup_${mode}_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        > $reports/final_hold_${mode}_$corner.txt
    puts $summary [format "%-6s %-5s setup WNS %7.3f TNS %8.3f hold WNS %7.3f TNS %8.3f" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# SRAM paths
# Write side and read capture keep 1.25 ns of setup slack in func, since the SRAM's view is typical only.
if {$mode eq "func"} {
    set write_pins [get_pins {u_sram_*.u_macro/csb0 u_sram_*.u_macro/addr0[*] u_sram_*.u_macro/din0[*]
                              u_sram_*.u_macro/csb1 u_sram_*.u_macro/addr1[*]}]
    set capture_pins [get_pins u_sram_*.capture_word*/D]
    foreach corner $corners {
        set write_path [find_timing_paths -corner $corner -path_delay max -to $write_pins]
        set capture_path [find_timing_paths -corner $corner -path_delay max -to $capture_pins]
        puts $summary [format "%-6s %-5s SRAM write side %7.3f read capture %7.3f" $mode $corner \
            [get_property $write_path slack] [get_property $capture_path slack]]
    }
}
close $summary
