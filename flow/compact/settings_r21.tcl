# eoc_top clock settings of release 2.1, read after the compact top's settings (Clock of release 2.1 in the plan)

# Spine
# Root and repeaters are inverters. A tap or an inner partition's pin buffer on a segment with the clock inverted
# becomes a small inverter, and a branch, which drives a stub down a bay, a larger one.
set spine_inverter sky130_fd_sc_hd__clkinv_16
set load_inverter sky130_fd_sc_hd__clkinv_4
set branch_inverter sky130_fd_sc_hd__clkinv_8

# Leaves
# The tree builder below the taps takes clkbuf_4 and clkbuf_8 only. Leaves of clkbuf_4 alone took more cells and
# more power than the builder's own choice between the two (the clock stage's trials).
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_8
# Trees of our own below the taps instead of the builder's, as a trial (COMPACT_LEAF_TREES=1): leaves of clkbuf_8 to
# 60 fF as in the partition, branches of clkbuf_16 to 200 fF, until the tap carries no more than 40 fF. They drew
# 3% less clock power than the builder's trees at the clock stage (trial r21-top-t3). Their layout (r21-top-2)
# stopped at its first global route, as the builder's trees did on the same placement, so the builder's stay.
set top_leaf_trees 0
if {[info exists ::env(COMPACT_LEAF_TREES)]} {
    set top_leaf_trees $::env(COMPACT_LEAF_TREES)
}
set top_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set top_leaf_load_ff 60.0
set top_branch_buffer sky130_fd_sc_hd__clkbuf_16
set top_branch_load_ff 200.0
set top_root_load_ff 40.0
set leaf_pin_ff 2.0
set leaf_wire_ff_per_um 0.14

# SRAM clock pins
# clk1's padding takes delay cells, and clk0's way from its leaf gets a buffer every 300 um instead of 150. Each
# padding cell in turn drives the pin, so it is the double-drive delay cell: a single-drive one gives a 0.15 ns edge
# on 30 um of wire at the typical corner (design review K3), this one 0.07 to 0.08 ns at the four pins.
set clock_delay_buffer sky130_fd_sc_hd__clkdlybuf4s15_2
set clock_pin_step 300.0

# Padding
# The first pad on the spine's own net, and its delay at the slow corner on a light load
set pad_on_spine sky130_fd_sc_hd__clkbuf_8
set pad_on_spine_delay 0.24
# Cells with their delay at the slow corner on a light load, as in the partition
set pad_cells {
    {sky130_fd_sc_hd__clkdlybuf4s50_1 0.85}
    {sky130_fd_sc_hd__clkdlybuf4s25_1 0.52}
    {sky130_fd_sc_hd__clkdlybuf4s15_1 0.39}
    {sky130_fd_sc_hd__clkbuf_2 0.22}
}

# Power recovery and setup sizing in the closing stage
# Setup slack at ss that every path keeps when cells are sized down on the extracted wires, and the slack up to
# which the paths are sized up again once the closing stage's repairs stand. Release 2.0's top signed off at
# +0.356 ns at ss, which release 2.1 must not fall under. The closing stage's last sizing rounds and antenna
# round took 0.11 ns of the setup sizing's margin in r21-top-12 (+0.461 to +0.349 ns at 0.45 ns), so the setup
# sizing aims at 0.55 ns.
set recover_power_margin 0.5
set setup_repair_margin 0.55
