# Flat setup and hold of one mode at one corner, and the worst paths across a partition edge

source scripts/flat_load.tcl
set tag ${mode}_$corner

# Whole design
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $out/setup_$tag.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_$tag.txt
set setup [slack_figure flat_setup_wns_$tag [worst_slack -max]]
puts [format "FIGURE flat_setup_tns_%s %.3f" $tag [total_negative_slack -max]]
set hold [slack_figure flat_hold_wns_$tag [worst_slack -min]]
puts [format "FIGURE flat_hold_tns_%s %.3f" $tag [total_negative_slack -min]]

# Across a partition edge
# Every partition port is registered inside, so a path through a partition pin runs between the two levels.
# The clock pins are left out, because a clock path is no data path.
set boundary {}
foreach instance $block_instances {
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] ne "internal" && [get_name $pin] ne "clk"} {
            lappend boundary $pin
        }
    }
}
if {[llength $block_instances] > 0} {
    if {[llength $boundary] == 0} {
        puts "FAIL no partition pins found on $block_instances"
        exit 1
    }
    report_checks -path_delay max -through $boundary -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew} > $out/boundary_setup_$tag.txt
    report_checks -path_delay min -through $boundary -group_path_count 10 -format full_clock_expanded \
        > $out/boundary_hold_$tag.txt
    slack_figure flat_boundary_setup_wns_$tag [worst_path_slack -path_delay max -through $boundary]
    slack_figure flat_boundary_hold_wns_$tag [worst_path_slack -path_delay min -through $boundary]
    foreach {kind delay} {setup max hold min} {
        foreach path [find_timing_paths -path_delay $delay -through $boundary -group_path_count 3 -sort_by_slack] {
            puts [format "boundary %s %.3f ns from %s to %s" $kind [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Verdict
if {$setup < 0 || $hold < 0} {
    puts [format "FAIL flat timing %s: setup WNS %.3f ns, hold WNS %.3f ns" $tag $setup $hold]
    exit 1
}
puts "PASS flat timing $tag"
