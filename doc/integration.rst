Integration notes for driffield-eoc
===================================

The periphery is handed over as one hard block, ``eoc_top``, that sits under the pixel matrix and abuts it along
its top edge.
Inside it the four column-group partitions are hard blocks of their own, placed by the top's floorplan, so the
chip sees only ``eoc_top``.
The ports and registers are specified in Interface of driffield-eoc, and the plan gives the reasons behind the
numbers here.


Views
-----

``make handoff`` builds the views of both levels from the committed files into ``build/handoff/``, together with
``MANIFEST.txt``, which gives the commit, whether the tree had uncommitted changes, and the SHA-256 of every file.
The partition's GDS and timing views are the ones that the top was built and timed with.
The views of release 2.0.1 come from release 2.0's compact top with ECO 2 on it, and the partition's views are
those of release 1.0, unchanged. They were written by run handoff-6 at commit 175bd09 with a clean tree, in the
fresh checkout of the closing run close-17, from that run's layout; their checksums are in that run's
``MANIFEST.txt`` (``eoc_top.gds`` 1fc4bdea..., ``eoc_top.lef`` fe3d99a1..., ``eoc_top.v`` ee68e587...).
For integration, release 2.0.1 differs from 2.0 only at the register port's reset and in two nets:

- Either reset now clears every register of the port's reg_clk side, the request level included, so an access
  whose ``reg_req`` is still high when both resets have ended is performed once (Interface of driffield-eoc,
  Resets). A master that holds ``reg_req`` through ``rst_n`` no longer sees a BIST start refused that it gave once.
- The top's netlist, SPEF and timing views at each corner, and its GDS, are new, with the three moved pins and
  the two nets routed again. The LEF abstract, the plain SDCs, the scan chain list and the clock latency files are
  the same files as release 2.0's, and every cell keeps its name and place, so the pin, supply and routing-room
  tables below hold for both (checksums of handoff-6 against release 2.0's views written again from the same
  build, run handoff-2.0-2).

``make handoff HANDOFF_TOP_BUILD=build/compact`` writes release 2.0's views instead. Release 2.0's views were
written by run handoff-5 at commit 24a24e3 with a clean tree, in the fresh checkout of the closing run close-11, from
that run's layout (598.40 um, floorplan spine; the same final DEF as run compact-15); their checksums are in that
run's ``MANIFEST.txt`` (``eoc_top.gds`` 2525dffe..., ``eoc_top.lef`` fe3d99a1...). The top's plain SDCs of that run
are byte for byte the constraints that the flat checks of close-11 timed. The earlier views of runs handoff-3
(compact-7) and handoff-4 (compact-13) are superseded.
``make handoff HANDOFF_TOP_BUILD=build/eco1 HANDOFF_CHAINS=build/top/scan_chains.txt
HANDOFF_CAPTURE_SDC=eco/eco1/capture.sdc`` writes release 1.1's top instead (run handoff-2, commit 0ebc60b), and
``HANDOFF_TOP_BUILD=build/top`` with the same chain list writes release 1.0's (run handoff-1, commit 6a01410).

``make handoff-r21`` writes release 2.1's views of both levels into ``build/handoff_r21/`` in the same way, with
the partition of release 2.1. Run handoff-r21-2 wrote them at commit 8daef7b with a clean tree, in the fresh
checkout of run close-16, from that run's layouts, whose final DEFs equal those of r21-colgroup-4 and r21-top-13;
their checksums are in that run's ``MANIFEST.txt`` (``eoc_top.gds`` f0380ee0..., ``eoc_top.lef`` 9db4b450...,
``eoc_colgroup.gds`` 8d4c370e...). The views of run handoff-r21-1 (r21-top-10) are superseded. Release 2.1 keeps
release 2.0's outlines, pins, grid feed points and function. For integration it differs from release 2.0 in the
clock alone, and in what a new layout changes with it:

- The block's clock latency is about 1.9 ns shorter at ss and 0.6 ns at ff (Clocks and resets below), so a
  matrix that launches and captures the column bus against the block's clock must be balanced again.
- The LEF abstract, Liberty views, netlist, SPEF and GDS are new at both levels, with new cell names for every
  clock and repair buffer. The partitions stand where release 2.0's stand.
- The top's placement is release 2.0's, with the clock stages and every later stage run again, so the routing
  room left for a metal ECO differs in detail from release 2.0's.

For integration, release 2.0 differs from 1.1 in its layout and in one timing mode, and a chip team must redo
whatever it placed or timed against release 1.1's block:

- The block is 598.40 um tall instead of 650.08 um, and its width is unchanged. The column bus pins stay at the
  same x positions and move down with the top edge; the bottom-edge pins keep their places.
- The partitions stand 51.68 um lower, with their lower left corners at (10 + 3,520 g, 486.88) um.
- The feed points stay at x = 220 + 440 i on the bottom edge, but the lowest full-width met5 straps that carry
  them are now at y = 23.66 um (VDD) and 27.06 um (VSS), and the drop figures below are the new layout's.
- The SRAMs stand apart, SRAM 0 and SRAM 3 in bays beside the inner partitions' pins, so the block's obstructions
  and its GDS differ everywhere below the partitions. The LEF abstract, Liberty views, netlist and SPEF are new,
  with new cell names for every repair buffer.
- The capture SDC times ``scan_en`` as an input with the shift budget (no case analysis on it), so its change
  between the last shift edge and the first capture edge is checked, and the clock latencies at the partitions'
  pins are the new layout's.

Release 1.1 differed from 1.0 only in test mode and at the SRAMs:

- In test mode the SRAMs are idle, so a scan test neither writes nor reads them, and their read data never reaches
  a chain (Test mode below).
- A capture cycle has a timing mode, ``capture``, with its own SDC, and the test procedure below says how it fits
  between shifts.
- The top's netlist, layout, parasitics and timing views carry 31 more cells. Pins, outline, placement of the
  release's cells and the clock tree are unchanged, so the floorplan, pin and supply tables below hold for both
  releases.

===================================  ============  ============  ===================================================
File                                 Level         Corner, mode  Content
===================================  ============  ============  ===================================================
``eoc_top.gds``                      top                         layout with the partitions, the SRAMs and the
                                                                 kit's cells merged
``eoc_top.lef``                      top                         abstract, signal pins on met2, grid on met4 and met5
``eoc_top.v``                        top                         final netlist, the partitions as instances of
                                                                 ``eoc_colgroup``
``eoc_top_ss_100C_1v60.lib``         top           ss            timing view, func mode
``eoc_top_tt_025C_1v80.lib``         top           tt            timing view, func mode
``eoc_top_ff_n40C_1v95.lib``         top           ff            timing view, func mode
``eoc_top_ss_100C_1v60.spef``        top           ss            parasitics of the top's nets, max RC rules
``eoc_top_tt_025C_1v80.spef``        top           tt            parasitics of the top's nets, nominal RC rules
``eoc_top_ff_n40C_1v95.spef``        top           ff            parasitics of the top's nets, min RC rules
``eoc_top_func.sdc``                 top           func          constraints, traffic at 80 MHz
``eoc_top_bist.sdc``                 top           bist          constraints, BIST at 80 MHz
``eoc_top_shift.sdc``                top           shift         constraints, scan shift at 20 MHz
``eoc_top_capture.sdc``              top           capture       constraints, scan capture at 20 MHz
``eoc_top_scan_chains.txt``          top                         the 16 chains in shift order, partition flops as
                                                                 ``INSTANCE/FLOP``
``eoc_top_clock_latency_<c>.txt``    top           ss, ff        clock latency at each partition's ``clk`` pin,
                                                                 flat over both levels (Clocks and resets)
``eoc_colgroup.gds``                 partition                   layout of the partition
``eoc_colgroup.lef``                 partition                   abstract, signal pins on met2, power pins on met4
``eoc_colgroup.v``                   partition                   final netlist, the same for all four copies
``eoc_colgroup_ss_100C_1v60.lib``    partition     ss            timing view, func mode
``eoc_colgroup_tt_025C_1v80.lib``    partition     tt            timing view, func mode
``eoc_colgroup_ff_n40C_1v95.lib``    partition     ff            timing view, func mode
``eoc_colgroup_ss_100C_1v60.spef``   partition     ss            parasitics, max RC rules, for each instance
``eoc_colgroup_tt_025C_1v80.spef``   partition     tt            parasitics, nominal RC rules, for each instance
``eoc_colgroup_ff_n40C_1v95.spef``   partition     ff            parasitics, min RC rules, for each instance
``eoc_colgroup_func.sdc``            partition     func          constraints with the partition budgets
``eoc_colgroup_bist.sdc``            partition     bist          the func constraints, since BIST does not reach
                                                                 into the partition
``eoc_colgroup_shift.sdc``           partition     shift         constraints, scan shift at 20 MHz
``eoc_colgroup_scan_chains.txt``     partition                   the four chains in shift order
===================================  ============  ============  ===================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the kit's max, nominal and min RC rules.
Each SPEF is extracted from the final database, and each timing view is written on the SPEF of its corner in a
session that loads only that corner, because with several corners loaded the fast view gets the slow
clock-to-output.
The SRAM has a typical view only, which stands in at every corner, so every arc of the top's
timing views that passes an SRAM is an estimate.

Flat timing of the chip reads both netlists and puts the partition's SPEF on ``u_colgroup_0`` to
``u_colgroup_3`` (``read_spef -path``). The timing views of the top include the partitions through their own
views, which leave out nothing at the ports but do not show the paths inside.

The constraints of each level are kept as one file for all modes in ``constraints/``, where every exception has its
reason.
The port budgets there count from the mean clock arrival of the level's registers, which the source finds on the
built clock tree with a procedure of the sign-off command.
The hand-off SDCs are plain files instead, one per mode, written from the final layout.
Each names the register that sits nearest the mean arrival at ss and ff as ``-reference_pin`` of its port delays,
and names the clocks as propagated.
They read in OpenSTA without further files, and on the final layout they give the same slack as the sources
do in the same session.
Their exceptions name cells of the final netlists, so they belong with ``eoc_top.v`` and ``eoc_colgroup.v``.


Placement and pins
------------------

The block is 14,080 um wide, the width of the matrix's 256 pixels of 55 um, and 598.40 um tall.
It is placed in R0 with its top edge against the matrix.
Every signal pin is a met2 shape 0.14 um wide and 0.49 um deep at the die edge.
The positions below are pin centres in the block's coordinates, on the layouts of runs compact-7, compact-12
and compact-15, whose pin placement is the same; the column pins lie on the top edge at y = 598.40 um.

.. csv-table::
   :header: "Pins, in order from left to right", Edge, x (um), Pitch (um)
   :widths: 50, 10, 28, 12

   "``col_valid[c]``, ``col_data[37c]`` to ``col_data[37c+36]``, ``col_ready[c]``, for c = 0 to 127", top, "within 110 c + 10.7 and 110 c + 99.1", "2.30 (1.84 to 2.76)"
   "``scan_in[7:0]``, ``scan_out[7:0]``", bottom, "6,863.43 to 6,891.03", 1.84
   "``link_symbol[39:0]`` (links 0 to 3)", bottom, "6,892.87 to 6,964.63", 1.84
   "``scan_en``, ``test_mode``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``", bottom, "6,966.47 to 6,979.35", 1.84
   "``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``reg_ack``", bottom, "6,981.19 to 7,113.67", 1.84
   "``link_symbol[79:40]`` (links 4 to 7)", bottom, "7,115.51 to 7,187.27", 1.84
   "``scan_in[15:8]``, ``scan_out[15:8]``", bottom, "7,189.11 to 7,216.71", 1.84

Buses run from bit 0 on the left.
Double column ``c`` keeps its 39 pins inside its own 110 um slot, which starts at x = 110 c, in the matrix's
column order.
Each of them sits straight above the partition pin that it feeds, snapped to the top's met2 tracks, so the pitch
is 2.30 um inside a partition and varies from 1.84 to 2.76 um at the top's edge.
Double column 5, for example, has ``col_valid[5]`` at x = 561.43 um, ``col_data[185]`` at 563.27 um,
``col_data[221]`` at 646.53 um and ``col_ready[5]`` at 648.83 um.

The partition ``u_colgroup_g`` is placed in R0 with its lower left corner at (10 + 3,520 g, 478.72) um, so the
four strips of 3,500 x 103.36 um keep 20 um channels and their top edges lie 8.16 um under the block's top edge.
Its own pins, in its own coordinates:

.. csv-table::
   :header: "Pins, in order from left to right", Edge, x (um), Pitch (um)
   :widths: 50, 10, 28, 12

   "``col_valid[l]``, ``col_data[37l]`` to ``col_data[37l+36]``, ``col_ready[l]``, for local column l = 0 to 31", top, "within 110 l + 1.0 and 110 l + 89.0", 2.30
   "``scan_in[3:0]``, ``scan_en``, ``test_mode``, ``cfg_enable``, ``cfg_group``, ``cfg_write``, ``cfg_byte``, ``cfg_data``, ``rst_n``, ``clk``, ``pkt_ready``, ``pkt_valid``, ``pkt_idle``, ``pkt_data``, ``scan_out[3:0]``", bottom, "1,692.57 to 1,807.11", 1.38
   "``VDD`` straps on met4, 1.6 um wide, full height", , "94.2 + 220 i, i = 0 to 15", 220
   "``VSS`` straps on met4, 1.6 um wide, full height", , "104.2 + 220 i, i = 0 to 15", 220

The partition routes on met1 to met4, and the top on met1 to met5.

Routing room for a metal ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's wires run in three bands: the lower band under the SRAMs (y = 2.72 to 25.86 um), the SRAMs' own height
(25.86 to 442.40 um), where only met5 crosses a macro, and the upper band between the SRAMs and the partitions
(442.40 to 486.88 um). The table counts, on the final route of run compact-15, the horizontal wires that cross a
vertical cut against the free tracks of the layer there (``flow/compact/track_use.tcl``); met2 and met4 run
upright and cross no such cut.

=====================  ==================  ==================  ==================
Cut (x in um)          lower band          over the SRAM       upper band
=====================  ==================  ==================  ==================
SRAM 0 (4780.9)        met1 10/51,         met5 5/100          met1 50/100,
                       met3 13/34                              met3 34/65
bay 1 (5579.7)         met1 33/51,         met1 47/919,        met1 58/98,
                       met3 19/34          met3 36/613         met3 38/65
SRAM 1 (6378.4)        met1 38/51,         met5 27/100         met1 64/100,
                       met3 26/34,                             met3 39/65
                       met5 3/4
central block (7040)   met1 22/51,         met1 296/919,       met1 30/98,
                       met3 18/34          met3 201/613        met3 24/65
SRAM 2 (7701.6)        met1 35/51,         met5 43/100         met1 77/100,
                       met3 20/34                              met3 40/65
bay 2 (8500.3)         met1 32/51,         met1 56/919,        met1 51/98,
                       met3 18/34          met3 51/613         met3 54/65
SRAM 3 (9299.0)        met1 6/51,          met5 7/100          met1 58/100,
                       met3 13/34                              met3 35/65
=====================  ==================  ==================  ==================

A metal ECO has the most room in the bays and beside the outer SRAMs, and over the SRAMs on met5 (57 of the 100
free tracks over SRAM 2, the fullest). The narrowest places are the lower band under SRAM 1 (8 free met3 tracks
and 1 on met5) and the upper band at bay 2 (11 free met3 tracks), and the global route's last full edges lay at the
inner SRAMs' lower corners on every compact layout. A change that adds wires along the lower band between the
central block and the bays is the one most likely to need a new route there.


Power
-----

The grid of the top is on met4 (vertical) and met5 (horizontal), with a pair of met5 straps 1.6 um wide every
54.4 um across the SRAMs and the partitions, where they join the partitions' met4 power pins.
The supply must enter at the bottom edge only, on the lowest met5 strap of each rail, at the points below.
The drop figures assume exactly these points.

======  ======  ====================  ======================  ======
Rail    Layer   Strap centre y (um)   Feed points x (um)      Points
======  ======  ====================  ======================  ======
VDD     met5    23.66                 220 + 440 i, i = 0..31  32
VSS     met5    27.06                 220 + 440 i, i = 0..31  32
======  ======  ====================  ======================  ======

The limit of 3% per rail is shared between the levels, because their drops add.
The partition's share runs from its met4 power pins to its cells, and the top's from the feed points to its cells,
the SRAM pins and the partitions' power pins.
Each figure is the static drop that the sign-off run named reports for the level.

==============  ======  ==========================  ==========================  ==============
Level           Share   VDD                         VSS                         Run
==============  ======  ==========================  ==========================  ==============
eoc_colgroup    1%      0.060% (1.08 mV)            0.058% (1.05 mV)            cg-signoff-5
eoc_top         2%      1.39% (25.1 mV), estimate   1.89% (34.0 mV), estimate   top-signoff-7
sum             3%      1.45%                       1.95%
==============  ======  ==========================  ==========================  ==============

The top's worst point on both rails is at the power pins of partition 0, the furthest from the feed points.
Its figures are estimates, because each SRAM is counted at 5 mW from its typical-only model.


Power by mode
-------------

Sign-off measures power and drop on the workload alone. The table gives the power of the periphery in each mode
and the static drop at that power, at the typical corner (tt_025C_1v80, 1.80 V) on release 2.0's final layouts
(commit 24a24e3, run mode-power-1).
Top cells are the top's own cells, partitions the four ``u_colgroup_g`` with all of their cells, and SRAMs the
four macros with the 5 mW per macro that sign-off adds. The drop at the top runs from the feed points in Power
above, and the drop in the partition from its met4 power pins.

.. csv-table::
   :header: "Mode, window", clk, "Top cells (mW)", "Partitions (mW)", "SRAMs (mW)", "Total (mW)", "Top VDD", "Top VSS", "Partition VDD", "Partition VSS", Run
   :widths: 22, 7, 8, 8, 8, 8, 9, 9, 8, 8, 9

   "workload, whole run (72.5 us)", 80 MHz, 30.02, 28.52, 37.78, 96.31, "1.43% (25.7 mV)", "1.86% (33.4 mV)", 0.060%, 0.058%, mode-power-1
   "workload, saturated (4,000 cycles)", 80 MHz, 31.27, 29.25, 37.77, 98.29, "1.47% (26.4 mV)", "1.90% (34.3 mV)", 0.060%, 0.059%, mode-power-1
   "BIST, engine busy (5,124 cycles)", 80 MHz, 20.16, 24.75, 37.75, 82.66, "1.24% (22.3 mV)", "1.61% (29.0 mV)", 0.059%, 0.057%, mode-power-1
   "shift, random data (1,600 cycles)", 20 MHz, 15.34, 54.17, 24.49, 94.00, "2.64% (47.6 mV)", "3.36% (60.5 mV)", 0.031%, 0.029%, mode-power-1
   "workload, whole run, sign-off", 80 MHz, 30.47, 28.49, 37.82, 96.78, "1.43% (25.7 mV)", "1.86% (33.4 mV)", 0.060%, 0.058%, close-11
   "release 2.1: workload, whole run", 80 MHz, 28.29, 23.73, 37.79, 89.81, "1.20% (21.7 mV)", "1.57% (28.2 mV)", 0.076%, 0.071%, mode-power-3
   "release 2.1: workload, saturated", 80 MHz, 29.50, 24.43, 37.79, 91.72, "1.24% (22.3 mV)", "1.61% (29.0 mV)", 0.076%, 0.071%, mode-power-3
   "release 2.1: BIST, engine busy", 80 MHz, 18.91, 20.17, 37.75, 76.82, "1.02% (18.4 mV)", "1.33% (23.9 mV)", 0.073%, 0.070%, mode-power-3
   "release 2.1: shift, random data", 20 MHz, 14.72, 46.78, 24.49, 85.99, "2.30% (41.4 mV)", "2.91% (52.4 mV)", 0.028%, 0.036%, mode-power-3

The shares are 2% at the top and 1% in the partition. The workload and BIST stay within both. In scan shift at
20 MHz with random data the top drops 3.36% on VSS and 2.64% on VDD, over its share, and with the partition's
0.03% the sum on VSS is 3.39%, over the 3% per rail. Shift draws a little less in total than the workload, but
every clock gate is open and every flop takes new data on each edge, so the partitions draw 54.2 mW, 1.9 times
their workload power. Their current enters the grid at their power pins, which lie furthest from the feed points,
and the worst point on both rails is at the pins of ``u_colgroup_0``, as in sign-off.

The power is almost all dynamic (0.07 mW of leakage) and the static solution is linear in it, so the drop of
random-data shift falls in proportion to the shift clock. At the top it is 3.33% on VSS per 20 MHz, plus 0.03%
from the SRAMs' fixed 5 mW each, which keeps it within the 2% share up to a shift clock of 11.8 MHz. A tester
that shifts patterns with random fill at 20 MHz therefore takes the block past its drop budget.

BIST draws 82.7 mW. The partitions are idle during BIST and still draw 6.19 mW each, against 7.13 mW in the
workload, because their clock spines and leaf trees run at 80 MHz whatever the traffic.

Release 2.1's layouts (runs r21-colgroup-4 and r21-top-13, measured the same way by ``make compact-mode-power-r21``,
run mode-power-3) draw less in every mode, since the clock at both levels draws less and the top's logic was
sized down for power. Run mode-power-2 had measured release 2.1's earlier top r21-top-10 the same way (workload
90.46 mW, BIST 76.94 mW, shift 86.48 mW). Shift still drops the top
2.91% on VSS, over its 2% share but within the 3% per rail with the partition's 0.04% (2.95%); at the same
proportion, with the SRAMs' fixed 0.03% as in release 2.0, it stays within the share up to a shift clock of about
13.7 MHz. The partitions draw 5.04 mW each in
BIST, against 5.93 mW in the workload.

How the figures are made
~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-mode-power`` simulates the final netlists of both levels with the kit's cell models, the four
partitions as netlists: the testbench's ``workload`` and ``bist`` runs, and a bench that shifts random data into
all sixteen chains at 50 ns with ``test_mode`` and ``scan_en`` high (``tests/power/shift/top_shift_power_tb.sv``).
OpenROAD reads each run's VCD (``read_vcd``) into both netlists, with parasitics that it extracts from the final
layouts with the kit's nominal RC rules, and reports the power of every instance (``report_power``). Every pin
takes its activity from the run. The drop is then solved with ``analyze_power_grid`` on each level's final layout
at that instance power. At the top the supply enters at the 32 feed points per rail of Power above, and each
partition is one load at its power pins. In the partition the supply enters over its met4 power pins, and the
cells are those of the copy that draws most in the run.

Each figure is taken over one window of its run:

==========================  ==============================================================================
Window                      Stretch of the run
==========================  ==============================================================================
workload, whole run         the whole run (72,518.75 ns), which is the window that sign-off takes
workload, saturated         the testbench's measuring window, 4,000 cycles with all four groups busy at
                            63.92 payload bits per cycle
BIST, engine busy           the first March C- run on all four SRAMs, while the engine's busy flag is set
shift, random data          the last 1,600 of 3,200 shift cycles, once every flop of the 1,553-flop chains
                            holds random data (the bench fails if a chain output is still unknown then)
==========================  ==============================================================================

The SRAM's view is typical-only and gives the macro an internal energy on each clock edge and nothing else, so
its power follows the clock and not the accesses: 4.44 mW per macro at 80 MHz and 1.12 mW at 20 MHz. The SRAM
column adds the 5 mW per macro at full rate that sign-off adds (Plan of driffield-eoc, Layers and power), in
shift as well, where the macros are idle. Without it the shift drop at the top is 3.33% instead of 3.36% on
VSS. Every SRAM figure, every total and every drop above is therefore an estimate.

Two steps differ from a plain reading of the runs. The SRAM model drives its read data unknown between reads,
and the windows keep the last known value of a net that goes unknown, so the read data changes once a read. The
kit's SRAM view times the read data from the falling clock edge, behind which OpenROAD gives no pin the run's
activity, so the power sessions read a copy of the view with those two arcs made combinational, and define no
clock once the VCD is read.

Our workload figure is 96.31 mW against sign-off's 96.78 mW, 0.5% lower, and the drops agree within 0.02 mV. The
partitions agree within 0.1%, although sign-off counts four copies of ``u_colgroup_0``'s own run and we count
each copy with its own activity. The top's own cells read 0.45 mW lower. About 0.15 mW of that is the wire of
nets that the top drives into a partition, mostly the clock spine segments to partitions 0 and 3, which OpenROAD
leaves out of the power when the loads of a net lie in a partition's own parasitics. The flat timing checks run
in the router's timer, which reads those wires. The rest is on the SRAM read data, where sign-off's two-state
simulation gives each unknown a value of its own and so counts more changes than the data makes. With sign-off's
own instance power the same drop analysis gives sign-off's figures (1.43% and 1.86% at the top, 0.060% and
0.058% in the partition).


Clocks and resets
-----------------

``clk`` is the 80 MHz core clock and ``reg_clk`` the 10 MHz register port clock, asynchronous to it. Both enter at
the bottom edge.
In scan shift, ``clk`` runs at 20 MHz and the register port's side runs on it through a clock mux.
``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released inside the block through reset
synchronizers. Their minimum lengths are 4 ``clk`` cycles and 3 ``reg_clk`` cycles.
From release 2.0.1 ``rst_n`` also resets the register port's whole reg_clk side, which is released on the port
clock once both resets are high.

The column bus is timed against the mean clock arrival at the top's own registers, with 5.0 ns of input delay and
5.0 ns of output delay on ``col_ready`` (0 ns minimum on both). On the compact top that mean comes after the
partitions' receive registers at both corners, so that every column input meets hold without delay cells (Plan
of driffield-eoc, Balance at the column bus).
The matrix must launch and capture the column bus on a clock that is balanced against that arrival, so it needs
the block's clock latency.
The table gives it from the block's ``clk`` pin, in ns, early and late with the 5% derates, on the compact top
(run compact-15, ``make compact-clock-arrivals``, flat over both levels with extracted parasitics).
``make handoff`` writes the partitions' pin figures again into ``eoc_top_clock_latency_<corner>.txt``.

======================================  ===================  ===================
Point                                   ss_100C_1v60         ff_n40C_1v95
======================================  ===================  ===================
``u_colgroup_0`` ``clk`` pin            3.48 to 3.84         1.29 to 1.43
``u_colgroup_1`` ``clk`` pin            3.51 to 3.88         1.27 to 1.40
``u_colgroup_2`` ``clk`` pin            3.59 to 3.97         1.30 to 1.44
``u_colgroup_3`` ``clk`` pin            3.46 to 3.83         1.28 to 1.42
a partition's registers, from its pin   2.67 to 3.09         0.99 to 1.13
the partitions' registers               6.09 to 7.28         2.22 to 2.66
the top's own registers                 6.47 to 7.72         2.32 to 2.77
======================================  ===================  ===================

Release 2.1 changes these figures, since its clock distribution is new at both levels (Plan of driffield-eoc, Clock
of release 2.1). The same script gives on its layout (run r21-top-13, ``make compact-clock-arrivals-r21``), and
``make handoff-r21`` writes the pin figures into the same files (run handoff-r21-2):

======================================  ===================  ===================
Point, release 2.1                      ss_100C_1v60         ff_n40C_1v95
======================================  ===================  ===================
``u_colgroup_0`` ``clk`` pin            2.16 to 2.38         0.84 to 0.93
``u_colgroup_1`` ``clk`` pin            2.27 to 2.51         0.87 to 0.96
``u_colgroup_2`` ``clk`` pin            2.37 to 2.62         0.92 to 1.01
``u_colgroup_3`` ``clk`` pin            2.31 to 2.56         0.91 to 1.00
a partition's registers, from its pin   2.35 to 3.25         0.85 to 1.13
the partitions' registers               4.59 to 5.80         1.72 to 2.13
the top's own registers                 4.85 to 5.78         1.78 to 2.12
======================================  ===================  ===================

The column bus is still timed from the mean arrival at the top's own registers, 5.52 ns at ss and 2.06 ns at ff.
Release 2.1 balances the top's taps after routing on extracted parasitics, against each partition's ``clk`` pin and
the hold checks of its timing view's column inputs, rather than on the global route's estimate. The mean then no
longer comes after every receive register of the partitions (their late arrivals are 5.12 to 5.74 ns at ss and
1.90 to 2.11 ns at ff), but the column inputs meet hold at ff in sign-off without delay cells: none of the 9,728
column-bus nets of the final netlist carries a hold buffer or delay cell (run r21-top-13, own check
``compact-column-bus``). An earlier version of these notes said the same of run r21-top-10, wrongly: in that
layout and in r21-top-11 two inputs of partition 3, ``col_data[3828]`` and ``col_data[4083]``, had their input
buffers sized into delay cells by the global route's hold repair (run record Clock of release 2.1).

The partitions' own figure is the minimum and maximum clock tree path of their timing views.
A matrix clock that reaches the column bus registers at the block's mean arrival sees the 5 ns budgets as
written.
The hand-off SDCs pin that mean to the register nearest it at both corners, ``u_sram_2.capture_word0[0]`` on
compact-15. On compact-15 the top's register nearest the mean arrives 6.78 to 7.50 ns after the edge at the
block's ``clk`` pin at the slow corner and 2.43 to 2.68 ns at the fast one (flat, early to late, each corner's
own nearest register).
An earlier matrix clock takes the difference from the input budget and gives it to ``col_ready``.
The links are timed with 5.6 ns of output delay, and the register port at half of its period.



Partition budgets
-----------------

Each partition is timed alone against the budgets below, one row for each of its ports.
Each delay counts from the mean clock arrival at the partition's port registers, which sit next to their pins, so
the clock's insertion delay does not enter the split with the top.
Minimum delays are 0 ns on every port.
The partition knows func and shift only, and its func constraints also hold in the top's bist mode, because BIST
does not reach into the partition.
The split between partition and top is derived in Plan of driffield-eoc, section Partition budgets.

.. csv-table::
   :header: Port, Direction, func and bist, shift
   :widths: 40, 12, 24, 24

   ``clk``, in, 12.5 ns period, 50 ns period
   "``col_valid``, ``col_data``", in, 5.2 ns, 25.0 ns
   ``col_ready``, out, 5.2 ns, 25.0 ns
   "``pkt_valid``, ``pkt_data``, ``pkt_idle``", out, 8.0 ns, 25.0 ns
   ``pkt_ready``, in, 8.0 ns, 25.0 ns
   "``cfg_enable``, ``cfg_group``, ``cfg_write``, ``cfg_byte``, ``cfg_data``", in, 8.0 ns, 25.0 ns
   ``scan_in``, in, 6.25 ns, 25.0 ns
   "``scan_en``, ``test_mode``", in, held at 0, held at 1
   ``scan_out``, out, 6.25 ns, 25.0 ns
   ``rst_n``, in, "12.5 ns maximum delay without clock latency, no hold check", "12.5 ns maximum delay without clock latency, no hold check"

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output sees 10 fF, and the clock uncertainty is
0.4 ns for setup and 50 ps for hold, as at the top.
``cfg_group`` is tied at the top and only keeps the constraint for completeness.
The partition's hand-off SDCs carry these budgets. Its timing views were written from the same constraints
without the driving cells, which would otherwise be counted into every arc of the view.


Test
----

Test mode
~~~~~~~~~

Scan and BIST are controlled from the ports and the register port.
The table gives what the RTL does with ``test_mode`` and ``scan_en`` and how each mode's constraints hold them.

=================================  ======================  ======================  ==================================
Setting                            func                    bist                    shift and capture
=================================  ======================  ======================  ==================================
``test_mode``                      0                       0                       1
``scan_en``                        0                       0                       1 in shift, 0 in capture
``clk``                            12.5 ns                 12.5 ns                 50 ns
register port side                 on ``reg_clk``          on ``reg_clk``          on ``clk``, through the clock mux
                                                                                   in ``u_regport`` (``reg_clk`` is
                                                                                   ignored)
reset synchronizers                release on the second   release on the second   bypassed, so ``rst_n`` and
                                   edge of their clock     edge of their clock     ``reg_rst_n`` reach the registers
                                                                                   directly and must stay high
                                                                                   while shifting
clock gates (``sdlclkp``)          opened by their         opened by their         forced open by ``scan_en`` in
                                   enables                 enables                 shift
scan flops                         take D                  take D                  take SCD while ``scan_en`` is 1
``scan_in``                        held at 0               held at 0               shift data
SRAM chip selects                  buffer controllers      BIST engine             held high (release 1.1)
read-capture registers             load after each read    load after each read    hold (release 1.1)
=================================  ======================  ======================  ==================================

From release 1.1 the SRAMs are idle in test mode: both chip selects of every macro are held high and neither
read-capture register loads, so a scan test never writes or reads a macro and no unknown read data reaches a
chain. In release 1.0 nothing held them.
The BIST status is kept in scan flops in both releases, so a BIST result must be read out before a scan test, and
the block reset with ``rst_n`` and ``reg_rst_n`` after one, before traffic or a register access.

A scan test goes as follows: raise ``test_mode``, shift a pattern in with ``scan_en`` at 1 (1,553 cycles), give one
or more capture edges with ``scan_en`` at 0, shift out while the next pattern goes in, and after the last pattern
lower ``test_mode`` and apply both resets.
The constraints time shift with ``scan_en`` at 1 and capture (``eoc_top_capture.sdc``, release 1.1) with it at 0.
In capture the register port's side and the core run on the same clock, and their paths are timed with hold
checks, which func treats as crossings. The change of ``scan_en`` between shift and capture is timed in neither
mode (Design review, E5), so the tester should leave a full scan period after each change of ``scan_en``.

Scan chains
~~~~~~~~~~~

There are sixteen chains.
Chain ``k`` starts at ``scan_in[k]``, runs through a segment of the top's flops, enters partition ``k div 4``
at its ``scan_in[k mod 4]``, runs through that partition's chain ``k mod 4`` and leaves the partition at its
``scan_out[k mod 4]`` for ``scan_out[k]``.
The top's segments are stitched by location, so the low chains start over group 0 and the high ones over group 3.
Each partition chain covers about a quarter of the strip, left to right, with the arbiter, mux, packer and
configuration flops shared out so that the four are equal.
The flops of each chain, in shift order, are in ``eoc_top_scan_chains.txt`` and ``eoc_colgroup_scan_chains.txt``.

=====  ======================================  =========  ==========================  ==========  =======
Chain  Ports                                   Top flops  Partition chain             Its flops   Length
=====  ======================================  =========  ==========================  ==========  =======
0      ``scan_in[0]``, ``scan_out[0]``         194        ``u_colgroup_0`` chain 0    1,359       1,553
1      ``scan_in[1]``, ``scan_out[1]``         193        ``u_colgroup_0`` chain 1    1,360       1,553
2      ``scan_in[2]``, ``scan_out[2]``         193        ``u_colgroup_0`` chain 2    1,360       1,553
3      ``scan_in[3]``, ``scan_out[3]``         193        ``u_colgroup_0`` chain 3    1,360       1,553
4      ``scan_in[4]``, ``scan_out[4]``         194        ``u_colgroup_1`` chain 0    1,359       1,553
5      ``scan_in[5]``, ``scan_out[5]``         193        ``u_colgroup_1`` chain 1    1,360       1,553
6      ``scan_in[6]``, ``scan_out[6]``         193        ``u_colgroup_1`` chain 2    1,360       1,553
7      ``scan_in[7]``, ``scan_out[7]``         193        ``u_colgroup_1`` chain 3    1,360       1,553
8      ``scan_in[8]``, ``scan_out[8]``         194        ``u_colgroup_2`` chain 0    1,359       1,553
9      ``scan_in[9]``, ``scan_out[9]``         193        ``u_colgroup_2`` chain 1    1,360       1,553
10     ``scan_in[10]``, ``scan_out[10]``       193        ``u_colgroup_2`` chain 2    1,360       1,553
11     ``scan_in[11]``, ``scan_out[11]``       193        ``u_colgroup_2`` chain 3    1,360       1,553
12     ``scan_in[12]``, ``scan_out[12]``       194        ``u_colgroup_3`` chain 0    1,359       1,553
13     ``scan_in[13]``, ``scan_out[13]``       193        ``u_colgroup_3`` chain 1    1,360       1,553
14     ``scan_in[14]``, ``scan_out[14]``       193        ``u_colgroup_3`` chain 2    1,360       1,553
15     ``scan_in[15]``, ``scan_out[15]``       192        ``u_colgroup_3`` chain 3    1,360       1,552
=====  ======================================  =========  ==========================  ==========  =======

The table is read from the chain lists of the layout of run top-signoff-7, which close-2 rebuilt unchanged.
The project's chain check gave the same 16 chains of 1,552 to 1,553 flops (spread 0.1%) at the top and four of
1,359 to 1,360 in the partition, with no flop left out, in run close-2, and the scan shift simulation of that run
moved a marker through every chain in exactly its length.
A full load takes 1,553 shift cycles, 77.7 us at 20 MHz.

BIST
~~~~

BIST runs March C- on all four SRAMs at once and is driven entirely through the register port (``CONTROL`` at
0x00, ``STATUS`` at 0x01, ``BIST`` at 0x02).
A run goes as follows:

1. Write ``CONTROL`` with ``enable`` at 0, for example 0x0000FF00, which keeps all eight links enabled.
   No column accepts a packet after the acknowledge.
2. Read ``STATUS`` until ``idle`` (bit 0) is 1.
   It stays 0 for at least 16 cycles after the write and until every packet already accepted has left on the
   links.
3. Write 0x00000001 to ``BIST``.
4. Read ``STATUS``.
   ``bist_busy`` (bit 1) at 1 shows that the start was taken.
   If ``start_refused`` (bit 8) is 1 instead, write 0x00000100 to ``STATUS`` to clear it and go back to step 2.
5. Read ``STATUS`` until ``bist_busy`` is 0 and ``bist_done`` (bit 2) is 1.
6. ``bist_pass`` (bit 3) is 1 if all four SRAMs passed, and ``bist_fail`` (bits 7:4) has a 1 for each SRAM that
   failed. After a pass ``STATUS`` reads 0x0000000D, and with SRAM 2 failing it reads 0x00000045.
7. Write ``CONTROL`` with ``enable`` at 1 to take traffic again. The end of BIST has emptied every buffer.

Every other access works while BIST runs. A write that sets ``enable`` during the run leaves it at 0 and sets
``enable_refused`` (bit 9).

From the ``reg_req`` of the start in step 3 to the ``reg_ack`` of the first read that sees the end, BIST takes
5,248 ``clk`` cycles (65.6 us at 80 MHz) against the 6,000 allowed.
This is the count that the testbench's ``bist`` test measured from the register port, on the RTL and on the final
netlist, which the sign-off runs top-signoff-7 and close-2 recorded as ``bench_bist_cycles``.
It includes the register port's access times and the polling, so the engine's own run of 10 operations on each
of the 512 words is somewhat shorter.
