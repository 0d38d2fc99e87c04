# eoc_top floorplan: die, partitions, SRAM row, rows, taps and pins

source flow/top/load.tcl
read_verilog $build/synth.v
link_design eoc_top
read_sdc_strict $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# Scan twins
# Swapping first lets the central block's width count the scan flops' real area.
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

set colgroup_height [ord::dbu_to_microns [[$db findMaster $colgroup_master] getHeight]]
set sram_width [ord::dbu_to_microns [[$db findMaster $sram_master] getWidth]]
set sram_height [ord::dbu_to_microns [[$db findMaster $sram_master] getHeight]]

# Height
# From the bottom: one row of margin, the lower band, the SRAM row, the upper band, the partitions and three
# rows above them. The row next to a partition loses its rail to the partition's own, which leaves two rows for
# the column port buffers. The SRAM's top edge sits 0.8 um above a multiple of 6.9 um, where routes reach its
# top pins cleanly, and the partitions sit on whole rows so that rows end at their edges.
set lower_band 40.0
# The band is 80 um, not the planned 50. At 50 um the global route overflowed over SRAM 1, where 383 nets had
# to cross the band against 377 tracks.
set upper_band 80.0
set core_bottom $row_height
set sram_grid 6.9
set sram_grid_offset 0.8
set sram_top [expr {$sram_grid * round(($lower_band + $sram_height - $sram_grid_offset) / $sram_grid) + $sram_grid_offset}]
set sram_bottom [expr {$sram_top - $sram_height}]
set colgroup_rows [expr {int(ceil(($sram_top + $upper_band + $colgroup_height - $core_bottom) / $row_height))}]
set colgroup_top [expr {$core_bottom + $colgroup_rows * $row_height}]
set colgroup_bottom [expr {$colgroup_top - $colgroup_height}]
set buffer_rows 3
set die_height [expr {$colgroup_top + $buffer_rows * $row_height}]

puts [format "height: SRAM row %.2f to %.2f, partitions %.2f to %.2f (%.2f um tall), die %.2f um" \
    $sram_bottom $sram_top $colgroup_bottom $colgroup_top $colgroup_height $die_height]

# Die and rows
# The rows run from x = 10 to 14,070, out to the outer edges of partitions 0 and 3 on the site grid.
set partition_x0 10.0
set partition_pitch 3520.0
set core_left [expr {$site_width * floor($partition_x0 / $site_width)}]
set core_right [expr {$site_width * ceil(($die_width - $partition_x0) / $site_width)}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $die_height]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Partitions
foreach inst $partitions group {0 1 2 3} {
    set x [expr {$partition_x0 + $partition_pitch * $group}]
    place_macro -macro_name [$inst getName] -location [list $x $colgroup_bottom] -orientation R0 -exact
}

# Central block
# Its width comes from the synthesized area of the central units at a low utilization, which leaves room for
# the side pins of SRAM 1 and SRAM 2, the clock and reset trunks and the straps that feed the upper band.
set central_units {u_ecc* u_link* u_bist.* u_registers.* u_regport.*}
# At 40% the block's rows ended 63% full after repair, and the worst gcells of the global route lay at its
# edge by SRAM 2's side pins, so it is sized at 30%.
set central_utilization 0.30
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
puts [format "central block: %.0f um2 of cells at %.0f%% over %.2f um gives %.0f um" \
    $central_area [expr {100 * $central_utilization}] $sram_height $central_width]

# SRAM row
# MX turns the write pins up to the upper band and dout1 down to the lower band. The pairs are 60 um apart and
# the row is centred under the partitions.
set centre [expr {$die_width / 2.0}]
set sram_gap 60.0
set sram_x [list \
    [expr {$centre - $central_width / 2.0 - $sram_gap - 2 * $sram_width}] \
    [expr {$centre - $central_width / 2.0 - $sram_width}] \
    [expr {$centre + $central_width / 2.0}] \
    [expr {$centre + $central_width / 2.0 + $sram_width + $sram_gap}]]
foreach inst $srams x $sram_x {
    set x [expr {0.005 * round($x / 0.005)}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] -orientation MX -exact
}
set row_left [lindex $sram_x 0]
set row_right [expr {[lindex $sram_x 3] + $sram_width}]

foreach inst [concat $partitions $srams] {
    $inst setPlacementStatus FIRM
}

# Rows beside the SRAM row
# Below the upper band the rows keep to the SRAM row's span. The open area beside it carries only routes and
# the grid, and hard blockages keep global placement out of it too, so that the lower band's cells stay under
# the SRAMs.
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

# Taps
# The rows keep 2 um from the sides of each macro and 1 um above and below, which drops the row whose rail would
# lie on the macro's edge.
set macro_halo_x 2.0
set macro_halo_y 1.0
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Rows over the partitions
# The row cutter drops every stack of rows under 14 um tall beside a macro, and with it the rows for the column
# port buffers. They are made again here over the whole width, with a tap every 28 um staggered by 14 um from
# one row to the next, as tapcell places them, and one more at the right end.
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

# Gaps between the SRAMs
# Soft blockages keep global placement out of the 60 um gaps, which carry the side pins' routes and a strap
# pair. Repair may still put a buffer there.
foreach left {0 2} {
    set x0 [ord::microns_to_dbu [expr {[lindex $sram_x $left] + $sram_width}]]
    set x1 [ord::microns_to_dbu [lindex $sram_x [expr {$left + 1}]]]
    set gap [odb::dbBlockage_create $block $x0 [ord::microns_to_dbu $sram_bottom] $x1 $band_bottom]
    $gap setSoft
}

# Pins
source flow/top/pins.tcl

# Regions for the reports of later stages
set regions [open $build/regions.tcl w]
puts $regions "set region(upper_band) {$core_left $sram_top $core_right $colgroup_bottom}"
puts $regions "set region(lower_band) {$row_left $core_bottom $row_right $sram_bottom}"
puts $regions "set region(central_block) {[expr {$centre - $central_width / 2.0}] $sram_bottom [expr {$centre + $central_width / 2.0}] $sram_top}"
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
report_design_area

write_db $build/floorplan.odb
write_def $build/floorplan.def
