Compact top and release 2.0
===========================

Release 2.0 lays the top out again on a lower outline, with release 1.1's function (the patched RTL of ECO 1 and
its synthesis) and release 1.0's partition. Release 1.1's top is 650.08 um tall, and its upper band had been
widened by 30 um to clear an overflow over SRAM 1. The floorplan of the compact top is derived in the plan
(Floorplan), and the review of that section before the first placement is in the design review (C1 to C9).

Releases 1.0 and 1.1 first
--------------------------

``make signoff-releases-1`` ran once in a fresh checkout of 14a5621 beside the lock, with an empty build folder
(run releases-1, 50 minutes at four threads). It rebuilt the partition, release 1.0's top and ECO 1 and gave
SIGNOFF PASS at eoc_colgroup (29 checks), eoc_top (31) and eoc_top_eco1 (32), and every own check passed on both
tops. Its figures equal those of close-5: setup +1.486 / +0.525 / +0.525 ns, hold +0.096 / +0.145 / +0.145 ns,
power 7.12 / 94.75 / 94.78 mW.

Trial floorplans
----------------

Each trial ran the flow from the floorplan to the flow's global route at four or five threads and was judged by the
placed timing (``report.tcl`` at ss in func, ideal clocks) and by the global route's overflow, which stops the
flow. A trial placement started before the review was stopped at the clock tree and deleted unread.

The first three plans are those of the plan: the bays plan at the aim (590.24 um), release 1.1's row of SRAMs on
the same column ("row"), and the bays plan on a lower column (576.64 um, "low").

=====================  =========================================================  ===========  ==================
Run                    What changed, and what it showed                           Placed WNS   Overflow (tracks)
=====================  =========================================================  ===========  ==================
compact-trial-1        bays / row / low as planned, no placement guidance. The    -0.165       165 / 28,706 /
                       placer pulled group 0's stations and controller into bay                1,405
                       1 and SRAM 0's capture registers into the central block,
                       2 mm from ``dout1``. Hot spot: the band over SRAM 2 (248
                       nets against 232 tracks).
compact-trial-2        regions for the groups' and capture registers. The         -            stopped at the
                       detailed placer kept the clock taps out of the regions,                 clock tree
                       130 um from their sinks, and the spine could not be
                       balanced (``clock_tap_0`` 0.308 ns early after 32 rounds)
compact-trial-3        regions removed after global placement. The gates, not     -7.45        not reached
                       members, had been kept out of the regions and moved 26.5
                       um on average in legalization
compact-trial-4        gates join the region of their registers. The ECC          -6.22        not reached
                       checker's syndrome trees followed SRAM 3's capture
                       registers and crossed the 2.4 mm several times
compact-trial-5        central region, capture registers take no gates. The       -5.52        not reached
                       BIST multiplexers stood between the central block and the
                       write pins
compact-trial-6        a gate joins a group when that is its only group           -1.37        4,004 / 4,235 /
                                                                                               5,171
compact-trial-7        60 um channels beside the central block, C = 520 um.       -1.08        3,234 / 4,767 /
                       Vertical overflow over the partitions: logic had gone to                6,468
                       the rows above them
compact-trial-8/9/10   soft blockage over the rows above the partitions, no       -1.87        stopped at the
                       central region. The blockage kept the detailed placer                   clock tree (147,170
                       out too, the column port buffers stood far from their                   repair buffers)
                       pins (5 ns slew)
compact-trial-11       an empty region over those rows instead, only for global   -1.89 /      749 / 1,272 /
                       placement; also capture regions alone ("free")             -0.72        2,604 / 322 (free)
compact-trial-12       free placement at 598.40 um (upper band 37.58) and at      -2.38 to     97 / 149 / 226 /
                       590.24 um (upper band 36.32, lower 23.14), groups'         -0.79        none (F4)
                       regions at 590.24 um, and, at 590.24 um, the outer
                       SRAMs' write ports turned to the bays (F4): its route
                       converged with no overflow, setup +0.624 ns, hold
                       +0.147 ns
compact-trial-13       F4's turn at 598.40 um and at 590.24 um with a 29.42 um    -1.25 to     157 / 107 / 71 /
                       upper band, a 15 um keep-out at the SRAMs' side pins,      -0.18        426 / 351 / 952
                       and lower bands of 36.94 and 43.84 um
compact-trial-14       F4 again (reproduced exactly), and with 100 or 140 um      -2.15 /      none / 212 / 1,117
                       channels                                                   -1.61 /
                                                                                  -0.80
=====================  =========================================================  ===========  ==================

The overflow column gives the last pass of the router's rip-up before the flow stopped, or "none" where the
global route finished. Between rounds the hot spot moved: the band over an inner SRAM (240 to 264 nets against
230 to 246 tracks), the central block's ends before the channels, the rows over the partitions while logic could
go there, and the lower band under the inner SRAMs' inner ends when it was 23 um tall and the outer SRAMs' write
ports faced away from their logic.

The row plan overflowed most in every round, since group 1's write port crosses SRAM 0 there, and the low column
overflowed two to eight times more than the bays plan at the aim; both were dropped.

Pictures of the dropped plans, at compact-trial-11 (placement, and the open router's congestion on the clock tree's
database, ten rounds of rip-up):

- ``doc/images/compact_trial_row_place_centre.png``, ``compact_trial_row_congestion_centre.png``: release 1.1's row
  on the compact column, with all groups' logic at the row's outer ends; the band over the whole row and the SRAM
  gaps are saturated.
- ``doc/images/compact_trial_low_place_centre.png``, ``compact_trial_low_congestion_centre.png``: the bays plan at
  576.64 um.

The kept floorplan
------------------

The kept floorplan is F4 of compact-trial-12 with the met5 supply pair moved off the spine (below): the bays plan at
590.24 um, SRAMs at x = 4,439.4 (R180), 6,036.9 (MX), 7,360.0 (R180) and 8,957.5 (MX), a central block of 520 um
with 60 um channels, an upper band of 36.32 um and a lower band of 23.14 um, and placement regions only for the
capture registers and, empty, over the rows above the partitions. It meets the plan's aim of 590.24 um, with the
bands split otherwise than the plan first had them. Its settings are the defaults of ``flow/compact/settings.tcl``,
and each trial's variables (``COMPACT_PLAN``, ``COMPACT_UPPER_BAND``, ``COMPACT_LOWER_BAND``,
``COMPACT_GROUP_REGIONS``, ``COMPACT_OUTER_WRITE_SIDE``, ``COMPACT_SIDE_KEEPOUT``, ``COMPACT_CENTRAL_CHANNEL``) are
make variables of ``flow/compact/compact.mk``, so ``make compact-global-route COMPACT_BUILD=...`` repeats it.

Closing stage
-------------

``flow/compact/eco.tcl`` runs on the routed database with the capture constraints, in which ``scan_en`` is free.
It repairs slew and capacitance on the extracted wires, and repairs hold on the capture constraints:
77 hold buffers, capture hold then +0.406 ns at ss and +0.088 ns at ff on the router's extraction.
This record first said that those buffers mend the hold from the ``scan_en`` port. A count of the final database
by net (``flow/compact/area_classes.tcl``, below) found none on ``scan_en``: 58 are on ``col_ready`` outputs of
groups 0 and 3 and one of group 2, 14 on packet-bus and write-side nets, 2 on the read side, 2 on scan chains and
1 on a reset. Capture mode's output budgets are the ones the flow's merged mode does not repair.
The first complete runs showed, in turn:

=====================  =====================================================================================
Run                    Finding, and what the stage does about it
=====================  =====================================================================================
compact-1              20 small gates at the ends of met5 wires across the inner SRAMs over their side-area
                       antenna ratio after the jumpers: up to three rounds of diode repair and detailed route
compact-2              two repeaters against an SRAM's side, where the repair found no site for a diode: a diode
                       at the gate's own place, moved by the legalizer; sizing the gates up did not help
compact-2              0.61 ns of slew on the spine's first segment left of the trunk (0.57 on the right), with
                       the supply pair beside the spine: the supply pair moved up or down and 900 um spine
                       segments each made the global route overflow (compact-3 to -5), so the segment's load is
                       shared instead
compact-6              a clkbuf_16 in series on each overloaded segment delayed its far loads by 0.5 ns and
                       left setup at -0.187 ns (SRAM 3's capture into the ECC checker) and the SRAM write side at
                       1.040 ns: a twin driver on the same input takes the farther half of the loads instead
compact-6              12 and then 4 slew violations on rerouted nets, and a third full repair round left two
                       shorts that the extraction refused: one more repair round, then sizing the last drivers
=====================  =====================================================================================

Result against release 1.1
--------------------------

The compact top reached GDS in run compact-7 (working copy of commit 79c4d2f) and its whole sign-off ran once
(compact-signoff-1). It is not signed off. Lines from that run's report::

    FAIL  antenna      0 of 1 items passed
    FAIL  electrical   33 of 37 items passed
    FAIL  slack        94 of 96 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        8 of 9 items passed
    SIGNOFF FAIL eoc_top_compact (not signed off): 26 passed; failed: antenna, slack, electrical, goals, record

==============================  ==========================  ==========================
Figure                          Release 1.1 (close-5)       Compact top (compact-signoff-1)
==============================  ==========================  ==========================
die height, area                650.08 um, 9.153 mm2        590.24 um, 8.311 mm2
setup at ss, func               +0.525 ns                   -0.231 ns
hold at ff                      +0.145 ns                   +0.033 ns
capture setup / hold            +10.777 / +0.156 ns         +10.654 / +0.034 ns
flat setup, func at ss          +0.404 ns                   -0.187 ns (other modes not run)
SRAM write side (flow report)   +2.113 ns                   +1.040 ns
IR drop, top, worse rail        1.95% (with partition)      1.88% (top alone)
power at the workload           94.78 mW                    96.04 mW
clock arrival at ss, spread     7.24 ns, 1.46 ns            7.30 ns, 1.29 ns
wire length                     1.864 m                     2.202 m
cell area                       260,425 um2                 288,825 um2
DRC, antenna                    0, 0                        0, 3 nets
==============================  ==========================  ==========================

What limits it: the series clkbuf_16 that the closing stage puts on the overloaded spine segments makes SRAM 3's
capture clock later, which costs the setup and the SRAM write side; twin drivers that keep the balance changed the
routing enough to leave shorts. The longer read and BIST routes cost wire, cells and 1.3 mW. Not run on the compact
database: a clean-checkout ``make signoff``, ``signoff run --release``, and the own checks after flat timing.

Closing release 2.0, first round
--------------------------------

Compact-7 was read before any new layout, with two report scripts run on its final database: the cell area by
class (``flow/compact/area_classes.tcl``, which matches sign-off's 288,824.5 um2 exactly by counting every core
cell and antenna cell) and the routed wires across each band (``flow/compact/track_use.tcl``).

===================================================  ============  ============  ==========
Cell area by class (um2)                              Release 1.1   Compact-7     Change
===================================================  ============  ============  ==========
synthesized units, scan twins, resizing, remapping    161,539       157,554       -3,985
port buffers resized to delay cells (column bus)      344           15,031        +14,687
hold buffers, column bus                              5,151         8,667         +3,516
hold buffers, other groups                            9,024         6,162         -2,862
repair buffers, read side                             6,585         14,853        +8,268
repair buffers, buffers' local nets, credits, BIST,   10,200        19,594        +9,394
error injection
repair buffers, packet buses and write side           22,756        18,864        -3,892
repair buffers, other groups                          17,672        19,268        +1,596
port buffers, other                                   20,313        20,009        -304
clock spine, padding, leaves                          6,510         7,347         +837
antenna diodes, repeaters and load gates              332           1,475         +1,143
total                                                 260,425       288,825       +28,400
===================================================  ============  ============  ==========

The largest growth is hold on the column bus at ff (+18,203 um2): the global route's hold repair found 2,469
failing endpoints (worst -0.146 ns at ``u_colgroup_3/col_data[616]``), where release 1.0's found 18, and resized
2,298 column-bus input buffers to delay cells. Its cause is not yet known. The repair buffers of the longer read,
BIST, credit and error-injection routes and the buffers' local nets grew by 17,662 um2 and those of the packet
buses fell by 3,891 um2, so all repair buffers together grew by 15,367 um2, a little over the 13,021 um2 (5%) that
the plan allowed them. The cell-area goal is not corrected, since the largest class is an unexplained repair and not a class
that the estimate left out.

Track use at the final route, nets across the cut against free horizontal tracks on met1, met3 and met5:

===========================  ==================  =====================  ==================
Cut                          Lower band          Over the SRAM (met5)   Upper band
===========================  ==================  =====================  ==================
SRAM 1 (x = 6,378)           69 of 89 (78%)      49 of 100              98 of 143 (69%)
SRAM 2 (x = 7,702)           71 of 89 (80%)      52 of 100              101 of 143 (71%)
bays, channels, central      28 to 71            4 to 29                35 to 89
===========================  ==================  =====================  ==================

So the upper band is no longer the tight one: the global route's last over-full edges (5, one track each) lie in the
lower band at the inner SRAMs' inner lower corners, where the captured words turn into the channels. Met5 over the
macro is half used. It has 122 tracks over an SRAM, of which the grid's pairs block 22, and a net can only use it
when both its ends lie beyond the macro, since the SRAM obstructs met1 to met4 over its whole area and has its pins
on met4 at its sides.

The router's own antenna check passes compact-7's final database, where sign-off's finds three met5 nets over the
side-area ratio. Each lands about 700 um of met5 across an inner SRAM on one small gate (a ``dlygate4sd3_1``
repeater of the router's antenna repair, a ``clkbuf_1`` and a ``buf_2``), and one diode cannot lift the allowed
ratio that far (2,774 at most). The flow's check therefore cannot stand for sign-off's on these nets.

Trials of this round, all from the same placement (identical to compact-7's), to global route:

=============  ===============================================================  =========  ===================
Run            What changed                                                     CTS WNS    Global route
=============  ===============================================================  =========  ===================
compact-s1     floorplan spine (below), antenna guard beside the SRAMs          +0.760     stopped, 5 edges
compact-s2     as s1, guard among the far loads                                 -1.195     stopped
compact-s3     floorplan spine alone                                            +0.342     stopped, 6 edges
compact-b1     as s1 on an upper band of 44.48 um (598.40 um die)               +0.762     -1.229 after repair
compact-b2     as s2 on a lower band of 30.04 um (598.40 um die)                +0.676     stopped, 24 edges
compact-b3     floorplan spine alone on an upper band of 44.48 um               +0.760     none, +0.622 / +0.109
=============  ===============================================================  =========  ===================

The floorplan spine (Clock, power and pins in the plan) sets its repeaters over bays, channels and the central block
and gives the lower band's read-capture taps branch buffers on the spine. Its segments read 0.308 to 0.376 ns on the
placement estimate, and 0.410 and 0.416 ns for the two end segments, against 0.53 ns for compact-7's worst; the far
partitions' pins come 0.13 to 0.31 ns earlier than in compact-7. Every layout with it stopped at global route on the
590.24 um outline, with one track too few on 5 or 6 edges at the inner SRAMs' lower corners, which compact-7's route
had passed with the same 5 edges. The antenna guard (a ``buf_8`` taking the loads beyond an inner SRAM for the 67
nets whose gates are too small for its met5, and 30 lone buffers sized up) added pins at those corners (s1), or cost
1.2 ns of setup where it stood among the loads (s2). In b1 the taller upper band routed, but a net from SRAM 1's
lower corner to the ECC checker detoured through 0.46 pF and missed setup by 1.229 ns, which points at the lower
band again. The lower band grown by one SRAM grid step (b2) moved the grid's met5 pairs with the SRAMs, and the
route then overflowed in the upper band at the partitions' gap.

Compact-b3 is the first layout with the floorplan spine that routes: no overflow at global route, setup +0.622 ns
at ss and hold +0.109 ns at ff after repair, on a 598.40 um die. The router left 3 met2 spacing faults and 43
antenna nets for the closing stage, which cleared the faults and brought the antennas to 6 after its diode rounds,
then ended with one slew or capacitance violation on the extraction after fill and stopped without a final
database (the stage now writes the violators to a report before it stops). Its global route's congestion map is
among the pictures of this round.

The default flow was run again from the floorplan (compact-9) and gave compact-7's layout exactly: the same
placement checksum, final setup -0.187 ns at ss and 29,634 cells. The own checks then ran on it in full for the
first time (compact-checks-3). Ten of thirteen pass, among them flat capture timing, the scan chains (16 chains of
1,552 to 1,553 flops), the scan flush and the four-state reset on both netlists, the floorplan check with its seven
faults and the IR sum. Three fail:

.. code-block:: text

   FAIL flat timing func_ss_100C_1v60: setup WNS -0.187 ns, hold WNS 0.401 ns
   FAIL flat timing bist_ss_100C_1v60: setup WNS -0.187 ns, hold WNS 0.401 ns
   FAIL SRAM slack under 1.25 ns: SRAM 3 write side 1.040 ns
   FAIL ss_100C_1v60: SRAM 0 capture clock 0.499 ns after clk1, SRAM 3 capture clock 0.383 ns after clk1
   FAIL ff_n40C_1v95: SRAM 0 capture clock 0.177 ns after clk1, SRAM 3 capture clock 0.136 ns after clk1

The last two show what the series split of the spine costs beyond setup: the read capture of the outer SRAMs now
trails their ``clk1``. The first run of the checks (compact-checks-2) stopped flat timing at its first mode, so
each check's modes and corners now run to the end as well.

Pictures of this round, each the open router's global route recomputed on the flow's global-route DEF with ten
rounds of rip-up (``flow/compact/trial_congestion.tcl``, which ``make compact`` now uses for these maps, since
with fifty rounds the whole die's map did not finish within ten minutes in compact-9):

- ``doc/images/compact_global_route_congestion.png`` and ``compact_global_route_congestion_centre.png``: the kept
  floorplan's global route (compact-9, the same as compact-7's).
- ``doc/images/compact_trial_b3_congestion_centre.png``: compact-b3's global route with the floorplan spine on the
  taller upper band.

What is open after this round: the floorplan spine is kept as an option (``COMPACT_SPINE_PLAN=floorplan``) and the
guard as another (``COMPACT_ANTENNA_GUARD=1``); the default flow is compact-7's, which the rebuild of this round
repeated (below). The next attempt is compact-b3 carried through the closing stage, whose last violation needs its
report, and then the cause of the column-bus hold at ff.


Closing release 2.0, second round
---------------------------------

This round measured the column bus's hold at ff (row H of the design review), made the floorplan spine on the
598.40 um column the default, and took the closing stage through its three open causes: the slew on the
``test_mode`` tree (D), the antenna nets over the inner SRAMs (C) and the router's markers.

The column bus's hold
~~~~~~~~~~~~~~~~~~~~~

The flat clock arrivals (``make compact-clock-arrivals``, ``scripts/clock_arrivals.tcl``, func, extracted
parasitics, early with the 0.95 derate and late with 1.05) read, in ns after the edge at the ``clk`` port:

=====================================  ============================  ============================
Point, early / late                    compact-7, ff                 compact-b3 (routed), ff
=====================================  ============================  ============================
``u_colgroup_0/clk``                   1.494 / 1.651                 1.214 / 1.341
partition 0's receive registers, mean  2.510 / 2.774                 2.232 / 2.467
``u_colgroup_3/clk``                   1.700 / 1.879                 1.214 / 1.342
partition 3's receive registers, mean  2.718 / 3.004                 2.232 / 2.467
top's own registers, mean              2.456 / 2.715                 2.274 / 2.514
=====================================  ============================  ============================

On compact-7's final database the top's registers come 0.05 ns (group 0) and 0.26 ns (group 3) earlier at ff than
the far partitions' receive registers, since its even spine reached group 3 0.21 ns after group 0. On
compact-b3's routed database, with the floorplan spine, the four partitions are even and the top's registers come
0.04 ns later than their receive registers. A flat hold probe at ff found no failing column input on either
layout, with the flow's hold buffers in place (worst +0.256 and +0.287 ns).

The 2,431 failing ends of compact-b3's global route therefore did not come from the extracted clocks. Two things
made them:

- The global route's estimate put partition 0's ``clk`` pin at 1.75 ns late at ff, against 1.341 ns extracted on
  the routed database and 1.51 ns on the clock stage's placement estimate, while the taps by the trunk hardly
  moved. On that estimate the far partitions' receive registers trail the reference register (2.37 ns early) by
  enough to take the column inputs' hold to -0.061 ns.
- The hold repair pads ends that already meet its margin unless it is told not to. With the clock balanced (below)
  it reported 60 ends under the margin and still put 2,031 buffers on column inputs with 0.15 ns of slack
  (trial t1). Told to repair only the missed ends, it put 31.

The global-route stage of the compact top now pads the top's taps on the routed estimate until their registers'
early arrival at ff covers each partition's late ``clk`` pin plus the largest hold check of its view's column inputs
(0.801 ns over every table entry) and the 50 ps of hold uncertainty, within 30 ps, and then repairs only the
missed hold ends. Because the routed estimate reads the spine slower than extraction, this balance is on the safe
side for the column inputs and costs the top's registers some insertion: in t1 it took 8 pads, at most 3 in series
on one tap (``clock_tap_0``).

=====================================  ======================  ======================
Global route of compact-b3's tree      compact-b3              trial t1 (this round)
=====================================  ======================  ======================
padding buffers added by the balance   0                       8
ends under the hold margin, repaired   2,431                   60
hold buffers inserted                  2,600                   31
setup WNS after repair, ss             +0.622 ns               +0.236 ns
hold WNS after repair, ff              +0.109 ns               +0.096 ns
overflow                               0                       0
=====================================  ======================  ======================

The first t1 routes overflowed at the lower band beside SRAM 1 (201 nets against 186 tracks at the central
channel's lower end) once the repair had put its buffers there, each buffer one crossing more. The stage now
holds its new cells out of the lower ends of both central channels with hard blockages, which it removes before
the antenna check.

The floorplan spine on the 598.40 um column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the floorplan spine and the 44.48 um upper band as the compact flow's defaults, the layout ran as compact-b4
(the same settings given as options) and then in the default build folder as compact-10 to compact-13. Its
placement, clock tree and global route are compact-b3's and t1's exactly, and the global route ends with setup
+0.236 ns at ss, hold +0.096 ns at ff and no overflow. Limiting the clock stage's own hold repair to missed ends
as well changed its database enough that the first global route overflowed on 4 edges at SRAM 2's lower corner
(compact-b4's first try), so that stage keeps the repair as it was.

The closing stage then stopped four times before it wrote a database, and each stop left a change in its script:

=============  ===============================================================  ================================
Run            Where it stopped                                                 Change
=============  ===============================================================  ================================
compact-b4     extraction: ``net7334`` shorted to the lowest supply pair on     the nets that the route stage's
               met5, and seven met2 spacings at partition 0's bottom-edge       markers name are routed again
               pins, left by the route stage                                    first
compact-10     the same 41 antenna nets in each of its three diode rounds,      a ``buf_8`` at each gate under
               on met5 across the inner SRAMs, now that the router's check      met5 that the diodes cannot
               counts a diode as diffusion alone                                lift (20 in that run)
compact-10     five shorts in the lower band at SRAM 1's corner after the       markers are routed again after
               second electrical round                                          every round of the stage
compact-10     one met2 spacing at partition 0's ``cfg_data[6]``, where the     from the second pass the
               partition's own wire into the pin stays an obstruction of the    marker's place is closed on its
               abstract 0.135 um beside it; six passes took the same access     layer while the nets route again
compact-12     one pin at 0.55 ns behind a ``clkbuf_16`` in the central         a driver of the largest size
               channel, whose 1,050 um to one buffer in bay 2 detoured over     gets a repeater halfway to its
               SRAM 2 (0.50 ns in compact-b3)                                   loads
=============  ===============================================================  ================================

A wider reach of the partition's pins in its abstract (compact-11, 0.5 um and chained shapes) would have taken
that wire into the pin, but it moved the pins' centres, the placement changed throughout, and the global route
ended with 15 pads and -0.851 ns of recovery at ss, so it was dropped for the closed marker.

Compact-12 reached GDS: setup +0.090 ns at ss in the flow's own timing, hold +0.046 ns at ff, no router marker,
and no antenna net in the router's check, with 3 landing buffers and 25 diodes. Its whole sign-off
(compact-signoff-2) gave SIGNOFF FAIL with 26 checks passed: antenna, slack and the cell-area goal passed and
failed only because their pending rows had nothing left under them, and electrical failed on three pins.

.. code-block:: text

   PASS  slack        setup/func/ss_100C_1v60 0.3593 ns, col_valid[33] to u_colgroup_1/col_valid[1]
                      hold/func/ff_n40C_1v95 0.06114 ns, u_sram_1.capture_word0[2] to u_sram_1.read_sampled
   PASS  antenna      nets: 0 nets break an antenna rule
   PASS  ir           drop/VSS 1.8558 % (at most 2), 33.4 mV at u_colgroup_0
   PASS  goals        die_area_um2 8.4255e+06 (at most 8.4255e+06), cell_area_um2 2.673e+05 (at most 2.7345e+05)
   FAIL  electrical   slew/func/ss_100C_1v60: 3 pins over; worst load_slew8001/A 0.5161 ns, antbuf16336/A 0.5081 ns
   OPEN  record       runs/signoff.csv has no row for eoc_top_compact

The three pins had been left under 0.475 ns by the closing stage on its own extraction, which sign-off reads about
9% higher, so the last sizing now aims 10% under the limit (compact-13).

The worst setup path at ss is now the column bus itself (``col_valid`` into partition 1, +0.359 ns): the pads
that hold the column inputs at ff make the top's registers 0.58 ns later than the partitions' at ss
(``make compact-clock-arrivals`` on compact-12, below).

=====================================  ============================  ============================
Point, early / late                    compact-12, ss                compact-12, ff
=====================================  ============================  ============================
``u_colgroup_0/clk``                   3.367 / 3.722                 1.207 / 1.334
partition 0's receive registers, mean  6.194 / 6.846                 2.225 / 2.459
``u_colgroup_3/clk``                   3.396 / 3.753                 1.214 / 1.342
partition 3's receive registers, mean  6.216 / 6.870                 2.232 / 2.467
top's own registers, mean              6.792 / 7.507                 2.420 / 2.675
top's own registers, latest            6.982 / 7.717                 2.497 / 2.760
=====================================  ============================  ============================

Cell area by class (``flow/compact/area_classes.tcl`` on compact-12's final database) is 267,300 um2, which equals
sign-off's figure, against 288,825 um2 in compact-7: the column bus's delay cells fell from 18,203 to 523 um2 and
its hold buffers to 785 um2, and the whole is under the plan's goal of 273,446 um2, which therefore stands as it
was.

The project's own checks on compact-12 (compact-checks-4): the SRAM write side and read capture keep 1.25 ns
(write 2.061 ns, read capture 2.045 ns at ss), the read capture is clocked no later than ``clk1`` on every SRAM
at both corners, flat timing passes in func and bist at both corners (setup +0.832 ns at ss, hold +0.067 ns at
ff), and the scan chains, scan flush, reset runs, utilization and floorplan checks pass. Flat timing fails in
shift and capture on hold (-0.255 ns at ss, -0.081 ns at ff), on paths from ``rst_n``, ``reg_rst_n``,
``scan_in`` and ``reg_wdata`` to the top's registers. In the flat session the port budgets count from the mean
arrival over both levels' registers, and after the balance that mean is a partition register 0.48 ns (ss)
before the top's own mean, which the top's layout, its sign-off and the hand-off SDCs use; the top's sign-off
passes the same paths (removal in shift +0.308 ns at ss). The IR sum failed in that run only because the top's
sign-off report was being rewritten, and ran again after it.

Compact-13 and the last three pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Compact-13 repeated compact-12 with the last sizing aimed 10% under the limit. Seven pins came within that
margin, all behind a ``clkbuf_16`` whose wire crosses an inner SRAM, so there was nothing larger to size to, and
the one pin over the limit got its repeater in the upper band. Its whole sign-off (compact-signoff-3, run with
``--record``) passed 29 checks and left electrical open on the same three pins:

.. code-block:: text

   OPEN  electrical   slew/func/ss_100C_1v60: 3 pins over; worst load_slew8001/A 0.5164 ns, antbuf16336/A 0.5081 ns
   PASS  slack        96 of 96 items passed
   PASS  antenna      1 of 1 items passed
   PASS  goals        9 of 9 items passed
   FAIL  record       nothing fails under the pending row eoc_top_compact:record: remove the row
         note: 17 figures were written to runs/signoff.csv, not compared

``load_slew8001`` is driven by ``wire16163`` and ``antbuf16336`` by ``wire16469``, both ``clkbuf_16`` in the
channels that the stage read under 0.45 ns. Compact-14 gave every such driver a repeater halfway to its loads,
moved into the upper band where the halfway point lay over an SRAM: seven repeaters, and the stage's own figures
then had three other pins over the limit (0.54 to 0.59 ns), since a repeater in the band turns the wire over the
macro into two wires that leave and rejoin it. Compact-13's script was restored and its layout built again, so
the three pins stand as the best figure of class D after three attempts (the floorplan spine with no split,
``test_mode`` freed for the electrical repairs, and sizing 10% under the limit with repeaters). A repeater that
the router can reach on met5 over the macro, or a wider met5 rule for these few nets, is the next thing to try.

=========================================  ===================  ===================  ===================
Figure                                     compact-7            compact-12           compact-13
=========================================  ===================  ===================  ===================
die                                        14,080 x 590.24      14,080 x 598.40      14,080 x 598.40
setup at ss, sign-off                      -0.231 ns            +0.359 ns            +0.359 ns
hold at ff, sign-off                       +0.033 ns            +0.061 ns            +0.061 ns
pins over 0.5 ns of slew                   9 (up to 0.615)      3 (up to 0.516)      3 (up to 0.516)
antenna nets, sign-off                     3                    0                    0
cell area                                  288,825 um2          267,300 um2          267,300 um2
column bus delay cells                     18,203 um2           523 um2              523 um2
IR drop, top, worse rail                   1.88%                1.86%                1.86%
power at the workload (estimate)           96.04 mW             96.75 mW             96.75 mW
clock insertion at ss, sign-off            7.30 ns              7.19 ns              7.19 ns
own checks passing                         10 of 13             10 of 13             11 of 13
=========================================  ===================  ===================  ===================

The remaining own-check failure on compact-13 is flat timing in shift and capture (hold -0.255 ns at ss), whose
cause is the flat session's reference for the port budgets (above). The IR sum passes once the sign-off report
stands (top 1.86% and 1.91% with the partition's share, on VSS).
The layout was built again from compact-13's script and gave the same final DEF. ``make handoff`` then wrote its
views (run handoff-4). No ``make signoff`` from a clean checkout and no ``--release`` run were made in this round.

Closing release 2.0, third round
--------------------------------

This round found the cause of the last three slew pins (class D) and of the flat checks' shift and capture hold
misses, and took the compact top to SIGNOFF PASS.

The last three pins
~~~~~~~~~~~~~~~~~~~

The three pins of compact-13 were read in the router's timer on the same final database twice, once with the
flow's own SPEF and once with sign-off's, and the slews differed by 0.04 to 0.08 ns. The SPEFs of the same DEF
with the same RC rules differ in the coupling: on ``net16268`` (from ``wire16469``, 1,000 um, mostly met5 across
SRAM 2) the router's extraction gives 0.211 pF to ground and 0.056 pF of coupling, sign-off's 0.188 pF and
0.131 pF, and OpenROAD's own extraction of the flow's DEF gives sign-off's figures exactly. The closing stage had
therefore sized these nets on figures that were 0.04 to 0.08 ns low, and every attempt that acted on them missed
(the tools' Known differences give the figures and the tool names).

From compact-15 the compact top's closing stage and final database write a DEF and read both corners' SPEFs from
the extraction that sign-off's matches (``flow/compact/extract.tcl``, ``scripts/extract.tcl``), and the last
sizing runs in up to three rounds, each extracted again, and leaves the clock tree as built. On compact-13's
database that extraction read the three pins at 0.5173, 0.5081 and 0.5071 ns, against sign-off's 0.5164,
0.5081 and 0.5071 ns. The closing stage and the stages after it ran again (the earlier stages' keys did not change):

- the electrical repair after the first route found 8 pins over the limit on the rerouted wires and its second
  round left 4;
- the first sizing round put one ``buf_8`` repeater at (6368.2, 445.4) um on ``wire16509``'s net and sized
  ``load_slew16502`` from ``buf_2`` to ``buf_4``; four ``clkbuf_16`` drivers near the limit, but not over it,
  had no larger size, and two clock spine buffers near it were left as built;
- the second round found no pin over the limit, and the stage ended with none in its own figures.

The flow's final figures are setup +0.173 ns at ss and hold +0.053 ns at ff.

The flat checks' port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat checks linked both levels' netlists and read the top's source SDC, whose port budgets count from the
register nearest the mean clock arrival, which the sign-off command's procedure finds. With both netlists linked
it ranks the partitions' registers too, and picks a partition register 0.48 ns (ss) before the top's own mean,
while the top's layout, sign-off and hand-off SDCs count from the top's own registers. The flat checks of the
compact top now read each mode's SDC as the hand-off's writer resolves it on the final layout
(``flow/compact/checks.mk``), and a fault case that moves the hold-side input delays 1 ns early must fail flat
capture at ss (``compact-flat-sdc-fault``; -0.743 ns on compact-13). On compact-13's database shift and capture
then passed, with hold +0.257 ns at ss and +0.067 ns at ff.

Compact-15's sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of compact-15 on the working copy (compact-signoff-4, with ``--record``) gave SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 171 s
   PASS  slack        96 of 96 items passed, 171 s
   PASS  antenna      1 of 1 items passed, 73 s
   PASS  ir           2 of 2 items passed, 444 s
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  lvs          11 of 11 items passed, 808 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS eoc_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

Its worst items: setup +0.356 ns at ss (``col_valid[33]`` into ``u_colgroup_1``), hold +0.053 ns at ff
(``u_sram_1.capture_word0[2]`` to ``u_sram_1.read_sampled``), the worst slew 0.351 ns (``u_sram_1.u_macro/addr1[0]``),
IR drop 1.86% on VSS, cell area 267,410 um2 against the goal of 273,446, and 96.78 mW at the workload.

Every own check passed on compact-15 (compact-checks-6, ``make compact-own-checks``, then ``make compact-ir`` once
the sign-off report stood): flat timing in func, bist, shift and capture at both corners (func setup +0.356 ns at
ss, hold +0.053 ns at ff; shift and capture hold +0.311 ns at ss and +0.053 ns at ff), the constraints fault,
the SRAM write side and read capture (at least 2.062 and 1.990 ns), the capture clocking against ``clk1`` at both
corners, 16 chains of the top and 4 of the partition with their flush and reset runs, utilization, the floorplan
and its fault, and the IR sum (1.91% on VSS with the partition's share).

Clock arrivals on compact-15 (``make compact-clock-arrivals``, flat, func, extracted), in ns after the edge at
the ``clk`` port, early / late:

=====================================  ============================  ============================
Point, early / late                    compact-15, ss                compact-15, ff
=====================================  ============================  ============================
``clk`` pins of the partitions         3.464 to 3.593 / 3.829 to     1.269 to 1.298 / 1.403 to
                                       3.971                         1.435
partitions' receive registers, mean    6.219 to 6.329 / 6.874 to     2.262 to 2.314 / 2.500 to
                                       6.995                         2.558
top's own registers, mean              6.802 / 7.518                 2.441 / 2.698
top's register nearest its mean        6.782 / 7.496                 2.425 / 2.680
=====================================  ============================  ============================

Routed wires across the bands after the final route (``flow/compact/track_use.tcl`` on compact-15's final
database; crossings of horizontal wires at a vertical cut, against the free tracks of the layer there):

=====================  ==================  ==================  ==================
Cut                    lower band          over the SRAM       upper band
=====================  ==================  ==================  ==================
SRAM 1 (x 6378.4)      met1 38/51,         met5 27/100         met1 64/100,
                       met3 26/34,                             met3 39/65,
                       met5 3/4                                met5 6/10
central block (7040)   met1 22/51,         met1 296/919,       met1 30/98,
                       met3 18/34          met3 201/613        met3 24/65
SRAM 2 (x 7701.6)      met1 35/51,         met5 43/100         met1 77/100,
                       met3 20/34,                             met3 40/65,
                       met5 1/4                                met5 5/10
bay 2 (x 8500.3)       met1 32/51,         met1 56/919,        met1 51/98,
                       met3 18/34          met3 51/613         met3 54/65
=====================  ==================  ==================  ==================

The fullest places are the lower band under SRAM 1 (met3 26 of 34, met1 38 of 51) and the upper band at bay 2
(met3 54 of 65), and met5 over SRAM 2 carries 43 of its 100 free tracks.

Release 2.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's figures come from the clean-checkout ``make signoff`` of commit 24a24e3 (run close-11), whose
layout is compact-15's; release 1.1's from its closing run close-5.

==============================  ==========================  ==========================
Figure                          Release 1.1 (close-5)       Release 2.0 (close-11)
==============================  ==========================  ==========================
die height, area                650.08 um, 9.153 mm2        598.40 um, 8.425 mm2
setup at ss, func               +0.525 ns                   +0.356 ns
hold at ff                      +0.145 ns                   +0.053 ns
capture setup / hold            +10.777 / +0.156 ns         +13.875 / +0.067 ns
flat setup, func at ss          +0.404 ns                   +0.356 ns
worst slew at ss                no pin over 0.5 ns          0.351 ns
IR drop, worse rail             1.95% (with partition)      1.91% (with partition)
power at the workload           94.78 mW                    96.78 mW
clock arrival at ss, spread     7.24 ns, 1.46 ns            7.20 ns, 1.50 ns
wire length                     1.864 m                     2.182 m
cell area                       260,425 um2                 267,410 um2
DRC, antenna                    0, 0                        0, 0
==============================  ==========================  ==========================

The compact top gives up 0.17 ns of setup at ss and 0.09 ns of hold at ff, 2 mW and 7,000 um2 of cells, and
0.32 m of wire, for 0.728 mm2 of die (8.0%). Its worst setup path is the column bus into partition 1, since the
clock balance that holds the column inputs at ff without delay cells makes the top's registers later than the
partitions' (The column bus's hold, above).

The clean-checkout runs
~~~~~~~~~~~~~~~~~~~~~~~

Run close-10 was ``make signoff`` in a fresh checkout of commit a322894 beside the lock, with an empty build
folder: SIGNOFF PASS at ``eoc_colgroup`` (29 checks) and ``eoc_top_compact`` (31 checks, the record among them),
and every own check passed, in 105 minutes at four threads. Its layout gave the same final DEF as compact-15. It
also showed a fault of the flow: the compact top's placement key had been taken before the partition's chain list
existed (``cat`` reported the missing file), so the own checks' make found a new key and laid the top out again
from placement, which took half an hour and gave the same DEF again. The list is now a prerequisite of that key,
and a missing input stops any stage key (commit 24a24e3).

Run close-11 is the same ``make signoff`` on commit 24a24e3, which is release 2.0, in a fresh checkout beside the
lock with an empty build folder: SIGNOFF PASS at both levels (29 and 31 checks), all 14 own checks passing, in
66 minutes at four threads, with no key taken over a missing input and the same final DEF as compact-15.

.. code-block:: text

   SIGNOFF PASS eoc_colgroup: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS eoc_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff:
   pass signoff-colgroup
   pass signoff-compact-only
   pass own-checks-compact

Then ``signoff run signoff/eoc_top_compact.toml --release`` ran in the same checkout (run release-2.0). A first
try with ``--record`` as well stopped at once, since a release run compares figures with the record and may not
write it. Alone it gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eoc_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
