# eoc_colgroup clock tree and repair at both corners

source flow/colgroup/settings.tcl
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
# Each sink of the clk port goes to the tap of its stretch of the strip. The taps of each half hang on two
# segments of the spine: the near one from a driver at the pin, the far one from a repeater one pitch out.
source flow/clock_spine.tcl
set clk_net [$block findNet clk]
set clk_pin [lindex [$clk_net getBTerms] 0]
set pin_box [$clk_pin getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set strip_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set spine_y [expr {$strip_height * $spine_height_share}]
set tap_width [expr {$die_width / $spine_taps}]

# Leaf buffers behind the clock gates
# Each gate clocks one column's 37-bit register, which one clock buffer drives with sharp edges; a deeper leaf
# only adds delay behind the gate. The buffer stands beside its gate, so that the gate, a weak cell, drives one
# short wire and the buffer takes the way to the registers.
set gate_leaves 0
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        set gate_pin [$inst findITerm GCLK]
        lassign [spine_xy $gate_pin] x y
        spine_buffer clock_leaf_$gate_leaves $spine_leaf_buffer $x $y [spine_loads [$gate_pin getNet]]
        incr gate_leaves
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
    set x [expr {($tap + 0.5) * $tap_width}]
    foreach kind {gated plain} {
        if {[llength [set $kind]] > 0} {
            lappend taps [spine_buffer clock_tap_${kind}_$tap $spine_buffer $x $spine_y [set $kind]]
        }
    }
}
foreach side {left right} sign {-1 1} {
    set near {}
    set far {}
    foreach tap $taps {
        set distance [expr {$sign * ([lindex [spine_xy [$tap findITerm A]] 0] - $pin_x)}]
        if {$distance < 0} {
            continue
        }
        if {$distance < $spine_pitch} {
            lappend near [$tap findITerm A]
        } else {
            lappend far [$tap findITerm A]
        }
    }
    set repeater [spine_buffer clock_spine_${side}_1 $spine_buffer [expr {$pin_x + $sign * $spine_pitch}] $spine_y $far]
    spine_buffer clock_spine_${side}_0 $spine_buffer $pin_x $spine_y [concat $near [list [$repeater findITerm A]]]
}
if {[llength [spine_loads $clk_net]] != 2} {
    error "clock spine: the clk pin drives [llength [spine_loads $clk_net]] loads, not the two drivers"
}
puts "clock spine: [llength $taps] taps, $gate_leaves gate leaves"

# Leaves
# The tree builder makes the leaves below the taps of the registers without a gate and below the gates' leaf
# buffers, and leaves the spine and the gates' taps alone. It trades skew for slack unless it is bounded. One
# buffer for a gate's 37 registers gave 263 ps of clock slew at the typical corner, where sign-off allows 150.
set leaf_nets {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_plain_* [$inst getName]] || [string match clock_leaf_* [$inst getName]]} {
        lappend leaf_nets [[$inst findITerm X] getNet]
    }
}
# The spine's cells stand where legalization puts them before anything is timed
detailed_placement
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] -buf_list $clock_buffers \
    -root_buf $clock_root_buffer -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
set_propagated_clock [all_clocks]
repair_clock_nets

# Taps evened out
# The far taps are one repeater later than the near ones, and registers without a gate miss the gate's delay.
# Early taps get padding buffers until each tap's mean arrival meets the latest tap's, at both corners.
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
set pads [spine_balance $tap_figures $target $spine_tolerance $spine_pad $spine_rounds]
foreach tap $tap_figures {
    lassign $tap inst figure
    puts [format "clock spine: %s mean arrival %.3f ns slow, %.3f ns fast" [$inst getName] {*}[{*}$figure]]
}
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
    if {$sinks <= 10 && !$has_tree} {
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
