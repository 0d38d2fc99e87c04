# Leaf clusters and tap padding of release 2.1's clock
#
# Release 2.0 padded a tap one clkbuf_4 at a time, about 0.25 ns at the slow corner for 3.6 uW at the full clock
# rate, so a tap that was 0.7 ns early took three or four cells. Here each round puts in the one cell of the list
# whose delay best fills the tap's gap without passing it. A clock delay cell gives three times the delay of a
# clkbuf_4 for 1.5 times its power.

# The cell of the list whose delay at the slow corner is the largest that fits into the gap, or the smallest one
proc pad_fitting_cell {cells gap} {
    set best [lindex $cells end 0]
    set best_delay -1
    foreach entry $cells {
        lassign $entry master delay
        if {$delay <= $gap && $delay > $best_delay} {
            set best $master
            set best_delay $delay
        }
    }
    return $best
}

# The padding cell ahead of a spine item. Where pad_on_spine is set, a pad whose input hangs on the spine's own
# long net, driven by the root or a repeater, is that cell instead, whose larger input keeps the net's antenna
# ratios in bounds: a clkdlybuf4s50_1 there broke the via4 gate ratio by 0.2% in release 2.1's top (r21-top-3).
proc pad_cell_for {inst cells gap} {
    set driver [spine_driver [[$inst findITerm A] getNet]]
    if {[info exists ::pad_on_spine] && $driver ne "NULL" &&
            ([string match clock_spine_* [$driver getName]] || [$driver getName] eq "clock_root")} {
        return $::pad_on_spine
    }
    pad_fitting_cell $cells $gap
}

# Pads taps until each one's sinks arrive with the target, as spine_balance does, with the padding cell chosen
# for each gap. Each tap is {instance figure}, cells is a list of {master slow_delay_ns}. Returns the number of
# padding cells.
proc pad_balance {taps target tolerance cells max_rounds} {
    lassign $target target_slow target_fast
    set pads 0
    for {set round 0} {$round <= $max_rounds} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set short {}
        foreach tap $taps {
            lassign $tap inst figure
            lassign [{*}$figure] slow fast
            set gap [expr {(1 - $::spine_fast_weight) * ($target_slow - $slow) + \
                $::spine_fast_weight * ($target_fast - $fast) * $::spine_corner_ratio}]
            if {$gap > $tolerance} {
                lappend short [list $inst $gap]
            }
        }
        if {[llength $short] == 0} {
            return $pads
        }
        if {$round == $max_rounds} {
            lassign [lindex $short 0] inst gap
            error [format "clock pads: %s still %.3f ns early after %d rounds" [$inst getName] $gap $max_rounds]
        }
        foreach item $short {
            lassign $item inst gap
            set input [$inst findITerm A]
            set count 0
            while {[[ord::get_db_block] findInst "[$inst getName]_pad_$count"] ne "NULL"} {
                incr count
            }
            lassign [spine_xy $input] x y
            spine_buffer "[$inst getName]_pad_$count" [pad_cell_for $inst $cells $gap] $x $y [list $input]
            incr pads
        }
    }
}

# Estimated load of a group of points {iterm x y} on its driver, in fF: the sinks' pins and a Steiner length
# from the group's count and box, priced per micron. The length formula was fitted on leaf nets of the
# partition's placement estimate (0.6 sqrt(n w h) plus half the box's half perimeter, within 10%).
proc leaf_load {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    set length [expr {0.6 * sqrt($count * max($width, 1.0) * max($height, 1.0)) + 0.5 * ($width + $height)}]
    expr {$count * $::leaf_pin_ff + $length * $::leaf_wire_ff_per_um}
}

# Sink groups by recursive bisection: a group whose load passes the limit is split at the median of its wider
# extent, and each half again, until every group's estimated load is within the limit
proc leaf_groups {points limit} {
    if {[llength $points] <= 1 || [leaf_load $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set split [expr {[llength $points] / 2}]
    concat [leaf_groups [lrange $sorted 0 [expr {$split - 1}]] $limit] [leaf_groups [lrange $sorted $split end] $limit]
}

# One clock buffer at the centre of each group of a net's sinks, driven from the net. Returns the buffers.
proc leaf_clusters {net prefix master limit} {
    set points {}
    foreach iterm [spine_loads $net] {
        lappend points [concat [list $iterm] [spine_xy $iterm]]
    }
    set buffers {}
    set index 0
    foreach group [leaf_groups $points $limit] {
        set x 0.0
        set y 0.0
        foreach point $group {
            set x [expr {$x + [lindex $point 1] / [llength $group]}]
            set y [expr {$y + [lindex $point 2] / [llength $group]}]
        }
        lappend buffers [spine_buffer ${prefix}_$index $master $x $y [lmap point $group {lindex $point 0}]]
        incr index
    }
    return $buffers
}

# Inverters on the clock
# Release 2.1's top spine is a chain of inverters. The spine's helpers below are redefined here, for the
# scripts that read this file after flow/clock_spine.tcl, so that they pass the clock through an inverter as
# through a buffer.
proc spine_is_buffer {master} {
    expr {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__clkdlybuf* $master] ||
        [string match sky130_fd_sc_hd__clkinv_* $master]}
}

proc spine_is_inverter {master} {
    string match sky130_fd_sc_hd__clkinv_* $master
}

# Output pin of a clock buffer or inverter
proc spine_output {inst} {
    set iterm [$inst findITerm X]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm Y]
    }
    return $iterm
}

proc spine_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [spine_loads $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[spine_is_buffer $master]} {
                lappend queue [[spine_output $inst] getNet]
            } elseif {[spine_is_gate $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                }
            } elseif {![string match sky130_fd_sc_hd__mux* $master]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc spine_diodes {driver_patterns master} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "clock spine: no cell $master"
    }
    set diodes 0
    foreach inst [$block getInsts] {
        set matched 0
        foreach pattern $driver_patterns {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
            }
        }
        if {!$matched || ![spine_is_buffer [[$inst getMaster] getName]]} {
            continue
        }
        set net [[spine_output $inst] getNet]
        foreach load [spine_loads $net] {
            lassign [spine_xy $load] x y
            set diode [odb::dbInst_create $block $cell "[$net getName]_diode_$diodes"]
            $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            set_dont_touch [sta::db_to_sta_inst $diode]
            incr diodes
        }
    }
    return $diodes
}

# Puts an inverter of the given cell in place of a clock buffer, under the buffer's name, on the same nets and at
# the same place. Returns the new instance.
proc spine_invert {inst master} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "clock spine: no cell $master"
    }
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set inverter [odb::dbInst_create $block $cell $name]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $input
    [$inverter findITerm Y] connect $output
    return $inverter
}

# Inversions between the clk port and a net, through the clock cells that drive it
proc spine_inversions {net} {
    set count 0
    while {[llength [$net getBTerms]] == 0} {
        set driver [spine_driver $net]
        if {$driver eq "NULL"} {
            error "clock spine: [$net getName] has no driver"
        }
        if {[spine_is_inverter [[$driver getMaster] getName]]} {
            incr count
        }
        set net [[$driver findITerm A] getNet]
    }
    return $count
}

# Padding behind the clock gates
# A gate whose registers arrive early on its tap gets a padding cell between its output and its leaves. The
# gated nets run at the enable's rate, 1% of the clock's or less in the partition, so these cells cost next to
# no power, where a pad ahead of the gate runs at the full rate. Each gate is {instance figure} as in
# pad_balance. Returns the number of padding cells.
proc pad_behind_gates {gates target tolerance cells max_rounds} {
    lassign $target target_slow target_fast
    set block [ord::get_db_block]
    set pads 0
    for {set round 0} {$round <= $max_rounds} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set short {}
        foreach gate $gates {
            lassign $gate inst figure
            lassign [{*}$figure] slow fast
            set gap [expr {(1 - $::spine_fast_weight) * ($target_slow - $slow) + \
                $::spine_fast_weight * ($target_fast - $fast) * $::spine_corner_ratio}]
            if {$gap > $tolerance} {
                lappend short [list $inst $gap]
            }
        }
        if {[llength $short] == 0} {
            return $pads
        }
        if {$round == $max_rounds} {
            lassign [lindex $short 0] inst gap
            error [format "clock pads: gate %s still %.3f ns early after %d rounds" [$inst getName] $gap $max_rounds]
        }
        foreach item $short {
            lassign $item inst gap
            set output [$inst findITerm GCLK]
            lassign [spine_xy $output] x y
            set name clock_gate_pad_$pads
            spine_buffer $name [pad_fitting_cell $cells $gap] $x $y [spine_loads [$output getNet]]
            incr pads
        }
    }
}

# A tree of our own below a net: its sinks are clustered into leaves of the first cell within its load limit,
# and the leaves' inputs again into cells of the second, until the net itself carries no more than the root
# limit. Returns the number of cells.
proc leaf_tree {net prefix leaf_master leaf_limit branch_master branch_limit root_limit} {
    set cells [llength [leaf_clusters $net ${prefix}_leaf $leaf_master $leaf_limit]]
    set level 1
    while 1 {
        set points {}
        foreach iterm [spine_loads $net] {
            lappend points [concat [list $iterm] [spine_xy $iterm]]
        }
        if {[llength $points] <= 1 || [leaf_load $points] <= $root_limit} {
            return $cells
        }
        incr cells [llength [leaf_clusters $net ${prefix}_branch${level} $branch_master $branch_limit]]
        incr level
        if {$level > 8} {
            error "clock leaves: [$net getName] still over $root_limit fF after 8 levels"
        }
    }
}
