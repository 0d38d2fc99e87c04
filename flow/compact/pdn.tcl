# eoc_top on the compact outline: met1 rails, met4 and met5 straps, and the feed points on the bottom edge

source flow/top/load.tcl
source flow/compact/settings.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met4 straps rise from the bottom edge beside the SRAM row and in the gaps and central block, and stop at
# the macros. The met5 straps run the whole width, across the SRAMs and partitions. At 54.4 um they leave
# 14 of every 16 met5 tracks to signals, more than the half that the upper band needs over the SRAM row.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins

set met4_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset

# The upper band is boxed in by the SRAMs and the partitions, whose met4 stops the core straps, so its rows reach
# the grid only through a met5 strap inside it. The pitch stays release 1.1's, and the offset puts one VDD and VSS
# pair in the band at a fixed height above the SRAMs, the middle of the 36.32 um band. A pair a quarter or three
# quarters of the way up moved the other pairs too, and the global route then overflowed at the inner SRAMs' lower
# corners (165 and 100 tracks) where it had finished, so a taller band keeps the pairs where they were.
set met5_width 1.6
set met5_pitch 54.4
set met5_spacing 1.8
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
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set vdd_centre [expr {$sram_top + $met5_pair_above_srams}]
set met5_offset [expr {fmod($vdd_centre - $core_bottom, $met5_pitch)}]
set met5_offset [expr {0.01 * round(100 * $met5_offset)}]
puts [format "grid: met5 pairs every %.1f um from %.2f um, one pair at %.2f um in the upper band" \
    $met5_pitch [expr {$core_bottom + $met5_offset}] $vdd_centre]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
    -spacing $met5_spacing

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Macros
# The SRAMs' vccd1 and vssd1 rings and the partitions' straps are met4, so the met5 straps join them from above.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -instances $macros -halo {2 0 2 0} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}

pdngen

# Feed points
# The supply enters only at the bottom edge: one point per rail every 440 um, at x = 220 + 440 i, on the
# lowest met5 strap of each net.
set feed_pitch 440.0
set feed_count [expr {int($die_width / $feed_pitch)}]
set sources [open $build/power_sources.toml w]
foreach net_name {VDD VSS} {
    set lowest {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            # The macro grid's short straps over the SRAMs' bottom edge carry no feed point
            if {[$wire xMax] - [$wire xMin] < [ord::microns_to_dbu [expr {$die_width / 2.0}]]} {
                continue
            }
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            if {$lowest eq {} || $y < $lowest} {
                set lowest $y
            }
        }
    }
    set points {}
    for {set i 0} {$i < $feed_count} {incr i} {
        lappend points [format {["met5", %.1f, %.3f]} [expr {$feed_pitch / 2 + $feed_pitch * $i}] \
            [ord::dbu_to_microns $lowest]]
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# Checks
# The grid has no pins, since sign-off feeds it at the points above.
check_supply_pins
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db $build/pdn.odb
write_def $build/pdn.def
