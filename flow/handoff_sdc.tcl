# One mode's constraints of a level, written as a plain SDC for a chip team's STA

set handoff_level $::env(HANDOFF_LEVEL)
set handoff_mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)
if {$handoff_level ni {eoc_top eoc_colgroup} || $handoff_mode ni {func bist shift capture}
        || ($handoff_mode eq "capture" && $handoff_level ne "eoc_top")} {
    error "handoff_sdc: unknown level $handoff_level or mode $handoff_mode"
}

# Final layout at both sign-off corners
if {$handoff_level eq "eoc_top"} {
    set corners {slow fast}
    source flow/top/load.tcl
    set source_sdc $::env(TOP_SDC)
    set source_mode $handoff_mode
} else {
    source flow/colgroup/settings.tcl
    source scripts/flow_checks.tcl
    set build $::env(COLGROUP_BUILD)
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    define_corners slow fast
    read_liberty -corner slow $::env(LIB_SLOW)
    read_liberty -corner fast $::env(LIB_FAST)
    set source_sdc $::env(COLGROUP_SDC)
    # BIST does not reach into the partition, so its func constraints hold in the top's bist mode
    set source_mode [expr {$handoff_mode eq "bist" ? "func" : $handoff_mode}]
}
read_db $build/final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}

# Constraints of the mode
# The port budgets count from the mean clock arrival, which the source SDC finds on the built tree through the
# sign-off command's procedure. Here it is resolved once, and the written file names the chosen register instead.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $source_mode
read_sdc_strict $source_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $output.raw

# Plain SDC
# The writer names the session's libraries, which differ by corner. Driving cells and lib cells are written
# without them, so that the file reads at any corner, and the derates name their delay types.
set raw [open $output.raw]
set lines [split [read $raw] "\n"]
close $raw
file delete $output.raw

set body {}
set derates {}
set reference_pins {}
foreach line $lines {
    if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} {
        continue
    }
    regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
    regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
    regsub {^set_timing_derate (-early|-late) ([0-9.]+)$} $line {set_timing_derate \1 -cell_delay -net_delay \2} line
    if {[string match "set_timing_derate *" $line]} {
        if {$line in $derates} {
            continue
        }
        lappend derates $line
    }
    foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line] {
        dict set reference_pins $clock $pin
    }
    lappend body $line
}

set sdc [open $output w]
puts $sdc "# $handoff_level, mode $handoff_mode, generated from $source_sdc by flow/handoff_sdc.tcl on the final layout."
puts $sdc "# Do not edit. The source file gives the reason for every exception."
if {$source_mode ne $handoff_mode} {
    puts $sdc "# These are the partition's $source_mode constraints, since BIST does not reach into the partition."
}
dict for {clock pin} $reference_pins {
    puts $sdc "# Port delays on $clock count from its arrival at $pin, the register nearest the mean arrival."
}
puts $sdc [join $body "\n"]
close $sdc
puts "handoff_sdc: $output, [llength $body] lines, reference pins $reference_pins"
