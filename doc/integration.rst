Integration notes for driffield-eoc
===================================

The periphery is handed over as one hard block, ``eoc_top``, that sits under the pixel matrix and abuts it along
its top edge.
Inside it the four column-group partitions are hard blocks of their own, placed by the top's floorplan, so the
chip sees only ``eoc_top``.
This page says what the chip needs to know to place, connect, time and test it.
The ports and registers are specified in Interface of driffield-eoc, and the plan gives the reasons behind the
numbers here.


Views
-----

``make handoff`` builds every view from the committed files into ``build/handoff/``.

==================================  =======================================================================
View                                Content
==================================  =======================================================================
``eoc_top.gds``                     the top with the partitions, the SRAMs and the kit's cells merged
``eoc_top.lef``                     abstract of the top, pins on met2 (top edge) and on the bottom edge
``eoc_top_<corner>.lib``            timing view for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``eoc_top.v``                       final netlist of the top, the partitions as instances of ``eoc_colgroup``
``eoc_colgroup.v``                  final netlist of the partition, the same for all four copies
``eoc_top_<corner>.spef``           extracted parasitics of the top, at the slow and fast corners
``eoc_colgroup_<corner>.spef``      extracted parasitics of the partition, to be read on each instance
``eoc_top.sdc``                     the constraints of every mode, selected by ``SIGNOFF_MODE``
==================================  =======================================================================

Flat timing of the chip reads both netlists and puts the partition's SPEF on ``u_colgroup_0`` to
``u_colgroup_3`` (``read_spef -path``). The timing views of the top include the partitions through their own
views, which leave out nothing at the ports but do not show the paths inside.


Placement and pins
------------------

The block is 14,080 um wide, the width of the matrix's 256 pixels of 55 um, and 650.08 um tall.
It is placed in R0 with its top edge against the matrix.
Double column ``c`` has its 39 pins (``col_valid[c]``, ``col_ready[c]``, ``col_data[37c+36:37c]``) on met2 on the
top edge, inside the 110 um slot that starts at x = 110 c, in column order.
All other pins (links, register port, clocks, resets, scan and test mode) are on the bottom edge within 200 um of
its centre at x = 7,040 um.

The block uses met1 to met5. Its power grid is on met4 (vertical) and met5 (horizontal). The supply is meant to
enter at the bottom edge only, with one feed point per rail every 440 um on the met5 straps (x = 220 + 440 i um),
and the block's IR budget of 3% per rail assumes exactly that.


Clocks and resets
-----------------

``clk`` is the 80 MHz core clock and ``reg_clk`` the 10 MHz register port clock, asynchronous to it. Both enter at
the bottom edge.
In scan shift, ``clk`` runs at 20 MHz and the register port's side runs on it through a clock mux.
``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released inside the block through reset
synchronizers. Their minimum lengths are 4 ``clk`` cycles and 3 ``reg_clk`` cycles.

The column bus is timed against the mean clock arrival at the top's own registers, which the clock spine balances
with the partitions' registers (Clocks and modes in the plan), with 5.0 ns of input delay and
5.0 ns of output delay on ``col_ready`` (0 ns minimum on both).
The matrix must launch and capture the column bus on a clock that is balanced against that arrival, so it needs
the block's clock latency.
The table gives it from the block's ``clk`` pin, in ns, early and late with the 5% derates, on the routed block
(run clock-7 in the run records).

======================================  ===================  ===================
Point                                   ss_100C_1v60         ff_n40C_1v95
======================================  ===================  ===================
``u_colgroup_0`` ``clk`` pin            3.25 to 3.59         1.17 to 1.29
``u_colgroup_1`` ``clk`` pin            3.53 to 3.90         1.25 to 1.39
``u_colgroup_2`` ``clk`` pin            3.54 to 3.91         1.26 to 1.39
``u_colgroup_3`` ``clk`` pin            3.20 to 3.54         1.15 to 1.27
a partition's registers, from its pin   2.67 to 3.09         0.99 to 1.13
the partitions' registers               5.86 to 7.19         2.12 to 2.58
the top's own registers                 6.24 to 7.30         2.22 to 2.62
======================================  ===================  ===================

The partitions' own figure is the minimum and maximum clock tree path of their timing views.
A matrix clock that reaches the column bus registers at the block's mean arrival, about 6.6 ns after the edge at
the block's ``clk`` pin at the slow corner and 2.4 ns at the fast one, sees the 5 ns budgets as written.
An earlier matrix clock takes the difference from the input budget and gives it to ``col_ready``.
The links are timed with 5.6 ns of output delay, and the register port at half of its period.


Test
----

Scan has sixteen chains from ``scan_in[k]`` to ``scan_out[k]``, shifted on ``clk`` with ``test_mode`` and
``scan_en`` high. Each chain runs through a segment of the top's flops and then one chain of one partition.
The chain lists are written by the flow with the netlist.

BIST is started through the register port: with ``CONTROL.enable`` at 0 and ``STATUS.idle`` at 1, a write of 1 to
``BIST.start`` runs March C- on all four SRAMs, and ``STATUS`` gives busy, done, pass and one fail bit per macro.
It takes at most 5,248 cycles, measured from the register port in the bench's ``bist`` run.


Partition budgets
-----------------

The partition is timed on its own with the budgets of the plan, Partition budgets.
Its timing views are written one corner at a time from an SDC without a driving cell, and the top is timed with
them.
