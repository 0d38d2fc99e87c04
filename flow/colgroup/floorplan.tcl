# eoc_colgroup floorplan: strip, scan twins, taps, pins and power grid

source flow/colgroup/settings.tcl
source scripts/flow_checks.tcl
set build $::env(COLGROUP_BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(LIB_SLOW)
read_verilog $build/synth.v
link_design eoc_colgroup
read_sdc_strict $::env(COLGROUP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# Scan twins
# Swapping before the floorplan lets the height count the scan flops' real area.
source flow/colgroup/scan_swap.tcl

# Height
# The strip is 3,500 um wide. We fill a whole number of rows to the target utilization, counting the cells as
# synthesized with their scan twins, the port buffers and the taps that each row will get.
set site_width 0.46
set row_height 2.72
set row_sites [expr {int($die_width / $site_width)}]
set core_width [expr {$row_sites * $site_width}]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}

# Placement puts a buf_1 on every port but the clock
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set buffered_ports [expr {[llength [$block getBTerms]] - [llength $clock_ports]}]
set cell_area [expr {$cell_area + $buffered_ports * [master_area [$db findMaster sky130_fd_sc_hd__buf_1]]}]

# tapcell snaps the distance to whole sites and puts a tap every twice that in a row, offset by it in every other
# row. The first and last rows have no neighbour on one side and get twice as many.
set tap_area [expr {$site_width * $row_height}]
set tap_step [expr {floor($tap_distance / $site_width) * $site_width}]
set taps_per_row [expr {$core_width / (2.0 * $tap_step)}]
set row_room [expr {$target_utilization * $core_width * $row_height - $taps_per_row * $tap_area}]
set rows [expr {int(ceil(($cell_area + 2 * $taps_per_row * $tap_area) / $row_room))}]
set die_height [expr {$rows * $row_height}]

puts [format "height: %d cells and %d port buffers, %.0f um2 with scan twins, %.1f taps of %.4f um2 per row" \
    [llength [$block getInsts]] $buffered_ports $cell_area $taps_per_row $tap_area]
puts [format "height: rows = ceil((%.0f + 2 * %.1f * %.4f) / (%.2f * %.2f * %.2f - %.1f * %.4f)) = %d, die %.2f x %.2f um" \
    $cell_area $taps_per_row $tap_area $target_utilization $core_width $row_height $taps_per_row $tap_area \
    $rows $die_width $die_height]

# Rows fill the die so that the strip has no dead margin
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $core_width $die_height]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master

set tap_count [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_master]]
set floorplan_utilization [expr {($cell_area + $tap_count * $tap_area) / ($core_width * $die_height)}]
puts [format "height: %d taps placed, utilization %.1f%% with the port buffers" $tap_count [expr {100 * $floorplan_utilization}]]

# Pins
source flow/colgroup/pins.tcl

# Power grid
source flow/colgroup/pdn.tcl

# Checks
check_no_macros
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supply_pins

write_db $build/floorplan.odb
write_def $build/floorplan.def
