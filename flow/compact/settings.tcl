# eoc_top on the compact outline: settings that differ from the release 1.0 top's, read after them
#
# The derivation of each figure is in the plan (Floorplan, Sizes and margins). The layout scripts of the other
# stages are the release 1.0 top's, which find the die, macros and bands by query.

# Floorplan variant: "bays" places SRAM 1 and SRAM 2 beside the central block and SRAM 0 and SRAM 3 outward of
# the inner partitions' bottom-edge pins, so that the groups' logic stands in the bays between them; "row" keeps
# release 1.1's SRAM row. The trial runs set this and the figures below from the environment.
set compact_plan bays
if {[info exists ::env(COMPACT_PLAN)] && $::env(COMPACT_PLAN) ne ""} {
    set compact_plan $::env(COMPACT_PLAN)
}

# Heights, in um, before the SRAMs and partitions are rounded onto their grids
# Lower band: from the core's bottom edge to the SRAMs. It holds the read capture registers by dout1 with their
# clock gates and leaves, and under an inner SRAM it carries that SRAM's 65 captured bits to the central block.
set lower_band 23.0
# Upper band: from the SRAMs' top edge to the partitions. With met5 over the SRAMs it carries the wires that cross
# an inner SRAM, and it holds the routes to the top-edge pins, the clock spine and a met5 supply pair. No logic is
# placed over the SRAMs. The trials overflowed over the inner SRAMs with 29.42 um here and 30.04 um below, and
# with the floorplan's spine at the inner SRAMs' lower corners with 36.32 um here (590.24 um die).
set upper_band 44.48
# The grid's met5 VDD strap of the band stands this far above the SRAMs' top edge
set met5_pair_above_srams 16.46
if {[info exists ::env(COMPACT_UPPER_BAND)]} {
    set upper_band $::env(COMPACT_UPPER_BAND)
}
if {[info exists ::env(COMPACT_LOWER_BAND)]} {
    set lower_band $::env(COMPACT_LOWER_BAND)
}

# Beside the SRAM row
# Rows stand beside the SRAMs out to this distance past the outer SRAMs. The open area beyond carries routes and the
# grid only.
set side_window 300.0
# In the bays plan, the outer SRAM ends this far short of the inner partition's bottom-edge pins, so that the
# packet bus drops into the bay beside them.
set bay_margin 100.0
# The row plan keeps release 1.1's 60 um between the SRAMs of a pair
set sram_gap 60.0
# Channel between each inner SRAM and the central block, for the wires into the block along its whole height
set central_channel 60.0
if {[info exists ::env(COMPACT_CENTRAL_CHANNEL)]} {
    set central_channel $::env(COMPACT_CENTRAL_CHANNEL)
}
# Rows keep this far from the sides of every macro. A 15 um keep-out at the SRAMs' side pins routed no better than 2.
set side_keepout 2.0
if {[info exists ::env(COMPACT_SIDE_KEEPOUT)]} {
    set side_keepout $::env(COMPACT_SIDE_KEEPOUT)
}
# Regions of the groups' logic in global placement, which routed worse than the placer's own choice of the bays;
# the capture registers' regions are always made
set group_regions 0
if {[info exists ::env(COMPACT_GROUP_REGIONS)]} {
    set group_regions $::env(COMPACT_GROUP_REGIONS)
}

# Closing repair
# Hold margin of the capture mode's repair, which sign-off checks with 0.05 ns of uncertainty on top
set capture_hold_margin 0.05
# The SDC's slew limit, and how far below it, in percent, the last sizing aims. Sign-off read three pins at 0.508 to
# 0.516 ns that the closing stage had left under 0.475 ns (compact-12), so the margin covers sign-off's 9% more.
set max_slew_limit 0.5
set sizing_margin 10.0

# The side that the outer SRAMs' write ports face: "window", away from the central block, or "bay", towards it. The
# placer puts group 0's and group 3's logic in the bays with group 1's and group 2's, so their write ports face it.
set outer_write_side bay
if {[info exists ::env(COMPACT_OUTER_WRITE_SIDE)]} {
    set outer_write_side $::env(COMPACT_OUTER_WRITE_SIDE)
}

# Clock spine
# "floorplan" sets the repeaters out from the floorplan in the compact clock stage (Clock, power and pins in the
# plan); "even" keeps release 1.1's even pitch, with the closing stage splitting every segment over
# spine_split_slew, as in the first layouts of release 2.0.
set spine_plan floorplan
if {[info exists ::env(COMPACT_SPINE_PLAN)] && $::env(COMPACT_SPINE_PLAN) ne ""} {
    set spine_plan $::env(COMPACT_SPINE_PLAN)
}
set spine_split_slew 0.45
# Segments are at most this long, which kept the slowest on the placement estimate near 0.36 ns at the slow corner
# (about 0.44 ns extracted), and their repeaters stand this far clear of the SRAMs' sides.
set spine_segment_max 1150.0
set spine_sram_clearance 10.0
set spine_site_step 10.0
# A tap farther than this from the spine gets a branch buffer on the spine, so that the segment carries no stub
# down the bays and channels
set spine_branch_distance 40.0
# The stage stops if a segment's slew on the placement estimate passes this figure, the 0.5 ns limit less the
# fifth that the plan keeps for extraction
set spine_estimate_limit 0.40
# The end segments come down to the far partitions' pins on the lower layers, whose estimate reads high: 0.386 and
# 0.393 ns placed against 0.340 and 0.353 ns extracted in the last layout at release 1.1's pitch
set spine_end_estimate_limit 0.45

# Clock balance on the global route
# The top's taps are padded until their registers' fast arrival lies within this tolerance of the column bus's
# need, counted from the partitions' clk pins with the hold uncertainty of the SDC. One clkbuf_4 pad is about
# 0.07 ns at the fast corner.
set column_input_pattern {^col_(valid|data)\[}
set hold_uncertainty 0.05
set balance_tolerance 0.03

# Antenna guard
# A net that crosses an inner SRAM lands its met5 on the gates beyond it. Its gates must hold the side area of
# that met5 at the ratio that one diode allows (2,774 at diode_2's 0.4347 um2 of diffusion, taken as 2,400), or a
# buf_8 takes its loads beyond the SRAM.
set antenna_guard 0
if {[info exists ::env(COMPACT_ANTENNA_GUARD)] && $::env(COMPACT_ANTENNA_GUARD) ne ""} {
    set antenna_guard $::env(COMPACT_ANTENNA_GUARD)
}
set antenna_guard_ratio 2400.0
set antenna_guard_buffer sky130_fd_sc_hd__buf_8
