# eoc_top on the compact outline: die, partitions, SRAMs, rows, taps and pins
#
# The column from the die's top edge down is t, the partition, the upper band, the SRAMs and the lower band, each
# as thin as what it must hold (plan, Sizes and margins). The logic that release 1.1 stacked in the upper band
# stands beside the SRAMs instead.

source flow/top/load.tcl
source flow/compact/settings.tcl
read_verilog $build/synth.v
link_design eoc_top
read_sdc_strict $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# Scan twins first, so that the central block's width counts the scan flops' real area
source flow/top/scan_swap.tcl

# Macros by master, in group order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            regexp {([0-3])[^0-9]*$} [$inst getName] -> group
            lappend found [list $group $inst]
        }
    }
    if {[llength $found] != 4} {
        error "floorplan: [llength $found] instances of $master_name, not 4"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set partitions [macros_of $colgroup_master]
set srams [macros_of $sram_master]
set colgroup [$db findMaster $colgroup_master]
set colgroup_height [ord::dbu_to_microns [$colgroup getHeight]]
set sram_width [ord::dbu_to_microns [[$db findMaster $sram_master] getWidth]]
set sram_height [ord::dbu_to_microns [[$db findMaster $sram_master] getHeight]]

# Height
# From the bottom: one row of margin, the lower band, the SRAMs, the upper band, the partitions and three rows
# above them (the row next to a partition loses its rail to the partition's own, and two rows hold the column
# port buffers). The SRAMs' top edge sits 0.8 um above a multiple of 6.9 um, where routes reach their top pins
# cleanly, and the partitions sit on whole rows so that rows end at their edges.
set core_bottom $row_height
set sram_grid 6.9
set sram_grid_offset 0.8
set sram_top [expr {$sram_grid * ceil(($core_bottom + $lower_band + $sram_height - $sram_grid_offset) / $sram_grid) \
    + $sram_grid_offset}]
set sram_bottom [expr {$sram_top - $sram_height}]
set colgroup_rows [expr {int(ceil(($sram_top + $upper_band + $colgroup_height - $core_bottom) / $row_height))}]
set colgroup_top [expr {$core_bottom + $colgroup_rows * $row_height}]
set colgroup_bottom [expr {$colgroup_top - $colgroup_height}]
set buffer_rows 3
set die_height [expr {$colgroup_top + $buffer_rows * $row_height}]
puts [format "height: lower band %.2f, SRAMs %.2f to %.2f, upper band %.2f, partitions %.2f to %.2f, die %.2f um" \
    [expr {$sram_bottom - $core_bottom}] $sram_bottom $sram_top [expr {$colgroup_bottom - $sram_top}] \
    $colgroup_bottom $colgroup_top $die_height]

# Die and rows
# The partitions stand at x = 10 + 3,520 g, and the rows run out to their outer edges on the site grid.
set partition_x0 10.0
set partition_pitch 3520.0
set core_left [expr {$site_width * floor($partition_x0 / $site_width)}]
set core_right [expr {$site_width * ceil(($die_width - $partition_x0) / $site_width)}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $die_height]
source $::env(PLATFORM_DIR)/make_tracks.tcl

foreach inst $partitions group {0 1 2 3} {
    set x [expr {$partition_x0 + $partition_pitch * $group}]
    place_macro -macro_name [$inst getName] -location [list $x $colgroup_bottom] -orientation R0 -exact
}

# The partition's bottom-edge pins (packet, configuration, clock, reset and scan), as a span of its width
set pin_left inf
set pin_right -inf
foreach mterm [$colgroup getMTerms] {
    if {[string match col_* [$mterm getName]] || [$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape yMin] == 0} {
                set pin_left [expr {min($pin_left, [ord::dbu_to_microns [$shape xMin]])}]
                set pin_right [expr {max($pin_right, [ord::dbu_to_microns [$shape xMax]])}]
            }
        }
    }
}
puts [format "partition bottom-edge pins from x = %.2f to %.2f um of the strip" $pin_left $pin_right]

# Central block
# Its width comes from the synthesized area of the central units at 30% over the SRAMs' height, as in release
# 1.1: the clock and reset trunks, the side pins of SRAM 1 and SRAM 2 and the straps feeding the bands pass it.
set central_units {u_ecc* u_link* u_bist.* u_registers.* u_regport.*}
# At 30% the block held its logic at 60% after placement, once its region keeps the ECC lanes and dispatch in it
set central_utilization 0.25
set central_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    foreach pattern $central_units {
        if {[string match $pattern [$inst getName]]} {
            set central_area [expr {$central_area + [ord::dbu_to_microns [$master getWidth]] * \
                [ord::dbu_to_microns [$master getHeight]]}]
            break
        }
    }
}
set central_width [expr {10.0 * ceil($central_area / ($central_utilization * $sram_height) / 10.0)}]
set centre [expr {$die_width / 2.0}]
puts [format "central block: %.0f um2 of cells at %.0f%% over %.2f um gives %.0f um" \
    $central_area [expr {100 * $central_utilization}] $sram_height $central_width]

# SRAMs
# Both plans put SRAM 1 and SRAM 2 beside the central block, whose read ports face it, with a channel between. With
# the SRAMs against the block, as in release 1.1, 872 nets had to enter it through the two bands' ends, against
# 739 tracks (second trial global route); the channels let them enter along its whole height. The left SRAMs take MX,
# which turns the write ports' side pins to the left and dout1 down; the right ones take R180, the mirror image,
# so that every write port's side pins face outward, towards its own group's logic.
set inner_left [expr {$centre - $central_width / 2.0 - $central_channel - $sram_width}]
switch $compact_plan {
    bays {
        # SRAM 0 ends bay_margin short of partition 1's bottom-edge pins, so that group 1's packet bus drops into
        # the bay between SRAM 0 and SRAM 1, and group 1's logic stands there beside SRAM 1's write port.
        set outer_right [expr {$partition_x0 + $partition_pitch + $pin_left - $bay_margin}]
        set outer_left [expr {$outer_right - $sram_width}]
    }
    row {
        # Release 1.1's row: the SRAMs of a pair 60 um apart, all groups' logic beside the row's outer ends
        set outer_left [expr {$inner_left - $sram_gap - $sram_width}]
    }
    default {
        error "floorplan: unknown plan $compact_plan"
    }
}
set sram_x [list $outer_left $inner_left [expr {$die_width - $inner_left - $sram_width}] \
    [expr {$die_width - $outer_left - $sram_width}]]
set sram_orient {MX MX R180 R180}
# With the outer write ports towards the bays, SRAM 0 takes R180 and SRAM 3 MX
if {$outer_write_side eq "bay"} {
    set sram_orient {R180 MX R180 MX}
}
foreach inst $srams x $sram_x orient $sram_orient {
    set x [expr {0.005 * round($x / 0.005)}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] -orientation $orient -exact
}
puts [format "plan %s: SRAMs at x = %s, bays %.1f um wide" $compact_plan \
    [join [lmap x $sram_x {format %.1f $x}] {, }] [expr {$inner_left - $outer_left - $sram_width}]]
foreach inst [concat $partitions $srams] {
    $inst setPlacementStatus FIRM
}

# Rows beside the SRAMs
# Below the upper band the rows span the SRAMs and side_window beyond the outer ones: the central block, the bays
# and the windows at the ends. The open area beyond carries only routes and the grid, and hard blockages keep
# global placement out of it.
set row_left [expr {[lindex $sram_x 0] - $side_window}]
set row_right [expr {[lindex $sram_x 3] + $sram_width + $side_window}]
set band_bottom [ord::microns_to_dbu $sram_top]
set span_left [ord::microns_to_dbu $row_left]
set span_right [ord::microns_to_dbu $row_right]
set site_dbu [ord::microns_to_dbu $site_width]
set trimmed_top $band_bottom
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom} {
        continue
    }
    set trimmed_top [expr {max($trimmed_top, [$box yMax])}]
    set first [expr {int(ceil(double($span_left - [$box xMin]) / $site_dbu))}]
    set last [expr {int(floor(double($span_right - [$box xMin]) / $site_dbu))}]
    set name [$row getName]
    set origin_y [$box yMin]
    set origin_x [expr {[$box xMin] + $first * $site_dbu}]
    set row_site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL [expr {$last - $first}] $site_dbu
}
set core_box [$block getCoreArea]
odb::dbBlockage_create $block [$core_box xMin] [$core_box yMin] $span_left $trimmed_top
odb::dbBlockage_create $block $span_right [$core_box yMin] [$core_box xMax] $trimmed_top

# Taps: the rows keep side_keepout from the sides of each macro and 1 um above and below
set macro_halo_x $side_keepout
set macro_halo_y 1.0
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Rows over the partitions
# The row cutter drops every stack of rows under 14 um tall beside a macro, and with it the rows for the column
# port buffers. They are made again over the whole width, with a tap every 28 um staggered by 14 um from one row
# to the next, as tapcell places them, and one more at the right end.
set buffer_bottom [ord::microns_to_dbu [expr {$colgroup_top + $row_height}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [[$inst getBBox] yMin] >= $buffer_bottom} {
        odb::dbInst_destroy $inst
    }
}
foreach row [$block getRows] {
    set row_site [$row getSite]
    if {[[$row getBBox] yMin] >= $buffer_bottom} {
        odb::dbRow_destroy $row
    }
}
set core_box [$block getCoreArea]
set row_sites [expr {([$core_box xMax] - [$core_box xMin]) / $site_dbu}]
set tap [$db findMaster $tap_master]
set tap_step [ord::microns_to_dbu [expr {2 * $tap_distance}]]
set row_dbu [ord::microns_to_dbu $row_height]
for {set y $buffer_bottom} {$y + $row_dbu <= [$core_box yMax]} {incr y $row_dbu} {
    set index [expr {($y - [$core_box yMin]) / $row_dbu}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ROW_$index $row_site [$core_box xMin] $y $orient HORIZONTAL $row_sites $site_dbu
    set places {}
    for {set x [expr {($index % 2) * $tap_step / 2}]} {$x < $row_sites * $site_dbu} {incr x $tap_step} {
        lappend places [expr {$site_dbu * ($x / $site_dbu)}]
    }
    if {$row_sites * $site_dbu - [lindex $places end] > $tap_step / 2} {
        lappend places [expr {($row_sites - 1) * $site_dbu}]
    }
    set count 0
    foreach place $places {
        set x [expr {[$core_box xMin] + $place}]
        set cell [odb::dbInst_create $block $tap TAP_ROW_${index}_$count]
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        incr count
    }
}

# The upper band over each SRAM
# Soft blockages keep global placement out of the band over the SRAMs, whose tracks the routes to the top-edge
# pins and the wires across the inner SRAMs need. The clock spine's buffers and repair may still stand there.
set colgroup_bottom_dbu [ord::microns_to_dbu $colgroup_bottom]
foreach x $sram_x {
    set band [odb::dbBlockage_create $block [ord::microns_to_dbu $x] $band_bottom \
        [ord::microns_to_dbu [expr {$x + $sram_width}]] $colgroup_bottom_dbu]
    $band setSoft
}

# Channels beside the central block
# Soft blockages keep global placement out of them, since their tracks carry the wires into the block. Repair
# may still put a buffer there.
foreach x0 [list [expr {$centre - $central_width / 2.0 - $central_channel}] [expr {$centre + $central_width / 2.0}]] {
    set channel [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [[$block getCoreArea] yMin] \
        [ord::microns_to_dbu [expr {$x0 + $central_channel}]] $colgroup_bottom_dbu]
    $channel setSoft
}

# Regions of the groups' logic
# Left alone, the placer pulled group 0's stations and controller into bay 1 and SRAM 0's capture registers into
# the central block, 2 mm from dout1 (first trial placement). Regions keep each group's logic beside its own
# SRAM's write port and each SRAM's capture registers in the lower band under it. The global placer keeps every
# cell that is not a member out of a region, so the gates between a group's registers join it too, over twelve
# rounds: a gate joins a group when that group is the only one among its owned neighbours, so that the BIST
# multiplexers stand by their SRAM's write pins and take BIST's select across in one wire (5.5 ns short at
# placement when they stood between the two). Any other gate with an owner is the central units', which the
# groups' regions then keep out, and so are the ECC checker's syndrome trees, since the capture registers take no
# gates and count as no owner. A region of the central block's own crowded it (872 nets through its ends against
# 739 tracks) and is not used. The placement removes the regions again before legalization.
set owners [dict create]
set seeds [list central {u_ecc* u_link* u_bist.* u_registers.* u_regport.* u_core_reset_sync.*}]
foreach group {0 1 2 3} {
    lappend seeds capture_$group [list u_sram_$group.*] logic_$group [list u_station_${group}_* u_buffer_$group.*]
}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_master} {
        continue
    }
    set name [$inst getName]
    set owner {}
    foreach {label patterns} $seeds {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set owner $label
                break
            }
        }
        if {$owner ne {}} {
            break
        }
    }
    if {$owner eq {}} {
        lappend cells $inst
    } else {
        dict set owners $name $owner
    }
}
set neighbour_limit 16
set owner_rounds 12
for {set round 0} {$round < $owner_rounds} {incr round} {
    set joined {}
    foreach inst $cells {
        set labels {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $neighbour_limit} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $owners $other_name] && ![string match capture_* [dict get $owners $other_name]]} {
                    lappend labels [dict get $owners $other_name]
                }
            }
        }
        set labels [lsort -unique $labels]
        set groups [lsearch -all -inline $labels logic_*]
        if {[llength $groups] == 1} {
            lappend joined [list $inst [lindex $groups 0]]
        } elseif {[llength $labels] > 0} {
            lappend joined [list $inst central]
        }
    }
    foreach item $joined {
        lassign $item inst label
        dict set owners [$inst getName] $label
    }
    set cells [lmap inst $cells {expr {[dict exists $owners [$inst getName]] ? [continue] : $inst}}]
}

proc region_of {name labels x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    dict for {inst_name label} $::owners {
        if {$label in $labels} {
            $group addInst [$block findInst $inst_name]
            incr members
        }
    }
    if {$members == 0} {
        error "floorplan: region $name has no members"
    }
    puts [format "region %s: %d cells in x %.1f to %.1f, y %.1f to %.1f" $name $members [ord::dbu_to_microns $x0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
set core_box [$block getCoreArea]
set sram_boxes [lmap inst $srams {$inst getBBox}]
foreach group {0 1 2 3} box $sram_boxes {
    region_of capture_$group capture_$group [$box xMin] [$core_box yMin] [$box xMax] [$box yMin]
}
switch [expr {$group_regions ? $compact_plan : "none"}] {
    none {
    }
    bays {
        # Windows outside the outer SRAMs, bays between each outer and inner SRAM
        region_of logic_0 logic_0 $span_left [$core_box yMin] [[lindex $sram_boxes 0] xMin] $colgroup_bottom_dbu
        region_of logic_1 logic_1 [[lindex $sram_boxes 0] xMax] [$core_box yMin] [[lindex $sram_boxes 1] xMin] \
            $colgroup_bottom_dbu
        region_of logic_2 logic_2 [[lindex $sram_boxes 2] xMax] [$core_box yMin] [[lindex $sram_boxes 3] xMin] \
            $colgroup_bottom_dbu
        region_of logic_3 logic_3 [[lindex $sram_boxes 3] xMax] [$core_box yMin] $span_right $colgroup_bottom_dbu
    }
    row {
        # Groups 0 and 1 beside the row's left end, groups 2 and 3 beside its right end
        region_of logic_left {logic_0 logic_1} $span_left [$core_box yMin] [[lindex $sram_boxes 0] xMin] \
            $colgroup_bottom_dbu
        region_of logic_right {logic_2 logic_3} [[lindex $sram_boxes 3] xMax] [$core_box yMin] $span_right \
            $colgroup_bottom_dbu
    }
}
# no central region
# Rows over the partitions
# They hold the column port buffers, which come after global placement. A region without members keeps global
# placement's logic out of them, which in an earlier trial went there and reached the bands across the
# partitions, whose met1 to met4 are blocked. A soft blockage did the same but also kept the detailed placer out,
# and the port buffers then stood far from their pins.
set over_partitions [odb::dbRegion_create $block over_partitions]
$over_partitions setRegionType INCLUSIVE
odb::dbBox_create $over_partitions [$core_box xMin] [ord::microns_to_dbu $colgroup_top] [$core_box xMax] \
    [$core_box yMax]
odb::dbGroup_create $over_partitions over_partitions
set free [llength $cells]
puts "regions: [dict size $owners] cells have an owner, $free gates stay free"

# Pins
source flow/top/pins.tcl

# Regions for the reports of later stages
set left_inner [lindex $sram_x 1]
set right_inner_end [expr {[lindex $sram_x 2] + $sram_width}]
set regions [open $build/regions.tcl w]
puts $regions "set region(upper_band) {$core_left $sram_top $core_right $colgroup_bottom}"
puts $regions "set region(lower_band) {$row_left $core_bottom $row_right $sram_bottom}"
puts $regions "set region(central_block) {[expr {$centre - $central_width / 2.0}] $sram_bottom [expr {$centre + $central_width / 2.0}] $sram_top}"
puts $regions "set region(left_side) {$row_left $sram_bottom $left_inner $sram_top}"
puts $regions "set region(right_side) {$right_inner_end $sram_bottom $row_right $sram_top}"
puts $regions "set region(above_partitions) {$core_left $colgroup_top $core_right $die_height}"
close $regions

# Checks
foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [ord::dbu_to_microns [$box xMax]] > $die_width || \
        [ord::dbu_to_microns [$box yMax]] > $die_height} {
        error "floorplan: [$inst getName] lies outside the die"
    }
}
for {set i 1} {$i < 4} {incr i} {
    set left_end [expr {[lindex $sram_x [expr {$i - 1}]] + $sram_width}]
    if {$left_end > [lindex $sram_x $i] + 0.01} {
        error "floorplan: SRAM [expr {$i - 1}] overlaps SRAM $i"
    }
}
report_design_area

write_db $build/floorplan.odb
write_def $build/floorplan.def
