# Routed wires and free tracks across vertical cuts of the bands, by layer

# A crossing is a horizontal piece of a routed signal or clock wire whose span holds the cut. A track is a line
# of the layer's horizontal track grid inside the band, and it is blocked at the cut when a supply wire, a macro
# obstruction or a macro pin on that layer covers it there, with the layer's half width and spacing around it.
# TRACK_CUTS, a list of x in um, replaces the default cuts.
source flow/top/load.tcl
read_db $::env(TRACK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layers {met1 met2 met3 met4 met5}
set core [$block getCoreArea]

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# Macros and bands
set srams {}
set partition_bottom [$core yMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[string match sky130_sram_* [$master getName]]} {
        lappend srams [list [[$inst getBBox] xMin] $inst]
    } else {
        set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
    }
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
set sram_box [[lindex $srams 0] getBBox]
set bands [list \
    lower [$core yMin] [$sram_box yMin] \
    sram [$sram_box yMin] [$sram_box yMax] \
    upper [$sram_box yMax] $partition_bottom]

# Cuts
# The middle of each SRAM and of each space between SRAMs. Soft blockages that stand between two SRAMs over the
# whole lower part of the die are the central channels, and the space between them is the central block. Rows at
# the SRAMs' middle height end at the windows, and the open areas lie beyond them.
set sram_middle [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]
set row_left [$core xMax]
set row_right [$core xMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $sram_middle && [$box yMax] > $sram_middle} {
        set row_left [expr {min($row_left, [$box xMin])}]
        set row_right [expr {max($row_right, [$box xMax])}]
    }
}
set cuts {}
proc add_cut {name x} {
    lappend ::cuts [list $name [expr {round($x)}]]
}
set first [[lindex $srams 0] getBBox]
set last [[lindex $srams end] getBBox]
add_cut "open area left" [expr {([$core xMin] + $row_left) / 2.0}]
add_cut "window left" [expr {($row_left + [$first xMin]) / 2.0}]
set bay 1
foreach sram $srams next [lrange $srams 1 end] {
    set box [$sram getBBox]
    add_cut [$sram getName] [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$next eq {}} {
        break
    }
    set gap_left [$box xMax]
    set gap_right [[$next getBBox] xMin]
    set channels {}
    foreach blockage [$block getBlockages] {
        set channel [$blockage getBBox]
        if {[$blockage isSoft] && [$channel xMin] >= $gap_left && [$channel xMax] <= $gap_right
                && [$channel yMin] <= [$sram_box yMin]} {
            lappend channels $channel
        }
    }
    if {[llength $channels] == 0} {
        add_cut "bay $bay" [expr {($gap_left + $gap_right) / 2.0}]
        incr bay
        continue
    }
    set channels [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $channels]
    foreach channel $channels side {left right} {
        add_cut "channel $side" [expr {([$channel xMin] + [$channel xMax]) / 2.0}]
    }
    add_cut "central block" [expr {([[lindex $channels 0] xMax] + [[lindex $channels end] xMin]) / 2.0}]
}
add_cut "window right" [expr {([$last xMax] + $row_right) / 2.0}]
add_cut "open area right" [expr {($row_right + [$core xMax]) / 2.0}]
if {[info exists ::env(TRACK_CUTS)]} {
    set cuts [lmap x $::env(TRACK_CUTS) {list "x = $x" [ord::microns_to_dbu $x]}]
}

proc band_of {y} {
    foreach {band low high} $::bands {
        if {$y >= $low && $y < $high} {
            return $band
        }
    }
    return {}
}

# Crossings, and met5 wire over each SRAM
array set crossings {}
array set crossing_nets {}
array set met5_length {}
array set met5_nets {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set x_min [$shape xMin]
        set x_max [$shape xMax]
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "met5"} {
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach sram $srams {
                set box [$sram getBBox]
                set inside [expr {min($x_max, [$box xMax]) - max($x_min, [$box xMin])}]
                if {$inside > 0 && $y >= [$box yMin] && $y < [$box yMax]} {
                    set sram_name [$sram getName]
                    set met5_length($sram_name) [expr {[info exists met5_length($sram_name)] ? \
                        $met5_length($sram_name) + $inside : $inside}]
                    set met5_nets($sram_name,[$net getName]) 1
                }
            }
        }
        if {$x_max - $x_min <= [$shape yMax] - [$shape yMin]} {
            continue
        }
        set band [band_of [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        if {$band eq {}} {
            continue
        }
        foreach cut $cuts {
            set x [lindex $cut 1]
            if {$x_min < $x && $x_max > $x} {
                incr crossings($x,$band,$layer)
                set crossing_nets($x,$band,[$net getName]) 1
            }
        }
    }
}

# Blockages at the cuts
# Supply wires of the grid and the rails, and the obstructions and pins of the macros, on each layer.
set blockers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend blockers [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Placed box of a master's box: R0, MX, MY and R180 are the orientations of the top's macros
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set x_min [$box xMin]
    set x_max [$box xMax]
    set y_min [$box yMin]
    set y_max [$box yMax]
    switch [$inst getOrient] {
        R0 {}
        MX {lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max}
        MY {lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max}
        R180 {
            lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
            lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
        }
        default {error "track use: orientation [$inst getOrient] of [$inst getName]"}
    }
    list [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set boxes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        lappend blockers [list [$layer getName] {*}[placed_box $inst $box]]
    }
}

# Free tracks
# All tracks of a layer's horizontal grid between low and high, and those of them free at x
proc free_tracks {layer_name x low high} {
    set layer [$::tech findLayer $layer_name]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set layer_blockers {}
    foreach blocker [lsearch -all -inline -index 0 $::blockers $layer_name] {
        lassign $blocker - x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max} {
            lappend layer_blockers [list [expr {$y_min - $clearance}] [expr {$y_max + $clearance}]]
        }
    }
    set all 0
    set free 0
    foreach y [[$::block findTrackGrid $layer] getGridY] {
        if {$y < $low || $y >= $high} {
            continue
        }
        incr all
        incr free
        foreach span $layer_blockers {
            if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
                incr free -1
                break
            }
        }
    }
    list $all $free
}

# Table
set directions {}
foreach layer_name $layers {
    lappend directions [string index [[$tech findLayer $layer_name] getDirection] 0]
}
puts [format "bands (um): lower %.2f to %.2f, over the SRAMs %.2f to %.2f, upper %.2f to %.2f" \
    {*}[concat {*}[lmap {band low high} $bands {list [um $low] [um $high]}]]]
puts "each layer: crossings / free tracks (of all tracks), preferred direction [join $directions {}] for met1 to met5"
puts [format "%-16s %9s %-6s %15s %15s %15s %15s %15s %6s" cut x band {*}$layers nets]
foreach cut $cuts {
    lassign $cut name x
    foreach {band low high} $bands {
        set cells {}
        foreach layer_name $layers {
            set key $x,$band,$layer_name
            lassign [free_tracks $layer_name $x $low $high] all free
            set used [expr {[info exists crossings($key)] ? $crossings($key) : 0}]
            lappend cells [format "%d / %d (%d)" $used $free $all]
        }
        set nets [llength [array names crossing_nets $x,$band,*]]
        puts [format "%-16s %9.1f %-6s %15s %15s %15s %15s %15s %6d" $name [um $x] $band {*}$cells $nets]
    }
}

# met5 over each SRAM
# Signal and clock wire on met5 inside the macro's box, against the free met5 tracks at its middle times its width.
puts ""
puts [format "%-16s %10s %6s %11s %12s %9s" sram met5_um nets free_tracks track_um used_pct]
foreach sram $srams {
    set box [$sram getBBox]
    set name [$sram getName]
    set x [expr {round(([$box xMin] + [$box xMax]) / 2.0)}]
    lassign [free_tracks met5 $x [$box yMin] [$box yMax]] all free
    set length [expr {[info exists met5_length($name)] ? [um $met5_length($name)] : 0.0}]
    set capacity [expr {$free * [um [$box dx]]}]
    puts [format "%-16s %10.1f %6d %11d %12.1f %8.1f%%" $name $length [llength [array names met5_nets $name,*]] \
        $free $capacity [expr {100.0 * $length / $capacity}]]
}
