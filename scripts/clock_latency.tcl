# Clock latency at each partition's clk pin, flat over both levels, for the matrix's column-bus timing

source scripts/flat_load.tcl

set pins [get_pins -quiet u_colgroup_*/clk]
if {[llength $pins] != 4} {
    puts "FAIL [llength $pins] partition clk pins found, not 4"
    exit 1
}

# Early arrivals carry the early derate and late ones the late derate, as in sign-off
set file [open $::env(CLOCK_LATENCY_FILE) w]
puts $file "# clk latency in ns after the edge at the clk port of eoc_top, $corner, func, extracted parasitics"
puts $file [format "%-20s %8s %8s" pin early late]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    puts $file [format "%-20s %8.3f %8.3f" [get_full_name $pin] $early $late]
    puts [format "FIGURE clock_pin_%s_%s %.3f %.3f" [get_full_name $pin] $corner $early $late]
}
close $file
