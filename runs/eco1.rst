ECO 1 and release 1.1
=====================

Release 1.0 left two faults open (Design review of driffield-eoc, F28 and F29). In a scan shift the buffer
controllers and the BIST engine hold whatever the chains shift through them, and each SRAM wrapper passed their chip
selects straight to the macro, so a shift could write the SRAMs and start reads. A capture cycle had no timing mode,
so the paths between the register port's side, which then runs on ``clk``, and the core had no hold check anywhere.

ECO 1 answers both as a change on the routed top of release 1.0, whose RTL and scripts stay as they are.
The change was reviewed from the specification and its description before the patch was written. The review found
that the chip selects alone still let a capture load the unknown ``dout1`` into the read-capture registers (E1),
that ``read_sampled`` had to take the held chip select for the netlist to match the RTL (E3), and that half of the
gates would have landed in the channels between the SRAMs (E2). All three went into the change.

Patch
-----

``eco/eco1/eco1.patch`` is applied by make to a copy of the sources under ``build/eco1/src``.

=====================================  ===========================================================================
File                                   Change
=====================================  ===========================================================================
``rtl/top/eoc_sram.sv``                ``csb0`` and ``csb1`` are ORed with ``test_mode`` after the BIST mux, and
                                       both capture loads also need ``test_mode`` at 0
``rtl/top/eoc_top.sv``                 ``test_mode`` to the four wrappers
``model/sram_fault_pkg.sv``,           the SRAM model checks at every clock edge in test mode that both chip
``model/sky130_sram_...sv``            selects are 1, and counts and prints every miss
``tb/eoc_tb.sv``, ``design.json``      ``+test=bist_traffic +test_mode_first`` raises ``test_mode`` at a random
                                       point of saturated traffic with ``scan_en`` toggling, returns through both
                                       resets and then runs traffic and BIST; ``reset_core`` no longer runs
                                       traffic in test mode
``tests/scan/*.sv``                    the flush loads ones, gives four capture cycles, and requires a known
                                       unload and a clean stream after them
=====================================  ===========================================================================

Layout
------

``eco/eco1/eco.tcl`` reads the release's final database and parasitics and adds per SRAM an OR at each chip-select
pin and an AND with ``!test_mode`` at ``read_sampled``'s D pin and at both capture gates.
The 31 cells added, as placed in the final layout (um, lower left corner):

=========================================  =========  ===============================================================
Cells                                      Master     Places
=========================================  =========  ===============================================================
``eco1_sram_N_csb0``, N = 0 to 3           or2_2      (5389.4, 459.7), (6137.3, 459.7), (7255.6, 457.0), (8003.1,
                                                      459.7), in the band above the SRAM row
``eco1_sram_N_csb1``                       or2_2      (6075.7, 35.4), (6819.0, 35.4), (7941.9, 35.4), (8683.9, 32.6),
                                                      in the band below
``eco1_sram_N_read_sample``,               and2b_1    beside their registers and clock gates in the central block,
``eco1_sram_N_load_word0/1``                          x 6822 to 7365, y 2.7 to 144.2
``eco1_test_mode_buffer``                  buf_8      (6979.6, 5.4), beside the port's input buffer
``eco1_test_mode_repeater_0`` to ``_9``    buf_4, 6   along the lower band from x 5765 to 8343, two in the upper band
=========================================  =========  ===============================================================

The fill under the new cells (42 fill and decap cells) was taken out and the rest put back under its own names.
52 nets changed pins: the old and new net of each gate, ``net4926`` behind the port's input buffer and the 11 nets
of the ``test_mode`` tree. Every other net was held while the router ran, apart from the 70 whose first-metal wiring
lay over a new cell. 18 of those changed, so sign-off counts 70 nets rerouted.

.. image:: ../doc/images/eco1_change.png
   :width: 100%

The SRAM row and the central block of the ECO's layout with only the new cells and nets drawn (run eco1-layout-9).

What failed on the way
----------------------

The script was run eight times before its result held, each run under a minute:

- eco1-layout-1: one buffer at the port and one repeater per pair of SRAMs left 31 slew and capacitance
  violations, up to 2.06 ns, because each branch ran over 1.5 mm of first- and second-metal wire.
- eco1-layout-2: a buffer at every SRAM corner still left 25, with 1.04 ns on the 1.57 mm branch to SRAM 3.
- eco1-layout-3: the repair, with every start cell and net held, buffered the tree, but its own legalizer moved four
  fill cells, and the script stopped on the moved start cells.
- eco1-layout-4: with the fill taken out and put back, the layout was clean, but sign-off counted 258 nets rerouted,
  because the router rips up neighbours to clear its violations.
- eco1-layout-5: with every other net held, the router found no access to 13 pins of the new cells (DRT-0073), which
  lay under other nets' first-metal wires.
- eco1-layout-6 and -7: nets with any wiring, then first-metal wiring, within 1 um of a new cell were freed: 236,
  then 133 nets, and sign-off counted 83 rerouted.
- eco1-layout-8: only first-metal wiring over a new cell frees a net: 70 freed, 70 rerouted.
- eco1-layout-9: the repair's buffers named for the ECO, otherwise the same.

The targets of the change were written into its sign-off configuration after layout-3, from the plan of the change
(20 gates, up to 16 buffers, two nets per gate, the tree and one neighbour per new cell), not from a measured
figure. The first sign-off of the frozen check could not read the release's database (schema 0.139 against 0.129),
so the start is the release's final DEF. It also showed that the check does not count fill, so no exception was
needed.

The first two whole sign-off runs of the ECO failed on the way:

- eco1-signoff-1 (layout-8): the GDS had been deleted with the old layout (drc, lvs), the two case analyses of the
  capture constraints had no reasons (exceptions), and the partition's own sign-off was running, so ``levels`` found
  no report. Mutant 96 survived (below).
- eco1-signoff-2 (layout-9, commit 6a563db): the partition's report was rewritten during the run, so ``lvs`` and
  ``levels`` failed and power and IR drop were read without the partitions (66.3 mW, 0.63%). The figures were
  recorded and then replaced by eco1-signoff-3.
- eco1-checks-1: the project's checks on the ECO passed, but the capture target had no corners (its corner list
  was defined after the ECO's make file) and ran nothing, and the IR sum read eco1-signoff-2's report. Commit
  6c6c19e fixed the target, and eco1-checks-2 ran it.

Mutant 96 of the patched RTL drops ``test_mode`` from SRAM 1's word-0 capture load. Only a capture after scan
has loaded the wrapper's registers shows it, which the RTL bench cannot do, so it survives there (Design review, M6).
The same fault planted in the ECO netlist fails the scan flush with 32 unknown bits in the unload
(``eco1-capture-fault``). The other six mutants of the new logic are killed by ``eco1-rtl-mutants``.

Before and after
----------------

Release 1.0 is run close-3 (its capture figures are measured on the release's database by the ECO's capture
constraints, run eco1-capture-0), the ECO is eco1-signoff-3 and eco1-checks-2, and close-5 repeated every ECO
figure. The top's own slack reads the
partitions through their views, and SRAM figures are estimates on its typical-only view.

=====================================================  ======================  ======================
Figure                                                 Release 1.0             ECO 1
=====================================================  ======================  ======================
top setup, func and bist, ss / ff                      +0.525 / +3.933 ns      +0.525 / +3.936 ns
top hold, func, ss / ff                                +0.555 / +0.145 ns      +0.555 / +0.145 ns
top setup, shift, ss / ff                              +10.800 / +19.574 ns    +10.777 / +19.566 ns
top hold, shift, ss / ff                               +0.555 / +0.145 ns      +0.555 / +0.156 ns
top setup, capture, ss / ff                            no mode                 +10.777 / +19.566 ns
top hold, capture, ss / ff                             no mode                 +0.555 / +0.156 ns
flat setup, func and bist, ss                          +0.405 ns               +0.404 ns
flat hold, every mode, ff                              +0.106 ns               +0.106 ns
flat capture, setup ss / hold ff                       +11.114 / +0.106 ns     +11.115 / +0.106 ns
SRAM write side / read capture, func, ss (estimates)   +2.082 / +1.617 ns      +2.113 / +1.627 ns
read capture clocked before clk1, ss / ff              0.24-0.47 / 0.09-0.15  0.23-0.45 / 0.08-0.15
power at the workload (estimate)                       94.75 mW                94.78 mW
IR drop, top's share, VSS                              1.889%                  1.889%
cells placed (no taps or fill)                         25,287                  25,318
wire length                                            1,857,827 um            1,863,515 um
DRC, antenna, LVS                                      clean                   clean
cells added / nets rerouted                            -                       31 / 70
=====================================================  ======================  ======================

The capture hold on the release's database was already positive, because the clock spine pads the register
port's leg of ``clk`` to the core's taps, so F28 needed no timing fix. The flow's own merged mode, which lets
``test_mode`` switch, reads -0.163 ns of hold from ``test_mode`` to SRAM 1's ``csb1`` on the ECO's database (it read
+0.575 ns on the release's). No sign-off mode has that path, since ``test_mode`` is held in all of them, and the
interface asks for a reset after every scan test.

Results on the ECO's netlist
----------------------------

Sign-off's gate-level check ran every bench run on the ECO's final netlist from three random starts and from all
ones (24 items, close-5). On that netlist the test-mode run shifts and captures the real chains at random while
traffic is stopped in mid-flight, and then passes traffic and BIST after both resets. The BIST run reads
``STATUS`` per macro through the register port, passing, then with each macro failing alone on a planted stuck
bit, then passing again, in 5,248 cycles each (from its all-ones start)::

    bist end after 5248 cycles: STATUS 0x0000000d, done 1, pass 1, fail of macros 3 to 0 0000
    bist end after 5248 cycles: STATUS 0x00000015, done 1, pass 0, fail of macros 3 to 0 0001
    bist end after 5248 cycles: STATUS 0x00000025, done 1, pass 0, fail of macros 3 to 0 0010
    bist end after 5248 cycles: STATUS 0x00000045, done 1, pass 0, fail of macros 3 to 0 0100
    bist end after 5248 cycles: STATUS 0x00000085, done 1, pass 0, fail of macros 3 to 0 1000
    bist end after 5248 cycles: STATUS 0x0000000d, done 1, pass 1, fail of macros 3 to 0 0000

and the test-mode run from the same start::

    test mode from cycle 243 for 267 cycles
    bist in mid-traffic: 5245 cycles
    BENCH PASS

The scan flush passed through all 16 chains with four capture cycles and the chip-select check on, and the
four-state reset simulation passed (own checks of close-5, below).

Sign-off lines
--------------

``signoff run signoff/eoc_top_eco1.toml`` in the closing run close-5, a fresh checkout of commit 0ebc60b with an
empty build folder, without the notes and with the figures cut to the main ones::

    signoff 1.6d: eoc_top_eco1 (block, sky130hd); logs in /var/cache/driffield-eoc/rel5_build/signoff/eoc_top_eco1
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  crossings    11 of 11 items passed, 97 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  electrical   37 of 37 items passed, 117 s
    PASS  slack        96 of 96 items passed, 118 s
    PASS  corners      18 of 18 items passed, 135 s
    PASS  macros       11 of 11 items passed, 157 s
    PASS  frozen       4 of 4 items passed, 168 s
    PASS  gatesim      24 of 24 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 223 s
    PASS  power        4 of 4 items passed, 240 s
    PASS  rtl          7 of 7 items passed, 380 s
    PASS  placement    4 of 4 items passed, 396 s
    PASS  ir           2 of 2 items passed, 397 s
    PASS  mutants      2 of 2 items passed, 426 s
    PASS  routing      6 of 6 items passed, 467 s
    PASS  lvs          11 of 11 items passed, 687 s
    PASS  clocks       26 of 26 items passed, 961 s
    PASS  exceptions   3 of 3 items passed, 961 s
    PASS  constrained  33 of 33 items passed, 963 s
    PASS  sdc          43 of 43 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1176 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.52518 hold_slack_ns=0.14456 power_mw=94.784 synth_cells=12872 die_area_um2=9.1531e+06 bench_payload_bits_per_cycle=63.92 bench_latency_cycles=14 bench_bist_cycles=5248 ...
    SIGNOFF PASS eoc_top_eco1: 32 passed; not applicable: rebuilt, faults

The project's own checks on the ECO in the same run, as printed:

::

    PASS flat timing func_ss_100C_1v60      (setup +0.404 ns, hold +0.518 ns)
    PASS flat timing func_ff_n40C_1v95      (hold +0.106 ns)
    PASS flat timing capture_ss_100C_1v60   (setup +11.115 ns, hold +0.518 ns)
    PASS flat timing capture_ff_n40C_1v95   (setup +19.654 ns, hold +0.106 ns)
    PASS SRAM slack at least 1.25 ns on every write and read-capture path
    PASS read capture clocked no later than clk1 on every SRAM at ss_100C_1v60
    SCAN PASS: 16 chains of 1552 to 1553 flops, 4 capture cycles
    RESET PASS: col_ready and link_symbol known for 400 clk cycles, reg_ack and reg_rdata for 50 reg_clk cycles
    eco1_select: caught (SRAM SELECT FAIL)
    eco1_capture: the deliberate fault was found
    FIGURE ir_drop_total_VDD_pct 1.4548
    FIGURE ir_drop_total_VSS_pct 1.9472
    IR drop PASS

The slack figures in brackets are the run's FIGURE lines beside each verdict. bist and shift print the same as
func and capture. All six mutants of ``eco1-rtl-mutants`` were caught.

