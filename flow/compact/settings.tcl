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
# placed over the SRAMs. The trials overflowed over the inner SRAMs with 29.42 um here and 30.04 um below.
set upper_band 36.0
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

# The side that the outer SRAMs' write ports face: "window", away from the central block, or "bay", towards it. The
# placer puts group 0's and group 3's logic in the bays with group 1's and group 2's, so their write ports face it.
set outer_write_side bay
if {[info exists ::env(COMPACT_OUTER_WRITE_SIDE)]} {
    set outer_write_side $::env(COMPACT_OUTER_WRITE_SIDE)
}

# Clock spine segments over this slew at the slow corner on the extracted wires are split by the closing stage
set spine_split_slew 0.45
