Partition to GDS and its first whole sign-off
=============================================

The partition went from placement through the clock tree, global and detailed routing, fill and the GDS merge in
the committed flow (commit 530c668, run cg-route-1), and the whole sign-off ran on it.

=========================================  ===============  ==========  ===============  ==========
Stage                                      ss setup WNS     ss hold     ff setup WNS     ff hold
=========================================  ===============  ==========  ===============  ==========
placement, ideal clock                     +2.16 ns         +0.26 ns    not timed        not timed
clock tree and repair                      +1.665 ns        +0.376 ns   +3.483 ns        +0.100 ns
global route, before repair                +0.650 ns        +0.193 ns   +3.508 ns        +0.027 ns
global route, after repair                 +1.751 ns        +0.382 ns   +3.411 ns        +0.108 ns
final, extracted                           +1.766 ns        +0.408 ns   +3.385 ns        +0.094 ns
=========================================  ===============  ==========  ===============  ==========

TNS was 0 at every stage and corner.
The tree has 613 clock buffers, an insertion delay of 2.91 to 3.00 ns and a skew of 92 ps as built.
Global routing has no overflow with the router's layer adjustments at 0, detailed routing leaves no violation and
no antenna, and utilization is 60.7% after the tree, repair and the port buffers.

The whole sign-off gave SIGNOFF FAIL with 25 checks passing, among them bench, gatesim, coverage, equiv, rtl,
crossings, slack, clocks, lvs, power (6.17 mW) and ir (0.031%).
These failed:

::

    drc       rule/npc.2  one marker at (2707.18, 41.92)
    mutants   with no mutant on, run test=masks,seed=8 ... BENCH FAIL: masked columns stalled
    goals     this run measured no figure width_um
    record    runs/signoff.csv has no row for eoc_colgroup

The npc.2 marker sat where an ``o21ai_1`` abutted an ``and2_0``, whose npc shape lies 0.16 um inside its left
edge. The flow now pads ``and2_0`` by one site on its left, as it already pads ``conb_1``, and the layout checks
then passed on the new layout (drc, lvs, routing, antenna, placement, slack, clocks, electrical) in run
cg-signoff-2.

The mutation failure came from the indexed mask write and is recorded in mutation-reading. The goal names a
figure (``width_um``) that the sign-off run does not produce. The die width that it does measure
(``die_width_um``) is 3,500 um, as the goal asks. The item stood in the pending list until the locked goals were
corrected to name ``die_width_um`` (commit 77dc3ef), and run cg-signoff-5 passes every goal.
The partition's row in ``runs/signoff.csv`` was first written by run cg-signoff-2.
