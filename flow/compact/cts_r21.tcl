# eoc_top on the compact outline: antenna guard, clock spine, tree and repair at both corners, release 2.1's
# distribution

set corners {slow fast}
source flow/top/load.tcl
source flow/compact/settings.tcl
source flow/compact/settings_r21.tcl
source flow/top/reports.tcl
source flow/top/sram_clocks.tcl
source flow/clock_spine.tcl
source flow/compact/spine.tcl
source flow/clock_leaves.tcl
read_db $build/place.odb
set_mode flow
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Antenna guard beyond the inner SRAMs
set sram_spans [compact_sram_spans $spine_sram_clearance]
set met5_thickness [ord::dbu_to_microns [lindex [[[[ord::get_db] getTech] findLayer met5] getThickness] 1]]
set guards {}
if {$antenna_guard} {
    set guards [compact_antenna_guard antenna_guard [lrange $sram_spans 1 2] $met5_thickness $antenna_guard_ratio \
        $antenna_guard_buffer]
}
set guard_buffers [llength [lsearch -all -glob [lmap inst $guards {$inst getName}] antenna_guard_*]]
puts "antenna guard: $guard_buffers buffers added and [expr {[llength $guards] - $guard_buffers}] loads sized up\
    beyond the inner SRAMs"
foreach inst $guards {
    set_dont_touch [sta::db_to_sta_inst $inst]
}
global_connect

# SRAM clock pins off the tree
# The builder would put them on a tree of their own for macros, clocked well before the registers that serve
# them. They are hung on the register tree once it stands.
foreach group {0 1 2 3} {
    foreach pin {clk0 clk1} {
        [sram_pin $group $pin] disconnect
    }
}

# Clock spine
# Every sink of the clk port is found on its net: the four partitions' clk pins, the top's registers and clock
# gates, and the register port's clock mux. The spine runs along the middle of the upper band, between the SRAM
# row and the partitions.
set clk_net [$block findNet clk]
set port_box [[lindex [$clk_net getBTerms] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set sram_top 0
set colgroup_bottom inf
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $sram_master} {
        set sram_top [expr {max($sram_top, [ord::dbu_to_microns [$box yMax]])}]
    } elseif {[[$inst getMaster] getName] eq $colgroup_master} {
        set colgroup_bottom [expr {min($colgroup_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set spine_y [expr {($sram_top + $colgroup_bottom) / 2}]
puts [format "clock spine: clk pin at x = %.2f um, spine at y = %.2f um" $port_x $spine_y]

# Leaf buffers behind the clock gates
# Each gate clocks one word of an SRAM's read capture, which one clock buffer beside the gate drives with sharp
# edges. The tree builder's leaves behind a gate came 0.9 ns later than the ungated registers at the slow corner,
# and the SRAM's clk1, which must not lead the capture, then needed as much padding.
set gate_leaves 0
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        set gate_pin [$inst findITerm GCLK]
        lassign [spine_xy $gate_pin] x y
        spine_buffer clock_leaf_$gate_leaves $spine_buffer $x $y [spine_loads [$gate_pin getNet]]
        incr gate_leaves
    }
}

# A buffer under each inner partition's clk pin, for its padding. The far partition of each side hangs on the end
# of the spine without one, since it sets the latest arrival.
set partition_pins {}
set top_sinks {}
foreach iterm [spine_loads $clk_net] {
    if {[[[$iterm getInst] getMaster] getName] eq $colgroup_master} {
        set box [$iterm getBBox]
        lappend partition_pins [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
    } else {
        lappend top_sinks $iterm
    }
}
set partition_pins [lsort -real -index 0 $partition_pins]
set far_pins [list [lindex $partition_pins 0 1] [lindex $partition_pins end 1]]
set pin_buffers {}
set direct_pins {}
foreach item $partition_pins {
    lassign $item x iterm
    if {$iterm in $far_pins} {
        lappend direct_pins $iterm
    } else {
        lappend pin_buffers [spine_buffer clock_pin_[string map {u_colgroup_ {}} [[$iterm getInst] getName]] \
            $spine_buffer [compact_free_x $x $sram_spans] $spine_y [list $iterm]]
    }
}

# Taps of the top's registers, one for each 880 um stretch around the pin, at the middle of its sinks. The
# SRAMs' read-capture gates get taps of their own, so that the registers behind them, which the gates and
# their leaves make later, are padded less than the rest.
set bins [dict create]
foreach iterm $top_sinks {
    lassign [spine_xy $iterm] x
    set bin [string map {- m} [expr {int(floor(($x - $port_x) / $spine_tap_width + 0.5))}]]
    if {[string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
        set bin gated_$bin
    }
    dict lappend bins $bin $iterm
}
set taps {}
dict for {bin loads} $bins {
    set xs [lmap iterm $loads {lindex [spine_xy $iterm] 0}]
    set ys [lmap iterm $loads {lindex [spine_xy $iterm] 1}]
    lappend taps [spine_buffer clock_tap_$bin $spine_buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $loads]
}

# Branches
# A tap off the trunk that lies away from the spine, such as a read-capture tap in the lower band, gets a branch
# buffer on the spine above the nearest bay or channel. The spine's segment then carries no stub down to it.
set branches {}
set branch_of [dict create]
foreach tap $taps {
    lassign [spine_xy [$tap findITerm A]] x y
    if {abs($x - $port_x) < $spine_tap_width / 2 || abs($y - $spine_y) <= $spine_branch_distance} {
        continue
    }
    set branch [spine_buffer [string map {clock_tap_ clock_branch_} [$tap getName]] $spine_buffer \
        [compact_free_x $x $sram_spans] $spine_y [list [$tap findITerm A]]]
    lappend branches $branch
    dict set branch_of [$tap getName] $branch
}
set spine_items [concat $pin_buffers [lmap tap $taps {expr {[dict exists $branch_of [$tap getName]] ?
    [dict get $branch_of [$tap getName]] : $tap}}]]

# Spine segments, built from the far ends inwards
# Repeater k of a side stands at the k-th site of the side's plan and drives the pin buffers, branches and taps
# up to the next repeater. The middle tap hangs on the trunk.
set spine_nets {}
set trunk_loads {}
foreach side {left right} sign {-1 1} {
    set items {}
    foreach inst $spine_items {
        set offset [expr {$sign * ([lindex [spine_xy [$inst findITerm A]] 0] - $port_x)}]
        # A branch moved off an SRAM can come nearer the trunk than the middle tap's stretch
        if {$offset >= $spine_tap_width / 2 || ($offset > 0 && $inst in $branches)} {
            lappend items [list $offset [$inst findITerm A]]
        }
    }
    foreach iterm $direct_pins {
        set box [$iterm getBBox]
        set offset [expr {$sign * ([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $port_x)}]
        if {$offset > 0} {
            lappend items [list $offset $iterm]
            set side_pin($side) $iterm
        }
    }
    set farthest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 0}]]
    set offsets [compact_spine_offsets $port_x $sign $farthest $spine_segment_max $sram_spans $spine_site_step]
    set segments [llength $offsets]
    puts "clock spine: $side side, $segments segments, repeaters at x =\
        [join [lmap offset $offsets {format %.1f [expr {$port_x + $sign * $offset}]}] {, }]"
    set items [lmap item $items {
        set segment 0
        foreach offset $offsets {
            if {[lindex $item 0] >= $offset} {
                set segment [lsearch -exact $offsets $offset]
            }
        }
        list $segment [lindex $item 1]
    }]
    set next {}
    for {set segment [expr {$segments - 1}]} {$segment >= 0} {incr segment -1} {
        set loads $next
        foreach item $items {
            if {[lindex $item 0] == $segment} {
                lappend loads [lindex $item 1]
            }
        }
        set repeater [spine_buffer clock_spine_${side}_$segment $spine_buffer \
            [expr {$port_x + $sign * [lindex $offsets $segment]}] $spine_y $loads]
        if {$segment == $segments - 1} {
            set side_end($side) $repeater
        }
        lappend spine_nets [[$repeater findITerm X] getNet]
        set next [list [$repeater findITerm A]]
    }
    lappend trunk_loads {*}$next
}
foreach tap $taps {
    if {[[$tap findITerm A] getNet] eq $clk_net} {
        lappend trunk_loads [$tap findITerm A]
    }
}
set root [spine_buffer clock_root $spine_buffer $port_x [expr {$row_height * 2}] $trunk_loads]
if {[llength [spine_loads $clk_net]] != 1} {
    error "clock spine: the clk pin drives [llength [spine_loads $clk_net]] loads, not the root alone"
}

# Inverters on the spine
# The root and every repeater become inverters, which pass the clock in one stage instead of a buffer's two. A
# load that hangs on a net with the clock inverted, a tap, branch or inner partition's pin buffer, becomes an
# inverter too, so that the clock is true again behind it. The far partitions' pins at the spine's ends must see it
# true without one.
set tap_names [lmap tap $taps {$tap getName}]
set pin_buffer_names [lmap inst $pin_buffers {$inst getName}]
set branch_names [lmap inst $branches {$inst getName}]
set branch_names_of [dict map {name inst} $branch_of {$inst getName}]
set side_end_names [list $side_end(left) $side_end(right)]
set side_end_names [lmap inst $side_end_names {$inst getName}]
set spine_cells [list $root]
foreach inst [$block getInsts] {
    if {[string match clock_spine_* [$inst getName]]} {
        lappend spine_cells $inst
    }
}
foreach inst $spine_cells {
    spine_invert $inst $spine_inverter
}
set inverted_loads 0
foreach net [concat [list [$block findNet clock_root_net]] $spine_nets] {
    if {[spine_inversions $net] % 2 == 0} {
        continue
    }
    foreach load [spine_loads $net] {
        set inst [$load getInst]
        if {[string match clock_spine_* [$inst getName]]} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            error "clock spine: [$inst getName]/[[$load getMTerm] getName] hangs on [$net getName] with the clock inverted"
        }
        if {![spine_is_buffer [[$inst getMaster] getName]] || [spine_is_inverter [[$inst getMaster] getName]]} {
            error "clock spine: [$inst getName] on [$net getName] is no clock buffer"
        }
        spine_invert $inst [expr {[string match clock_branch_* [$inst getName]] ? $branch_inverter : $load_inverter}]
        incr inverted_loads
    }
}
set taps [lmap name $tap_names {$block findInst $name}]
set pin_buffers [lmap name $pin_buffer_names {$block findInst $name}]
set branches [lmap name $branch_names {$block findInst $name}]
foreach name [dict keys $branch_of] {
    dict set branch_of $name [$block findInst [dict get $branch_names_of $name]]
}
set side_end(left) [$block findInst [lindex $side_end_names 0]]
set side_end(right) [$block findInst [lindex $side_end_names 1]]
set root [$block findInst clock_root]
puts "clock spine: [llength $spine_cells] inverters on the spine, $inverted_loads loads turned into inverters"
# The spine's segments keep to the upper layers, all but those that end at a partition's pin, whose way down to
# the pin on the partition's edge needs the lower ones
set upper_nets {}
foreach net $spine_nets {
    set to_pin 0
    foreach iterm [spine_loads $net] {
        if {$iterm in $direct_pins} {
            set to_pin 1
        }
    }
    if {!$to_pin} {
        lappend upper_nets [$net getName]
    }
}
set_net_routing -layers $spine_layers $upper_nets
create_ndr -name clock_spine_spacing -spacing $spine_ndr_spacing
foreach net $upper_nets {
    assign_ndr -ndr clock_spine_spacing -net $net
}
puts "clock spine: [spine_diodes {clock_root clock_spine_* clock_branch_*} $diode_master] antenna diodes on the\
    trunk, spine and branches"
puts "clock spine: [llength $pin_buffers] pin buffers, [llength $direct_pins] pins at the spine's ends,\
    [llength $taps] taps, [llength $branches] branches, [llength $spine_nets] spine segments"

# Leaves
# The tree builder makes the leaves below the taps and the gates' leaf buffers, and the register port's side on
# reg_clk behind its clock mux, and leaves the spine and the gates alone. Skew is bounded because the port budgets count from
# the mean arrival at the port registers.
set leaf_nets {}
if {$top_leaf_trees} {
    # Each tap's registers get a tree of our own, leaves sized to the slew bar as in the partition and branches
    # above them, and the tree builder makes only the gates' and the register port's side
    set tree_cells 0
    foreach tap $taps {
        incr tree_cells [leaf_tree [[spine_output $tap] getNet] [$tap getName] $top_leaf_buffer $top_leaf_load_ff \
            $top_branch_buffer $top_branch_load_ff $top_root_load_ff]
    }
    puts "clock leaves: $tree_cells cells in the taps' own trees"
} else {
    set leaf_nets [lmap tap $taps {[[spine_output $tap] getNet] getName}]
}
foreach inst [$block getInsts] {
    if {[string match clock_leaf_* [$inst getName]]} {
        lappend leaf_nets [[[$inst findITerm X] getNet] getName]
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *u_clock_mux* [$inst getName]] && [string match sky130_fd_sc_hd__mux2* $master]} {
        lappend leaf_nets [[[$inst findITerm X] getNet] getName]
    }
}
lappend leaf_nets reg_clk
# The spine's cells stand where legalization puts them before anything is timed
detailed_placement
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
set_propagated_clock [all_clocks]

# Taps and pins evened out
# A partition's registers arrive its view's clock tree path after its pin. The pins of the inner partitions
# and the top's taps are padded until they arrive with the far partitions' registers.
set partition_tree [list [spine_view_insertion $::env(COLGROUP_LIB_SLOW) $spine_pin_slew] \
    [spine_view_insertion $::env(COLGROUP_LIB_FAST) $spine_pin_slew]]
proc partition_figure {iterm} {
    lmap pin [spine_mean_arrival [list $iterm]] tree $::partition_tree {expr {$pin + $tree}}
}
set figures {}
foreach buffer $pin_buffers {
    lappend figures [list $buffer [list partition_figure [lindex [spine_loads [[spine_output $buffer] getNet]] 0]]]
}
# A far partition is padded, if at all, at the repeater of the last segment, which drives only its pin
foreach side {left right} {
    lappend figures [list $side_end($side) [list partition_figure $side_pin($side)]]
}
# A branched tap is padded at its branch buffer, on the spine
foreach tap $taps {
    set padded [expr {[dict exists $branch_of [$tap getName]] ? [dict get $branch_of [$tap getName]] : $tap}]
    lappend figures [list $padded [list spine_mean_arrival [spine_sinks [[spine_output $tap] getNet]]]]
}
detailed_placement
estimate_parasitics -placement
set target {0 0}
foreach figure $figures {
    lassign $figure inst proc
    lassign [{*}$proc] slow fast
    puts [format "clock spine: %s before padding %.3f ns slow, %.3f ns fast" [$inst getName] $slow $fast]
    set target [list [expr {max([lindex $target 0], $slow)}] [expr {max([lindex $target 1], $fast)}]]
}
set pads [pad_balance $figures $target $spine_tolerance $pad_cells $spine_rounds]
foreach figure $figures {
    lassign $figure inst proc
    puts [format "clock spine: %s %.3f ns slow, %.3f ns fast" [$inst getName] {*}[{*}$proc]]
}
puts [format "clock spine: partitions' trees %.3f ns slow and %.3f ns fast from their pins, %d padding buffers" \
    {*}$partition_tree $pads]

# Segment table on the placement estimate
set spine_rows [compact_spine_table cts {clock_root_net clock_spine_*_net clock_branch_*_net}]
set end_nets [lmap side {left right} {[[spine_output $side_end($side)] getNet] getName}]
foreach row $spine_rows {
    set limit [expr {[lindex $row 0] in $end_nets ? $spine_end_estimate_limit : $spine_estimate_limit}]
    if {[lindex $row end] > $limit} {
        error [format "clock spine: %s at %.3f ns on the placement estimate" [lindex $row 0] [lindex $row end]]
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 has an npc notch 0.16 um inside its left edge, which broke npc.2 against its neighbours in the first
# routed layout. One free site on each side keeps them apart.
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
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
    set sinks [expr {[llength [$net getITerms]] - 1}]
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

puts "clock spine: [spine_freeze clock_*] cells kept as built"

# SRAM clock pins on the register tree
# clk0 joins the leaf that clocks the buffer controller's write pointer, and clk1 the ungated register leaf
# nearest its pin. clk0 gets clock buffers of its own from beside the leaf's buffer to the pin, at most 150 um
# apart, and clk1 one beside the leaf's buffer, since a bare wire slowed the leaf's edges past the clock slew
# limit. More buffers on the way to clk1 made it later than the read capture can spare.
# clk1 then takes more clock buffers at the pin, one more until the read-capture registers' latest arrival is
# no later than clk1's earliest at both corners, with 100 ps to spare for routing (50 ps left SRAM 3 at -2 ps once extracted). The capture clock then never
# trails the end of the read data. No ungated leaf comes as late as the capture registers, which sit behind the
# gates and their own buffers (about 1.2 ns at the slow corner), so about five buffers are needed. The leaf of
# the gates themselves can lie 1.4 mm from the pin, and a chain from there made clk1 late enough to cost the
# read capture its 1.25 ns of slack.
set clock_stages_limit 16
foreach group {0 1 2 3} {
    buffer_to_pin $group clk0 [clock_net_of "u_buffer_$group.write_pointer*"] $clock_pin_buffer $clock_pin_step
    lassign [centre_of_iterm [sram_pin $group clk1]] pin_x pin_y
    lassign [buffer_to_pin $group clk1 [nearest_leaf $pin_x $pin_y] $clock_pin_buffer Inf] stages
    while 1 {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins "u_sram_$group.u_macro/clk1"] \
            -location [list $pin_x $pin_y] -buffer_name u_sram_${group}_clk1_buffer -net_name u_sram_${group}_clk1
        incr stages
        estimate_parasitics -placement
        set worst -inf
        foreach corner $corners {
            set worst [expr {max($worst, [lindex [capture_skew $group $corner] 2])}]
        }
        if {$worst <= -$capture_clock_margin} {
            break
        }
        if {$stages == $clock_stages_limit} {
            error "SRAM $group: clk1 still [format %.3f $worst] ns early after $stages clock buffers"
        }
    }
    puts [format "SRAM %d: clk1 behind %d clock buffers, capture clock %.3f ns before it" $group $stages \
        [expr {-$worst}]]
}
detailed_placement

# Port budgets after the tree
# The SDC counts the port delays from the mean clock arrival at the registers, which only exists now.
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
add_shift_mode

# Repair
estimate_parasitics -placement
report_stage cts_before_repair
repair_design
# Sizing and pin swaps alone meet setup here. With buffering, the repair went on after the clock was met, for
# the slack that it keeps in hand for the wires to come, and swapped 2,000 buffers for 4,900, which took the top
# over its cell ceiling.
repair_timing -setup -sequence {size swap}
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
check_constrained
check_supply_pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Reports
estimate_parasitics -placement
report_stage cts
report_capture_skew cts $corners

write_db $build/cts.odb
write_def $build/cts.def
