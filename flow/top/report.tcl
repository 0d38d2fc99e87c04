# eoc_top placed timing in one mode at the slow corner, and utilization by region

source flow/top/load.tcl
read_db $build/place.odb
set mode $::env(SIGNOFF_MODE)
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# Timing
set timing $reports/timing_$mode.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/setup_$mode.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_$mode.txt
set summary [open $timing w]
puts $summary [format "mode %s corner ss_100C_1v60" $mode]
puts $summary [format "setup wns %.3f ns" [worst_slack -max]]
puts $summary [format "setup tns %.3f ns" [total_negative_slack -max]]
puts $summary [format "hold wns %.3f ns" [worst_slack -min]]
puts $summary [format "hold tns %.3f ns" [total_negative_slack -min]]
close $summary

# Utilization
# Cell area over row area in each region of the plan. Taps count, the partitions and SRAMs don't.
if {$mode ne "func"} {
    exit
}
source $build/regions.tcl

proc overlap {box x0 y0 x1 y1} {
    set width [expr {min([ord::dbu_to_microns [$box xMax]], $x1) - max([ord::dbu_to_microns [$box xMin]], $x0)}]
    set height [expr {min([ord::dbu_to_microns [$box yMax]], $y1) - max([ord::dbu_to_microns [$box yMin]], $y0)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

set usage [open $reports/utilization.txt w]
set cell_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cell_count
    }
}
puts $usage "placed cells (taps and ties included): $cell_count"
foreach name [lsort [array names region]] {
    lassign $region($name) x0 y0 x1 y1
    set row_area 0.0
    foreach row [$block getRows] {
        set row_area [expr {$row_area + [overlap [$row getBBox] $x0 $y0 $x1 $y1]}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set cell_area [expr {$cell_area + [overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
        }
    }
    set used [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
    puts $usage [format "%-18s %9.0f um2 of cells in %9.0f um2 of rows, %5.1f%%" $name $cell_area $row_area $used]
}
close $usage
