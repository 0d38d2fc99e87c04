# Clock insertion and skew over both levels, and read capture clocked no later than each SRAM's clk1

source scripts/flat_load.tcl
set failures {}

# Clock pins by group
# Rising edges only, with the late derate on the latest arrival and the early one on the earliest. The SRAM
# launches dout1 from the falling edge of clk1, whose arrival would carry half a period.
proc arrivals {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

set register_pins [get_pins -quiet [all_registers -clock_pins]]
set groups [dict create top {} colgroup {} sram {}]
foreach pin $register_pins {
    set name [get_full_name $pin]
    if {[string match u_colgroup_* $name]} {
        dict lappend groups colgroup $pin
    } elseif {[string match u_sram_*.u_macro/clk* $name]} {
        dict lappend groups sram $pin
    } else {
        dict lappend groups top $pin
    }
}
dict for {group pins} $groups {
    if {[llength $pins] == 0} {
        puts "FAIL no $group clock pins"
        exit 1
    }
    lassign [arrivals $pins] early late
    puts [format "FIGURE clock_insertion_min_%s_%s %.3f" $group $corner $early]
    puts [format "FIGURE clock_insertion_max_%s_%s %.3f" $group $corner $late]
}
lassign [arrivals $register_pins] early late
puts [format "FIGURE clock_spread_%s %.3f" $corner [expr {$late - $early}]]

report_clock_skew > $out/skew_$corner.txt
report_clock_skew -hold >> $out/skew_$corner.txt
set handle [open $out/skew_$corner.txt]
set skew_text [read $handle]
close $handle
if {![regexp {Clock clk\n(?:[^\n]*\n)*?\s*(-?[0-9.]+) setup skew} $skew_text -> skew]} {
    puts "FAIL clock skew report not understood, see $out/skew_$corner.txt"
    exit 1
}
puts [format "FIGURE clock_skew_%s %.3f" $corner $skew]

# Read capture against clk1
# The SRAM model lets dout1 go unknown 1 ns after clk1 rises, which its Liberty does not show, so a capture
# register clocked after clk1 can take unknown data while every hold check passes.
foreach sram [get_cells u_sram_*.u_macro] {
    set name [get_full_name $sram]
    regexp {u_sram_([0-9])} $name -> group
    set captures {}
    foreach endpoint [get_fanout -from [get_pins $name/dout1[*]] -endpoints_only] {
        set cell [get_cells -of_objects $endpoint]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne "" && $clock_pin ni $captures} {
            lappend captures $clock_pin
        }
    }
    if {[llength $captures] == 0} {
        puts "FAIL $name: no capture registers behind dout1"
        exit 1
    }
    lassign [arrivals [get_pins $name/clk1]] clk1_early
    lassign [arrivals $captures] capture_early capture_late
    set margin [expr {$clk1_early - $capture_late}]
    puts [format "FIGURE capture_clock_margin_%s_%s %.3f" $group $corner $margin]
    if {$margin < 0} {
        lappend failures [format "SRAM %s capture clock %.3f ns after clk1" $group [expr {-$margin}]]
    }
}

# Verdict
if {[llength $failures] > 0} {
    puts "FAIL $corner: [join $failures {, }]"
    exit 1
}
puts "PASS read capture clocked no later than clk1 on every SRAM at $corner"
