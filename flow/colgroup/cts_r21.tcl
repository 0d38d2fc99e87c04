# eoc_colgroup clock tree and repair at both corners, release 2.1's distribution

source flow/colgroup/settings.tcl
source flow/colgroup/settings_r21.tcl
source scripts/flow_checks.tcl
source flow/colgroup/reports.tcl
set build $::env(COLGROUP_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $build/place.odb
read_sdc_strict $::env(COLGROUP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Clock spine
# Each sink of the clk port goes to the tap of its stretch of the strip. The driver of each half at the pin
# feeds one repeater at the near end of each group of taps, so that every tap is the same two cells from the pin
# and the near taps need no padding against the far ones. With the repeaters in the groups' middles the driver's
# wire ran 1,312 um and its edge reached 0.48 ns at ss, over the 0.40 ns that a stage keeps for extraction; from
# the near ends it runs 875 um.
source flow/clock_spine.tcl
source flow/clock_leaves.tcl
set clk_net [$block findNet clk]
set clk_pin [lindex [$clk_net getBTerms] 0]
set pin_box [$clk_pin getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set strip_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set spine_y [expr {$strip_height * $spine_height_share}]
set tap_width [expr {$die_width / $spine_taps}]

# Clusters behind the clock gates
# Release 2.0 put a clkbuf_16 beside each gate and two levels of the tree builder's cells below it, 1.4 ns from
# the gate's input to its registers. Here the gate drives one level of leaf buffers, each at the centre of its
# cluster of the gate's registers. The gated nets run at a small share of the clock rate (Clock distribution in
# the plan), so their cells cost little power whatever their size.
# The gate itself is sized up from synthesis's sdlclkp_1, whose 0.8 ns edge on three leaf inputs cost another
# 0.3 ns in the leaves. With its enable low most of the time, the larger gate draws no more power.
set gate_cell [[ord::get_db] findMaster $gate_master]
set gate_leaves 0
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_cell
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL" && [llength [spine_loads $net]] > $small_gated_clock} {
            incr gate_leaves [llength [leaf_clusters $net clock_leaf_$gate_leaves $gate_leaf_buffer $gate_leaf_load_ff]]
        }
    }
}

# Taps
# Each stretch of the strip has a tap for its clock gates and one for its registers without a gate, so that the
# second can be padded to the first.
set sinks [spine_loads $clk_net]
set taps {}
for {set tap 0} {$tap < $spine_taps} {incr tap} {
    set gated {}
    set plain {}
    foreach iterm $sinks {
        set x [lindex [spine_xy $iterm] 0]
        if {$x >= $tap * $tap_width && ($x < ($tap + 1) * $tap_width || $tap == $spine_taps - 1)} {
            if {[string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
                lappend gated $iterm
            } else {
                lappend plain $iterm
            }
        }
    }
    # Each tap stands at the centre of its loads, which shortens its net by its stubs
    foreach kind {gated plain} {
        set loads [set $kind]
        if {[llength $loads] > 0} {
            set x 0.0
            set y 0.0
            foreach iterm $loads {
                lassign [spine_xy $iterm] load_x load_y
                set x [expr {$x + $load_x / [llength $loads]}]
                set y [expr {$y + $load_y / [llength $loads]}]
            }
            lappend taps [spine_buffer clock_tap_${kind}_$tap [set tap_${kind}_buffer] $x $y $loads]
        }
    }
}
set group_width [expr {$die_width / 2 / $spine_groups}]
foreach side {left right} sign {-1 1} {
    set repeaters {}
    for {set group 0} {$group < $spine_groups} {incr group} {
        set loads {}
        foreach tap $taps {
            set distance [expr {$sign * ([lindex [spine_xy [$tap findITerm A]] 0] - $pin_x)}]
            if {$distance >= $group * $group_width && ($distance < ($group + 1) * $group_width || \
                    ($group == $spine_groups - 1 && $distance >= 0))} {
                lappend loads [$tap findITerm A]
            }
        }
        if {[llength $loads] > 0} {
            set x [expr {$pin_x + $sign * $group * $group_width}]
            set repeater [spine_buffer clock_spine_${side}_[expr {$group + 1}] $spine_buffer $x $spine_y $loads]
            lappend repeaters [$repeater findITerm A]
        }
    }
    spine_buffer clock_spine_${side}_0 $spine_buffer $pin_x $spine_y $repeaters
}
if {[llength [spine_loads $clk_net]] != 2} {
    error "clock spine: the clk pin drives [llength [spine_loads $clk_net]] loads, not the two drivers"
}
puts "clock spine: [llength $taps] taps"

# Clusters below the plain taps
# The registers without a gate get one level of leaf buffers below their tap, like the gated ones, so that the
# two kinds differ by the gate alone.
set plain_leaves 0
foreach inst [$block getInsts] {
    if {[string match clock_tap_plain_* [$inst getName]] && ![string match *_leaf_* [$inst getName]]} {
        set net [[$inst findITerm X] getNet]
        incr plain_leaves [llength [leaf_clusters $net [$inst getName]_leaf $plain_leaf_buffer $plain_leaf_load_ff]]
    }
}
puts "clock leaves: $gate_leaves behind the gates, $plain_leaves below the plain taps"
detailed_placement
set_propagated_clock [all_clocks]
repair_clock_nets

# Taps evened out
# Registers without a gate miss the gate's delay, and taps at the ends of a group's wire come a little later
# than those by its repeater. Early taps get one padding cell at a time, sized to the gap, until each tap's mean
# arrival meets the latest tap's at both corners.
set tap_figures {}
foreach tap $taps {
    lappend tap_figures [list $tap [list spine_mean_arrival [spine_sinks [[$tap findITerm X] getNet]]]]
}
detailed_placement
estimate_parasitics -placement
set target {0 0}
foreach tap $tap_figures {
    lassign $tap inst figure
    lassign [{*}$figure] slow fast
    puts [format "clock spine: %s before padding %.3f ns slow, %.3f ns fast, %d sinks" [$inst getName] $slow $fast \
        [llength [lindex $figure 1]]]
    set target [list [expr {max([lindex $target 0], $slow)}] [expr {max([lindex $target 1], $fast)}]]
}
set pads [pad_balance $tap_figures $target $spine_tolerance $pad_cells $spine_rounds]
foreach tap $tap_figures {
    lassign $tap inst figure
    puts [format "clock spine: %s mean arrival %.3f ns slow, %.3f ns fast" [$inst getName] {*}[{*}$figure]]
}
# Gates evened out
# Within a tap the gates differ: a FIFO entry's registers spread wider than a receiver's, so its gate drives three
# leaves where a receiver's drives two, and the receivers, which are the column bus's port registers, came 0.3 ns
# before the partition's mean arrival at ss against sign-off's bound of 0.3 ns. Each gate whose registers are
# early on the target gets padding behind it, on its gated net.
set gate_figures {}
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL" && [llength [spine_loads $net]] > 0} {
            lappend gate_figures [list $inst [list spine_mean_arrival [spine_sinks $net] 12]]
        }
    }
}
set gate_pads [pad_behind_gates $gate_figures $target $spine_tolerance $gate_pad_cells $spine_rounds]
puts "clock spine: $gate_pads padding cells behind the gates"

set all_sinks [spine_sinks $clk_net]
lassign [spine_arrival_range $all_sinks] earliest latest_sink
puts [format "clock spine: %d sinks from %.3f to %.3f ns (slow corner), %d padding buffers" [llength $all_sinks] \
    $earliest $latest_sink $pads]
puts "clock spine: [spine_freeze clock_*] cells kept as built"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 has an npc notch 0.16 um inside its left edge, which breaks npc.2 against a neighbour whose npc
# reaches its own edge (o21ai_1 in the first routed layout). One free site on that side keeps them apart.
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
detailed_placement

# Small gated clocks
# The builder can leave a clock gate that drives ten registers or fewer without a buffer, and a clock net
# without a tree fails sign-off. One clock buffer after the gate is enough there.
set small_clock_nets 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [llength [$net getITerms]]
    incr sinks -1
    set has_tree 0
    foreach iterm [$net getITerms] {
        if {[string match sky130_fd_sc_hd__clkbuf* [[[$iterm getInst] getMaster] getName]]} {
            set has_tree 1
        }
    }
    if {$sinks <= $small_gated_clock && !$has_tree} {
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
            -buffer_name [$inst getName]_clock_buffer -net_name [$net getName]_buffered
        incr small_clock_nets
    }
}
puts "clock tree: $small_clock_nets small gated clocks buffered"
detailed_placement

# Port budgets after the tree
# The SDC counts the port delays from the mean clock arrival at the registers, which only exists now.
set ::clock_tree_built 1
read_sdc_strict $::env(COLGROUP_SDC)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# Scan enable tree
# scan_en reaches every scan flop and clock gate, so its pins must be spread over a buffer tree.
set scan_enable_nets 0
set scan_enable_widest 0
foreach net [$block getNets] {
    set pins 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr pins
        }
    }
    if {$pins > 0} {
        incr scan_enable_nets
        set scan_enable_widest [expr {max($scan_enable_widest, $pins)}]
    }
}
puts "scan_en: $scan_enable_nets nets of its tree, at most $scan_enable_widest pins on one"
if {$scan_enable_widest > $scan_enable_max_fanout} {
    error "scan_en: a net of its tree has $scan_enable_widest scan enable pins"
}

# Checks
global_connect
check_no_macros
check_constrained
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

# Reports
estimate_parasitics -placement
report_stage cts

write_db $build/cts.odb
write_def $build/cts.def
