# Static drop on both supply nets of one level, at the instance power of one simulated run

foreach name {TECH_LEF CELL_LEF IR_DEF IR_POWER IR_VOLTS IR_LEVEL IR_RUN IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL mode_ir: $name is not set"
        exit 1
    }
}
set level $::env(IR_LEVEL)
set run $::env(IR_RUN)
set out $::env(IR_OUT)
set volts $::env(IR_VOLTS)
file mkdir $out

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL mode_ir: missing input $path"
        exit 1
    }
    return $path
}

# Layout
set lefs [list $::env(TECH_LEF) $::env(CELL_LEF)]
if {[info exists ::env(IR_MACRO_LEFS)]} {
    lappend lefs {*}$::env(IR_MACRO_LEFS)
}
foreach lef $lefs {
    read_lef [need_file $lef]
}
read_def [need_file $::env(IR_DEF)]
set block [ord::get_db_block]

# Instance power from the run's report
# A partition's cells are reported under the name of its instance at the top, which the partition's own layout
# does not have, so that prefix is dropped.
set channel [open [need_file $::env(IR_POWER)]]
set report [read $channel]
close $channel
set watts [dict create]
foreach {all name total} [regexp -all -inline {"name": "([^"]*)",[^\}]*"total": ([-0-9.e+]+)} $report] {
    set name [string map {\\ {}} $name]
    if {$level eq "colgroup"} {
        set name [string range $name [expr {[string first / $name] + 1}] end]
    }
    dict set watts $name $total
}

# Each SRAM counts its view's power and the 5 mW per macro at full rate that sign-off adds to it
set sram_added 0.0
if {[info exists ::env(IR_SRAM_ADDED_MW)]} {
    set sram_added [expr {1e-3 * $::env(IR_SRAM_ADDED_MW)}]
}
set matched 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        continue
    }
    set power [dict get $watts $name]
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        set power [expr {$power + $sram_added}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
    incr matched
}
if {$matched != [dict size $watts]} {
    puts "FAIL mode_ir: [expr {[dict size $watts] - $matched}] instances of the report are not in $::env(IR_DEF)"
    exit 1
}
puts [format "mode_ir: %d instances, %.3f mW" $matched [expr {1e3 * $total}]]

# Drop on each net
# With a source file the supply enters at its points alone. Without one it enters over the whole of the
# level's own power pins, as a partition is fed by the grid above it.
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $volts
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}
foreach net {VDD VSS} {
    set voltages $out/${run}_${level}_$net.csv
    if {[info exists ::env(IR_SOURCES_$net)]} {
        analyze_power_grid -net $net -vsrc [need_file $::env(IR_SOURCES_$net)] -voltage_file $voltages
    } else {
        analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
    }

    # Worst drop over every instance terminal
    set channel [open $voltages]
    gets $channel
    set worst 0.0
    set where ""
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set where [lindex $fields 0]
        }
    }
    close $channel
    puts [format "FIGURE mode_ir_%s_%s_%s_mv %.2f" $run $level $net [expr {1e3 * $worst}]]
    puts [format "FIGURE mode_ir_%s_%s_%s_pct %.3f" $run $level $net [expr {100.0 * $worst / $volts}]]
    puts "mode_ir: worst $net point of $level at $where"
}
