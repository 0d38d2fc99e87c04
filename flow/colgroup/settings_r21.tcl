# eoc_colgroup clock settings of release 2.1, read after the layout settings (Clock distribution in the plan)

# Spine
# Two groups of taps a half, each fed by a repeater at its near end from the half's driver at the pin
set spine_groups 2
set tap_gated_buffer sky130_fd_sc_hd__clkbuf_8
set tap_plain_buffer sky130_fd_sc_hd__clkbuf_8

# Leaves
# Clock gates as laid out
set gate_master sky130_fd_sc_hd__sdlclkp_4
# One level of leaf buffers below each plain tap and each clock gate. A leaf's cluster is split until its
# estimated load is within what the buffer drives with 0.12 ns of slew at the typical corner, a fifth under
# sign-off's 0.15 ns for the difference between the placement estimate and extraction. Below a plain tap, at the
# full clock rate, clkbuf_8 costs the least power per femtofarad driven. Behind a gate, where power hardly
# counts, a clkbuf_16 keeps the gate's own load to two or three inputs.
set plain_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set plain_leaf_load_ff 60.0
set gate_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set gate_leaf_load_ff 100.0
# Load estimate of a cluster: a register's clock pin, and wire per micron on the placement estimate
set leaf_pin_ff 2.0
set leaf_wire_ff_per_um 0.14
# Every gate gets its leaves, so none is left for the one-buffer mend of small gated clocks
set small_gated_clock 0
set clock_buffers [list $gate_leaf_buffer]

# Padding
# Cells with their delay at the slow corner on a light load (the kit's Liberty, 0.15 ns input slew, 5 fF)
set pad_cells {
    {sky130_fd_sc_hd__clkdlybuf4s50_1 0.85}
    {sky130_fd_sc_hd__clkdlybuf4s25_1 0.52}
    {sky130_fd_sc_hd__clkdlybuf4s15_1 0.39}
    {sky130_fd_sc_hd__clkbuf_2 0.22}
}
# Behind a gate a padding cell drives the gate's two or three leaves
set gate_pad_cells {
    {sky130_fd_sc_hd__clkdlybuf4s25_2 0.52}
    {sky130_fd_sc_hd__clkdlybuf4s15_2 0.39}
    {sky130_fd_sc_hd__clkbuf_2 0.22}
}
