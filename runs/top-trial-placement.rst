Top trial placement
===================

The first placement of the top (run top-place-1, commit 855d239) used the partition's placed database for its
abstract and timing views, which the routed partition's views replace later.

===================  ===================================================================
Item                 Value
===================  ===================================================================
die                  14,080 x 620.16 um
partitions           x = 10 + 3,520 g, R0, y from 508.64 to 612.00 (8.16 um under the top)
SRAM row             y from 39.66 to 456.20, MX, left edges 5,448.8, 6,191.9, 7,205.0, 7,948.1
central block        330 um wide
upper band           52.4 um
synthesis            12,803 cells with 8 macros, 3,091 registers
placed               22,031 cells without taps (5,167 port buffers, 3,920 from repair)
===================  ===================================================================

The central block was sized from the synthesized area of its units with scan twins, 53,944 um2, at 40%
utilization over the SRAM row's 416.54 um, which gives 330 um against the plan's estimate of 400.
It placed at 61.6%, the lower band at 27% and the upper band at 12.6%.
The routed top later widened the block to 440 um and the upper band to 82.36 um (top-first-route).

The slack below reads the partition through the timing views of its placed database and the SRAM through its
typical-only view, with an ideal clock, so it is an estimate.

=====  ==============  ==========  ==============
Mode   Setup WNS       TNS         Hold WNS
=====  ==============  ==========  ==============
func   +1.072 ns       0           +0.214 ns
bist   +1.072 ns       0           +0.214 ns
shift  +13.80 ns       0           -0.097 ns
=====  ==============  ==========  ==============

The worst functional path runs from the link arbiter into ``u_link_encoder_6.current_packet``.
Timing-driven global placement added about 8,600 buffers for 0.08 ns worse slack, so the top places without it.
The shift hold misses are removal checks from ``reg_rst_n`` into the register port's reset synchronizer, which
only the flow's merged mode times with test_mode free. 16 slew violations remain on the scan_in nets to partitions
0 and 3, whose straight route crosses the area beside the SRAM row where there are no rows for repeaters.
Scan was not yet stitched at the top, and IR drop was not analysed.
