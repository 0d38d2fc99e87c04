# Timing reports of a layout stage at both corners

proc report_stage {stage} {
    set reports $::env(TOP_BUILD)/reports
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
            -fields {fanout cap slew} > $reports/${stage}_setup_$corner.txt
        report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
            > $reports/${stage}_hold_$corner.txt
        puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    report_clock_skew > $reports/${stage}_skew.txt
    report_clock_skew -hold >> $reports/${stage}_skew.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_design_area
}
