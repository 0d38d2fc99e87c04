# Power of the top with its partitions and SRAMs at the typical corner, from the activity of one simulated run

foreach name {TECH_LEF CELL_LEF SRAM_LEF LIB_TYPICAL POWER_SRAM_LIB POWER_NETLISTS POWER_SPEF POWER_BLOCK_SPEF
              POWER_BLOCK_INSTANCES POWER_SDC POWER_VCD POWER_SCOPE POWER_RUN POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL mode_power: $name is not set"
        exit 1
    }
}
set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
file mkdir $out

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL mode_power: missing input $path"
        exit 1
    }
    return $path
}

# Kit and SRAM at the typical corner
# The SRAM has a typical view only, whose power is an internal energy per clock edge and nothing else. The kit's
# view times the read data from the falling clock edge, and behind such an arc the timer gives no pin any
# activity, whatever the VCD holds, so POWER_SRAM_LIB is a copy with those arcs made combinational.
read_lef [need_file $::env(TECH_LEF)]
read_lef [need_file $::env(CELL_LEF)]
read_lef [need_file $::env(SRAM_LEF)]
read_liberty [need_file $::env(LIB_TYPICAL)]
read_liberty [need_file $::env(POWER_SRAM_LIB)]

# Both levels' netlists, each with its own parasitics
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog [need_file $netlist]
}
link_design -hier eoc_top
read_spef [need_file $::env(POWER_SPEF)]
foreach instance $::env(POWER_BLOCK_INSTANCES) {
    read_spef -path $instance [need_file $::env(POWER_BLOCK_SPEF)]
}
report_parasitic_annotation

# Clocks, drivers and loads of the mode
# Only the clocks, driving cells and loads are taken from the mode's constraints. The clocks are removed again
# once the VCD is read, which needs them, because a clock would make every pin behind the SRAM's combinational
# read arc a clock pin with the clock's activity.
set channel [open [need_file $::env(POWER_SDC)]]
set constraints [read $channel]
close $channel
foreach line [split $constraints "\n"] {
    if {[regexp {^(create_clock|set_driving_cell|set_load) } $line]} {
        eval $line
    }
}
if {[llength [all_clocks]] == 0} {
    puts "FAIL mode_power: no clock in $::env(POWER_SDC)"
    exit 1
}

# Activity
read_vcd -scope $::env(POWER_SCOPE) [need_file $::env(POWER_VCD)]
delete_clock [all_clocks]

# Every pin should take its activity from the run. A pin left to the timer's propagated default would make the
# figure a guess, so more than 5% of them fails the run, as sign-off's power check allows.
set origins [dict create]
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "internal"} {
            dict incr origins [lindex [get_property $pin activity] 2]
        }
    }
}
set pins 0
dict for {origin count} $origins {
    puts "mode_power: $count pins with activity from $origin"
    incr pins $count
}
set from_run [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
if {$pins == 0 || $from_run < 0.95 * $pins} {
    puts "FAIL mode_power: only $from_run of $pins pins have their activity from $::env(POWER_VCD)"
    exit 1
}

# Whole design, then each instance of the top
# The partitions are hierarchical instances here, so each one's figure holds all of its cells.
report_power > $out/power_$run.txt
set top_cells {}
set partitions {}
set srams {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[lsearch -exact $::env(POWER_BLOCK_INSTANCES) $name] >= 0} {
        lappend partitions $cell
    } elseif {[string first / $name] >= 0} {
        continue
    } elseif {[string match sky130_sram_* [get_property $cell ref_name]]} {
        lappend srams $cell
    } else {
        lappend top_cells $cell
    }
}
if {[llength $partitions] != [llength $::env(POWER_BLOCK_INSTANCES)] || [llength $srams] == 0} {
    puts "FAIL mode_power: found [llength $partitions] partitions and [llength $srams] SRAMs"
    exit 1
}
report_power -instances [concat $top_cells $srams $partitions] -format json -digits 6 > $out/${run}_top.json

# Sums from the report itself, so that the figures and the drop analysis read the same numbers
# The report escapes the brackets in a name, and the timer's own names do not.
set channel [open $out/${run}_top.json]
set report [read $channel]
close $channel
set watts [dict create]
foreach {all name total} [regexp -all -inline {"name": "([^"]*)",[^\}]*"total": ([-0-9.e+]+)} $report] {
    dict set watts [string map {\\ {}} $name] $total
}
if {[dict size $watts] != [llength $top_cells] + [llength $srams] + [llength $partitions]} {
    puts "FAIL mode_power: [dict size $watts] instances in the report of the top"
    exit 1
}
proc sum_mw {watts cells} {
    set sum 0.0
    foreach cell $cells {
        set sum [expr {$sum + [dict get $watts [get_full_name $cell]]}]
    }
    return [expr {1e3 * $sum}]
}
set top_mw [sum_mw $watts $top_cells]
set sram_mw [sum_mw $watts $srams]
set partition_mw [sum_mw $watts $partitions]

# Cells of the partition that draws most, for the partition's own drop
set busiest ""
foreach partition $partitions {
    set mw [sum_mw $watts [list $partition]]
    puts [format "FIGURE mode_power_%s_%s_mw %.3f" $run [get_full_name $partition] $mw]
    if {$busiest eq "" || $mw > $busiest_mw} {
        set busiest [get_full_name $partition]
        set busiest_mw $mw
    }
}
report_power -instances [get_cells $busiest/*] -format json -digits 6 > $out/${run}_colgroup.json
puts "mode_power: the partition's drop is taken on $busiest"

puts [format "FIGURE mode_power_%s_top_cells_mw %.3f" $run $top_mw]
puts [format "FIGURE mode_power_%s_partitions_mw %.3f" $run $partition_mw]
puts [format "FIGURE mode_power_%s_srams_mw %.3f" $run $sram_mw]
puts [format "FIGURE mode_power_%s_total_mw %.3f" $run [expr {$top_mw + $partition_mw + $sram_mw}]]
