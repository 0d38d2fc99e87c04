Top: ECO on the routed database
===============================

The top's second whole sign-off (run top-route-2, on the flow of 110de57) found one net over the slew limit at
ss_100C_1v60 once extracted:

::

    electrical  antbuf11090/A, _10292_/X: 0.547 ns (at most 0.5)

The net was made by the antenna repair at global route (a repeater), and the bridges that the detailed router adds
for antennas lengthened it after the last electrical repair.
A larger margin on the repair after the antennas was tried first and left 18 antenna violations after routing, so
the earlier stages were left as they were and the fix went into a stage of its own on the routed database
(``flow/top/eco.tcl``).

The stage extracts the routed wires at both corners, repairs slew and capacitance with the unchanged cells locked,
destroys the wires of the nets whose pins changed, reroutes them incrementally, adds the antenna jumpers again,
fills, and stops on any router, antenna, slew or capacitance violation that is left.

Setup and hold at the top read the partition through its timing views, and the SRAM figures rest on the SRAM's
typical-only view, so these are estimates.

========================================  ====================  ====================
Figure (router's extraction)              top-route-2           top-eco-1
========================================  ====================  ====================
slew of ``_10292_/X``                     0.50 ns (at limit)    0.315 ns
worst slew in the design                  0.50 ns               0.42 ns
slew or capacitance violators             2 pins                0
cells without taps and fill               24,272                24,293
setup, func, ss                           +0.908 ns             +0.909 ns
hold, func, ff                            +0.088 ns             +0.088 ns
SRAM write side, ss                       +1.993 ns             +1.981 ns
read capture, ss                          +1.349 ns             +1.351 ns
========================================  ====================  ====================

``_10292_`` was resized from or2b_2 to or2b_4, and in all 21 buffers were added and 12 cells resized. 62 nets were
routed again. The stage takes about 8 s.
The whole sign-off on the ECO's layout (top-signoff-3) passes electrical.
