Clock and power of release 2.0
==============================

Release 2.0 (commit 24a24e3) was signed off in run close-11 at 96.78 mW on the workload. This record splits that
figure by class, unit and part of the clock network, and measures the clock insertion segment by segment. Nothing
was laid out again: every figure below comes from the build folder that close-11 left, whose final DEFs are those
that its sign-off read.

Power is sign-off's own. Each level's sign-off ran the bench's ``test=workload,seed=1`` run (72.5 us) on the final
netlist in func, at the typical corner with extracted parasitics, and wrote the power of each instance and the
instances that it counts as clock network and as sequential. ``scripts/power_breakdown.py`` adds these up by class,
unit and clock part, reads each cell's toggle rate from the same activity, and stops with an error when its sums
differ from the report's figures by more than 0.5%. On close-11 every sum equals the report's to within 0.001%.
The partition's activity is that of partition 0 in the same run.
The insertion comes from the flat session over both final netlists with their SPEFs, in func, as the own checks
time them (``scripts/clock_segments.tcl``).

The commands, with the build folder's variables set to close-11's folder:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/eoc_colgroup
   python3 scripts/power_breakdown.py build/signoff/eoc_top_compact
   make compact-clock-segments FLAT_SDC_DIR=build/compact/checks/sdc

Power by class
--------------

Close-11, 24a24e3, typical corner, in mW. The top counts each partition at the 7.122 mW of partition 0's own run
and each SRAM at its Liberty power plus the plan's 5 mW, as sign-off does, so the SRAM rows are estimates.

========================================  ==========  ==========
Class                                     Partition   Top
========================================  ==========  ==========
clock network                             4.054       8.389
sequential                                2.516       10.841
combinational                             0.552       11.243
fill, tap and diode cells                 0.000       0.000
SRAMs, Liberty (estimate)                             17.817
SRAMs, 5 mW each (estimate)                           20.000
partitions, 4 x 7.122                                 28.489
total                                     7.122       96.781
========================================  ==========  ==========

Over the die, with partition 0's figures for all four copies, the clock network takes 24.6 mW (25%) and the
padding buffers of both levels 4.2 mW.

Power of the top by unit
------------------------

Close-11, 24a24e3, in mW. Of the top's 27,488 cells other than fill, tap and diode cells, 3,765 carry a unit in
their names. The flow's repair, port and hold buffers and the synthesized logic are numbered, so the script gives
each of them the unit that most of its loads belong to, through other numbered cells. A numbered cell that drives an
SRAM pin counts with the SRAM wrappers, and one that drives a partition pin with the buffers into the partitions.

=============================  ==========  ==========  ==========  ============
Unit                           Named       With        Of which    Of which
                               cells       numbered    clock       sequential
=============================  ==========  ==========  ==========  ============
SRAM macros (estimate)         37.817      37.817
partitions                     28.489      28.489
clock spine, taps and tree     8.351       8.353       8.353
link encoders                  3.885       6.492                   3.885
stations                       1.668       3.652                   1.668
ECC checker                    1.413       3.555                   1.413
SRAM wrappers                  0.503       3.455       0.036       0.467
buffer controllers             1.597       2.163                   1.597
register file                  1.282       1.283                   1.282
buffers into the partitions                0.432
register port                  0.332       0.334       0.001       0.331
BIST                           0.176       0.277                   0.176
buffers to the output ports                0.226
other top registers            0.003       0.206                   0.003
link arbiter                   0.011       0.019                   0.011
reset synchronizer             0.008       0.008                   0.008
numbered cells                 11.245
=============================  ==========  ==========  ==========  ============

The central block's units (ECC checker, link arbiter and encoders, BIST, registers, register port) draw 11.97 mW,
and the link encoders' 952 flops alone 3.89 mW. Counted the same way in the partition, the clock spine, taps and
tree draw 3.77 mW, the FIFOs 1.18 mW, the mux segments with their 296 registers 1.12 mW and the receivers
0.40 mW.

Clock network by part
---------------------

Close-11, 24a24e3. A cell runs at full rate when its output toggles at the clock's 1.6e8 transitions/s in the
workload, within 1%. Switching power includes the nets that a cell drives.

The partition (4.054 mW, 990 cells):

===========================  =====  ==========================  ========  =======  ==========
Part                         Cells  Sizes                       mW        Share    Full rate
===========================  =====  ==========================  ========  =======  ==========
spine                        4      clkbuf_16                   0.334     8.3%     4 of 4
taps                         31     clkbuf_16                   0.781     19.3%    31 of 31
padding                      116    89 clkbuf_4, 27 clkbuf_16   0.818     20.2%    116 of 116
clock gates                  129    sdlclkp_1                   0.285     7.0%     none
gate leaf buffers            129    clkbuf_16                   0.018     0.5%     none
tree builder, full rate      57     clkbuf_16                   1.714     42.3%    57 of 57
tree builder, behind a gate  524    clkbuf_16                   0.104     2.6%     none
===========================  =====  ==========================  ========  =======  ==========

The top (8.389 mW, 640 cells):

===========================  =====  ====================================  ========  =======  ==========
Part                         Cells  Sizes                                 mW        Share    Full rate
===========================  =====  ====================================  ========  =======  ==========
root and spine               11     clkbuf_16                             0.836     10.0%    11 of 11
partition pin buffers        2      clkbuf_16                             0.044     0.5%     2 of 2
taps and branches            11     clkbuf_16                             0.250     3.0%     11 of 11
padding                      179    168 clkbuf_4, 11 clkbuf_16            0.937     11.2%    179 of 179
SRAM clock buffers           44     29 clkbuf_8, 15 clkbuf_4              0.552     6.6%     44 of 44
capture clock gates          8      sdlclkp_1                             0.036     0.4%     none
capture gate leaves          8      clkbuf_16                             0.050     0.6%     none
tree builder, full rate      343    246 clkbuf_4, 60 clkbuf_16, 37        5.431     64.7%    343 of 343
                                    clkbuf_8
tree builder, behind a gate  27     clkbuf_16                             0.232     2.8%     none
tree builder, ``reg_clk``    5      clkbuf_16                             0.020     0.2%     none
clock mux, antenna load      2      mux2_2, buf_1                         0.002     0.0%     1 of 2
===========================  =====  ====================================  ========  =======  ==========

Full-rate cells carry 90.0% of the partition's clock power and 96.0% of the top's. In the partition 88% of the
flops sit behind a gate, yet the taps, their padding and the 57 full-rate leaves cost 3.31 mW, for the 648
free-running flops and the 129 gates' clock pins. In the partition the padding costs as much as the taps, and at
the top it costs more than the root and the spine.

Clock gates and the flops behind them
-------------------------------------

Close-11, 24a24e3. The enable duty is the gated clock's toggle rate over 1.6e8 transitions/s, and it equals the
duty of the gate's ``GATE`` pin to within 0.0001 at every gate. A gate class is the gate's instance name with
its indices removed. The flop power is each flop's whole power, since instances.tsv does not give the clock pin's
part on its own.

===============================================  =====  ======  =====  ==========  ============
Gate class or clock                              Gates  Duty    Flops  Flops, mW   uW per flop
===============================================  =====  ======  =====  ==========  ============
``u_column[*].u_fifo.u_entry[*].u_clock_gate``   96     0.0033  3552   0.051       0.01
``u_column[*].u_receiver.u_clock_gate``          32     0.0099  1184   0.057       0.05
``u_packer.u_clock_gate``                        1      0.3177  55     0.073       1.33
partition, free-running on ``clk``                              648    2.335       3.60
``u_sram_*.u_gate_word*.u_gate`` (top)           8      0.3178  256    0.384       1.50
top, free-running on ``clk``                                    2751   10.420      3.79
top, ``reg_clk`` behind the clock mux                           84     0.037       0.44
===============================================  =====  ======  =====  ==========  ============

In the partition the gated flops are 88.1% of the flops and draw 7.2% of their power. At the top they are 8.3%
and draw 3.5%. The duties agree with the packet rate of the workload, 0.318 packets per cycle and group: 32
receivers at 0.0099 and 96 FIFO entries at 0.0033 each come to 0.317, and each SRAM's two capture gates run at
0.318, one word each.

Clock insertion by segment
--------------------------

Close-11's final netlists and SPEFs, flat over both levels, func, late arrival with the 1.05 derate in ns after
the edge at the ``clk`` port. The arrival at each cell's output is taken on the clock path to the chosen register.
The latest register of the die and, in each region, the register nearest the region's mean late arrival at ss
were chosen, and ff follows the same registers.

Along the trunk and the spine (early / late):

=================================  =================  =================
Point                              ss_100C_1v60       ff_n40C_1v95
=================================  =================  =================
``clock_root`` (trunk)             0.414 / 0.458      0.161 / 0.178
``clock_spine_left_0``             0.965 / 1.067      0.370 / 0.409
``clock_spine_left_1``             1.574 / 1.740      0.594 / 0.656
``clock_spine_left_2``             2.238 / 2.474      0.841 / 0.930
``clock_spine_left_3``             2.850 / 3.150      1.052 / 1.163
``clock_spine_left_4``             3.411 / 3.770      1.258 / 1.390
``clock_spine_right_0``            1.008 / 1.115      0.394 / 0.436
``clock_spine_right_1``            1.651 / 1.824      0.623 / 0.688
``clock_spine_right_2``            2.268 / 2.507      0.841 / 0.929
``clock_spine_right_3``            2.839 / 3.138      1.041 / 1.150
``clock_spine_right_4``            3.400 / 3.758      1.249 / 1.381
``u_colgroup_0/clk``               3.475 / 3.841      1.291 / 1.427
``u_colgroup_1/clk`` (8 pads)      3.508 / 3.877      1.269 / 1.403
``u_colgroup_2/clk`` (8 pads)      3.593 / 3.971      1.298 / 1.435
``u_colgroup_3/clk``               3.464 / 3.829      1.283 / 1.418
=================================  =================  =================

From the port to each chosen register, late arrival at ss summed by segment (the last column is ff's total):

============================  ====  ======  ========  =========  =========  ==========  =====  ========  ========
Register                      Pads  Trunk,  Top pads  Partition  Partition  Tap, gate,  Tree   Total ss  Total ff
                                    spine   and pin   pin and    pads       leaf
                                            buffer    spine
============================  ====  ======  ========  =========  =========  ==========  =====  ========  ========
latest, ``u_sram_1`` capture  22    0.458   4.905                           0.945       1.414  7.722     2.764
partition 0, behind a gate    0     3.771             1.474                 1.189       0.611  7.044     2.582
partition 0, ungated          5     3.771             1.474      1.253      0.228       0.321  7.047     2.572
partition 1, behind a gate    8     1.740   2.137     1.246                 1.189       0.611  6.922     2.524
partition 1, ungated          13    1.740   2.137     1.246      1.253      0.228       0.321  6.926     2.515
partition 2, behind a gate    8     1.825   2.147     1.245                 1.189       0.611  7.016     2.555
partition 2, ungated          13    1.825   2.147     1.245      1.253      0.228       0.321  7.019     2.546
partition 3, behind a gate    0     3.758             1.478                 1.189       0.611  7.036     2.574
partition 3, ungated          5     3.758             1.478      1.253      0.228       0.321  7.039     2.564
top, ``clock_tap_0``          24    0.458   5.278                           0.242       1.667  7.644     2.736
top, ``clock_tap_1``          20    1.825   4.483                           0.226       0.879  7.412     2.650
top, ``clock_tap_2``          17    1.825   3.932                           0.247       1.193  7.197     2.594
top, ``clock_tap_m1``         20    1.740   4.588                           0.222       0.777  7.326     2.634
top, ``clock_tap_m2``         17    1.740   3.842                           0.263       1.383  7.227     2.599
top, ``clock_tap_m3``         19    2.474   4.656                           0.242       0.243  7.614     2.722
top, SRAM 0 capture           12    2.474   3.220                           0.884       0.790  7.368     2.667
top, SRAM 1 capture           22    0.458   4.905                           0.945       1.398  7.706     2.756
top, SRAM 2 capture           22    0.458   4.905                           0.933       1.186  7.481     2.670
top, SRAM 3 capture           12    2.507   3.080                           0.862       0.770  7.219     2.611
============================  ====  ======  ========  =========  =========  ==========  =====  ========  ========

The SRAM 0 and SRAM 3 rows hold their branch buffer with the pads. The latest register at ss is
``u_sram_1.capture_word1[2]``, behind ``clock_tap_gated_0``'s 22 pads, a capture gate and its leaf. At ff it is
``u_sram_1.select_sampled`` on ``clock_tap_0``, at 2.770 ns behind 24 pads.

The top's own registers hang behind 12 to 24 padding buffers in series, which give 2.8 to 5.3 ns of their 7.20 to
7.72 ns at ss, where the partitions' registers arrive at 6.92 to 7.05 ns. The clock stage pads each tap until its
registers arrive with the far partitions' registers, and the global route pads the top's taps again for the
column inputs' hold at ff (Balance at the column bus, in the plan).

Cross-checks by hand
--------------------

- ``clock_root``'s switching power: its net's total in sign-off's typical SPEF is 0.1196 pF, with four
  ``clkbuf_16`` inputs of 7.4 fF and four diodes of 0.9 fF, 0.1527 pF in all. At 1.8 V and 1.6e8 transitions/s,
  0.5 C V^2 f gives 39.6 uW, against 40.1 uW in instances.tsv.
- The partition's clock network and padding, summed with awk over clocks.log and instances.tsv: 990 cells and
  4.0540 mW, 116 pads and 0.8181 mW.
- ``u_column[7].u_fifo.u_entry[1]``'s gate: ``GCLK`` toggles 524,002 times a second, 0.003275 of 1.6e8, and
  ``GATE`` is high 0.003275 of the time.
- The top's macro power: 4 x 4.454 mW of SRAM Liberty power, 4 x 5 mW and 4 x 7.122 mW make 66.307 mW, the
  report's macro_power_mw.
- The partitions' ``clk`` pins arrive as the compact-15 arrivals in the run record "Compact top and release 2.0"
  give them (3.464 to 3.593 early and 3.829 to 3.971 late at ss, 1.269 to 1.298 and 1.403 to 1.435 at ff).

What was not measured
---------------------

- The power of partitions 1 to 3. Sign-off counts each copy at partition 0's 7.122 mW, so the die's partition
  figures are partition 0's four times.
- SRAM power, which rests on the typical-only Liberty and the plan's 5 mW per SRAM and is an estimate.
- A flop's clock pin power apart from the rest of its power, which instances.tsv does not give.
- Glitch power, since the activity comes from a run without cell delays, and power in the bist, shift and
  capture modes.
- The insertion to the SRAMs' ``clk0`` and ``clk1`` pins and to the ``reg_clk`` side, and any insertion at the
  typical corner.
- The unit of a numbered cell is inferred from its loads. 14 antenna loads of the top have none and count with no
  unit.
