Clock redesign
==============

Both levels first took their clock trees from the stock builder, given a buffer list and a skew bound.
The partition's tree took about 3 ns from its ``clk`` pin, and the top's builder delayed the whole of the top's
branch to balance against it, so at the slow corner the clock reached the top's registers as late as 8.47 ns on a
12.5 ns period.
With 5% early and 5% late derates, insertion that two registers do not share costs about a tenth of itself, and
the thinnest margin of the design was a flat hold of +0.011 ns at the fast corner.
The clock figures of the project's check also counted the register port's ``reg_clk`` registers in the top's
``clk`` group.

We replaced both trees by spines placed by script from the floorplan (Clocks and modes in the plan), with the tree
builder making only the leaves, and changed the clock check to report each clock and region on its own.
Run clock-0 is the design as it stood (commit a2d1024), rebuilt and measured with the new check.

Measured figures
----------------

Flat timing over both routed levels with extracted parasitics, ``make check-skew check-flat-timing``.
Arrivals are in ns after the edge at the ``clk`` pin, from the earliest (early derate) to the latest (late derate)
in the region.
The spread is the latest arrival over all ``clk`` registers less the earliest, so it holds 10% of the insertion
from the derates.

==========================================  ======================  ======================  ======================
Figure                                      clock-0, a2d1024        clock-8, this redesign  close-2, final
==========================================  ======================  ======================  ======================
top's registers, ss                         7.49 to 8.47            6.24 to 7.26            6.22 to 7.24
partitions' registers, ss                   7.24 to 8.28            5.82 to 7.20            5.78 to 7.12
SRAM ``clk0``, ss                           7.83 to 10.36           6.76 to 9.06            6.74 to 9.01
SRAM ``clk1``, ss                           8.74 to 9.80            7.22 to 8.21            7.18 to 8.20
``reg_clk`` registers, ss                   1.08 to 1.21            1.39 to 1.55            1.38 to 1.54
top's registers, ff                         2.77 to 3.12            2.23 to 2.59            2.22 to 2.58
partitions' registers, ff                   2.66 to 3.05            2.11 to 2.59            2.09 to 2.56
SRAM ``clk0``, ff                           2.90 to 3.80            2.41 to 3.24            2.40 to 3.22
SRAM ``clk1``, ff                           3.21 to 3.59            2.58 to 2.92            2.56 to 2.91
``reg_clk`` registers, ff                   0.40 to 0.45            0.50 to 0.56            0.51 to 0.57
spread over ``clk`` registers, ss / ff      1.22 / 0.46             1.44 / 0.48             1.46 / 0.48
spread late against late, ss / ff           0.46 / 0.18             0.83 / 0.26             0.85 / 0.26
worst flat setup, ss                        +0.909                  +0.095 (func and bist)  +0.405 (func and bist)
worst flat hold, ff                         +0.011                  +0.106                  +0.106
worst flat hold in shift, ff                +0.011                  +0.106                  +0.106
clock buffers, partition / top              613 / 425               861 / 464               861 / 444 (see below)
all clock buffers, both levels              2,877                   3,908                   3,888
power at the workload, partition / top      6.18 / 90.9 mW          7.12 / 95.7 mW          7.12 / 94.75 mW
clock power, partition / top                3.12 / 7.18 mW          4.05 / 8.07 mW          see below
==========================================  ======================  ======================  ======================

Clock buffers are the cells of the tree builder, the spine, its taps and padding, and the SRAM clock pins' buffers,
counted by name in the final netlists.
Power is sign-off's figure at the workload: the partition's from run cg-phys-2 and the top's from run
top-phys-1, which was made on the layout of run clock-7.

The close-2 column is the closing run, one ``make signoff`` from an empty build folder on commit a3b22ae, whose
layout differs from clock-8 only in the spacing rule of the top's spine (run clock-9).
Its power is from that run's sign-off.
Its partition count of clock buffers is by name, as before. The top's figure is the clock group of sign-off's
power run (444 cells, which draw 7.23 mW in its per-instance power). The rule of the name count of clock-8 was not
kept, so the two top counts are not comparable, and no clock power is given for close-2's partition.

The worst hold path of clock-0 ran from ``col_data[3355]`` into partition 2's receive register, whose clock came
2.97 ns after the edge at the fast corner, later than the top's mean arrival that the column bus is timed from.
In clock-8 the worst hold at the fast corner lies inside partition 0, between two of its own registers, and the
column inputs keep +0.5 ns at the slow corner.
In clock-8 the worst setup was the ``col_ready`` output of partition 3's column 24 to the block's
``col_ready[120]`` port (+0.095 ns flat). In close-2 that path keeps +0.473 ns, and the worst setup is between two
link encoders at the top (+0.405 ns), so the rerouting around the spacing rule moved the top's wires enough to
change the ranking.

Against the project's aims, the latest arrival (7.24 ns in close-2) misses about 4.5 ns, and the spread meets about
1.0 ns late against late (0.85 ns) but not with the derates (1.46 ns).
The stock tree was the better balanced of the two, at 1.2 ns more insertion.
The distances limit the first: the far partitions' far columns lie 7.5 mm of wire from the pin, which takes 3.5 to
4 ns of repeated ``clkbuf_16`` stages at the slow corner, and behind it come a clock gate and a leaf tree that keeps
sign-off's register slew of 150 ps at the typical corner.
The spread is limited by the padding step (about 0.2 ns at the slow corner) and by the corners: the far
partitions' path is more wire than cells and the padding is all cells, so the padding that balances one corner
leaves a gap at the other, which we split evenly.
Hold at the fast corner gained a tenth of a nanosecond, but the tree has more buffers and takes 0.9 mW more in
each partition.

What was tried
--------------

Each run is one build of the changed stages and the flat checks, on the working tree named in the table of runs.

=============  ====================================================================================================
Run            Change, and what it showed
=============  ====================================================================================================
clock-1        spines with delay-cell padding balanced at the slow corner: the padded taps came 0.4 ns early at the
               fast corner, 4,232 hold misses after the tree, and the hold buffers overflowed global routing
clock-2        clock-buffer padding: hold met after the tree, but the far partitions still came 0.2 ns late at the
               fast corner, and the column inputs' hold buffers crowded the 8 um strip above partitions 0 and 3
clock-3        antenna diodes on the spine: one spine net kept a via4 ratio of 6.01 against 6.00 at a padding cell,
               and the repair leaves nets under dont_touch alone
clock-4        padding weighed to both corners, far partitions on the spine's ends: met2 spacing at eight column
               pins of partitions 0 and 1, between the top's wire and the partition's own wire into the pin
clock-5        column inputs' hold padded inside the partition, pins' own wires cut out of the abstract, first pads
               as spine buffers: routed clean, but flat hold in shift -0.105 ns and SRAM 3's capture clock 2 ps
               after ``clk1`` at the fast corner
clock-6        equal corner weights, a leaf buffer for each top clock gate, a 1,200 um pitch for 0.4 ns edges after
               extraction: every flat check passed, setup +0.95 ns and hold +0.115 ns
cg-phys-1      the partition's sign-off checks: failed where a cell and a wire shared a name, and on clock slew
               (263 ps at the typical corner, 150 allowed) behind the single leaf buffers
clock-7        leaf trees under the gates' buffers, gated taps at the top, names apart: flat checks pass
cg-phys-2      the partition's sign-off checks without the function group: 22 pass
top-phys-1     the top's sign-off checks without the function group on clock-7: drc and lvs read a GDS that had not
               been rebuilt; with it rebuilt (top-decks-1) lvs passed and drc found 197 met2 spacing faults beside
               the partitions' pins, where the top's wires ran beside the hidden wires of the pins' own nets
clock-8        the pins' own shapes within 1 um move into the pins' ports of the abstract: routed clean, flat
               checks pass
cg-signoff-5   the partition's whole sign-off on clock-8: SIGNOFF PASS
top-signoff-6  the top's whole sign-off on clock-8: electrical failed at the first spine segment right of the
               trunk, 0.515 ns of slew at ss against 0.5 ns. In the central block the router had put signal wires
               on met5 beside the spine, and in sign-off's extraction the segment's capacitance was 0.32 pF against
               0.17 pF on the outer segments of the same length. The router's own extraction showed 0.40 ns there.
clock-9        a spacing rule on the spine's segments, three times the met5 spacing and twice the met4 spacing: the
               worst spine slew in sign-off's extraction fell to 0.461 ns, and flat checks pass
top-elec-1     the top's electrical and slack checks on clock-9: both pass (setup +0.525 ns, hold +0.145 ns)
top-signoff-7  the top's whole sign-off on clock-9, with --record: SIGNOFF PASS, 30 checks
close-1        ``make signoff`` from an empty build folder on 8102e60: SIGNOFF PASS at both levels, every own check
               passes
close-2        the same on a3b22ae, after a bench change that prints the BIST status: SIGNOFF PASS at both levels,
               every own check passes, flat figures equal to close-1's
close-3        the same on the release commit 6a01410, in a checkout beside the lock: SIGNOFF PASS at both
               levels with the lock check, every own check passes, figures equal to close-2's
=============  ====================================================================================================

Report lines
------------

From ``build/checks/flat`` on close-2::

    FIGURE clock_clk_top_max_ss_100C_1v60 7.235
    FIGURE clock_clk_colgroup_min_ss_100C_1v60 5.776
    FIGURE clock_clk_spread_registers_ss_100C_1v60 1.459
    FIGURE capture_clock_margin_0_ff_n40C_1v95 0.087
    PASS read capture clocked no later than clk1 on every SRAM at ff_n40C_1v95
    FIGURE flat_hold_wns_func_ff_n40C_1v95 0.106
    FIGURE flat_setup_wns_func_ss_100C_1v60 0.405
    boundary setup 0.473 ns from u_colgroup_3/u_column[24].u_receiver.col_ready$_DFF_PP0_/Q to col_ready[120]
    PASS SRAM slack at least 1.25 ns on every write and read-capture path

From the flow logs of close-2::

    clock spine: 5439 sinks from 2.814 to 3.194 ns (slow corner), 116 padding buffers
    clock spine: partitions' trees 2.969 ns slow and 1.101 ns fast from their pins, 138 padding buffers

From top-signoff-6, the electrical failure::

    slew/func/ss_100C_1v60: 5 pins over; worst clock_spine_right_1/A 0.515 ns (at most 0.5),
        clock_spine_right_0_net_diode_14/DIODE 0.515 ns (at most 0.5)

The picture ``doc/images/top_final_clock_centre.png`` (close-2) shows the trunk and the spine around the central
block.
