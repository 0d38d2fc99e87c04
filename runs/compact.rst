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
compact-trial-2        regions for the groups' and capture registers. The         -           stopped at the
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
                       590.24 um (upper band 36.32, lower 23.14), groups' regions -0.79        none (F4)
                       at 590.24 um, and, at 590.24 um, the outer SRAMs' write
                       ports turned to the bays (F4): its route converged with
                       no overflow, setup +0.624 ns, hold +0.147 ns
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
It repairs slew and capacitance on the extracted wires, and repairs the hold from the ``scan_en`` port to the scan
enables of the register port's side, which the flow's merged mode clocks by ``reg_clk`` and so never repaired:
77 hold buffers, capture hold then +0.406 ns at ss and +0.088 ns at ff on the router's extraction.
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
