# eoc_top ECO 2: the register port's own reset synchronizer takes both resets, on the release's routed database

set corners {slow fast}
source flow/top/load.tcl
source flow/top/reports.tcl
source flow/compact/settings.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_START_SPEF_[string toupper $corner])
}

set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]

# Pins, masters and places of the cells on every signal net
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PIN [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [net_signatures]
global_route -start_incremental

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no cell $name"
    }
    return $inst
}

# Nets of the two synchronizers
# The release's port synchronizer takes reg_rst_n alone and its acknowledge synchronizer the AND of both resets.
# The port synchronizer moves to the AND, so both give the same reset and the request level, the withdrawn-request
# flag and the acknowledge flag are cleared by a core reset too. The acknowledge synchronizer stays as it is, a
# clone of the port synchronizer in the layout.
set port_stages [lmap stage {stage1 stage2} {find_cell "u_regport.u_port_reset.$stage\$_DFF_PN0_"}]
set ack_stage [find_cell {u_regport.u_ack_reset.stage1$_DFF_PN0_}]
set port_net [[[lindex $port_stages 0] findITerm RESET_B] getNet]
set both_net [[$ack_stage findITerm RESET_B] getNet]
if {[[[lindex $port_stages 1] findITerm RESET_B] getNet] ne $port_net} {
    error "eco2: the port synchronizer's stages have different resets"
}
if {$port_net eq $both_net} {
    error "eco2: the port synchronizer already takes the acknowledge synchronizer's reset"
}
puts "eco2: port reset net [$port_net getName], both resets net [$both_net getName]"

# Every load of the raw reset's net moves but the AND gate that makes the acknowledge synchronizer's reset: the two
# stages and the test_mode bypass, whose other input comes from the second stage through a hold buffer
set moved {}
set kept {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set makes_both 0
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] eq $both_net} {
            set makes_both 1
        }
    }
    if {$makes_both} {
        lappend kept $iterm
    } else {
        lappend moved $iterm
    }
}
if {[llength $moved] != 3 || [llength $kept] != 1} {
    error "eco2: [llength $moved] pins to move and [llength $kept] to keep on [$port_net getName], expected 3 and 1"
}
foreach iterm $moved {
    puts "eco2: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$port_net getName] to [$both_net getName]"
    $iterm disconnect
    $iterm connect $both_net
}

# Reroute the changed nets
set after [net_signatures]
set rerouted {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "eco2: [llength $rerouted] nets to route: [lsort $rerouted]"
global_route -end_incremental -congestion_report_file $reports/congestion_eco2.rpt

# Hold every other net
# The router rips up neighbours to clear its violations, and neither a fixed wire type nor dont_touch stops it.
# Nets marked special are left alone, so while the router runs every net is special but the changed ones.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $rerouted} {
        continue
    }
    $net setSpecial
    lappend held $net
}
detailed_route -output_drc $reports/eco2_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
if {[check_antennas -report_file $reports/eco2_antenna_routed.txt] > 0} {
    repair_antennas $diode_master -jumper_only -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/eco2_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
}
foreach net $held {
    $net clearSpecial
}

# Checks
check_placement -verbose
set changed 0
dict for {name cell} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $cell} {
        puts "eco2: start cell $name changed from $cell"
        incr changed
    }
}
if {$changed > 0} {
    error "$changed start cells moved, resized or removed"
}
drt::check_drc -output_file $reports/eco2_drc_filled.rpt
foreach report [list $reports/eco2_drc.rpt $reports/eco2_drc_filled.rpt] {
    if {[file size $report] > 0} {
        error "router violations left after the ECO, see $report"
    }
}
if {[check_antennas -report_file $reports/eco2_antenna.txt] > 0} {
    error "antenna violations left after the ECO"
}
check_supply_pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Final layout and netlist
set physical_masters [concat $tap_master $decap_masters $fill_masters]
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_masters $build/final.v

# Extracted parasitics, from the extraction step's own session as for the release's final database
source flow/compact/extract.tcl
extract_in_session $build/final_extract.def $build/final_slow.spef $build/final_fast.spef $build/final_extract.log
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}
report_stage final
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$violations > 0} {
    error "$violations slew or capacitance violations after the ECO"
}

# Figures of the change
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set summary [open $reports/eco2_summary.txt w]
puts $summary "cells added [llength $added]"
puts $summary "pins moved [llength $moved]"
puts $summary "nets rerouted [llength $rerouted]"
foreach iterm $moved {
    puts $summary "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$both_net getName]"
}
foreach name [lsort $added] {
    puts $summary "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $rerouted] {
    puts $summary "rerouted $name"
}
close $summary
