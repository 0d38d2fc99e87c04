# Flat timing session: both levels' netlists linked, each level's SPEF, one corner, one mode

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set design $::env(FLAT_DESIGN)
set out $::env(FLAT_OUT)
file mkdir $out

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL missing input $path"
        exit 1
    }
    return $path
}

# Kit
array set cell_liberty [list ss_100C_1v60 $::env(LIB_SLOW) ff_n40C_1v95 $::env(LIB_FAST)]
if {![info exists cell_liberty($corner)]} {
    puts "FAIL unknown corner $corner"
    exit 1
}
read_lef [need_file $::env(TECH_LEF)]
read_lef [need_file $::env(CELL_LEF)]
read_liberty [need_file $cell_liberty($corner)]
if {$design eq "eoc_top"} {
    read_lef [need_file $::env(SRAM_LEF)]
    read_liberty [need_file $::env(SRAM_LIB)]
}

# Netlists
# The partition is read as a netlist, not as its abstract and timing view, so link_design takes its cells into
# the design under each instance name. The hierarchy is kept, because read_spef -path needs the partition ports.
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog [need_file $netlist]
}
link_design -hier $design

# Parasitics
read_spef [need_file $::env(FLAT_SPEF)]
set block_instances {}
if {[info exists ::env(FLAT_BLOCK_INSTANCES)]} {
    set block_instances $::env(FLAT_BLOCK_INSTANCES)
}
foreach instance $block_instances {
    read_spef -path $instance [need_file $::env(FLAT_BLOCK_SPEF)]
}

# Constraints
set ::clock_tree_built 1
read_sdc [need_file $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# Every driven net must carry parasitics, or the figures are not flat timing. Tie cells and outputs that drive
# nothing are left out of the extraction and are not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {![string match {* *} $name] && $name ne ""} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_property [get_cells -of_objects $pin] ref_name] eq "sky130_fd_sc_hd__conb_1"} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend unannotated $name
        }
    }
}
if {[llength $unannotated] > 0} {
    puts "FAIL [llength $unannotated] driven nets without parasitics, for example [lrange $unannotated 0 4]"
    exit 1
}

# Figures and verdicts
# A slack that reads as infinite means that no path was found, which is a fault of the inputs.
proc slack_figure {name value} {
    if {$value eq "" || abs($value) > 1e6} {
        puts "FAIL $name: no timed path"
        exit 1
    }
    puts [format "FIGURE %s %.3f" $name $value]
    return $value
}

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return ""
    }
    get_property [lindex $paths 0] slack
}
