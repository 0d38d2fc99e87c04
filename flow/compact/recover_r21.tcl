# eoc_top on the compact outline, release 2.1: cell sizes chosen on the flow's constraints, for the closing stage
#
# The closing stage (flow/compact/eco_r21.tcl) runs this in a session of its own and applies the list that it
# writes. The closing stage times the capture mode, whose clock has a 50 ns period, so that neither the power
# recovery nor a setup repair can be judged there: it would give the functional paths' slack away. This session
# times the flow's own constraints instead (12.5 ns, scan_en and test_mode free, as at placement and global route)
# at both corners, on parasitics that the closing stage has just extracted, and changes cell sizes alone: no
# buffer goes in or out, so the only nets routed again are those of the resized cells.
#
# RECOVER_STEP is "power" (cells on paths with slack take a smaller size, down to RECOVER_MARGIN of setup slack at
# the slow corner) or "setup" (cells on paths under RECOVER_MARGIN take a larger size).
#
# Inputs from the environment: RECOVER_STEP, RECOVER_DB (the database as the closing stage holds it),
# RECOVER_SPEF_SLOW and RECOVER_SPEF_FAST (its extracted parasitics), RECOVER_MARGIN (setup slack in ns),
# RECOVER_LIST (the list to write: one line "instance master" for each cell whose size changes).

foreach name {RECOVER_STEP RECOVER_DB RECOVER_SPEF_SLOW RECOVER_SPEF_FAST RECOVER_MARGIN RECOVER_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "recover: $name is not set"
    }
}
set step $::env(RECOVER_STEP)
if {$step ni {power setup}} {
    error "recover: unknown step $step"
}

set corners {slow fast}
source flow/top/load.tcl
source flow/compact/settings.tcl
source flow/compact/settings_r21.tcl
read_db $::env(RECOVER_DB)

set_mode flow
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RECOVER_SPEF_SLOW)
read_spef -corner fast $::env(RECOVER_SPEF_FAST)
# and2_0 and conb_1 need a free site on either side (npc.2), which the closing stage's legalization of resized
# cells did not keep: a cell sized down to and2_0 failed its padding check there
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1]

set block [ord::get_db_block]

# Cells that stand for hold keep their size. The earlier stages' hold repairs put them on paths that the capture
# and shift modes time and this session does not: in the first closing stage with this recovery, 14 of them
# became clkbuf_1, and the removal check of the register port's reset synchronizer from reg_rst_n then missed
# by 1.45 ns in capture mode at ss.
set held 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]
            || [regexp {__(dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        set_dont_touch [sta::db_to_sta_inst $inst]
        incr held
    }
}
puts "recover: $held hold and delay cells keep their size"
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc recover_summary {label} {
    puts [format "recover: %s: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast one" $label \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
recover_summary "$step, before"

# Sizes alone; the clock tree and every dont_touch cell (spine, taps, padding, column-bus ports) stay as they are
if {$step eq "power"} {
    # Down on paths with slack, and up where that keeps the margin
    repair_timing -recover_power 100 -sequence size -setup_margin $::env(RECOVER_MARGIN) -verbose
} else {
    repair_timing -setup -sequence size -setup_margin $::env(RECOVER_MARGIN) -verbose
}
recover_summary "$step, after"

set list [open $::env(RECOVER_LIST).new w]
set down 0
set up 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "recover: the $step step added $name, which a sizing alone does not"
    }
    set master [[$inst getMaster] getName]
    if {$master eq [dict get $masters $name]} {
        continue
    }
    if {[[$inst getMaster] getWidth] < [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]} {
        incr down
    } else {
        incr up
    }
    puts $list "$name $master"
}
close $list
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "recover: the $step step removed cells, which a sizing alone does not"
}
file rename -force $::env(RECOVER_LIST).new $::env(RECOVER_LIST)
puts "recover: $step: [expr {$down + $up}] cells to resize, $down to a narrower cell and $up to a wider or equal one"
