# eoc_top on the compact outline: release 2.0's placed database read again with release 2.1's partition views
# and grid
#
# Release 2.1 changes the clock alone, so its top keeps release 2.0's floorplan and placement, with a grid of its
# own. The same placement scripts, run on the new partition's timing views, put 30% more slew buffers into the
# lower band under the inner SRAMs, whose first global route then overflowed (runs r21-top-2 to r21-top-4), while
# release 2.1's clock on release 2.0's placement routed (trial r21-top-t5).

source flow/top/load.tcl
read_def $build/place_kept.def

# Supply connections, which a DEF does not carry, as the grid stage sets them
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect

# Grid vias beside the top edge's pins
# Against release 2.1's abstract the grid's short met4 pieces between the partitions and the die's top edge reach
# the top row's upper rail at other places than release 2.0's, and three of their via stacks there came 0.08 um
# from the met2 pins of col_data[804], [924], [973] and [974], a spacing that the router could not open in four
# passes (r21-top-6). A via stack on that rail whose box comes within the met2 spacing and a margin of a pin on the
# top edge is taken out with its fill shapes. The piece keeps its vias to the rails below.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set pin_gap [ord::microns_to_dbu 0.3]
set top_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= $die_top} {
                lappend top_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set removed_stacks 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        # The stacks to go, by their centre, then every via and fill shape with that centre on the rail
        set centres {}
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box yMin] > $die_top || [$box yMax] < $die_top} {
                continue
            }
            foreach pin $top_pins {
                lassign $pin x0 y0 x1 y1
                set gap_x [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0)}]
                set gap_y [expr {max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
                if {$gap_x < $pin_gap && $gap_y < $pin_gap} {
                    lappend centres [$box xCenter]
                    break
                }
            }
        }
        if {$centres eq {}} {
            continue
        }
        set doomed {}
        foreach box [$swire getWires] {
            if {[$box yMin] > $die_top || [$box yMax] < $die_top || [$box xCenter] ni $centres} {
                continue
            }
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                lappend doomed $box
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
        }
        incr removed_stacks [llength [lsort -unique $centres]]
        puts "place_reuse: $net_name, [llength [lsort -unique $centres]] via stacks on the top rail taken out\
            ([llength $doomed] shapes) beside pins at x = [lmap x [lsort -unique $centres] {ord::dbu_to_microns $x}] um"
    }
}
puts "place_reuse: $removed_stacks via stacks on the top rail taken out beside the top edge's pins"

read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Checks
check_placement -verbose
check_constrained
check_supply_pins

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min

write_db $build/place.odb
write_def $build/place.def
