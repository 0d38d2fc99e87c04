ECO 2 and release 2.0.1
=======================

Release 2.0's register port reset its request level, its withdrawn-request flag and its acknowledge flag with
``reg_rst_n`` alone, while ``rst_n`` cleared the rest of the reg_clk side through the acknowledge path's
synchronizer (Design review of driffield-eoc, F32). A register access whose ``reg_req`` stayed high through a core
reset therefore left the level standing. The core performed it after the release, the cleared sampled request set
the withdrawn flag so that no acknowledge followed, and the still-high request then started the access a second
time. A BIST start held through a 4-cycle ``rst_n`` pulse gave ``STATUS`` 0x00000103, a refused second start, in
place of 0x00000003. The same cause let a core reset in the setup window of the edge that loads the hold registers
raise the level over stale or mixed contents. The SRAM slack check, for its part, timed neither the read port's
address and ``csb1`` nor the BIST engine's paths into the macros, which the plan holds to 1.25 ns (F33).

ECO 2 mends the port on release 2.0's routed top and extends the check. The RTL and the testbench stay frozen, so
the mend and its test come as ``eco/eco2/eco2.patch``, which make applies to a copy of release 1.1's patched
sources under ``build/eco2/src``.

Patch
-----

=====================================  ===========================================================================
File                                   Change
=====================================  ===========================================================================
``rtl/top/eoc_regport.sv``             one reset synchronizer on the port clock takes the AND of both resets, and
                                       every register of the reg_clk side that has a reset uses it: the sampled
                                       request, the request level, both flags, the done synchronizer and
                                       ``reg_ack`` with ``reg_rdata``
``tb/eoc_tb.sv``                       ``+test=reset_core`` holds ``reg_req`` of a BIST start through a minimum
                                       ``rst_n`` pulse 16.9 ns after each reg_clk edge from the one that raises the
                                       request level up to the one that meets ``reg_ack`` high, and requires
                                       ``STATUS`` 0x00000003 after the acknowledge
=====================================  ===========================================================================

On the release's RTL the new case fails at edges 1, 2 and 3, the first before the core has performed the start and
the other two after it, and passes at edge 4, where ``reg_ack`` is already high::

    BENCH FAIL: BIST start held across rst_n at reg_clk edge 1 + 16.90 ns gives STATUS 0x00000103, not 0x00000003
    BENCH FAIL: BIST start held across rst_n at reg_clk edge 2 + 16.90 ns gives STATUS 0x00000103, not 0x00000003
    BENCH FAIL: BIST start held across rst_n at reg_clk edge 3 + 16.90 ns gives STATUS 0x00000103, not 0x00000003

``make eco2-regport-fault`` repeats that run on every build and requires the message. A finer sweep on a copy of the
bench that is not kept (run eco2-sweep-1), every clk cycle from edge 1 to ``reg_ack`` at two phases, gave 0x00000003 at all 48 points on the mended
port and 0x00000103 at all 46 points before ``reg_ack`` on the release's. With the patch the bench's twelve runs
pass in the bench simulator in 11.6 s together, against 9.3 s before (run eco2-sweep-1).

Layout
------

``eco/eco2/eco.tcl`` reads release 2.0's final database and parasitics. In the release's layout the port
synchronizer's two stages and its test-mode bypass ``_19810_`` hang on ``net4874`` behind the input buffer of
``reg_rst_n``, beside the AND gate ``_10974_`` that makes the acknowledge synchronizer's reset ``_01214_``. The
script moves those three pins to ``_01214_``, so the layout keeps both synchronizers, the acknowledge one as a clone
of the port one, which the equivalence check pairs. No cell is added, moved, resized or removed, and only
``net4874`` and ``_01214_`` are routed again, with every other net held. The picture shows the two synchronizers and the two nets
beside the central block's lower edge, with the die's bottom edge below them.

.. image:: ../doc/images/eco2_change.png
   :width: 100%

The new SRAM slack figures on the same layout (``check-sram-slack``, flat at ss, ns):

=====  ==========  ============  ============  ================  ==================
SRAM   write side  read address  read capture  BIST write side   BIST read address
=====  ==========  ============  ============  ================  ==================
0      2.062       4.953         2.699         2.692             6.102
1      4.289       6.340         1.990         4.919             7.700
2      3.267       8.146         2.058         4.472             9.250
3      2.395       5.083         2.871         3.719             6.083
=====  ==========  ============  ============  ================  ==================

Every figure is above 1.25 ns, so no path needed a change. The worst read address in func starts at the BIST
engine's select register, which steers the multiplexers in every mode. In bist the check times from the engine's
other registers, and the worst is ``u_bist.write_bit`` to SRAM 0's write side. The fault cases raise the read
port's setup in the SRAM view to 13 ns and fail in func (SRAM 0 read address at -7.944 ns) and in bist (-6.795 ns).

Runs
----

Run eco2-1 is the layout change on release 2.0's database, rebuilt on this machine by ``make signoff`` from an empty
build folder (PASS at ``eoc_colgroup`` with 29 checks and at ``eoc_top_compact`` with 31). Run eco2-signoff-1 is
``signoff run signoff/eoc_top_eco2.toml --record`` on it, and eco2-checks-1 is ``make eco2-own-checks``.

==================================  ==================  ==================
Figure                              Release 2.0         ECO 2
==================================  ==================  ==================
top setup at ss / hold at ff        +0.356 / +0.053 ns  +0.356 / +0.053 ns
flat setup at ss / hold at ff       +0.356 / +0.053 ns  +0.356 / +0.053 ns
SRAM read capture, worst            1.990 ns            1.990 ns
cells added, moved, resized         -                   0, 0, 0
nets routed again                   -                   2
``STATUS`` after a held BIST start  0x00000103          0x00000003
==================================  ==================  ==================

Sign-off gives SIGNOFF PASS with 31 checks, among them the frozen check (pins, outline, placement and clock tree
as in release 2.0), the equivalence with the patched RTL's synthesis and the goals of the change. Every own check passes: flat timing in four modes at both corners, SRAM slack in
func and bist with its fault cases, read-capture clocking, scan chains and flush, reset simulations at both
levels, utilization, floorplan, the IR drop shared between the levels, and the new case on the release's port.

Closing run
-----------

Run close-17 is ``make signoff-eco2`` in a fresh checkout of commit 175bd09 beside the lock, with an empty build
folder. It built the partition, release 2.0's compact top and ECO 2 from the committed files and ran the whole
sign-off of the partition and the changed top and then the own checks, in 62 minutes beside ci-11. The partition
gives SIGNOFF PASS with 29 checks, the changed top SIGNOFF PASS with 32 (eco2-signoff-1's record compared), and all
14 own checks pass. The final DEFs of the compact top and of the change, and the final netlist, equal the working
copy's. The top's GDS differs in its header alone. In the same checkout ``signoff run --release`` gave SIGNOFF PASS
on ``eoc_colgroup.toml`` and ``eoc_top_eco2.toml`` (run release-2.0.1), and ``make handoff`` wrote the views with a
clean tree (run handoff-6: ``eoc_top.gds`` 1fc4bdea..., ``eoc_top.lef`` fe3d99a1..., the same abstract as release
2.0's). Some of the lines that the top's sign-off printed in close-17, with the figures cut (every check passed)::

    signoff 1.6d: eoc_top_eco2 (block, sky130hd)
    PASS  frozen       4 of 4 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  crossings    11 of 11 items passed, 124 s
    PASS  slack        96 of 96 items passed, 134 s
    PASS  ir           2 of 2 items passed, 428 s
    PASS  lvs          11 of 11 items passed, 855 s
    PASS  drc          3 of 3 items passed, 1400 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=12809 cell_area_um2=2.6741e+05 power_mw=96.781 setup_slack_ns=0.35611 hold_slack_ns=0.053117
    SIGNOFF PASS eoc_top_eco2: 32 passed; not applicable: rebuilt, faults

The top's drop, summed with the partition's share in ``eco2-ir``, is 1.49% on VDD and 1.91% on VSS, with the top's
own at 1.43% and 1.86%.

What was not run: the test of ``reg_rst_n`` during an access that the core has already performed (the Interface
lets such an access be performed again), and the mode power of the ECO's layout, whose change is two nets.
Release 2.1's layouts keep release 2.0's register port, so they carry F32 too.
