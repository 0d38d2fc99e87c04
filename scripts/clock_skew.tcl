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

# Regions
# Each clock is counted on its own registers. clk is split into the top's registers, the partitions' (all four and
# each one), and the SRAMs' clk0 and clk1 pins. The register port's side is clocked by reg_clk in func and bist.
proc region_of {name} {
    if {[regexp {^u_colgroup_([0-9])[./]} $name -> group]} {
        return [list colgroup colgroup_$group]
    } elseif {[regexp {^u_sram_[0-9]\.u_macro/(clk[01])$} $name -> pin]} {
        return [list sram_$pin]
    }
    return [list top]
}

set register_pins {}
set clk_flop_pins {}
foreach clock {clk reg_clk} {
    # all_registers keeps the register port's side under clk as well, through the clock mux that case analysis
    # holds on reg_clk, so each pin is kept only where the clock reaches it.
    set pins {}
    foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
        if {$clock in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        puts "FAIL no register clock pins on $clock"
        exit 1
    }
    set groups [dict create]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {$clock eq "reg_clk"} {
            dict lappend groups reg_clk $pin
            continue
        }
        foreach region [region_of $name] {
            dict lappend groups $region $pin
        }
        if {![string match sram_* [lindex [region_of $name] 0]]} {
            lappend clk_flop_pins $pin
        }
    }
    dict for {group group_pins} $groups {
        lassign [arrivals $group_pins] early late
        puts [format "FIGURE clock_%s_%s_min_%s %.3f" $clock $group $corner $early]
        puts [format "FIGURE clock_%s_%s_max_%s %.3f" $clock $group $corner $late]
        puts [format "FIGURE clock_%s_%s_count %d" $clock $group [llength $group_pins]]
    }
    if {$clock eq "clk"} {
        foreach region {top colgroup sram_clk0 sram_clk1} {
            if {![dict exists $groups $region]} {
                puts "FAIL no $region pins on clk"
                exit 1
            }
        }
    }
    lappend register_pins {*}$pins
}
lassign [arrivals $clk_flop_pins] early late
puts [format "FIGURE clock_clk_spread_registers_%s %.3f" $corner [expr {$late - $early}]]
# The same, late against late, without the derates' share of the insertion
set late_arrivals [lmap pin $clk_flop_pins {get_property $pin arrival_max_rise}]
puts [format "FIGURE clock_clk_spread_registers_late_%s %.3f" $corner \
    [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals]}]]

# Worst hold path of the whole design, with the clock arrivals at its launch and capture registers
set hold_paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $hold_paths] == 0} {
    puts "FAIL no hold path found"
    exit 1
}
set worst_hold [lindex [lsort -real -index 0 [lmap path $hold_paths {list [get_property $path slack] $path}]] 0]
lassign $worst_hold slack path
set start [get_property $path startpoint]
set end [get_property $path endpoint]
proc clock_pin_of {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    get_pins -quiet [get_full_name $cell]/CLK
}
set launch_arrival -
set capture_arrival -
set launch_pin [clock_pin_of $start]
set capture_pin [clock_pin_of $end]
if {$launch_pin ne ""} {
    set launch_arrival [format %.3f [get_property $launch_pin arrival_min_rise]]
}
if {$capture_pin ne ""} {
    set capture_arrival [format %.3f [get_property $capture_pin arrival_max_rise]]
}
puts [format "FIGURE worst_hold_slack_%s %.3f" $corner $slack]
puts "worst hold $corner: [format %.3f $slack] ns from [get_full_name $start] to [get_full_name $end],\
launch clock at $launch_arrival ns, capture clock at $capture_arrival ns"
report_checks -path_delay min -format full_clock_expanded > $out/worst_hold_$corner.txt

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
