Clock of release 2.1
====================

Release 2.1 keeps release 2.0's RTL, outlines and pins and changes only the clock distribution of the partition
(eoc_colgroup) and of the compact top (eoc_top). The design is described in the plan (Clock of release 2.1) and was
reviewed in the design review (Review of release 2.1's clock, K1 to K5). This record tells how the distribution
was found and what each run gave. The top's aim for its own clock network is 6.29 mW.

The trials stop at the clock stage and start from release 2.0's placed database. Their clock power is OpenROAD's
``report_power`` Clock group at the typical corner on the placement estimate, with the activity of sign-off's
workload run in close-11. Measured the same way, release 2.0's own clock stage gives 4.10 mW in the partition and
8.58 mW at the top, where sign-off later read 4.054 mW and 8.389 mW on the routed layouts. A trial's figure is
therefore compared with the clock stage, never with a signed-off one.

The partition
-------------

Trials at the clock stage
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====================================================  ========  ==============  ============
Run                What changed                                          Clock     Arrivals at     Worst clock
                                                                         power     ss (ns)         slew at tt
                                                                         (mW)                      (ns)
=================  ====================================================  ========  ==============  ============
release 2.0        release 2.0's own clock stage                         4.10      not measured    not measured
r21-colgroup-t1    spine groups with repeaters in the groups' middles,   not       2.629 to 3.290  not measured
                   and the tree builder below plain taps and gates       measured
                   with clkbuf_4 and clkbuf_8
r21-colgroup-t2    gates (sdlclkp_1) drive one level of leaves that we   not       2.721 to 3.855  not measured
                   place ourselves, clkbuf_8 on 14 registers each        measured
r21-colgroup-t3    gates sized up to sdlclkp_4                           3.00      2.432 to 2.920  not measured
r21-colgroup-t4    plain leaves of clkbuf_16 on 26 registers             3.12      not measured    not measured
r21-colgroup-t5    plain leaves of clkbuf_4 on 8 registers               2.97      not measured    0.182
r21-colgroup-t6    taps at the centre of their loads, clkbuf_8 on 14     2.95      not measured    not measured
r21-colgroup-t7    gate taps of clkbuf_8 instead of clkbuf_16            2.83      not measured    0.159
r21-colgroup-t8    clusters split by estimated load, to 60 fF (clkbuf_8  2.93      2.555 to 3.142  0.133
                   plain leaves) and 100 fF (clkbuf_16 gated leaves)
=================  ====================================================  ========  ==============  ============

The slowest arrivals of t2 came from the gates. A sdlclkp_1 gave its leaves a 0.82 ns edge, and three leaf inputs
saw 0.85 ns, so the leaves below them ran late. Sized up to sdlclkp_4 (t3), the gates brought the latest register
from 3.855 to 2.920 ns.

Larger plain leaves cost power (t4) and smaller ones saved little (t5). The cheapest trial, t7, missed the slew
target. It left 908 register clock pins over 0.12 ns at tt, the worst at 0.159 ns, because clusters cut by register
count came out long and thin. One leaf of 12 registers spanned 317 by 35 um. In t8 a cluster is halved until its
estimated load, 2 fF a pin plus 0.14 fF a micron of Steiner length, is within what its cell drives. That costs a
little power against t7 and brings the worst clock slew to 0.133 ns at tt on the estimate. The clock stage of t8
went into the layouts below (commit 4161692).

Layouts
~~~~~~~

Each layout ran the full flow to GDS. The first, r21-colgroup-1, had a whole sign-off, which passed 28 checks
and failed only ``record``, since ``runs/signoff.csv`` had no row for it yet. Its clock network drew 2.895 mW.

The review then found a 0.48 ns edge at ss on each half's driver net (K1). The repeaters now stand at the near
ends of their groups instead of the middles (r21-colgroup-2). The clocks came earlier, and the port
skew at ss rose from 0.286 ns to 0.298 ns against sign-off's bar of 0.3 ns, at the same receiver register:

.. code-block:: text

   port_skew/func/ss_100C_1v60/clk  0.29823 ns (at most 0.3),
       u_column[11].u_receiver.receive_data[17]$_DFF_P_/CLK at 2.517, mean 2.815

The cause lies within a gated tap. A FIFO entry's gate drives three leaves, where a receiver's drives two, and its
``GCLK`` comes 0.23 ns later at ss (2.53 against 2.30 ns). The FIFO entry's registers then arrive at 2.98 to
3.06 ns and the receiver's at 2.62 ns. Each early gate now gets padding behind it, on its gated net, 26 cells in
all (r21-colgroup-3). The skew fell to 0.228 ns, and the extreme port register is now a late receiver:

.. code-block:: text

   port_skew/func/ss_100C_1v60/clk  0.22822 ns (at most 0.3),
       u_column[9].u_receiver.receive_data[3]$_DFF_P_/CLK at 3.091, mean 2.863

Run r21-colgroup-4 used the same scripts in the release build folder, and its DEF is identical to r21-colgroup-3's.
Its whole sign-off with ``--record`` gave SIGNOFF PASS with 28 checks.

=====================  ============  ==============  ==============  ==============  ================
Figure                 close-11      r21-colgroup-1  r21-colgroup-2  r21-colgroup-3  r21-colgroup-4
=====================  ============  ==============  ==============  ==============  ================
sign-off               release 2.0   whole, failed   partial         partial         whole, SIGNOFF
                                     ``record``                                      PASS
clock power            4.054 mW      2.895 mW        2.864 mW        2.863 mW        as r21-colgroup-3
power                  7.122 mW      5.948 mW        5.930 mW        5.926 mW        5.926 mW
setup at ss            +1.486 ns     +1.833 ns       +2.077 ns       +1.681 ns       +1.681 ns
hold at ff             +0.096 ns     +0.113 ns       +0.101 ns       +0.102 ns       +0.102 ns
clock slew (bar 150)   102.4 ps      140.0 ps        140.7 ps        141.6 ps        as r21-colgroup-3
port skew at ss        0.189 ns      0.286 ns        0.298 ns        0.228 ns        as r21-colgroup-3
(bar 0.3)
mean arrival           3.042 ns      2.957 ns        2.815 ns        2.863 ns        as r21-colgroup-3
arrival spread         0.422 ns      0.651 ns        0.631 ns        0.519 ns        as r21-colgroup-3
=====================  ============  ==============  ==============  ==============  ================

The partial sign-offs of r21-colgroup-2 and r21-colgroup-3 ran power, clocks, electrical and slack only.
The partition's own scan and reset simulations passed on r21-colgroup-4's final netlist (run r21-colgroup-sims-1,
``make check-scan-colgroup check-reset-colgroup`` on its build folder):

.. code-block:: text

   SCAN PASS: 4 chains of 1359 to 1360 flops
   RESET PASS: col_ready, pkt_valid and pkt_idle known for 400 cycles after a 4-cycle reset

The cell area of r21-colgroup-4 is 219,380 um2. Release 2.0's cell area is in close-11's own record. The clock
network now draws 2.86 mW against release 2.0's 4.05 mW, under the aim of 3.04 mW (29% less), and the mean
arrival is earlier. The clock slew is closer to its bar than release 2.0's, and the spread is wider.

The top
-------

Trials at the clock stage
~~~~~~~~~~~~~~~~~~~~~~~~~

These trials ran on release 2.0's placed top with the views of the first partition layout.

=============  ================================================================  ================
Run            What changed                                                      Clock power (mW)
=============  ================================================================  ================
release 2.0    release 2.0's own clock stage                                     8.58
r21-top-t1     inverter spine (a clkinv_16 root and repeaters, and clkinv_4 or   7.41
               clkinv_8 for the loads on inverted segments), padding cells
               fitted to the gap, tree builder with clkbuf_4 and clkbuf_8 only
r21-top-t2     leaves of clkbuf_4 alone                                          7.58
r21-top-t3     trees of our own below each tap, clkbuf_8 leaves to 60 fF and     7.19
               clkbuf_16 branches to 200 fF
=============  ================================================================  ================

In t1 the taps took 45 padding cells, where release 2.0's took 179. On the placement estimate at ss the far
partitions' pins came at 2.18 ns, and their registers at 5.07 ns against about 7.0 ns in release 2.0. Leaves of
clkbuf_4 alone drew more (t2). Our own trees drew 3% less than t1 at the same stage (t3).

r21-top-1
~~~~~~~~~

Run r21-top-1 took t1's clock stage on r21-colgroup-1's views to GDS. The closing stage's first run stopped on one
antenna net, ``net10965``, which the second electrical round had rerouted over met5. The landing buffers were then
placed once more after that round. The partial sign-off ran power, slack, clocks, electrical and antenna, and all
five passed:

.. code-block:: text

   nets                    0 nets break an antenna rule
   slew/func/tt_025C_1v80  113.12 ps (at most 150), u_sram_1.word1_sampled$_DFF_PP0_/CLK

The column-bus balance on extracted wires found every top tap 0.05 to 0.17 ns past the hold need at ff, so it
added no padding. The edges at the SRAMs' ``clk1`` pins were 0.069 to 0.082 ns at tt.

======================  =====================  =====================
Figure                  close-11               r21-top-1
======================  =====================  =====================
clock power             8.389 mW               7.017 mW
mean clock latency      7.198 ns               5.348 ns
clock spread            1.503 ns               1.252 ns
clock slew at tt        124.3 ps               113.1 ps
setup at ss             +0.356 ns              +0.604 ns
hold at ff              +0.053 ns              +0.094 ns
antenna nets            none                   none
======================  =====================  =====================

The latency and spread are sign-off's, over the top's own registers. The flat insertion to the latest register was
not measured on this layout, which the later runs replaced in the build folder.

r21-top-2
~~~~~~~~~

Run r21-top-2 took t3's own trees on r21-colgroup-4's views. Its first global route stopped with GRT-0116.
Three gcell edges below SRAM 2's lower left corner were one track over, and the router judged the area unlikely
to close. We then tried release 2.0's trees from the tree builder with ``clk1`` padding of clkbuf_4, and the same
stop came back. It came back again with the delay cells restored. The stop therefore follows the top's placement on the new
partition's views and not the clock's trees. Given a hundred rounds of rip-up, the router left 224 edges over.

r21-top-3
~~~~~~~~~

Run r21-top-3 accepts the first global route with its overflow. Release 2.0's first route also ends with three
edges one track over, at SRAM 1's corner, which the router let pass. The global route then repaired to setup
+0.878 ns and hold +0.102 ns, and the detailed route closed.

The closing stage stopped twice. First its antenna check left one net: a clkdlybuf4s50_1 pad whose input hung on
the spine's own net, ``clock_spine_right_1_net``, broke the via4 gate ratio by 0.2% (6.01 against 6.00), which no
diode repair mended. Release 2.0 put a clkbuf_16 as the first pad on a spine net for this reason, and release 2.1
now puts a clkbuf_8 there. On the second try the column-bus balance on extracted wires again added no padding
(target 1.780 ns at ff, every tap later), but the first sizing round, which routed 22 nets again, left the router
with 874 markers, and four passes over the marked nets ended with 30 shorts:

.. code-block:: text

   eco: sizing round 1, 22 nets to route again
   eco: sizing round 1, pass 0: 874 markers, 671 shorts, 388 nets to route again
   eco: sizing round 1, pass 3: 37 markers, 30 shorts, 9 nets to route again

So release 2.1's top has no layout on its final partition yet. The overflow that the first route was allowed to
keep is the likely cause, although the markers that stayed lay under SRAM 1's lower right corner, in the lower band's rows
against the macro, among the repair buffers and read-capture registers there. The next step is to find what
crowds those rows on this placement and give them room, not to accept more overflow.

r21-top-4
~~~~~~~~~

Run r21-top-4 kept the clock stage's and the global route's repair cells out of the lower band up to 80 um under
each inner SRAM's inner corner, with the first route no longer allowed to keep overflow. The first route then
overflowed ten gcell edges instead of three, spread along the lower band under SRAM 1 and at the blockage's end
under SRAM 2 (7,438 um), so the cells had only moved along a band that is full on this placement. The change was
taken back. The lower band under the inner SRAMs carried 112 of the placement's slew buffers in the box
7,300 to 8,100 by 0 to 60 um against 86 in release 2.0's placement, although the placement scripts are release
2.0's, since the top's placement and its repair follow the partition's timing views.

Trial r21-top-t5 then ran release 2.1's clock stage and a global route that keeps no overflow on release 2.0's own
placed top (build folder of close-11's layout, with release 2.1's partition timing views). Its first route
finished without overflow, and the stage ended at setup -1.647 ns at ss and hold +0.098 ns at ff on the global
route's estimate. The worst path runs from SRAM 3's read capture to ECC lane 3 through a ``buf_4`` that drives
0.54 pF with a 2.29 ns edge, which the stage's repair left:

.. code-block:: text

   1    0.54    2.29    1.71   16.50 ^ load_slew12806/X (sky130_fd_sc_hd__buf_4)
                                 -1.65   slack (VIOLATED)

So release 2.0's placement leaves room in the lower band for release 2.1's clock.

r21-top-5 and r21-top-6
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's top now keeps release 2.0's placement: its placed DEF is read with release 2.1's partition views
(``flow/compact/place_reuse.tcl``), the scan chains and placement regions are copied, and every stage from the
clock on is release 2.1's. In r21-top-5 the DEF kept release 2.0's grid too, and the route stage left 15 shorts
between VDD's met4 and the partitions at y = 590 um, since the new partition's abstract has other met4 shapes
along its edge. In r21-top-6 the grid is release 2.1's own, built against that abstract, and spliced into the
placed DEF in place of the old one (``scripts/def_sections.py``, VIAS and SPECIALNETS). Its first global route
finished without overflow, and the global-route stage ended at setup -1.394 ns at ss on the estimate, on long
capture-to-ECC nets with edges of 1.3 to 2.1 ns that the router had detoured. The route closed with four spacing
markers. The closing stage's second electrical round then rerouted 187 nets, and each pass over the marked nets
made things worse:

.. code-block:: text

   eco: second round, 187 nets to route again
   eco: second round, pass 0: 20 markers, 12 shorts, 32 nets to route again
   eco: second round, pass 2: 1681 markers, 1173 shorts, 447 nets to route again

Of the 1,603 markers left in the last report, 1,597 lie in the lower band between x = 6,500 and 7,500 um, under
SRAM 1's inner corner and in the central channel beside it, where release 2.0's global-route stage keeps the
repair's new cells out by hard blockages and the closing stage sets none. The same growth of markers under the
marked nets' reroute ended r21-top-3, so the next step is the closing stage's placement of its second round's
cells on this crowded band, not the placement.

Run r21-top-7 kept the closing stage's new cells out of the lower band at the central channels and 80 um under
the inner SRAMs with hard blockages. Its first legalization stopped, since 109 fixed tap cells lie under those
blockages and the placement check fails on them (DPL-0033). The change was taken back. A bound that leaves the
taps alone, a soft blockage or a region for the new cells, was not tried, since the cause lay in the global-route
stage (below).

Trials r21-top-t6 to t8 and r21-top-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing stage of r21-top-6 was run again on its routed database in a scratch folder, with the same script
and thread count. Its first round already went wrong there: the stage started from 128 pins over the slew or
capacitance limit, up to 2.56 ns, put 202 buffers into 104 nets, and the router's incremental route of the 369
changed nets left 572 tracks of overflow, with 1,904 markers in the first detailed pass. So the cause lies before
the closing stage. The global-route stage had ended with 137 pins over a limit against release 2.0's 11, and at
setup -1.394 ns against -0.348 ns before its repairs. Its first route is accepted with its overflow, and the
router warned at the repairs' first incremental route that the overflow in memory, 545 tracks, would remain,
since an incremental route reroutes only the nets that change. Every buffer of the repairs was therefore routed
around the overflow, and the lower band's nets came out long.

The cells are not the cause: in the lower band between x = 6,400 and 7,500 um the two layouts' global-route
databases hold 1,221 and 1,181 cells other than taps, fill and decap, 3% apart. The wires differ. Seven nets
between the bay left of SRAM 1 and the central channel crossed SRAM 1 on met5 between 6 and 72 um, where release
2.0's route had two. The gcells over their capacity lie at x = 6,650 to 6,715 um and 7,355 to 7,390 um below 27.6
um, where the band under SRAM 1 meets the central channel and at SRAM 2's lower left corner.

Trial r21-top-t6 routed every net again once the stage's repairs stood, repaired once more on those routes
(56 pins, 67 buffers in 52 nets), and routed the changes incrementally. The stage then ended at setup +0.337 ns
at ss and hold +0.080 ns at ff on the estimate, with 2 pins over a limit, and 313 gcell edges over their capacity
against release 2.0's 440. The route stage closed with four spacing markers, and the closing stage's first round
put in 54 buffers for 41 pins and closed with them. The four markers were the same in every run since r21-top-5:
met2 spacing of 0.08 um between the pins of ``col_data[804]``, ``[924]``, ``[973]`` and ``[974]`` on the top edge
and the fill shapes of three grid via stacks on the top row's upper rail. Release 2.1's grid reaches that rail at
other places than release 2.0's, since the new abstract ends the short met4 pieces between the partitions and the
die edge elsewhere. The stage that reads the kept placement now takes out a via stack on that rail that comes
within 0.3 um of a pin on the top edge, with its fill shapes (three stacks, 15 shapes). The met4 pieces keep their
vias to the rails below.

Run r21-top-8 (``make compact-r21`` with both changes) closed its route with two markers, which the closing
stage's pass over the marked nets cleared. Its closing stage ended with no marker, no antenna net and one pin at
0.50 ns, and sign-off then read that pin at 0.504 ns:

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew6479/A 0.5042 ns (at most 0.5)

The pin hangs on a 1,075 um net from a clkbuf_16 in the upper band. The stage had given that driver a buf_8
repeater, grown it one size a round to buf_16 in its last round, and stopped. Trial r21-top-t7 gave the stage two
more rounds. The repeater's own repeater then went to the middle of its two loads, 130 um from it, since one load
lay beside the driver, and the far pin read 0.54 ns. Trial r21-top-t8 puts a repeater halfway to the loads that
are near the limit. It stood at 7,799 um, halfway to the far pin, and the stage ended with no pin over the limit.

Sign-off's other findings on r21-top-8 were the partition's GDS, which had been written again after the
partition's sign-off (lvs and levels), and the record row that a first run of a configuration lacks. The
partition was signed off again on the same build (SIGNOFF PASS, 29 checks). On r21-top-8 the top's clock network
drew 7.206 mW at the workload, setup was +1.013 ns at ss and hold +0.079 ns at ff.

r21-top-9 and r21-top-10
~~~~~~~~~~~~~~~~~~~~~~~~

Run r21-top-9 took t8's closing stage to GDS, and its whole sign-off with ``--record`` gave SIGNOFF OPEN: 29
checks passed, and only the goal of the top's clock power failed, which stands in ``signoff/pending``:

.. code-block:: text

   OPEN  goals        11 of 12 items passed
         fail clock_power_mw: 7.2057 (at most 6.29) [open: ...]
   SIGNOFF OPEN eoc_top_r21 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The own checks passed but for two. ``compact-ir`` found no sign-off report, because it ran while the sign-off was
emptying its folder, and ``compact-clock-insertion`` failed by 8 ps:

.. code-block:: text

   FAIL clock insertion: latest register u_sram_1.capture_word0[31]$_DFF_P_/CLK at 6.008 ns late, aim 6.000 ns

The way to that register runs from the gated tap by SRAM 1 through three levels of the tree builder's buffers, the
SRAM's capture gate and two more levels. One of them, a clkbuf_4, drove its net with an edge near the slew limit
and took 0.67 ns. The closing stage had kept it as built, as every clock cell. It now sizes up a buffer of the
tree builder's trees whose net is near the limit, a size a round, and keeps the spine, taps, pads and gates as
built. In run r21-top-10 that buffer became a clkbuf_8. The top's registers then came at 5.354 to 5.749 ns (late,
ss), against 5.341 to 6.008 ns in r21-top-9, and the latest register of the die is a partition's, at 5.792 ns:

.. code-block:: text

   PASS clock insertion: latest register u_colgroup_3/u_column[12].u_fifo.u_entry[0].data[16]$_DFF_P_/CLK at 5.792 ns late, aim 6.000 ns

The closing stage read hold at ff in the capture constraints at +0.057 ns in both runs.

The whole sign-off of r21-top-10 with ``--record`` gave SIGNOFF OPEN again, with the same 29 checks passing and
the clock power goal open at 7.209 mW (excerpt below). Every own check of the top then passed on its database,
16 of 16, the insertion check and its deliberate fault among them:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        11 of 12 items passed
         fail clock_power_mw: 7.2093 (at most 6.29) [open: ...]
   SIGNOFF OPEN eoc_top_r21 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

   pass check-flat-timing         pass check-scan-colgroup
   pass compact-flat-capture      pass check-reset-colgroup
   pass compact-flat-sdc-fault    pass compact-utilization
   pass check-sram-slack          pass compact-floorplan-check
   pass check-skew                pass compact-floorplan-fault
   pass check-scan-chains         pass compact-ir
   pass check-scan-top            pass compact-clock-insertion
   pass check-reset-top           pass compact-clock-insertion-fault

close-13: release 2.1 from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff-r21`` in a fresh checkout of 4cca45a beside the lock, with an empty build folder, rebuilt the
partition, release 2.0's placed top that release 2.1 keeps, and release 2.1's top in 54 minutes. Both final DEFs
equal those of r21-colgroup-4 and r21-top-10. The partition gave SIGNOFF PASS, the top SIGNOFF OPEN with 30
checks passing, its record row now compared, and every own check of the top passed:

.. code-block:: text

   SIGNOFF PASS eoc_colgroup_r21: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN eoc_top_r21 (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   make signoff-r21:
   pass signoff-colgroup-r21
   pass signoff-compact-r21-only
   pass own-checks-r21

In the same checkout ``signoff run --release`` gave SIGNOFF PASS on the partition's configuration and SIGNOFF FAIL
on the top's, whose only failure is the open clock power goal, which the release bars do not accept, and ``make
handoff-r21`` wrote release 2.1's views (run handoff-r21-1).

.. code-block:: text

   FAIL  goals        11 of 12 items passed
         fail clock_power_mw: 7.2093 (at most 6.29) [open: ...]
   SIGNOFF FAIL eoc_top_r21 (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

r21-top-11 to r21-top-13: power recovery in the closing stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against release 2.0 the top's combinational cells of r21-top-10 drew 0.062 mW more, and the aim that the total
fall by at least the clock's saving was missed by 0.093 mW (below). Its setup slack was +1.030 ns at ss, where
release 2.0 signed off at +0.356 ns, and its logic kept the sizes that the placement's repairs had chosen for
release 2.0's longer insertion. Sizing cells down on paths with slack is a change on the routed database that
the layout's aims allow, so the closing stage of run r21-top-11 does it, on the same route stage as r21-top-10.

The closing stage times the capture mode, whose clock has a 50 ns period, which would give the functional paths'
slack away. The sizes are therefore chosen in a session of their own (``flow/compact/recover_r21.tcl``) on the
flow's constraints at 12.5 ns and the closing stage's extracted parasitics, and the closing stage applies the list.
On the route stage's database the session took setup at ss from +1.155 to +0.532 ns with a margin of 0.5 ns:
3,327 cells changed size, 2,842 of them to a narrower cell, and no buffer went in or out. Four runs of the stage
came before the one that was kept:

- In the first, the sizing turned 14 hold cells into clkbuf_1, and the removal check of the register port's reset
  synchronizer from ``reg_rst_n`` missed by 1.45 ns in capture mode at ss until the stage's own hold repair mended
  it. Hold and delay cells (543) now keep their size, and the session gives no cell and2_0 or conb_1.
- The first and the second failed the placement check: the electrical repair had pushed a conb_1 one site onto
  its neighbour, against its padding, and the legalization kept it there, locked. The third put every cell that
  had kept its master back where it stood before the repairs, and 28 cells then failed the check for standing off
  their rows; that change was dropped. The legalization now leaves conb_1 and and2_0 free to move too.
- The fourth completed and ended at -0.174 ns of setup at ss, on the reset path from the top's synchronizer to
  partition 3: the electrical repair, which is blind to the functional clock, had buffered it with small cells
  where the recovery had left 0.53 ns. Once the repairs stand, the stage now sends the database and its extracted
  wires to the same session for a setup sizing up to +0.45 ns. In r21-top-11 it sized up 23 cells (-0.160 to
  +0.470 ns), and the stage's last sizing rounds left +0.384 ns.

The whole sign-off of r21-top-11 with ``--record`` gave SIGNOFF OPEN with the same 29 checks passing and the clock
power goal open at 7.235 mW, 0.026 mW over r21-top-10's. Every own check of the top passed, 18 of 18, among
them the new check of the total-power aim (``compact-power-aim``) and its deliberate fault:

.. code-block:: text

   PASS  slack        96 of 96 items passed
   OPEN  goals        11 of 12 items passed
         fail clock_power_mw: 7.2351 (at most 6.29) [open: ...]
   SIGNOFF OPEN eoc_top_r21 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=2.5718e+05 ... power_mw=90.282 ... setup_slack_ns=0.38563 hold_slack_ns=0.082949

   FIGURE power_other_classes_mw 71.594 (baseline 72.176, close-11)
   PASS power aim: the total falls by 6.499 mW, the clocks save 5.917 mW, and the other classes fell by 0.582 mW
   PASS clock insertion: latest register u_sram_1.capture_word0[31]$_DFF_P_/CLK at 5.935 ns late, aim 6.000 ns

The same check on r21-top-10's reports had failed: the other classes were 72.268 mW against 72.176 mW. The top's
combinational power fell from 11.305 to 10.654 mW and its cell area from 269,884 to 257,182 um2. The latest
register moved from 5.792 to 5.935 ns, 65 ps inside the aim, and the clock slew at tt from 104.4 to 114.2 ps,
within the bar of 150 ps; the cause of either was not traced.

The column bus's inputs were then read for delay cells (row H of the design review), by a check that this
release adds (``compact-column-bus``, with a deliberate fault on ``col_data[0]``). It failed on r21-top-10's
final DEF, as close-13 rebuilt it, and on r21-top-11's: the global route's hold repair had sized the input
buffers of ``col_data[3828]`` and ``col_data[4083]`` into partition 3 (``input3142``, ``input3426``) from buf_1
into dlygate4sd1_1 delay cells. That stage held the column-bus nets out of the repair, but not their cells. The
integration notes had stated for r21-top-10 that none of these nets carried a hold buffer or delay cell, which
was wrong. On release 2.0's layout the check passes, with 129 hold buffers (clkbuf_1 and buf_2) and no delay cell.

Run r21-top-12 holds the cells out of the global route's hold repair as well, and the check passes on it with
no hold buffer and no delay cell. Its closing stage's last sizing round rerouted the net of a tree buffer that
it had sized up to a side-area ratio of 405 against 400 at a clkbuf_4's input, which stopped the finish stage,
so the closing stage now repairs antennas once more after its sizing rounds (one diode, one round). Those last
rounds took setup from +0.461 ns after the setup sizing to +0.349 ns at ss, under release 2.0's +0.356 ns, so run
r21-top-13 aims the setup sizing at 0.55 ns.

The whole sign-off of r21-top-13 with ``--record`` gave SIGNOFF OPEN with the same 29 checks passing and the
clock power goal open at 7.223 mW, and every own check of the top passed, 20 of 20, the column-bus check and its
fault among them:

.. code-block:: text

   OPEN  goals        11 of 12 items passed
         fail clock_power_mw: 7.223 (at most 6.29) [open: ...]
   SIGNOFF OPEN eoc_top_r21 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=2.5684e+05 ... power_mw=90.286 ... setup_slack_ns=0.45524 hold_slack_ns=0.081037

   PASS power aim: the total falls by 6.495 mW, the clocks save 5.929 mW, and the other classes fell by 0.567 mW
   PASS clock insertion: latest register u_colgroup_3/u_column[12].u_fifo.u_entry[0].data[16]$_DFF_P_/CLK at 5.798 ns late, aim 6.000 ns
   PASS column bus: no delay cell on the 9728 column-bus nets, 0 hold buffers

In r21-top-13 the setup sizing resized 26 cells (-0.183 to +0.551 ns) and the stage ended at +0.456 ns. Its
release layout is the top of release 2.1 below.

close-16: release 2.1 from a clean checkout, after the power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff-r21`` in a fresh checkout of 8daef7b beside the lock, with an empty build folder, rebuilt the
partition, release 2.0's placed top and release 2.1's top in 61 minutes, beside other runs. Both final DEFs equal
those of r21-colgroup-4 and r21-top-13. The partition gave SIGNOFF PASS, the top SIGNOFF OPEN with 30 checks
passing, its record compared against r21-top-11's row, which that commit held, and every own check of the top
passed, 20 of 20:

.. code-block:: text

   SIGNOFF PASS eoc_colgroup_r21: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   OPEN  goals        11 of 12 items passed
         fail clock_power_mw: 7.223 (at most 6.29) [open: ...]
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN eoc_top_r21 (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   make signoff-r21:
   pass signoff-colgroup-r21
   pass signoff-compact-r21-only
   pass own-checks-r21

In the same checkout ``signoff run --release`` gave SIGNOFF PASS on the partition's configuration and SIGNOFF FAIL
on the top's, whose only failure is the open clock power goal, and ``make handoff-r21`` wrote release 2.1's views
with a clean tree (runs release-r21-2 and handoff-r21-2). A whole ``make ci`` through ``.ci/run`` in a fresh clone
of 783b909 with an empty HOME passed in 11 min 42 s (run ci-10).

.. code-block:: text

   SIGNOFF PASS eoc_colgroup_r21: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   FAIL  goals        11 of 12 items passed
         fail clock_power_mw: 7.223 (at most 6.29) [open: ...]
   SIGNOFF FAIL eoc_top_r21 (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Release 2.1 against release 2.0
-------------------------------

Release 2.0's figures are those of run close-14, a fresh checkout of 2f49bc3 whose ``make signoff`` rebuilt
release 2.0 with the same final DEF as close-11. Release 2.1's are those of r21-colgroup-4 and r21-top-13, and
the column r21-top-10 gives the top before the power recovery. Power is sign-off's at the workload, by class, as
``scripts/power_breakdown.py`` adds it up from each level's sign-off folder (every sum within 0.5% of
report.json).

===================================  ==============  ==============  ==============  ==========
Power at the workload (mW)           release 2.0     r21-top-10      release 2.1     change
===================================  ==============  ==============  ==============  ==========
partition: clock network             4.054           2.863           2.863           -1.191
partition: sequential                2.516           2.515           2.515           -0.001
partition: combinational             0.552           0.547           0.547           -0.005
partition: total, each of four       7.122           5.926           5.926           -1.197
top: clock network                   8.389           7.209           7.223           -1.166
top: sequential                      10.841          10.866          10.843          +0.002
top: combinational                   11.243          11.305          10.670          -0.573
top: SRAMs, Liberty                  17.817          17.846          17.847          +0.030
top: SRAMs, added 5 mW each          20.000          20.000          20.000          0
top: four partitions                 28.489          23.703          23.703          -4.786
total                                96.781          90.930          90.286          -6.495
===================================  ==============  ==============  ==============  ==========

In release 2.1 the clock networks save 5.929 mW, 1.166 at the top and 1.191 in each partition, and the total
falls by 6.495 mW, so the other classes together fell by 0.567 mW and the aim that the total fall by at least the
clock's saving is met (``compact-power-aim``). The top's registers draw 0.002 mW more and the SRAMs' Liberty power
0.030 mW more, both switching at their pins, while its combinational cells draw 0.573 mW less.

Before the power recovery (r21-top-10) the clocks saved 5.944 mW and the total fell by 5.851 mW, so the other
classes had grown by 0.093 mW, and the aim was missed. Taken by the names that the repair steps give their cells,
in the sign-off folders of close-14 and r21-top-10, release 2.1 had 3,900 fewer setup rebuffers (``rebuffer*``,
4,630 against 600 cells, -3.46 mW), since its shorter insertion left the clock stage's setup repair little to do,
and 1,800 more of the placement's slew buffers kept (``load_slew*``, 3,264 against 5,048 cells, +2.85 mW). Both
start from the same placed database with 4,350 slew buffers; release 2.0's clock stage left 2,916 of them beside
its 4,630 rebuffers, and release 2.1's kept 4,430. The synthesized logic drew 0.55 mW more, mostly in switching,
and the hold buffers 0.05 mW less. The power recovery resized cells of all these kinds and was not broken down by
kind.

============================================  ==================  ==================  ==================
Figure                                        release 2.0         r21-top-10          release 2.1
============================================  ==================  ==================  ==================
top: mean clock arrival at ss (sign-off)      7.198 ns            5.291 ns            5.284 ns
top: spread of arrivals with derates          1.503 ns            1.069 ns            1.063 ns
top: clock slew at tt                         124.3 ps            104.4 ps            112.7 ps
latest register after ``clk``, ss, flat       7.72 ns             5.79 ns             5.80 ns
partition: mean clock arrival at ss           3.042 ns            2.863 ns            2.863 ns
top: setup at ss / hold at ff (sign-off)      +0.356 / +0.053 ns  +1.030 / +0.079 ns  +0.455 / +0.081 ns
partition: setup at ss / hold at ff           +1.486 / +0.096 ns  +1.681 / +0.102 ns  +1.681 / +0.102 ns
flat: setup at ss (func)                      +0.356 ns           +1.029 ns           +0.510 ns
flat: hold at ff (func; shift and capture)    +0.053; +0.053 ns   +0.046; +0.038 ns   +0.050; +0.069 ns
SRAM write side, worst (flat, ss)             2.062 ns            3.341 ns            3.407 ns
SRAM read capture, worst (flat, ss)           1.990 ns            2.082 ns            1.794 ns
read capture clock before ``clk1``, worst     0.067 ns at ff      0.062 ns at ff      0.064 ns at ff
top: IR drop, worse rail (sign-off)           1.86%               1.57%               1.56%
top: cell area                                267,410 um2         269,884 um2         256,839 um2
column-bus inputs: delay cells; hold buffers  0; 129              2; 0                0; 0
============================================  ==================  ==================  ==================

The power recovery gave back most of the setup slack that the shorter insertion had won, down to +0.455 ns at
ss in sign-off against release 2.0's +0.356 ns. Three margins are smaller than release 2.0's, all three checks
passing:

- The SRAM read capture: SRAM 1's path from ``dout1[0]`` to ``capture_word0[0]`` has 1.794 ns at ss against
  release 2.0's worst of 1.990 ns (the check asks for 1.25 ns). Two buffers of its data path were resized by the
  power recovery (``max_cap596`` to buf_6, ``max_cap5243`` to buf_12), whose session timed the flow's constraints
  to 0.5 ns and not the project's 1.25 ns for these paths. How much of the loss comes from them and how much from
  the clock to ``clk1`` was not broken down. In r21-top-11 the worst read capture was 2.331 ns.
- The flat hold at ff ends on the ``col_ready`` outputs of partition 0's receivers (+0.050 ns in func and bist,
  +0.069 ns in shift and capture, against release 2.0's worst +0.053 ns elsewhere and +0.083 ns on
  ``col_ready``). Their 0 ns minimum output delay counts from the top's reference register. On ``col_ready[16]``
  of r21-top-10 the receiver was clocked 0.31 ns before that register at ff (1.75 against 2.06 ns) and the path
  from its clock pin to the port took 0.39 ns, while on release 2.0's ``col_ready[14]`` the gap was 0.34 ns and
  the path 0.50 ns (slack +0.13 ns); r21-top-13's path was not broken down the same way, nor which part of the
  shorter output path comes from the partition's new clock tree and which from the top's routing.
- The read capture's clock margin against ``clk1`` is 0.064 ns at ff on SRAM 3 against release 2.0's worst of
  0.067 ns on SRAM 0. ``clk1``'s padding is fitted at the clock stage on the placement estimate, and the routed
  margins moved by up to 35 ps either way (SRAM 0 gained 31 ps in r21-top-10).

The floor of the top's clock power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Part of the top's clock power does not depend on the distribution (plan, The top). Its 2,751 ungated registers
carry about 6 pF of clock pins.

=============================================================  ==============
Part                                                           Power
=============================================================  ==============
registers' clock pins at the full rate                         1.6 mW
leaves' internal power, about 0.45 uW a register               1.3 mW
leaf level alone, in the trials                                3.9 to 4.0 mW
spine                                                          0.81 mW
SRAM clock pin buffers                                         0.40 mW
=============================================================  ==============

Three attempts missed the aim of 6.29 mW:

=====================  ==============  =============================================
Attempt                Clock power     Outcome
=====================  ==============  =============================================
t1 and r21-top-1       7.02 mW         sign-off's power check on the routed layout
r21-top-t2             7.58 mW         estimate at the clock stage, worse than t1
r21-top-t3             7.19 mW         estimate, 3% under t1 at the same stage, but
                                       its layout (r21-top-2) could not be routed
=====================  ==============  =============================================

What failed or went unchecked
-----------------------------

- The clock power of r21-colgroup-t1 and t2 and the slew of most partition trials were not measured.
- Runs r21-colgroup-2 and r21-colgroup-3 had partial sign-offs (power, clocks, electrical, slack).
- Run r21-top-1 stands on the first partition's views, not on r21-colgroup-4's, and had a partial sign-off.
- Run r21-top-2 stopped at its first global route and gave no layout.
- Runs r21-top-3 to r21-top-7 stopped. The release layout of the top is r21-top-13.
- The top's clock power aim is not met after three attempts (7.223 mW in the release layout against 6.29 mW), and
  the item stands in ``signoff/pending``, so the top's sign-off is OPEN and ``--release`` cannot pass on it.
- The aim that the total fall by at least the clock's saving was missed by 0.093 mW on r21-top-10 and is met on
  r21-top-13, after a power recovery in the closing stage that took four runs of the stage to work (above).
- The layouts r21-top-10 and r21-top-11 carried two delay cells on the column bus's inputs, which the integration
  notes had denied for r21-top-10; r21-top-13 carries none.
- The SRAM read capture, the flat hold at ff and the read capture's clock margin are 196 ps, 3 ps and 3 ps under
  release 2.0's (above).
- In r21-top-11 the latest register came 0.143 ns later than in r21-top-10 (5.935 against 5.792 ns); in r21-top-13
  it is 5.798 ns. The top's clock slew at tt rose from 104.4 to 112.7 ps. Neither change was traced to its cause.
- Run close-15, a clean-checkout run of r21-top-11's commit, and a first mode power run on r21-top-11 were stopped
  when the column bus's delay cells were found.
- Scan shift at 20 MHz with random data still drops the top 2.91% on VSS on release 2.1's layouts, over its 2%
  share (run mode-power-2, Integration notes for driffield-eoc, Power by mode).
- Trials r21-top-t6 to t8 ran in scratch folders on the routed databases of r21-top-6 and r21-top-8, with the
  committed scripts of their time or a copy of the closing stage that only wrote more reports.
