Runs
====

Each run that decided something has a record beside this table.
Slack is at ss_100C_1v60 with 5% OCV and 0.4 ns setup uncertainty unless the record says otherwise.
Before the clock tree, clocks are ideal and parasitics are estimated from placement, and hold is at the slow
corner. From the clock tree on, hold is at ff_n40C_1v95. Area is the die in um.

.. csv-table::
   :header: Run, Commit, Level, Stage reached, WNS (ns), TNS (ns), Hold (ns), Overflow, DRC, Area, Record
   :widths: 10, 8, 8, 10, 7, 7, 7, 7, 5, 12, 19

   cg-size-1, ad0e37c, colgroup, placement, +1.74, 0, -0.11, not run, not run, 3500 x 57.12, colgroup-sizing
   cg-size-2, ad0e37c, colgroup, placement, +1.43, 0, +0.23, not run, not run, 3500 x 78.88, colgroup-sizing
   cg-size-3, ad0e37c, colgroup, placement, +1.94, 0, +0.24, not run, not run, 3500 x 103.36, colgroup-sizing
   cg-place-1, not committed, colgroup, placement, -0.59, not recorded, not recorded, not run, not run, 3500 x 103.36, colgroup-trial-placement
   cg-place-2, not committed, colgroup, placement, +1.87, 0, not recorded, not run, not run, 3500 x 103.36, colgroup-trial-placement
   cg-place-3, ad0e37c, colgroup, placement, +2.16, 0, +0.26, not run, not run, 3500 x 103.36, colgroup-trial-placement
   cg-route-1, 530c668, colgroup, GDS and whole sign-off, +1.766, 0, +0.094, 0, 1 (npc.2), 3500 x 103.36, colgroup-first-signoff
   mut-top-1, f99a387, top, mutation check (failed: bench runs fail with no mutant), , , , , , , mutation-reading
   mut-colgroup-1, f99a387, colgroup, mutation check (failed: bench runs fail with no mutant), , , , , , , mutation-reading
   mut-top-2, 7405baf, top, mutation check, , , , , , , mutation-reading
   mut-colgroup-2, 7405baf, colgroup, mutation check, , , , , , , mutation-reading
   top-place-1, 855d239, top, placement, +1.072, 0, +0.214, not run, not run, 14080 x 620.16, top-trial-placement
   cg-signoff-2, 6165dd6, colgroup, whole sign-off, +1.732, 0, +0.109, 0, 0, 3500 x 103.36, colgroup-first-signoff
   top-route-1, not committed, top, global route, not timed, not timed, not timed, 318 edges, not run, 14080 x 620.16, top-first-route
   top-route-2, 110de57, top, whole sign-off, +0.858, 0, +0.098, 0, 3 (npc.2), 14080 x 650.08, top-first-route
   top-eco-1, 801e9f0, top, ECO and final, +0.909, 0, +0.088, 0, 0 (router), 14080 x 650.08, top-eco
   cg-signoff-3, c4cb9ca, colgroup, whole sign-off (OPEN), +1.732, 0, +0.109, 0, 0, 3500 x 103.36, colgroup-first-signoff
   top-signoff-3, 4c36c3f, top, whole sign-off (OPEN), +0.857, 0, +0.102, 0, 0, 14080 x 650.08, top-eco
   own-checks-1, 4c36c3f, both, own checks, +0.909 (flat), 0, +0.011 (flat), -, -, -, own-checks
   top-signoff-4, 6384eed, top, whole sign-off with --record, +0.857, 0, +0.102, 0, 0, 14080 x 650.08, signoff-excerpts
   cg-signoff-4, a2d1024, colgroup, whole sign-off (OPEN), +1.732, 0, +0.109, 0, 0, 3500 x 103.36, signoff-excerpts
   top-signoff-5, a2d1024, top, whole sign-off (OPEN), +0.857, 0, +0.102, 0, 0, 14080 x 650.08, signoff-excerpts
   clock-0, a2d1024, both, rebuilt and measured by the new clock check, +0.909 (flat), 0, +0.011 (flat), 0, -, 14080 x 650.08, clock-redesign
   clock-1, not committed, top, global route (failed: congestion), not timed, not timed, -1.48 before repair, GRT-0232, not run, 14080 x 650.08, clock-redesign
   clock-2, not committed, top, global route (failed: overflow), not timed, not timed, not timed, 28 edges, not run, 14080 x 650.08, clock-redesign
   clock-3, not committed, top, ECO (failed: antenna), +0.96, 0, +0.11, 0, 0, 14080 x 650.08, clock-redesign
   clock-4, not committed, top, ECO (failed: router violations), +0.96, 0, +0.09, 0, 8 (met2), 14080 x 650.08, clock-redesign
   clock-5, not committed, both, flat checks (failed: shift hold -0.105; clk1 2 ps early), +0.63 (flat), 0, -0.105 (flat), 0, 0 (router), 14080 x 650.08, clock-redesign
   clock-6, d747722, both, flat checks, +0.95 (flat), 0, +0.115 (flat), 0, 0 (router), 14080 x 650.08, clock-redesign
   cg-phys-1, d747722, colgroup, sign-off without function checks (failed), +1.85, 0, +0.032, 0, 0, 3500 x 103.36, clock-redesign
   clock-7, 9ddcfac, both, flat checks, +0.60 (flat), 0, +0.033 (flat shift), 0, 0 (router), 14080 x 650.08, clock-redesign
   cg-phys-2, 9ddcfac, colgroup, sign-off without function checks, +1.486, 0, +0.096, 0, 0, 3500 x 103.36, clock-redesign
   top-phys-1, 9ddcfac, top, sign-off without function checks (failed: stale GDS), +0.499, 0, +0.130, 0, not read, 14080 x 650.08, clock-redesign
   top-decks-1, 9ddcfac, top, drc and lvs (failed: 197 m2.2), -, -, -, -, 197 (m2.2), 14080 x 650.08, clock-redesign
   clock-8, 6459346, both, flat checks, +0.095 (flat), 0, +0.106 (flat), 0, 0 (router), 14080 x 650.08, clock-redesign
   top-decks-2, 6459346, top, drc and lvs, -, -, -, -, 0, 14080 x 650.08, clock-redesign
   cg-signoff-5, 83718e5, colgroup, whole sign-off with --record (PASS), +1.486, 0, +0.096, 0, 0, 3500 x 103.36, signoff-excerpts
   top-signoff-6, 6903da8, top, whole sign-off with --record (FAIL: electrical), +0.476, 0, +0.144, 0, 0, 14080 x 650.08, signoff-excerpts
   clock-9, c435173, both, flat checks, +0.405 (flat), 0, +0.106 (flat), 0, 0 (router), 14080 x 650.08, clock-redesign
   top-elec-1, c435173, top, electrical and slack checks, +0.525, 0, +0.145, -, -, 14080 x 650.08, clock-redesign
   top-signoff-7, c435173, top, whole sign-off with --record (PASS), +0.525, 0, +0.145, 0, 0, 14080 x 650.08, clock-redesign
   close-1, 8102e60, both, make signoff from an empty build folder (PASS at both levels), "+1.486 colgroup, +0.525 top", 0, "+0.096 colgroup, +0.145 top", 0, 0, "3500 x 103.36, 14080 x 650.08", clock-redesign
   bench-1, fba54cb, top, bench runs with the BIST status printed, -, -, -, -, -, -, release-results
   close-2, a3b22ae, both, make signoff from an empty build folder (PASS at both levels), "+1.486 colgroup, +0.525 top", 0, "+0.096 colgroup, +0.145 top", 0, 0, "3500 x 103.36, 14080 x 650.08", signoff-excerpts
   release-1, a3b22ae, both, make release in close-2's checkout (PASS at both levels), "+1.486 colgroup, +0.525 top", 0, "+0.096 colgroup, +0.145 top", 0, 0, "3500 x 103.36, 14080 x 650.08", signoff-excerpts
   close-3, 6a01410, both, make signoff from an empty build folder beside the lock (PASS at both levels), "+1.486 colgroup, +0.525 top", 0, "+0.096 colgroup, +0.145 top", 0, 0, "3500 x 103.36, 14080 x 650.08", signoff-excerpts
   release-2, 6a01410, both, make release in close-3's checkout (PASS at both levels), "+1.486 colgroup, +0.525 top", 0, "+0.096 colgroup, +0.145 top", 0, 0, "3500 x 103.36, 14080 x 650.08", signoff-excerpts
   handoff-1, 6a01410, both, make handoff in close-3's checkout, -, -, -, -, -, -, release-results
   ci-1, 6a01410, both, make ci in close-3's checkout, -, -, -, -, -, -, -
   mut-top-3 to mut-colgroup-4, 77dc3ef and 359d354, both, mutation check before and after the new tests, , , , , , , mutation-reading
   eco1-capture-0, 6a01410, both, flat capture timing on release 1.0's database (PASS), "+11.114 ss (flat)", 0, "+0.106 ff (flat)", -, -, 14080 x 650.08, eco1
   eco1-layout-1, not committed, top, ECO (failed: 31 slew and capacitance violations), -, -, -, -, -, 14080 x 650.08, eco1
   eco1-layout-2, not committed, top, ECO (failed: 25 slew violations), -, -, -, -, -, 14080 x 650.08, eco1
   eco1-layout-3, not committed, top, ECO (failed: fill moved by the repair), -, -, -, -, -, 14080 x 650.08, eco1
   eco1-layout-4, not committed, top, ECO (258 nets rerouted), "+0.290", 0, "+0.145", 0, 0 (router), 14080 x 650.08, eco1
   eco1-layout-5, not committed, top, ECO (failed: DRT-0073 with every other net held), -, -, -, -, -, 14080 x 650.08, eco1
   eco1-layout-6 and -7, not committed, top, ECO (83 nets rerouted), "+0.290", 0, "+0.145", 0, 0 (router), 14080 x 650.08, eco1
   eco1-layout-8, not committed, top, ECO (70 nets rerouted), "+0.290", 0, "+0.145", 0, 0 (router), 14080 x 650.08, eco1
   eco1-layout-9, 3c105c7, top, ECO with the repair buffers named, "+0.290", 0, "+0.145", 0, 0 (router), 14080 x 650.08, eco1
   eco1-signoff-1, not committed, top ECO, "whole sign-off (FAIL: drc, lvs, exceptions, levels)", +0.525, 0, +0.145, 0, not run, 14080 x 650.08, eco1
   eco1-signoff-2, 6a563db, top ECO, whole sign-off with --record (FAIL: lvs and levels during the partition's run), +0.525, 0, +0.145, 0, 0, 14080 x 650.08, eco1
   eco1-checks-1, 6a563db, both, own checks on the ECO (capture target empty), +0.404 (flat), 0, +0.106 (flat), -, -, -, eco1
   eco1-checks-2, 6c6c19e, both, flat capture timing on the ECO, "+11.115 ss (flat)", 0, "+0.106 ff (flat)", -, -, -, eco1
   eco1-bench-0, not committed, top, patched bench on release 1.0's RTL (FAIL as intended: chip selects low in test mode), -, -, -, -, -, -, eco1
   cg-signoff-6, 8964373, colgroup, whole sign-off on the rebuilt partition GDS (PASS), +1.486, 0, +0.096, 0, 0, 3500 x 103.36, eco1
   eco1-flush-0, 2ebb430, top, patched scan flush on release 1.0's netlist (FAIL as intended: 128 unknown bits after capture; chip selects low), -, -, -, -, -, -, eco1
   eco1-signoff-3, e51ca70, top ECO, whole sign-off with --record (PASS), +0.525, 0, +0.145, 0, 0, 14080 x 650.08, eco1
   close-4, 1c92895, all, make signoff from an empty build folder beside the lock (PASS at both release levels and their own checks; ECO failed: its patched sources were never built), "+1.486 colgroup, +0.525 top", 0, "+0.096 colgroup, +0.145 top", 0, 0, "3500 x 103.36, 14080 x 650.08", eco1
   close-5, 0ebc60b, all, "make signoff from an empty build folder beside the lock (PASS at eoc_colgroup, eoc_top and eoc_top_eco1; every own check passes on both databases)", "+1.486 colgroup, +0.525 top and ECO", 0, "+0.096 colgroup, +0.145 top and ECO", 0, 0, "3500 x 103.36, 14080 x 650.08", eco1
   release-3, 0ebc60b, top ECO, "signoff run --release on the ECO in close-5's checkout (PASS, 32 checks)", +0.525, 0, +0.145, 0, 0, 14080 x 650.08, signoff-excerpts
   handoff-2, 0ebc60b, both, make handoff in close-5's checkout (release 1.1's views from the ECO's database), -, -, -, -, -, -, eco1
   ci-2, 0ebc60b, both, "make ci in the working copy with the release 1.1 documents uncommitted (PASS, 10 minutes)", -, -, -, -, -, -, -
   releases-1, 14a5621, all, "make signoff-releases-1 from an empty build folder beside the lock (PASS at eoc_colgroup, eoc_top and eoc_top_eco1; every own check passes on both tops)", "+1.486 colgroup, +0.525 top and ECO", 0, "+0.096 colgroup, +0.145 top and ECO", 0, 0, "3500 x 103.36, 14080 x 650.08", compact
   compact-trial-0, not committed, top, floorplan only before the review; a placement started then was stopped at the clock tree and deleted unread, -, -, -, -, -, 14080 x 582.08, compact
   compact-trial-1, not committed, top, global route of bays / row / low (failed: overflow), "-0.17 bays", not recorded, not recorded, "165 / 28,706 / 1,405", not run, "14080 x 590.24, 576.64", compact
   compact-trial-2, not committed, top, clock tree (failed: taps kept out of the regions), -, -, -, not run, not run, 14080 x 590.24, compact
   compact-trial-3 to -5, not committed, top, placement (stopped: -7.45 / -6.22 / -5.52 ns placed), "-7.45 to -5.52", not recorded, not recorded, not run, not run, 14080 x 590.24, compact
   compact-trial-6, not committed, top, global route of bays / row / low (failed: overflow), -1.37, -1.93, +0.27, "4,004 / 4,235 / 5,171", not run, "14080 x 590.24, 576.64", compact
   compact-trial-7, not committed, top, global route with channels (failed: overflow over the partitions), -1.08, not recorded, not recorded, "3,234 / 4,767 / 6,468", not run, "14080 x 590.24, 576.64", compact
   compact-trial-8 to -10, not committed, top, clock tree (stopped: 147170 repair buffers for port buffers kept out of their rows), -1.87, -55.41, +0.06, not run, not run, 14080 x 590.24, compact
   compact-trial-11, not committed, top, global route of bays / row / low / free (failed: overflow), "-1.89 / -1.74 / -3.89 / -0.72", not recorded, not recorded, "749 / 1,272 / 2,604 / 322", not run, "14080 x 590.24, 576.64", compact
   compact-trial-12, not committed, top, global route of F1 to F4 (F4 finished), "-2.38 to -0.79", not recorded, "+0.147 (F4, ff)", "97 / 149 / 226 / none", not run, "14080 x 598.40, 590.24", compact
   compact-trial-13, not committed, top, global route of six variants of F4 (failed: overflow), "-1.97 to -0.18", not recorded, not recorded, "71 to 952", not run, "14080 x 590.24 to 603.84", compact
   compact-trial-14, not committed, top, global route of F4 and wider channels (F4 finished again), "-2.15 / -1.61 / -0.80", not recorded, not recorded, "none / 212 / 1,117", not run, 14080 x 590.24, compact
   compact-1, 35a2189, top, closing stage (failed: 20 nets over their antenna ratio), +0.624 (global route), 0, +0.147 (global route), 0, not run, 14080 x 590.24, compact
   compact-2, 19ba0f4, top, closing stage (failed: 2 antenna nets; then 0.61 ns spine slew and 41 slew violations), -, -, -, 0, not run, 14080 x 590.24, compact
   compact-3 and -4, f1d2cc0, top, global route with the supply pair moved (failed: overflow 100 and 165), -, -, -, "100 / 165", not run, 14080 x 590.24, compact
   compact-5, not committed, top, global route with 900 um spine segments (failed: overflow 184), -, -, -, 184, not run, 14080 x 590.24, compact
   compact-6, not committed, top, closing stage with the spine split (failed: 12 slew violations on rerouted nets), -, -, "+0.088 capture (ff)", 0, not run, 14080 x 590.24, compact
   compact-7, 79c4d2f, top, "whole compact flow to GDS (series spine split; 4 slew violations mended by sizing), -0.187 (flow)", -0.187, +0.089 (flow, ff), 0, 0 (router), 14080 x 590.24, compact
   compact-signoff-1, 79c4d2f, top compact, "whole sign-off in the working copy (FAIL: slack, electrical, antenna, goals, record; 26 checks pass)", -0.231, -0.231, +0.033, 0, 0, 14080 x 590.24, compact
   compact-checks-1, 79c4d2f, both, own checks on the compact top (FAIL at the first: flat func at ss -0.187 ns; the rest not run), -0.187 (flat), -, -, -, -, -, compact
   compact-8, e69fdb2 and 19fbdc8, top, closing stage with twin spine drivers (failed: 3 shorts and 57 antenna nets), -, -, -, 0, 3, 14080 x 590.24, compact
   close-7 to close-9, 6b8b575 to 19fbdc8, all, make signoff from an empty build folder (stopped each time for a change of the closing stage), -, -, -, -, -, -, compact
   handoff-3, 79c4d2f, both, make handoff in the working copy (release 2.0's views from compact-7), -, -, -, -, -, -, compact
   ci-3 and ci-4, 79c4d2f and 2b29f68, both, "make ci in a checkout (failed: compact floorplan check's orientations, then the early run read the database; both fixed)", -, -, -, -, -, -, -
   compact-s1, a675b67 (working copy), top, global route (failed: 5 edges one track short; floorplan spine and antenna guard beside the SRAMs), +0.760 (CTS), 0, +0.107 (CTS), 5, not run, 14080 x 590.24, compact
   compact-s2, a675b67 (working copy), top, global route (failed: guard among the loads; -1.195 ns at the clock tree), -1.195 (CTS), -1.726, +0.103 (CTS), stopped, not run, 14080 x 590.24, compact
   compact-s3, a675b67, top, global route (failed: 6 edges one track short at the inner SRAMs' lower corners; floorplan spine alone), +0.342 (CTS), 0, +0.101 (CTS), 6, not run, 14080 x 590.24, compact
   compact-b1, a675b67 (working copy), top, global route (upper band 44.48 um; a detour at SRAM 1's lower corner), -1.229, -7.118, +0.100, 0, not run, 14080 x 598.40, compact
   compact-b2, a675b67 (working copy), top, global route repair (failed: lower band 30.04 um moved the grid's pairs; 24 edges at the partitions' gap), +0.676 (CTS), 0, +0.112 (CTS), 24, not run, 14080 x 598.40, compact
   compact-b3, a675b67, top, closing stage (stopped on one slew or capacitance violation after fill; floorplan spine on an upper band of 44.48 um), +0.622 (GR), 0, +0.109 (GR), 0, 3 before the closing stage, 14080 x 598.40, compact
   compact-9, a675b67, top, "whole compact flow to GDS again (compact-7 repeated: final func -0.187 ns at ss, 29,634 cells), -0.187 (flow)", -0.187, +0.089 (flow, ff), 0, 0 (router), 14080 x 590.24, compact
   compact-checks-2, 6664ffb (working copy), both, "own checks on compact-9 in turn (10 of 13 pass; flat timing stopped at its first mode, fixed by running each mode)", -0.187 (flat), -, +0.401 (ss), -, -, -, compact
   compact-checks-3, 6664ffb (working copy), both, "own checks on compact-9 with every mode and corner (10 of 13 pass; flat func and bist at ss -0.187 ns, SRAM 3 write side 1.040 ns, SRAM 0 and 3 capture clocked up to 0.499 ns after clk1), -0.187 (flat)", -0.187, +0.089 (flat, ff), -, -, -, compact
   ci-5, 87144cd, both, make ci through .ci/run in a fresh clone with an empty HOME (passed in 12.5 minutes at four threads), -, -, -, -, -, -, -
   compact-clock-arrivals-1, 112dcc5 (working copy), both, "flat clock arrivals on compact-9 and on compact-b3's routed database (top registers 0.26 ns before partition 3's receive registers at ff on compact-9, 0.04 ns after them on compact-b3; no column input fails flat)", -, -, +0.256 (column inputs flat ff), -, -, -, compact
   compact-t1, 1c0d3e7 (working copy), top, "global-route stage alone on compact-b3's clock tree (clock balance of 8 pads; 2,031 hold buffers until only missed ends were repaired, then 31; first routes overflowed at SRAM 1's channel until the repair's cells were kept out of it)", +0.236 (GR), 0, +0.096 (GR), 0, -, 14080 x 598.40, compact
   compact-b4, 04c6349 (working copy), top, "floorplan spine on the 598.40 um column by options (first global route overflowed 4 edges with the clock stage's hold repair limited to missed ends, which was taken back; then routed and stopped at extraction on a short left by the router)", +0.236 (GR), 0, +0.096 (GR), 0, 9 after route, 14080 x 598.40, compact
   compact-10, 04c6349 (working copy), top, "the same layout as the default flow; closing stage stopped four times (short at extraction; 41 antenna nets that diodes did not lift; shorts after its second round; one met2 spacing at partition 0's cfg_data[6])", +0.236 (GR), 0, +0.096 (GR), 0, 1 (closing stage), 14080 x 598.40, compact
   compact-11, 04c6349 (working copy), top, "partition abstract with a wider pin reach (placement changed: 15 pads and -0.851 ns of recovery at global route; stopped and dropped)", -0.851 (GR), -1.820, +0.110 (GR), 3 edges (first route), -, 14080 x 598.40, compact
   compact-12, 04c6349 (working copy), top, "default flow again with the markers' nets routed again with their place closed (closing stage stopped on one pin at 0.55 ns behind a clkbuf_16 across SRAM 2; no antenna net left in the router's check)", +0.236 (GR), 0, +0.096 (GR), 0, 0, 14080 x 598.40, compact
   compact-signoff-2, 04c6349 (working copy), top, "whole sign-off of compact-12 (FAIL, 26 passed: antenna, slack and the cell-area goal failed only on stale pending rows; 3 pins up to 0.516 ns of slew)", +0.359, 0, +0.061, 0, 0, 14080 x 598.40, compact
   compact-checks-4, 04c6349 (working copy), both, "own checks on compact-12 (10 of 13 pass; flat shift and capture hold -0.255 ns at ss from port inputs; IR sum read a report being rewritten)", +0.832 (flat func), -, -0.255 (flat shift ss), -, -, -, compact
   compact-13, b9b8f4a (working copy), top, "compact-12 with the last sizing 10% under the limit and repeaters only for drivers over it (to GDS; no marker, no antenna net, no electrical miss in the flow's own figures)", +0.090 (flow), 0, "+0.046 (flow, ff)", 0, 0, 14080 x 598.40, compact
   compact-signoff-3, b9b8f4a (working copy), top, "whole sign-off of compact-13 with --record (29 passed; electrical open on 3 pins up to 0.516 ns; record failed only on its stale pending row)", +0.359, 0, +0.061, 0, 0, 14080 x 598.40, compact
   compact-checks-5, b9b8f4a (working copy), both, "own checks on compact-13 (as compact-checks-4; IR sum passes once the sign-off report stands: 1.91% on VSS)", +0.832 (flat func), -, -0.255 (flat shift ss), -, -, -, compact
   compact-14, b9b8f4a (working copy), top, "compact-13 with repeaters for every driver near the limit as well (7 repeaters; 3 pins over the limit in the flow's own figures; dropped and compact-13 built again)", +0.090 (flow), 0, "+0.046 (flow, ff)", 0, 0, 14080 x 598.40, compact
   handoff-4, ad09dfe, both, "make handoff of release 2.0's views from compact-13 (clean tree; partition pins' clock latency as compact-12's flat figures)", -, -, -, -, -, -, compact
   ci-6, ad09dfe, both, "make ci through .ci/run in a fresh clone with an empty HOME (passed in about 14 minutes at four threads, with the compact top's early sign-off on the placement of the 598.40 um default)", -, -, -, -, -, -, -
   compact-15, 246575e, top, "compact-13's layout with the closing stage and final database on sign-off's extraction, the last sizing in extracted rounds (to GDS; one repeater and one resize, no pin over the limit in the flow's own figures)", +0.173 (flow), 0, "+0.053 (flow, ff)", 0, 0, 14080 x 598.40, compact
   compact-signoff-4, a322894 (working copy), top, "whole sign-off of compact-15 with --record (SIGNOFF PASS, 30 passed; worst slew 0.351 ns)", +0.356, 0, +0.053, 0, 0, 14080 x 598.40, compact
   compact-checks-6, a322894 (working copy), both, "own checks on compact-15 (all 14 pass, the flat constraints fault caught; flat checks on the port budgets resolved by the top's layout; IR sum run again once the sign-off report stood)", +0.356 (flat func), -, "+0.053 (flat, ff)", -, -, -, compact
   releases-2, 143f5c4, all, "make signoff-releases-1 from an empty build folder beside the lock (PASS at eoc_colgroup, eoc_top and eoc_top_eco1; every own check passes on both tops; 53 minutes)", "+1.486 colgroup, +0.525 top and ECO", 0, "+0.096 colgroup, +0.145 top and ECO", 0, 0, "3500 x 103.36, 14080 x 650.08", compact
   close-10, a322894, both, "make signoff from an empty build folder beside the lock (PASS at both levels, every own check passes; the own checks' make laid the top out again from placement, since its placement key had been taken over a missing file, and got the same DEF)", "+1.486 colgroup, +0.356 top", 0, "+0.096 colgroup, +0.053 top", 0, 0, "3500 x 103.36, 14080 x 598.40", compact
   close-11, 24a24e3, both, "make signoff from an empty build folder beside the lock (PASS at both levels, all 14 own checks pass, 66 minutes); release 2.0", "+1.486 colgroup, +0.356 top", 0, "+0.096 colgroup, +0.053 top", 0, 0, "3500 x 103.36, 14080 x 598.40", compact
   ci-7, 24a24e3, both, "make ci through .ci/run in a fresh clone with an empty HOME (passed in 13.7 minutes at four threads)", -, -, -, -, -, -, -
   handoff-5, 24a24e3, both, "make handoff of release 2.0's views in close-11's checkout (clean tree; the top's plain SDCs equal those that the flat checks timed)", -, -, -, -, -, -, compact
   release-2.0, 24a24e3, top, "signoff run --release on the compact configuration in close-11's checkout (SIGNOFF PASS, 31 checks; record compared 19 figures with runs/signoff.csv and passed)", +0.356, 0, +0.053, 0, 0, 14080 x 598.40, compact
   mode-power-1, 9affdd6 (on close-11's layouts of 24a24e3), top, "power of the workload, BIST and scan shift at 20 MHz from the final netlists' activity, and the static drop at it (workload 96.31 mW against sign-off's 96.78; shift puts the top's drop at 3.36% on VSS, over its 2% share)", -, -, -, -, -, -, clock-power
   r21-colgroup-t1 to t8, "not committed (scratch, on release 2.0's placed partition)", colgroup, "clock-stage trials of release 2.1's partition clock (clock network 2.83 to 3.12 mW on the placement estimate against 4.10 for release 2.0's clock stage; t8 taken)", -, -, -, -, -, -, release21
   r21-colgroup-1, 4161692, colgroup, "first layout of release 2.1's partition, whole sign-off (28 passed, record failed as no row yet; clock 2.895 mW, port skew 0.286 ns of 0.3)", +1.833, 0, +0.113, 0, 0, 3500 x 103.36, release21
   r21-colgroup-2, not committed, colgroup, "repeaters at the near ends of their groups (review K1); partial sign-off (power, clocks, electrical, slack): port skew 0.298 ns of 0.3", +2.077, 0, +0.101, 0, 0, 3500 x 103.36, release21
   r21-colgroup-3, not committed, colgroup, "padding behind early gates; partial sign-off: port skew 0.228 ns, clock 2.863 mW", +1.681, 0, +0.102, 0, 0, 3500 x 103.36, release21
   r21-colgroup-4, working copy after 9affdd6, colgroup, "r21-colgroup-3's scripts in the release folder (same DEF), whole sign-off with --record: SIGNOFF PASS, 28 checks", +1.681, 0, +0.102, 0, 0, 3500 x 103.36, release21
   r21-top-t1 to t3, "not committed (scratch, on release 2.0's placed top)", top, "clock-stage trials of release 2.1's top clock (7.41, 7.58 and 7.19 mW on the placement estimate against 8.58 for release 2.0's clock stage)", -, -, -, -, -, -, release21
   r21-top-1, not committed, top, "t1's clock stage on r21-colgroup-1's views to GDS; partial sign-off (power, slack, clocks, electrical, antenna all pass; clock 7.017 mW, latency 5.348 ns)", +0.604, 0, +0.094, 0, 0, 14080 x 598.40, release21
   r21-top-2, not committed, top, "own trees on r21-colgroup-4's views (failed: first global route stopped with GRT-0116 below SRAM 2's lower left corner; also with the builder's trees)", -, -, -, "3 edges", not run, 14080 x 598.40, release21
   r21-top-3, not committed, top, "r21-colgroup-4's views, first global route accepted with its three edges over; closing stage stopped, first on one via4 antenna ratio at a pad on the spine's net, then with 30 shorts after its first sizing round (no layout)", +0.878 (global route), 0, +0.102 (global route), "3 edges (first route)", 30 shorts, 14080 x 598.40, release21
   r21-colgroup-sims-1, 33d6efc (r21-colgroup-4's netlist), colgroup, "scan flush and four-state reset of release 2.1's partition netlist (SCAN PASS, 4 chains of 1359 to 1360 flops; RESET PASS)", -, -, -, -, -, -, release21
   r21-top-4, not committed (taken back), top, "repair cells kept out of the lower band 80 um under the inner SRAMs' inner corners, no overflow allowed (failed: first global route overflowed 10 edges along the lower band under SRAM 1)", -, -, -, "10 edges", not run, 14080 x 598.40, release21
   ci-8, f3d7622, both, "make ci through .ci/run in a fresh clone with an empty HOME (passed in about 12 minutes at four threads)", -, -, -, -, -, -, -
   r21-top-t5, "not committed (scratch, on close-11's placed top)", top, "release 2.1's clock stage and a global route that keeps no overflow on release 2.0's placement (first route without overflow; setup -1.647 ns at ss after repair, on one capture-to-ECC net left at 2.29 ns slew)", -1.647 (global route), -3.872, +0.098 (global route), 0, not run, 14080 x 598.40, release21
   r21-top-5, not committed, top, "release 2.0's placed DEF with its grid, read with release 2.1's partition views (failed: 15 shorts between VDD's met4 and the new partition abstract at y = 590 um after the route)", -, -, -, -, 15 shorts, 14080 x 598.40, release21
   r21-top-6, working copy after 4327efd, top, "release 2.0's placement with release 2.1's own grid spliced in (first global route without overflow; setup -1.394 ns at global route on detoured capture-to-ECC nets; closing stage's second round diverged to 1,548 markers)", -1.394 (global route), -10.288, +0.085 (global route), 0, "1,548 (closing stage)", 14080 x 598.40, release21
   r21-top-7, not committed (taken back), top, "r21-top-6 with the closing stage's new cells kept out of the lower band at the central channels by hard blockages (failed: 109 fixed tap cells under the blockages failed the placement check)", -, -, -, 0, -, 14080 x 598.40, release21
   close-12, 4327efd, both, "make signoff of release 2.0 from an empty build folder beside the lock, after release 2.1's flow changes (PASS at eoc_colgroup and eoc_top_compact, all 14 own checks pass, 55 minutes; final DEF equal to close-11's)", "+1.486 colgroup, +0.356 top", 0, "+0.096 colgroup, +0.053 top", 0, 0, "3500 x 103.36, 14080 x 598.40", compact
   releases-3, 4327efd, all, "make signoff-releases-1 from an empty build folder beside the lock (PASS at eoc_colgroup, eoc_top and eoc_top_eco1; every own check passes on both tops; 44 minutes)", "+1.486 colgroup, +0.525 top and ECO", 0, "+0.096 colgroup, +0.145 top and ECO", 0, 0, "3500 x 103.36, 14080 x 650.08", compact
   r21-top-t6, "not committed (scratch, on r21-top-6's clock database)", top, "global-route stage that routes every net again after its repairs and repairs once more (setup +0.337 ns at global route, 2 pins over a limit against 137); route closed with 4 markers at the top edge's pins; closing stage's first round closed", +0.337 (global route), 0, +0.080 (global route), "313 edges", 4 (route), 14080 x 598.40, release21
   r21-top-8, fb8737f, top, "t6's global route and the grid via stacks off the top edge's pins taken out; route closed; sign-off FAIL on one pin at 0.504 ns slew, the partition's GDS written after its sign-off, and the missing record row", +1.013, 0, +0.079, 0, 0, 14080 x 598.40, release21
   r21-colgroup-signoff-2, fb8737f (r21-colgroup-4's build), colgroup, "whole sign-off of the partition again after its GDS was written again (SIGNOFF PASS, 29 checks)", +1.681, 0, +0.102, 0, 0, 3500 x 103.36, release21
   r21-top-t7, "not committed (scratch, on r21-top-8's route)", top, "closing stage with five sizing rounds, repeater at the middle of all loads (far pin 0.54 ns)", -, -, -, 0, 0, 14080 x 598.40, release21
   r21-top-t8, "not committed (scratch, on r21-top-8's route)", top, "closing stage with the repeater halfway to the loads near the limit (no pin over the limit)", -, -, +0.057 (closing stage), 0, 0, 14080 x 598.40, release21
   r21-top-9, fb8737f, top, "t8's closing stage to GDS; whole sign-off with --record (SIGNOFF OPEN, 29 checks pass, clock power goal open at 7.206 mW); own checks 14 of 16, the insertion 6.008 ns against 6.0 and the IR check run while the sign-off folder was emptied", +1.013, 0, +0.079, 0, 0, 14080 x 598.40, release21
   r21-top-10, c012850, top, "the closing stage sizes up the tree builder's buffers near the slew limit; whole sign-off with --record (SIGNOFF OPEN, 29 checks pass, clock power goal open at 7.209 mW); own checks 16 of 16 (latest register 5.792 ns)", +1.030, 0, +0.079, 0, 0, 14080 x 598.40, release21
   close-14, 2f49bc3, both, "make signoff of release 2.0 from an empty build folder beside the lock, at the end of release 2.1's work (PASS at eoc_colgroup and eoc_top_compact, all 14 own checks pass, 72 minutes beside other runs; final DEF equal to close-11's)", "+1.486 colgroup, +0.356 top", 0, "+0.096 colgroup, +0.053 top", 0, 0, "3500 x 103.36, 14080 x 598.40", compact
   releases-4, 2f49bc3, all, "make signoff-releases-1 from an empty build folder beside the lock, at the end of release 2.1's work (PASS at eoc_colgroup, eoc_top and eoc_top_eco1; every own check passes on both tops; 57 minutes beside other runs)", "+1.486 colgroup, +0.525 top and ECO", 0, "+0.096 colgroup, +0.145 top and ECO", 0, 0, "3500 x 103.36, 14080 x 650.08", compact
   close-13, 4cca45a, both, "make signoff-r21 of release 2.1 from an empty build folder beside the lock (eoc_colgroup_r21 SIGNOFF PASS with 29 checks; eoc_top_r21 SIGNOFF OPEN with 30 checks passing and the clock power goal open at 7.209 mW; own checks 16 of 16; 54 minutes; final DEFs equal to r21-colgroup-4's and r21-top-10's)", "+1.681 colgroup, +1.030 top", 0, "+0.102 colgroup, +0.079 top", 0, 0, "3500 x 103.36, 14080 x 598.40", release21
   handoff-r21-1, 4cca45a (clean tree), both, "make handoff-r21 in close-13's checkout: release 2.1's views of both levels at three corners, plain SDCs and the flat clock latency at the partitions' pins", -, -, -, -, -, -, release21
   ci-9, 52c1742, both, "make ci through .ci/run in a fresh clone with an empty HOME (passed in 12 min 47 s at four threads)", -, -, -, -, -, -, -
   release-r21-1, 4cca45a (close-13's checkout), both, "signoff run --release on eoc_colgroup_r21 (SIGNOFF PASS, 29 checks) and eoc_top_r21 (SIGNOFF FAIL on the open clock power goal alone, 30 checks passing)", "+1.681 colgroup, +1.030 top", 0, "+0.102 colgroup, +0.079 top", 0, 0, "3500 x 103.36, 14080 x 598.40", release21
   mode-power-2, c012850's layouts (working copy after 2f64c9c), top, "make compact-mode-power-r21: power of the workload, BIST and scan shift at 20 MHz on release 2.1's final netlists, and the static drop at it (workload 90.46 mW; shift puts the top's drop at 2.91% on VSS, over its 2% share)", -, -, -, -, -, -, release21
   r21-top-11, ccb7b89 (record at c7795e0), top, "the closing stage sizes cells down for power on paths with slack and up again for setup, both chosen on the flow's constraints in a session of their own; whole sign-off with --record (SIGNOFF OPEN, 29 checks pass, clock power goal open at 7.235 mW, total 90.28 mW); own checks 18 of 18; two delay cells on the column bus's inputs, found later", +0.386, 0, +0.083, 0, 0, 14080 x 598.40, release21
   close-15, c7795e0, both, "make signoff-r21 of r21-top-11's commit from an empty build folder beside the lock (stopped in the top's closing stage when the column bus's delay cells were found; the partition had given SIGNOFF PASS)", -, -, -, -, -, -, release21
   r21-top-12, 1dd81ba (working copy), top, "the global route holds the column-bus inputs' cells out of its hold repair too (no delay cell on the column bus); the finish stage stopped on a tree net's antenna ratio of 405 against 400; with antenna rounds after the sizing rounds, setup +0.349 ns at the finish stage (no sign-off)", +0.349 (finish stage), 0, +0.067 (finish stage), 0, -, 14080 x 598.40, release21
   r21-top-13, 8daef7b (record at c1e6809), top, "the setup sizing aims at 0.55 ns; whole sign-off with --record (SIGNOFF OPEN, 29 checks pass, clock power goal open at 7.223 mW, total 90.29 mW); own checks 20 of 20 (latest register 5.798 ns, total-power aim, column bus without delay cells)", +0.455, 0, +0.081, 0, 0, 14080 x 598.40, release21
   mode-power-3, 8daef7b's layouts (working copy at c1e6809), top, "make compact-mode-power-r21 on r21-top-13: workload 89.81 mW, BIST 76.82 mW, scan shift at 20 MHz 85.99 mW; shift puts the top's drop at 2.91% on VSS, over its 2% share", -, -, -, -, -, -, release21
   close-16, 8daef7b, both, "make signoff-r21 of release 2.1 from an empty build folder beside the lock (eoc_colgroup_r21 SIGNOFF PASS with 29 checks; eoc_top_r21 SIGNOFF OPEN with 30 checks passing and the clock power goal open at 7.223 mW; own checks 20 of 20; 61 minutes; final DEFs equal to r21-colgroup-4's and r21-top-13's)", "+1.681 colgroup, +0.455 top", 0, "+0.102 colgroup, +0.081 top", 0, 0, "3500 x 103.36, 14080 x 598.40", release21
   handoff-r21-2, 8daef7b (clean tree), both, "make handoff-r21 in close-16's checkout: release 2.1's views of both levels at three corners, plain SDCs and the flat clock latency at the partitions' pins", -, -, -, -, -, -, release21
   release-r21-2, 8daef7b (close-16's checkout), both, "signoff run --release on eoc_colgroup_r21 (SIGNOFF PASS, 29 checks) and eoc_top_r21 (SIGNOFF FAIL on the open clock power goal alone, 30 checks passing)", "+1.681 colgroup, +0.455 top", 0, "+0.102 colgroup, +0.081 top", 0, 0, "3500 x 103.36, 14080 x 598.40", release21
   ci-10, 783b909, both, "make ci through .ci/run in a fresh clone with an empty HOME (passed in 11 min 42 s at four threads)", -, -, -, -, -, -, -
   rebuild-2.0-1, 1d53616 (working copy with the SRAM slack check of cca863a), both, "make signoff of release 2.0 in an empty build folder on a new machine (SIGNOFF PASS at eoc_colgroup with 29 checks and at eoc_top_compact with 31; all 14 own checks pass, the SRAM slack check in func and bist among them)", "+1.486 colgroup, +0.356 top", 0, "+0.096 colgroup, +0.053 top", 0, 0, "3500 x 103.36, 14080 x 598.40", eco2
   eco2-sweep-1, not committed (copies of the bench), top, "the held BIST start of ECO 2's reset_core case at every clk cycle from the request level's edge to reg_ack, at two phases, on the mended and the release's register port (0x00000003 at all 48 points; 0x00000103 at all 46 points before reg_ack), and the twelve bench runs timed (11.6 s with the case, 9.3 s without)", -, -, -, -, -, -, eco2
   eco2-1, 5b1ca6c (working copy), top, "ECO 2 on rebuild-2.0-1's final database: three pins of the port's reset synchronizer moved to the net of both resets, two nets routed again, no cell added, moved, resized or removed", +0.356, 0, +0.053, 0, 0 (router), 14080 x 598.40, eco2
   eco2-signoff-1, 5b1ca6c (working copy), top, "signoff run signoff/eoc_top_eco2.toml --record on eco2-1 (SIGNOFF PASS, 31 checks, frozen and equivalence among them)", +0.356, 0, +0.053, 0, 0, 14080 x 598.40, eco2
   eco2-checks-1, 5b1ca6c (working copy), both, "make eco2-own-checks on eco2-1: all 14 pass (SRAM slack in func 1.990 ns worst and in bist 2.692 ns worst, with its fault cases; the reset case fails on release 2.0's port)", +0.356 (flat), 0, +0.053 (flat), -, -, 14080 x 598.40, eco2
   ci-11, 175bd09, both, "make ci through .ci/run in a fresh clone with an empty HOME (passed in 16 min 20 s at four threads, beside close-17)", -, -, -, -, -, -, -
   close-17, 175bd09, both, "make signoff-eco2 of release 2.0.1 from an empty build folder beside the lock (eoc_colgroup SIGNOFF PASS with 29 checks; eoc_top_eco2 SIGNOFF PASS with 32, the record compared; own checks 14 of 14; 62 minutes beside ci-11; final DEFs of the compact top and the change equal the working copy's)", "+1.486 colgroup, +0.356 top", 0, "+0.096 colgroup, +0.053 top", 0, 0, "3500 x 103.36, 14080 x 598.40", eco2
   release-2.0.1, 175bd09 (close-17's checkout), both, "signoff run --release on eoc_colgroup (SIGNOFF PASS, 29 checks) and eoc_top_eco2 (SIGNOFF PASS, 32 checks)", "+1.486 colgroup, +0.356 top", 0, "+0.096 colgroup, +0.053 top", 0, 0, "3500 x 103.36, 14080 x 598.40", eco2
   handoff-6, 175bd09 (clean tree), both, "make handoff in close-17's checkout: release 2.0.1's views of both levels at three corners, plain SDCs and the flat clock latency at the partitions' pins", -, -, -, -, -, -, eco2
   handoff-2.0-2, 12dd897 (working copy), both, "make handoff HANDOFF_TOP_BUILD=build/compact in rebuild-2.0-1's build folder, to compare release 2.0's views with handoff-6's by checksum (top netlist, SPEF, timing views and GDS differ; LEF, SDCs, chains and clock latency files are the same)", -, -, -, -, -, -, eco2
   ci-12, d6979ce, both, "make ci through .ci/run in a fresh clone with an empty HOME (passed in 17 min 40 s at four threads)", -, -, -, -, -, -, -
