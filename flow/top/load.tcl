# Kit, macro views and the previous stage of eoc_top

source flow/top/settings.tcl
source scripts/flow_checks.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(COLGROUP_LEF)

# Placement is timed at the slow corner alone. From the clock tree on, a stage sets corners to {slow fast}
# before it sources this file, and the SRAM's typical view stands in at both.
if {![info exists corners]} {
    set corners slow
}
array set cell_lib [list slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
array set colgroup_lib [list slow $::env(COLGROUP_LIB_SLOW) fast $::env(COLGROUP_LIB_FAST)]
if {[llength $corners] == 1} {
    read_liberty $cell_lib($corners)
    read_liberty $::env(SRAM_LIB)
    read_liberty $colgroup_lib($corners)
} else {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner $::env(SRAM_LIB)
        read_liberty -corner $corner $colgroup_lib($corner)
    }
}

# Shift mode beside the flow's merged one
# In shift the register port's side runs on clk through the clock mux, which the merged view cuts, so the hold
# and removal checks of that side are repaired in a mode of their own, with a scene for each corner.
proc add_shift_mode {} {
    set_mode shift
    set ::env(SIGNOFF_MODE) shift
    read_sdc_strict $::env(TOP_SDC)
    unset ::env(SIGNOFF_MODE)
    set_propagated_clock [all_clocks]
    foreach corner $::corners {
        define_scene shift_$corner -mode shift \
            -liberty [list $::cell_lib($corner) $::env(SRAM_LIB) $::colgroup_lib($corner)]
    }
    set_mode flow
}

# Fill guards
# Each and2_0 gets a plain fill cell in the free site on either side, since a decap cell against its npc notch
# broke npc.2. A guard must stand inside a row: an and2_0 at a row's end has no site beyond it. Returns the
# number of guards.
proc place_fill_guards {} {
    set block [ord::get_db_block]
    set fill_one [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
    set site_dbu [ord::microns_to_dbu $::site_width]
    set rows [lmap row [$block getRows] {$row getBBox}]
    set guards 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0"} {
            continue
        }
        set box [$inst getBBox]
        foreach x [list [expr {[$box xMin] - $site_dbu}] [$box xMax]] {
            set inside 0
            foreach row $rows {
                if {[$box yMin] == [$row yMin] && $x >= [$row xMin] && $x + $site_dbu <= [$row xMax]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                continue
            }
            set guard [odb::dbInst_create $block $fill_one FILLER_GUARD_$guards]
            $guard setOrient [$inst getOrient]
            $guard setLocation $x [$box yMin]
            $guard setPlacementStatus PLACED
            incr guards
        }
    }
    return $guards
}
