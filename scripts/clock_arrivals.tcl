# Clock arrivals behind the column bus's hold, flat over both levels

source scripts/flat_load.tcl

proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value]} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    return $value
}

# Register clock pins by group
# all_registers also returns the register port's side, which case analysis keeps on reg_clk in func, so a pin
# is kept only where clk reaches it. The SRAMs are macros and are left out, as in the port delays' mean.
set groups [dict create]
set rows {}
foreach pin [get_pins -quiet [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    if {[regexp {^u_colgroup_([0-9])[./](.*)$} [get_full_name $cell] -> group local]} {
        dict lappend groups colgroup_${group}_registers $pin
        # Receive registers of colgroup_receiver: receive_data, receive_valid and col_ready
        if {[string match {*.u_receiver.*} $local]} {
            dict lappend groups colgroup_${group}_receive $pin
        }
    } else {
        dict lappend groups top_registers $pin
    }
    dict lappend groups all_registers $pin
}

# Partition clk pins, and every group found
foreach group {0 1 2 3} {
    set pin [get_pins -quiet u_colgroup_$group/clk]
    if {[llength $pin] != 1} {
        puts "FAIL no clk pin on u_colgroup_$group"
        exit 1
    }
    dict set groups colgroup_${group}_pin $pin
    lappend rows colgroup_${group}_pin colgroup_${group}_registers colgroup_${group}_receive
}
lappend rows top_registers all_registers
foreach row $rows {
    if {![dict exists $groups $row]} {
        puts "FAIL no $row on clk"
        exit 1
    }
}

# Reference pin of the port delays
# at_mean_arrival ranks the partitions' registers too in this session, because their cells are linked here,
# while the top's own layout sees only the partitions' views. The top's register nearest the mean of the top's
# registers alone is therefore given as well.
set words [at_mean_arrival clk]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
    puts "FAIL at_mean_arrival gave no reference pin: $words"
    exit 1
}
dict set groups reference [list [lindex $words $at+1]]

set middles {}
foreach pin [dict get $groups top_registers] {
    lappend middles [list [expr {([arrival $pin min] + [arrival $pin max]) / 2}] [get_full_name $pin] $pin]
}
set top_mean [expr {[tcl::mathop::+ {*}[lmap entry $middles {lindex $entry 0}]] / [llength $middles]}]
set ranked [lmap entry $middles {lreplace $entry 0 0 [expr {abs([lindex $entry 0] - $top_mean)}]}]
dict set groups top_reference [list [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]

# Table and figures
set file [open $::env(CLOCK_ARRIVALS_FILE) w]
puts $file "# clk arrival in ns after the edge at the clk port of eoc_top, $corner, $mode, extracted parasitics"
puts $file [format "%-22s %6s  %8s %8s %8s  %8s %8s %8s" group count early_min early_mean early_max late_min \
    late_mean late_max]

# A single pin gives one early and one late figure, a group its count and three of each
lappend rows reference top_reference
foreach row $rows {
    set pins [dict get $groups $row]
    set single [expr {[llength $pins] == 1}]
    if {!$single} {
        puts [format "FIGURE clock_arrival_%s_count %d" $row [llength $pins]]
    }
    set line [format "%-22s %6d " $row [llength $pins]]
    foreach side {min max} label {early late} {
        set values [lmap pin $pins {arrival $pin $side}]
        if {$single} {
            puts [format "FIGURE clock_arrival_%s_%s_%s %.3f" $row $label $corner $values]
        }
        foreach statistic {min mean max} value [list [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]] {
            append line [format " %8.3f" $value]
            if {!$single} {
                puts [format "FIGURE clock_arrival_%s_%s_%s_%s %.3f" $row $label $statistic $corner $value]
            }
        }
        append line " "
    }
    puts $file [string trimright $line]
}
foreach row {reference top_reference} {
    set name [get_full_name [dict get $groups $row]]
    puts $file "$row pin: $name"
    puts "FIGURE clock_arrival_${row}_pin_$corner $name"
}
close $file
