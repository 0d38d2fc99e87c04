# eoc_top on the compact outline: settings that differ from the release 1.0 top's, read after them
#
# The derivation of each figure is in the plan (Floorplan, Sizes and margins). The layout scripts of the other
# stages are the release 1.0 top's, which find the die, macros and bands by query.

# Floorplan variant: "bays" places SRAM 1 and SRAM 2 beside the central block and SRAM 0 and SRAM 3 outward of
# the inner partitions' bottom-edge pins, so that each group's logic stands beside its own SRAM; "row" keeps
# release 1.1's SRAM row and puts the logic beside its outer ends. The trial runs set COMPACT_PLAN.
set compact_plan bays
if {[info exists ::env(COMPACT_PLAN)] && $::env(COMPACT_PLAN) ne ""} {
    set compact_plan $::env(COMPACT_PLAN)
}

# Heights, in um
# Lower band: from the core's bottom edge to the SRAMs. It holds the read capture registers by dout1 with their
# clock gates and leaves, and under an inner SRAM it carries that SRAM's 65 captured bits to the central block.
set lower_band 29.0
# Upper band: from the SRAMs' top edge to the partitions. With met5 over the SRAMs it carries the wires that cross
# an inner SRAM, and it holds the routes to the top-edge pins, the clock spine and a met5 supply pair. No logic is
# placed over the SRAMs.
set upper_band 29.0
if {[info exists ::env(COMPACT_UPPER_BAND)]} {
    set upper_band $::env(COMPACT_UPPER_BAND)
}
if {[info exists ::env(COMPACT_LOWER_BAND)]} {
    set lower_band $::env(COMPACT_LOWER_BAND)
}

# Beside the SRAM row
# Rows stand beside the SRAMs out to this distance past the outer SRAMs, for the stations, buffer controllers and
# write multiplexers. The open area beyond carries routes and the grid only.
set side_window 300.0
# In the bays plan, the outer SRAM ends this far short of the inner partition's bottom-edge pins, so that the
# packet bus drops into the bay beside them.
set bay_margin 100.0
# The row plan keeps release 1.1's 60 um between the SRAMs of a pair
set sram_gap 60.0
# Channel between each inner SRAM and the central block, for the wires into the block along its whole height
set central_channel 60.0
