Design review of driffield-eoc
==============================

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it, and
each fault that they showed with a failing case was fixed in the plan (R1 to R11).
Later changes to the architecture got the same review (S1 to S6), and so did ECO 1 of release 1.1, reviewed from
the specification and the change alone before its patch was written (E1 to E6). The compact top of release 2.0
was reviewed from the specification and its floorplan section alone before its first placement (C1 to C9), and
its first sign-off led to the findings A to G. Release 2.1's clock was reviewed the same way (K1 to K5).
The bench, the project's own checks, the sign-off runs, the hand-off and later readings of the RTL and the checks
found further faults (F1 to F33), and the mutation check found mutants that no test killed (M1 to M6).

A fault is serious when, left alone, it breaks the function, the timing or a sign-off check, and minor when it costs
margin, reporting or the strength of a test.
A ``+test=`` entry names a run of the top's bench, which every whole sign-off runs on the RTL and on both netlists
of its level (the latest is the closing run close-2).
The other runs are in the table of runs.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two sparse packets of different groups arrive together, and the second goes into the first one's free
       next-packet register and leaves at 18 or 19 cycles while seven links are idle.
     - serious
     - The link arbiter picks idle links first, counting a link on its last symbol as idle, and uses a busy link's
       next register only when none is idle.
     - ``+test=latency``
   * - R2
     - The links refuse a lane with P in its ECC register and P+1 in the capture pair, and the next read overwrites
       P+1 because ``dout1`` is not held past the next rising edge. Reading only into an empty lane would give 0.8
       packets per cycle in all.
     - serious
     - Reads are issued against three packet credits per lane (capture pair, ECC register, skid register),
       returned on dispatch. A lane sustains 0.5 packets per cycle and three groups fill the links.
     - ``+test=workload``, ``+test=three_groups``
   * - R3
     - Columns 1 and 9 are granted in consecutive decisions and meet in one register of a segmented chain, where
       they are ORed and encoded into a valid codeword that the checker cannot flag. The grant register was also
       missing from the latency count.
     - serious
     - One rank of segment registers loaded by the decoded grant, then one OR chain into the packer. Requests are
       the FIFOs' registered flags and decisions come every two cycles. The pipeline is recounted to 14 edges.
     - ``+test=far_grants``, ``+test=latency``
   * - R4
     - BIST is started as the access after clearing the enable, about 70 cycles later, with up to 350 packets per
       group still queued. BIST overwrites them, traffic writes into the pattern (a false fail) and zero codewords
       come out afterwards as clean packets.
     - serious
     - A start needs the enable at 0 and ``STATUS.idle``, an enable write is refused while BIST is busy, and the
       end of BIST clears the pointers and word phase of all buffers.
     - ``+test=bist_traffic`` and its assertion that traffic and BIST do not overlap
   * - R5
     - Under sustained load each link's next register refills before its packet ends, no K28.5 is sent, and a
       receiver that slips cannot find its alignment again until traffic stops.
     - serious
     - One K28.5 after at most 128 packets in a row on each link. The first data symbol after a K28.5 starts a
       packet, and the sustained rate becomes 63.9 bits per cycle.
     - ``+test=workload``, ``+test=links``
   * - R6
     - Case analysis holds the BIST-select register constant in func and in bist, so its paths into the 228 SRAM
       mux pins are timed in no mode, and a late select corrupts the first BIST write.
     - serious
     - No case analysis on the select. In func the engine's paths to the SRAM pins are false and in bist the
       buffer controllers' are, each with its written reason and backed by the interlock. As built the mux has
       208 pins, since ``web0`` and ``wmask0`` are tied.
     - flat timing in func and bist (close-2), sign-off slack in both modes (close-2),
       ``+test=bist_traffic``
   * - R7
     - With all four SRAMs 60 um apart around x = 7,040 the central block is 60 x 417 um (25,000 um2), against
       about 110,000 um2 needed at 60% utilization.
     - serious
     - Only the SRAMs of each pair are 60 um apart. The central block between SRAM 1 and SRAM 2 is set from the
       synthesized area, 330 um in the first placement and 440 um as built.
     - top-place-1 (block placed at 61.6%), top-route-2
   * - R8
     - The core completes a write, reg_clk samples its acknowledge and ``rst_n`` asserts 1 ns later, so
       ``reg_ack`` rises during the reset for a write that the reset has wiped.
     - minor
     - ``rst_n`` also clears the reg_clk side's acknowledge path through a flag set asynchronously. An access still
       requested across a core reset is performed after it.
     - ``+test=reset_core``, ``+test=reset_both``
   * - R9
     - During ``rst_n`` each link repeats K28.5 at negative disparity, and the first symbol after release repeats
       it once more, which is a disparity error.
     - minor
     - The output register resets to K28.5 at negative disparity and the disparity register to positive. The
       stream during reset is specified as constant.
     - ``+test=reset_core``, ``+test=reset_both``
   * - R10
     - A cut of the upper band at x = 5,700 carries about 143 wires (group 1's packets, the masks of two groups,
       scan and resets) against about 105 tracks in a 40 um band.
     - minor
     - Masks reach the partitions as byte writes, 20 fewer wires each, and the met5 straps leave signal tracks
       over the SRAM row. The band was planned at about 50 um and is 82.36 um as built (F6).
     - top-route-1 (overflow at 52.4 um), top-route-2 (none at 82.36 um). The congestion map of the release's
       global route is committed (runs, ECO 1 and release 1.1), with no overflow on any layer.
   * - R11
     - After MX the write port's controls sit on the SRAM's left edge and the read port's address and ``csb1`` on
       its right and bottom edges, and the 60 um gaps carry vertical wires that were not budgeted.
     - minor
     - Each buffer controller keeps both pointers in the upper band and runs its read address and ``csb1`` down
       the gap. Each gap is budgeted for these wires and the grid's straps.
     - top-route-2

Review of later changes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A read-capture register clocked more than about 1 ns after ``clk1`` takes unknown data, because the kit
       model drives ``dout1`` unknown 1 ns after ``clk1`` rises, while the hold check sees only the launch from
       the falling edge and passes.
     - serious
     - The capture registers' clock must arrive no later than ``clk1`` at both corners with OCV. The project's
       flat timing script checks the skew.
     - close-2: capture clock 0.24 to 0.47 ns before ``clk1`` at ss, 0.09 to 0.15 ns at ff
   * - S2
     - The top cannot see into the partitions' FIFOs, so ``STATUS.idle`` can rise while packets still wait in a
       partition, and a BIST start accepted then meets them in the buffer.
     - serious
     - Each partition reports ``pkt_idle``, which passes the same stations as the packets and is part of
       ``STATUS.idle``.
     - ``+test=bist_traffic``
   * - S3
     - A BIST start written while the enable is 1 has its acknowledge held back by the interlock, and the master
       cannot clear the enable while the port is busy, so the port hangs.
     - serious
     - Every access is acknowledged. A refused start or enable is reported in ``STATUS.start_refused`` or
       ``STATUS.enable_refused``.
     - ``+test=bist_traffic``, ``+test=bist``
   * - S4
     - With the minimum input delay counted from the clock port, the insertion delay to the receive registers
       becomes a hold requirement on all 4,864 column inputs at the fast corner, to be met with delay cells in a
       strip at 54% utilization.
     - minor
     - The 0.0 ns minimum counts from the mean clock arrival at the receive registers. Only their skew about the
       mean remains, which the tree keeps within 300 ps and the hold repair covers.
     - close-2: column inputs +0.191 ns of hold at ff
   * - S5
     - With ``pkt_valid`` held until ``pkt_ready``, the ready reaches the partition through two stations three
       cycles late, and packets in flight are lost or sent twice unless every station gets a skid buffer.
     - serious
     - ``pkt_valid`` is a one-cycle transfer that the top always takes. ``pkt_ready`` only permits new grants and
       falls while fewer than 8 slots are free, which covers the at most 5 packets still on their way.
     - ``+test=workload``, ``+test=links``
   * - S6
     - The stock tree builder, given only a buffer list and a skew bound, clocked the partitions' registers 7.24
       to 8.28 ns and the top's as late as 8.47 ns after the ``clk`` pin at the slow corner (clock-0). With 5%
       derates each early and late, every nanosecond of insertion that two registers do not share costs about
       0.1 ns, and the thinnest margin was a flat hold of +0.011 ns at the fast corner (own-checks-1). The clock
       check also counted the ``reg_clk`` registers in the ``clk`` group.
     - serious
     - A clock spine at both levels, placed by script from the floorplan, with the tree builder making only the
       leaves and every tap padded to the latest registers at both corners. The column inputs' hold is padded
       inside the partitions, and the clock figures are reported by clock and region. The latest arrival at the
       top's registers is 7.24 ns at the slow corner (close-2), above the aim of about 4.5 ns, which the
       distances and the register slew limit put out of reach.
     - close-2: flat hold +0.106 ns at ff in every mode, setup +0.405 ns, SIGNOFF PASS at both levels

Review of ECO 1
---------------

The change as reviewed: each SRAM wrapper forces both chip selects high while ``test_mode`` is 1, a capture mode
is timed, and the gates are added on the routed top of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A pattern shifts ones into a wrapper's ``read_sampled`` and word bit. In the capture cycle ``csb1`` is held
       high, so no read happens, but the gated capture register still loads ``dout1``, which is unknown, and the
       unload shows 32 unknown bits for each such wrapper. F29 stays open with the chip selects alone.
     - serious
     - Both read-capture loads also require ``test_mode`` at 0, so neither capture register loads in test mode.
       ``scan_en`` still opens their clock gates for shift.
     - Scan flush with ones loaded before four capture cycles, then an unload that must be known: 128 unknown bits
       on the release netlist (eco1-flush-0), none on the ECO netlist (eco1-checks-1, close-5); ``eco1-capture-fault``
   * - E2
     - Half of the new gates placed beside their pins fall in the 60 um channels between SRAM pairs, and the new
       ``test_mode`` loads span 3.3 mm from the port, about 1 pF of wire with no repair planned.
     - serious
     - ``csb0`` gates start in the band above the SRAM row and ``csb1`` gates in the band below, and the repair
       buffers the new ``test_mode`` tree to the slew limit with a fifth in hand. Electrical and antenna checks
       run on the ECO database.
     - ``eco1-floorplan``, sign-off electrical and antenna (eco1-signoff-3, close-5)
   * - E3
     - With the OR gate at the macro pin only, ``read_sampled`` still samples the unforced ``csb1``. The netlist
       then differs from the patched RTL, whose ``read_sampled`` takes the forced chip select.
     - serious
     - ``read_sampled``'s D input gets its own gate with the inverse of ``test_mode``, so the netlist matches the
       patched RTL. Equivalence runs with ``test_mode`` free.
     - sign-off equiv and rtl (eco1-signoff-3, close-5)
   * - E4
     - No run raises ``test_mode`` while the SRAMs are busy, so a mutant that drops ``test_mode`` from a chip
       select survives.
     - minor
     - The ``bist_traffic`` run raises ``test_mode`` at a random point of saturated traffic, toggles ``scan_en``,
       and returns through both resets. The SRAM model checks both chip selects at every macro clock edge in
       test mode, in the bench and in the scan flush.
     - ``+test=bist_traffic +test_mode_first``, ``eco1-select-fault``, ``eco1-rtl-mutants``
   * - E5
     - ``scan_en`` is held in every mode, shift at 1 and capture at 0, so its paths to the scan enables and the
       clock gates' test pins are timed in no sign-off mode.
     - minor
     - None in ECO 1, since its capture mode holds ``scan_en`` at 0. Fixed in release 2.0: the compact top's capture
       mode leaves ``scan_en`` free with the shift budget, so its paths to every scan enable are timed. On release
       1.0's netlist that mode read -0.554 ns of hold (ss) from ``scan_en`` into the register port's side, which the
       flow's merged mode clocks by ``reg_clk``. The compact top's closing stage repairs hold on the capture
       constraints. Its 77 buffers sit on ``col_ready`` outputs and other nets, none on ``scan_en``, and capture
       hold passed at +0.034 ns in compact-signoff-1.
     - capture mode of the compact sign-off, flat capture timing
   * - E6
     - The integration notes still say that nothing holds the SRAMs in test mode and that capture has no mode, the
       plan's mode table lacks capture, the hand-off has no capture SDC, and the interface does not say what test
       mode does to the buffers or that ``test_mode`` may change only while ``rst_n`` is asserted.
     - minor
     - The interface's Scan section, the plan's modes and ECO section, the integration notes' Test section and
       views, and the hand-off's capture SDC are written for release 1.1. BIST status still lives in scan flops
       and is read before a scan test.
     - handoff-2

Review of the compact floorplan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The die is 25 rows lower than release 1.1's, so the parity of the rows under the partitions flips, and the top
       row of the upper band would put a VDD rail on the partition's VSS edge rail.
     - serious
     - None needed. The rows keep 1 um from every macro's top and bottom edge, so the row that would touch a
       partition is dropped (checked on the compact floorplan's DEF: the nearest full row ends 2.72 um under the
       partition, and only the 20 um channel segments reach its edge, 2 um from its sides).
     - drc and lvs of the compact sign-off
   * - C2
     - An inner SRAM's own 65 captured bits must run under the macro to the central block, since the macro blocks
       met1 to met4 down to its ``dout1`` pins, and the section did not count them. With SRAM 0's words too, about
       130 wires would share about 70 tracks of a 23 um lower band.
     - serious
     - The lower band is sized for the inner SRAM's own words, its capture rows and the ``clk1`` and
       ``addr1[1:0]`` feeds (30.04 um), and the outer SRAM's words are counted against met5 and the upper band.
     - global route of the trials and the final layout
   * - C3
     - The cut over SRAM 1 left out group 1's buffer wires and SRAM 1's read address from bay 1, and the supply
       pairs leave about 91 met5 tracks over the macro, not 107. The recount gives about 89% at the first aim and
       110% at its lower alternative.
     - serious
     - The cut is recounted by band (about 150 wires for met5 and the upper band, 65 for the lower band), the upper
       band is raised to 29.42 um, the aim becomes 590.24 um, and the lower trial is 576.64 um, not 565.76 um. The
       router then found still more (240 to 260 nets against 230 to 246 tracks over an inner SRAM), and the built
       column moves 6.9 um from the lower band to the upper one at the same 590.24 um.
     - global route of compact-trial-1 to -12 and of the final layout
   * - C4
     - The pin sides left out that ``addr1[8:7]`` are read pins on the write port's top edge, that ``addr1[1:0]``
       and ``clk1`` sit on the bottom edge, and that SRAM 0's ``csb1`` ends up 20 um above the macro's bottom, about
       1 mm round the macro from its controller.
     - minor
     - Listed in the section, with the lower band's feeds.
     - global route, SRAM slack check
   * - C5
     - The timing table left out the read credit from the link arbiter to buffer controller 0 (2.4 to 3.1 mm) and
       the read address round SRAM 0. A register on either would make a lane's read loop seven cycles and three
       busy groups 1.29 packets per cycle, below 1.33. It also named an ECC input register that does not exist.
     - minor
     - Both paths are budgeted in one cycle, the read address with the write side's 1.25 ns, and the table names
       the syndrome and correction logic instead.
     - flat timing at ss, SRAM slack check, ``+test=links``
   * - C6
     - Nothing was said to keep the read-capture registers clocked no later than ``clk1``, with the spine 440 um
       above and the capture registers spread over 390 um.
     - minor
     - As in release 1.1: each capture gate gets a leaf buffer and ``clk1`` is padded after the tree until no
       capture register is clocked after it at either corner, which the section now states.
     - flat capture-clocking check at ss and ff
   * - C7
     - The t rows and the upper band are boxed in on met4 by the partitions and the SRAMs, and on the lower die no
       met5 strap falls inside the upper band, so its rows would reach the grid only at the ends of their rails.
     - serious
     - The compact grid sets the met5 offset so that one supply pair lies in the middle of the upper band (VDD at
       y = 462.31 um). The t rows are fed as in release 1.1, which passed its drop and LVS.
     - ir and lvs of the compact sign-off
   * - C8
     - SRAM 1 and SRAM 2 abut the central block with no halo for their read pins, power ring and ``clk1`` feed.
     - minor
     - The trials found the block's ends short of tracks (872 nets through the two bands' ends against 739), so
       SRAM 1 and SRAM 2 stand 60 um from the block, and the channels carry the wires into it along its height.
       The rows keep 2 um from the macros' sides; 15 um at the side pins routed no better.
     - global route of compact-trial-7 and later, drc of the compact sign-off
   * - C9
     - The central block's width keeps release 1.1's figure although it now also holds the ECC lanes and dispatch
       logic that release 1.1 spread into the lower band.
     - minor
     - At 440 um the block was 60% full after placement once it held the ECC lanes, so it is sized at 25%, which
       gives 520 um.
     - utilization reports of the trials


Findings on the compact top after its first sign-off
----------------------------------------------------

Compact-7's floorplan, scripts, pictures and run record were read again after its first whole sign-off
(compact-signoff-1), and its final database was measured by class and by band (run record "Compact top and
release 2.0", section "Closing release 2.0, first round"). Rows A to G are what that reading found, with their
state after the second round.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Case
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - A
     - The spine kept release 1.1's even pitch, which put repeaters over SRAM 0 and SRAM 3 and hung the lower
       band's read-capture taps on the segments, with stubs of 450 um and more. Two segments reached 0.61 and
       0.57 ns extracted, and the closing stage's series split made SRAM 3's read capture 0.5 ns later (setup
       -0.231 ns) and clocked the read capture of SRAM 0 and SRAM 3 up to 0.499 ns after their ``clk1``.
     - serious
     - Fixed. The compact clock stage sets out the spine from the floorplan (repeaters off the SRAMs, segments
       of at most 1,150 um, branch buffers for the lower band's taps), with no split in the closing stage, and is
       the default on the 598.40 um column. In compact-12 setup passes at ss (+0.359 ns), and every SRAM's read
       capture is clocked no later than its ``clk1`` at both corners.
     - compact-s1 to compact-s3, compact-b3, compact-signoff-2, compact-checks-4
   * - B
     - The upper band was thought to be at its last track over the inner SRAMs. Counted on the routed
       database it is at about 70%, and the lower band at the same cut at 78 to 80%, where the global route's
       last over-full edges lie. Met5 over an SRAM is half used, since a net can use it only when both its ends
       lie beyond the macro.
     - serious
     - Fixed. The upper band is 44.48 um (598.40 um die), which routes with the new spine, and the die-area goal
       follows it (8,425,472 um2). A lower band one SRAM grid step taller moved the grid's pairs and overflowed.
     - compact-b1 to compact-b3, compact-12, goals of compact-signoff-2
   * - C
     - Three nets land about 700 um of met5 across an inner SRAM on one small gate, over the side-area ratio,
       which one diode cannot lift far enough. The router's own antenna check passes them, so the closing stage
       never saw them.
     - serious
     - Fixed at the third attempt. A guard at the clock stage either crowded the SRAMs' corners (s1) or cost
       1.2 ns of setup among the loads (s2). The cause was the router's own check, which counts the gate area
       that the kit's LEF gives the diode's pin: the compact layout reads a copy of the cells' LEF without it,
       its repair then sees these nets, and the closing stage puts a ``buf_8`` at each gate under met5 that
       diodes cannot lift. Sign-off finds no antenna net in compact-12.
     - compact-s1, compact-s2, compact-10, antenna of compact-signoff-2 and compact-signoff-4
   * - D
     - Nine pins up to 0.615 ns of slew. They are on the ``test_mode`` tree, which the closing stage rerouted
       while it timed the capture mode with ``test_mode`` held, and the router computes no slew on a net held
       constant, while sign-off reads every net's slew.
     - minor
     - The closing stage frees ``test_mode`` for its electrical repairs and counts. Compact-12 and compact-13
       left three other pins at 0.508 to 0.516 ns that the stage had read under 0.475 ns; aiming 10% under the
       limit (compact-13) and repeaters for every driver near it (compact-14) did not clear them. The cause was
       the router's own extraction, which read about half of sign-off's coupling capacitance on those nets
       (F30). From compact-15 the closing stage and the final database take their parasitics from the
       extraction that sign-off's matches, and the last sizing runs in extracted rounds until no pin is over.
     - electrical of compact-signoff-1 to compact-signoff-4
   * - E
     - Cell area 288,825 um2 against the goal of 273,446. By class, the column bus's hold repair at ff grew by
       18,203 um2 (2,298 input buffers resized to delay cells, against 18 failing endpoints in release 1.0's global
       route), and all repair buffers by 15,367 um2.
     - minor
     - Fixed with H, goal unchanged: in compact-12 the column bus's delay cells take 523 um2 and its hold
       buffers 785 um2, and the cell area is 267,300 um2, under the goal (267,410 um2 in compact-15, after its
       closing stage's last repeater and resize).
     - cell area by class of compact-7 and compact-12, goals of compact-signoff-4
   * - F
     - The own checks stopped at the first failure, so a failing database left the rest unreported.
     - minor
     - Fixed. Each check runs and is listed as pass or FAIL, and the target fails at the end. ``make signoff``
       runs both sign-offs and the own checks in turn in the same way.
     - compact-checks-3
   * - G
     - The global route's congestion map of the kept floorplan was not among the committed pictures.
     - minor
     - Fixed: the maps of compact-7's global route, of the whole die and of its centre, are among the committed
       pictures.
     - compact-7 rebuilt in this round


Review of the 598.40 um column and the floorplan spine
------------------------------------------------------

The changed sections of the plan (the column, the cut over an inner SRAM, the clock spine set out from the
floorplan with its segment table, and the balance at the column bus) were reviewed against the requirements
alone, apart from their writing, before the layout that carries them to sign-off. Row H is the measurement of the
column bus's hold that led to the balance, and N1 to N9 are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Case
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - H
     - Compact-7's global route found 2,469 column inputs under the hold margin at ff (2,431 in compact-b3), and
       2,298 of them took delay cells, 18,203 um2. Measured flat on extracted wires, the top's registers came
       0.26 ns earlier than partition 3's receive registers on compact-7 and 0.04 ns later on compact-b3, and no
       column input failed. The global route's estimate read the spine 0.41 ns slower at ff than extraction,
       and the hold repair also padded ends that met its margin.
     - serious
     - Fixed in the compact flow: the global-route stage pads the top's taps on its own estimate until every
       column input meets the view's hold check, and the global-route and closing stages repair only missed hold
       ends. Trial t1: 31 hold buffers against 2,600. The balance stands on the estimate that reads the spine
       slow, so it pads more than extraction needs.
     - compact-clock-arrivals on compact-7 and compact-b3, trial t1, compact-12
   * - N1
     - The cut section's track counts are those of the 29.42 and 30.04 um bands of the first plan, not the built
       44.48 and 23.14 um. Recomputed, the lower band under an inner SRAM has about 72 tracks for 68 wires (95%),
       and the upper band runs at 86 to 99% of the router's count.
     - serious
     - Corrected in the plan's text. No height is left under the 600 um bar, so the lower band keeps its demand;
       the global-route stage holds its repair buffers out of the channels' lower ends, where compact-b3 and t1
       found the last full edges. Fewer words across the lower band would need an RTL change, which this
       release does not make.
     - compact-12's global route and its congestion map
   * - N2
     - SRAM 1's read address has 7 bits and a chip select on the right edge, 8 wires, not 6.
     - minor
     - Corrected in the cut table (151 wires).
     - review of the text
   * - N3
     - The spine's estimate limit is a fifth under 0.5 ns while the even plan's split acts at 0.45 ns, the end
       segments' 0.45 ns allowance is not borne out by their geometry, and a split after the balance would undo
       it.
     - serious
     - The floorplan spine has no split: the closing stage splits only the even plan's segments, so no clock
       edit follows the balance. The extracted slew of every segment is judged by sign-off's clock and electrical
       checks on the final layout.
     - sign-off of compact-12
   * - N4
     - The balance stops within 30 ps of its figure, which leaves a column input at d_in - 0.03 ns of hold, and a
       pad of 0.07 ns can step over a two-sided window.
     - serious
     - The tolerance is one-sided (a tap is padded while it is more than 30 ps short), and the figure holds the
       view's largest hold check over every table entry, 0.1 ns above its check at the column inputs' slew, so a
       stopped tap keeps about 0.07 ns. The hold repair then pads any column input still under 0.1 ns.
     - trial t1, compact-12
   * - N5
     - If the pads stood in series, 8 to 9 of them would cost the column bus's setup at ss up to 1.9 ns.
     - serious
     - Not met in the built layout: t1 and compact-12 put at most 3 pads on one tap (8 in all). The column
       bus's setup at ss is judged by sign-off.
     - compact-12, sign-off slack
   * - N6
     - ``col_ready`` leaves the partitions and is timed against the same mean with a minimum output delay of 0,
       so the later top registers take its hold at both corners.
     - minor
     - The global-route stage repairs hold at both corners, and the closing stage again on extracted wires in the
       capture mode. Sign-off's output hold items give both corners.
     - sign-off of compact-12
   * - N7
     - The pads move the reference of every port and the top's insertion, and the other boundaries between top
       and partition (packet, ready, configuration, reset, scan) lose or gain that much.
     - serious
     - Each boundary is a timed path at both corners in the flow's repair and in sign-off. The matrix's clock
       relation is stated in the integration notes: the column bus is timed from the mean arrival at the top's
       registers, as the requirements' budgets are.
     - sign-off of compact-12, flat timing
   * - N8
     - Unequal pad counts between taps balance them at ff but skew them at ss, against the SRAM write side's
       1.25 ns and the read capture's clocking against ``clk1``.
     - serious
     - Checked on the final layout by the project's own SRAM slack and capture clocking checks at both corners.
     - compact-own-checks on compact-12
   * - N9
     - The partitions are 51.7 um nearer the feed points than in release 1.1, not 60 um, and the spine runs
       6.2 and 6.3 mm from the root to the far pins, not 7 mm.
     - minor
     - Corrected in the plan.
     - review of the text

Review of release 2.1's clock
-----------------------------

The clock sections of the plan with release 2.1's aims, cells, partition and top distribution were reviewed against
the requirements alone, from the specification without the flow's scripts or runs. The partition had been laid
out once on the first version (run r21-colgroup-1) while the review ran, and its findings K1 to K5 were fixed
before the layouts that carry release 2.1 to sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Case
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - K1
     - The partition's repeaters stood in the middle of their groups, 437.5 and 1,312.5 um from the pin, so each
       half's driver carried 1,364 um of met3 (0.29 pF) to two repeater inputs. Its edge is 0.48 ns at ss against
       the 0.40 ns that a stage keeps for extraction, where release 2.0's driver net gave 0.38 ns.
     - serious
     - Each repeater stands at the near end of its group, one at the pin and one 875 um out, so the driver's wire
       is 875 um. Every tap stays two cells from the pin.
     - r21-colgroup-4
   * - K2
     - The tree builder's sink slew of 0.28 ns at ss assumes a ratio of 1.87 to the typical corner, where the
       cells give 1.54 to 1.60. A clkbuf_4 loaded to that target gives 0.177 ns at tt and a clkbuf_8 0.181 ns,
       both over sign-off's 150 ps, so with clkbuf_16 taken off the top's list a leaf loaded to the target fails.
     - serious
     - The builder's trees stay, since it keeps its leaves well under its target: with clkbuf_4 and clkbuf_8 only
       they gave 113 ps at tt in the first top layout (r21-top-1). Trees of our own with leaves sized by load to
       0.12 ns at tt, as in the partition, were tried (r21-top-t3), and their layout stopped at its first global
       route as the builder's did on the same placement (r21-top-2). Sign-off's clock slew check judges every
       layout at tt.
     - r21-top-1 (clock slew at tt)
   * - K3
     - A delay cell has one drive and at most 0.1 pF. As the last cell before the SRAM's ``clk1`` (6.89 fF)
       clkdlybuf4s50_1 gives 0.145 ns at tt on 30 um of wire and 0.181 ns on 50 um, and after a branch buffer
       the last pad would drive a 450 um stub with 1.42 ns at ss.
     - minor
     - ``clk1``'s padding is the double-drive clkdlybuf4s15_2, which gave 0.069 to 0.082 ns at tt at the four
       ``clk1`` pins (r21-top-1). A branch's pads stand ahead of the branch buffer, which drives the stub, as the
       balance always placed them.
     - r21-top-1
   * - K4
     - The plan gave no estimate for the top's clock power. The inverter spine halves a stage's internal power
       but its 38 fF input adds as much switching, so it saves 7 uW over the spine, and the 0.94 mW of release
       2.0's padding is the only part that the plan's changes account for, short of the 2.10 mW that the aim
       needs.
     - serious
     - The estimate is now made by part from the clock stage's trials and the top's first layout (Clock of
       release 2.1 in the plan). The inverters are kept for their delay, with no power credit. Three attempts
       leave the aim unmet, and the item stands in the pending list with its best figure and cause.
     - r21-top-t1 to t3, r21-top-1 to 3
   * - K5
     - A clkbuf_8 gate tap drives 8 or 9 sdlclkp_4 clock pins over 260 to 340 um (71 to 86 fF), which gives 0.134
       to 0.158 ns at tt at the gates' clock pins, with no margin for extraction.
     - minor
     - None. Sign-off's 150 ps bar applies to the 5,439 register clock pins, which the gates' leaves drive with
       at most 142 ps. The gates' own enable checks are timed on that edge at every corner, and a clkbuf_16 tap
       would cost 0.1 mW of the partition's aim.
     - r21-colgroup-4 (clocks, slack)

Found by runs and tests
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A write acknowledged just before ``rst_n`` was performed again after the release, because the sampled
       ``reg_req`` was still high at the next port clock edge (``+test=reset_core``).
     - serious
     - The sampled request shares the acknowledge path's reset (commit 352a258).
     - ``+test=reset_core``, ``+test=reset_both``, each reset started in every cycle of a write
   * - F2
     - The mutation check's reading of the indexed mask write became a shift by a negative amount, which its
       simulator read as another shift. Four byte writes left the mask at ``00000011``, and the masks and reset
       runs failed with no mutant on (mut-top-1, cg-route-1).
     - serious
     - One decoded write per mask byte, which every tool reads the same way (commit 7405baf).
     - ``+test=masks``, mut-top-2, mut-colgroup-2
   * - F3
     - The first placed partition missed setup by 0.59 ns from the receive register through the Gray decoder,
       which synthesis had built as a chain of the smallest XOR gates (cg-place-1).
     - serious
     - Synthesis works to a late cell derate of 1.10, which leaves room for the scan twins and the wires. The RTL
       is unchanged.
     - cg-place-3 (+2.16 ns)
   * - F4
     - npc.2 markers where an ``and2_0`` abuts another cell, one in the partition (cg-route-1) and three at the
       top (top-route-2).
     - serious
     - ``and2_0`` keeps a free site on each side.
     - drc in cg-signoff-2 and in top-signoff-3 on
   * - F5
     - The partition's abstract closed every layer over the block and 0.24 um past its edges, so the router found
       no access to any of the 5,328 partition pins (DRT-0073).
     - serious
     - The top writes its own abstract of the routed partition with the real shapes near its edges.
     - top-route-2
   * - F6
     - With a 52.4 um upper band the global route overflowed on 318 gcell edges, with 383 nets against 377 tracks
       over SRAM 1 (top-route-1).
     - serious
     - The band is 82.36 um and the central block 440 um, at 30% utilization, which adds 30 um of die height.
     - top-route-2 (no overflow)
   * - F7
     - In shift, hold failed by 1.265 ns at ss on the resets' removal checks, because the flow's merged mode had
       no hold check from the reset ports (first route pass of the top).
     - serious
     - The flow keeps the reset ports' removal checks and repairs hold in a shift mode of its own.
     - top-route-2 (+0.384 ns), flat timing in shift (clock-8)
   * - F8
     - SRAM 1's ``clk1`` hung on a gated leaf, so reads were lost and the gate-level workload failed on group 1
       (first whole sign-off of the top).
     - serious
     - ``clk1`` hangs on an ungated leaf. Since the clock redesign the read-capture gates have taps of their own.
     - gate-level bench from top-route-2 on, read-capture clock check (clock-8)
   * - F9
     - The SRAM was drawn as its LEF abstract in the top's GDS (lvs, gds/macros).
     - serious
     - The GDS merge copies the kit's SRAM layout into the macro cell.
     - lvs from top-route-2 on
   * - F10
     - 154 register clock pins of the top were over 150 ps of slew at tt, behind the wires to the SRAM clock
       pins.
     - serious
     - The SRAM clock pins get clock buffers of their own beside the leaf's buffer.
     - clocks from top-route-2 on
   * - F11
     - With antenna diodes alone, sign-off found 37 nets over their met3 side-area ratio, and the router's own
       load gates broke the slew limit.
     - serious
     - Antennas are repaired at global route with every method, then one more electrical repair, and after
       detailed routing with metal bridges only.
     - antenna from top-route-2 on
   * - F12
     - A repeater net of the antenna repair read 0.547 ns of slew once extracted, against 0.5 ns (top-route-2).
     - serious
     - An ECO stage on the routed database repairs slew and capacitance and reroutes the changed nets.
     - top-eco-1, electrical in top-signoff-3
   * - F13
     - 75 crossings of the register port had no declared scheme (first whole sign-off of the top).
     - minor
     - The crossings are declared as synchronizers or qualified transfers, each with its reason.
     - crossings from top-route-2 on
   * - F14
     - Equivalence found the partitions' ``scan_in`` changed from the synthesized netlist, since the stitching
       moves it onto the top's flops (first whole sign-off of the top).
     - minor
     - ``scan_in`` of the partitions is held at 0 with ``scan_en`` for the equivalence, since the partitions
       ignore it then.
     - equiv and rtl from top-route-2 on
   * - F15
     - ``scan_out`` had no output budget in func and bist (sdc, top-route-2).
     - minor
     - ``scan_out`` gets 1 ns of the core cycle outside the block, since the chains of partitions 0 and 3 end
       5 mm from their pins.
     - sdc from top-signoff-3 on
   * - F16
     - The locked width goals named a figure (``width_um``) that no run measures, so both levels stayed open
       (cg-route-1 to top-signoff-5).
     - minor
     - The locked goals name ``die_width_um`` and ``die_area_um2`` (commit 77dc3ef).
     - goals in cg-signoff-5 and top-signoff-6
   * - F17
     - Spine taps padded with delay cells and balanced at the slow corner came 0.4 ns early at the fast corner,
       with 4,232 hold misses after the tree, and the hold buffers overflowed global routing (clock-1).
     - serious
     - Taps are padded with clock buffers and the padding weighs the gaps of both corners equally.
     - clock-6, clock-8
   * - F18
     - The column inputs' hold buffers crowded the 8 um strip above partitions 0 and 3 (clock-2).
     - serious
     - The column inputs' hold is padded by 0.2 ns inside the partition.
     - clock-5 on (routed clean)
   * - F19
     - One spine net kept a via4 antenna ratio of 6.01 against 6.00 at a padding cell, and the repair leaves nets
       under dont_touch alone (clock-3).
     - serious
     - The first pad of each tap is a spine buffer with its larger gate, and every load of the trunk and spine
       has an antenna diode beside it.
     - clock-5 on, antenna in top-signoff-6
   * - F20
     - met2 spacing broke at eight column pins of partitions 0 and 1, between the top's wire and the partition's
       own wire into the pin (clock-4).
     - serious
     - The pins' own wires are taken out of the abstract's obstructions, and from F24 on they join the pins.
     - clock-5 on (routed clean)
   * - F21
     - Flat hold in shift failed by 0.105 ns, and SRAM 3's capture clock came 2 ps after ``clk1`` at the fast
       corner (clock-5).
     - serious
     - Equal corner weights in the padding, one leaf buffer for each of the top's clock gates, a spine pitch of at
       most 1,200 um.
     - clock-6, clock-8
   * - F22
     - The partition's clock slew reached 263 ps at the typical corner against 150 ps, behind single leaf buffers,
       and a cell and a wire with one name stopped sign-off's netlist reader (cg-phys-1).
     - serious
     - The tree builder makes the leaves under each gate's buffer, and the spine's nets take the buffer's name with
       ``_net``.
     - cg-phys-2, clocks in cg-signoff-5
   * - F23
     - drc and lvs of the top read a GDS that had not been rebuilt (top-phys-1).
     - minor
     - The GDS was rebuilt and the decks run again (top-decks-1). The record names no fault in the flow behind the
       stale GDS, so nothing else was changed.
     - top-decks-1
   * - F24
     - The merged GDS broke met2 spacing (m2.2) at 197 places beside the partitions' pins, where the top's wires ran
       beside the pins' own wires that the abstract hid (top-decks-1).
     - serious
     - The pins' own shapes within 1 um of a pin become shapes of the pin's port in the abstract (commit 6459346).
     - top-decks-2, drc in top-signoff-6
   * - F25
     - The first spine segment right of the trunk reached 0.515 ns of slew at ss against 0.5 ns, after the router
       put signal wires on met5 beside it (top-signoff-6).
     - serious
     - The spine's segments get three times the met5 spacing and twice the met4 spacing (commit c435173). The
       worst spine slew in sign-off's extraction is 0.461 ns. The router's own extraction had shown 0.40 ns on
       the failing segment, so it reads less coupling than sign-off and its slew figures on long coupled nets are
       optimistic.
     - top-elec-1, top-signoff-7, close-2
   * - F26
     - The SRAM model's fault hook did not match the flattened instance names of the gate-level runs, so the
       ``bist`` run passed with a stuck bit where it had to fail (first whole sign-off of the top).
     - serious
     - The hook matches the end of the instance path (commit 8563cc0).
     - gate-level ``+test=bist`` from top-route-2 on
   * - F27
     - Two deliberate faults of the project's checks did not act. The SRAM slack fault raised only the first row of
       each setup table and the check passed it, and the simulation faults' make macro shared its name with the
       checks' macro, so the flat timing faults ran through the wrong one.
     - minor
     - The fault raises every entry of the tables (commit b683207), and the macro has a name of its own (commit
       33d13a7).
     - ``check-flat-faults``, ``check-sim-faults``
   * - F28
     - A capture cycle (``test_mode`` 1, ``scan_en`` 0) has no timing mode. The register port's side then runs on
       ``clk`` through its clock mux, and its paths to and from the core, which func treats as crossings, get no
       hold check there (found while writing the hand-off SDCs).
     - minor
     - Release 1.1 adds the ``capture`` mode, timed by sign-off and flat across both levels at ss and ff. The
       port side's clock is padded to the core's by the clock spine, so the mode met hold without a fix: +0.106
       ns flat at ff on the release database and the same on the ECO database.
     - eco1-signoff-3, eco1-checks-2, close-5
   * - F29
     - Nothing holds the SRAMs' chip selects in test mode, so a scan shift can write into the SRAMs, and the BIST
       status is kept in scan flops (found while writing the hand-off notes).
     - minor
     - ECO 1 (release 1.1) holds both chip selects of every macro high and keeps both read-capture registers from
       loading while ``test_mode`` is 1 (E1). The BIST status still lives in scan flops, so it is read before a
       scan test and a reset follows one.
     - ``+test=bist_traffic +test_mode_first``, scan flush on the ECO netlist, eco1-signoff-3, close-5
   * - F30
     - The router's own extraction read 0.056 pF of coupling on compact-13's ``net16268`` (1,000 um from a
       ``clkbuf_16``, mostly met5 across SRAM 2) where sign-off's extraction read 0.131 pF, so the closing stage
       read 0.429 ns of slew at its load and sign-off 0.508 ns. Three pins stayed over the 0.5 ns limit through
       three attempts that acted on the stage's own figures (found by comparing both SPEFs of the same DEF in
       the router's timer).
     - serious
     - The compact top's closing stage and final database write a DEF and read both corners' SPEFs from the
       extraction tool that sign-off's figures match (0.5173, 0.5081 and 0.5071 ns on the three pins, against
       sign-off's 0.5164, 0.5081 and 0.5071 ns). Compact-15's last sizing then put one repeater and one larger
       driver on the four pins over the limit. The partition and the release 1.x tops keep the router's
       extraction, whose electrical figures stay optimistic on long coupled nets.
     - compact-15, electrical of compact-signoff-4
   * - F31
     - The flat checks of the compact top failed shift and capture hold by 0.255 ns at ss from input ports to
       the top's registers (compact-checks-4 and -5), because in a session with both netlists linked the
       sign-off command's procedure counts the partitions' registers into the mean clock arrival, 0.48 ns before
       the mean of the top's registers from which the top's layout, its sign-off and the hand-off SDCs count the
       port budgets.
     - serious
     - The flat checks of the compact top read each mode's SDC as the hand-off's writer resolves it on the final
       layout, so they time the budgets that are handed over. A fault case that moves the hold-side input delays
       1 ns early fails flat capture at ss (-0.743 ns on compact-13). Release 1.x's flat checks keep the source
       SDC, under which they passed.
     - compact-checks-6, compact-flat-sdc-fault
   * - F32
     - A register access whose ``reg_req`` stayed high through a core reset was performed twice after the release:
       the request level and the withdrawn-request and acknowledge flags were reset by ``reg_rst_n`` alone, while
       ``rst_n`` cleared the rest of the reg_clk side, so the stale level was performed and the still-high request
       started again. A BIST start held through a 4-cycle ``rst_n`` pulse read ``STATUS`` 0x00000103 (a refused
       second start) instead of 0x00000003. A reset asserted in the setup window of the edge where the hold
       registers load could also leave a raised level over stale or mixed hold registers, and so perform an access
       that software never issued. Releases 2.0 and 2.1 carry the fault.
     - serious
     - ECO 2 (release 2.0.1): the port's reset synchronizer takes the AND of both resets, so either reset clears
       every register of the reg_clk side that has a reset, the request level included. On the layout the
       synchronizer's two stages and its test-mode bypass move to the net of both resets, and the acknowledge
       synchronizer stays as its clone.
     - ``+test=reset_core`` (a BIST start held across ``rst_n`` at each reg_clk edge up to ``reg_ack``),
       ``eco2-regport-fault``, eco2-signoff-1
   * - F33
     - The SRAM slack check timed the write side and the read capture in func alone. The read port's address and
       ``csb1``, and the BIST engine's paths into the macros, which the plan holds to 1.25 ns, were in no check,
       and in func the constraints make the BIST engine's paths false.
     - minor
     - The check also times ``addr1`` and ``csb1`` in func, and runs in bist from the BIST engine's registers into
       both ports. Fault cases raise the read port's setup in the SRAM view and must fail in both modes. Every
       figure of release 2.0's layout is above 1.25 ns.
     - ``check-sram-slack``, ``check-sram-slack-faults``, eco2-checks-1


Mutants that survived
---------------------

The reasons given for M3 to M5 come from reading the RTL cycle by cycle. No proof was run, and the mutation
check's own proof did not finish on them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Top mutants 2, 11 and 26 and partition mutants 1, 13 and 107 survived the bench (mut-top-2,
       mut-colgroup-2).
     - minor
     - Tests: each macro fails alone in the ``bist`` run, every column of a busy group gets an equal share, every
       column's three-packet burst, every codeword bit of every group flipped, masks whose bytes differ, outputs
       checked from the first instant of ``rst_n`` (commit 1945794).
     - top-signoff-5, cg-signoff-4 (all caught)
   * - M2
     - Top mutants 96 (the port's reset bypass in test mode), 100 (``STATUS.idle`` ignoring the links) and 101 (a
       link counted free while its K28.5 is due) survived.
     - minor
     - Tests: 129 packets back to back onto each link in turn, a BIST start swept over a link burst one cycle a
       step, resets in test mode with a read held across the release (commits 7eb0415 and 359d354).
     - mut-top-4 (all three caught)
   * - M3
     - Top mutant 15 and partition mutant 8 move a partition's reset release by one or two edges.
     - minor
     - None. The partition is released within two edges of the top, and during the moved cycles its registers
       only load their own reset values, which no sequence at the ports can tell.
     - mut-top-4, mut-colgroup-4 (survive)
   * - M4
     - Top mutant 21 and partition mutant 93 raise ``pkt_idle`` one cycle early.
     - minor
     - None. The early idle reaches the top after the packet is in the buffer, whose empty flag still holds
       ``STATUS.idle`` low. Partition 93 shows only on the partition's own pin, which the top's bench does not
       watch.
     - mut-top-4, mut-colgroup-4 (survive)
   * - M5
     - Top mutant 98 leaves one FIFO's non-empty flag without a reset.
     - minor
     - None. The flag is reloaded at every edge. Only a reset in test mode with the clock stopped leaves it stale
       for one cycle, and the one-cycle fall of ``STATUS.idle`` that follows is sampled by no register access.
     - mut-top-4 (survives)
   * - M6
     - Top mutant 96 of release 1.1 drops ``test_mode`` from the word-0 capture load of SRAM 1.
     - minor
     - None in the RTL bench. The load differs only in the first test-mode edge after a read, or in a capture
       after scan has loaded the wrapper's flops, and a reset follows every scan test, so no port shows it. The
       netlist does: the same fault planted in the ECO netlist gives 32 unknown bits in the unload after a
       capture (``eco1-capture-fault``).
     - eco1-signoff-3 (survives), eco1-checks-1 (netlist fault caught)
