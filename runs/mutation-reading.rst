Mutation check and the indexed mask write
=========================================

The first mutation runs (runs mut-top-1 and mut-colgroup-1, on f99a387) stopped before drawing a mutant, because
three bench runs failed with no mutant on, on the RTL as the check reads it:

::

    with no mutant on, run test=reset_reg,seed=6 of eoc_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL: link 4 delivered packet 0x41800668ec00, which was not expected or was already delivered

The same runs passed on the RTL itself, also with random initial state.
We rebuilt the check's netlist step by step beside it: the same reading script with the cells mapped to gates
passed, and the same reading written with Yosys's word-level cells failed.
The partition's configuration unit alone showed the cause.
Its mask write ``mask[8 * byte_port +: 8] <= data_port`` came out as a shift by the negative amount
``- {byte_port, 3'h0}``, and the simulator read that shift differently, so a write of four bytes 11, 22, 33, 44 left
``mask = 00000011``.

We replaced the indexed part-select write by one decoded write per byte (commit 7405baf), which reads the same in
every tool.
The RTL's function is unchanged and the bench passed before and after.

=========================  =======================================  ======================================
Run                        Top, all-modules draw                    Partition
=========================  =======================================  ======================================
mut-top-1, f99a387         error: three runs fail with no mutant    not run
mut-top-2, 7405baf         25 of 30 caught (83.3%), control 16/20   not run
mut-colgroup-2, 7405baf    not run                                  27 of 30 (90%), control 18/20
=========================  =======================================  ======================================

The top's draw still misses the 85% bar by one mutant. Its survivors were 2, 11, 15, 21 and 26 in the
all-modules draw and 96, 98, 100 and 101 in the control draw, and the partition's were 1, 8 and 13, and 93 and
107. They stood in the pending list and were answered by better tests, not by changes to the design.

After the tests for the survivors (commit 1945794) the top's draw caught 28 of 30 (93.3%) and 16 of 20 in control
logic (80%), and the partition's 29 of 30 and 19 of 20 (runs top-signoff-5 and cg-signoff-4).
Six survivors were left at the top (15, 21, 96, 98, 100 and 101) and two in the partition (8 and 93).


Tests for the last survivors
----------------------------

We reran the mutation check at both levels on 77dc3ef (runs mut-top-3 and mut-colgroup-3) and got the same
counts and survivors, then wrote one test for each survivor from the ports.
The bench allows twelve runs and all twelve are in use, so each test went into the run of its subject and the
run lists in the design files did not change.

===============  ================================================================================  ======================
Survivor         Test                                                                              Run
===============  ================================================================================  ======================
top 101          129 packets back to back onto each link in turn. The 129th meets the due K28.5    test=latency,seed=2
                 and must take the next idle link on time, or leave after 15 cycles where its
                 link is the only one enabled.
top 100          BIST start against a burst for link 0 that moves by one cycle per step, from      test=bist_traffic,
                 late to early until two starts are taken. Each start must be taken or reported    seed=4
                 in ``start_refused``, and a taken start must find no packet on its way.
top 96           Test mode with ``scan_en`` low: a read held across the release of a reset is      test=reset_reg,seed=6,
                 answered in exactly as many clk edges as a plain read.                            test=reset_both,seed=7
top 98           Test mode, core reset in mid-traffic with the clock stopped, then every flag,     test=reset_core,seed=5
                 register and link checked from the release on.
===============  ================================================================================  ======================

The first three catch their mutants. The fourth does not reach top 98, for the reason given under Survivors left.

The sweep needs to know when the core performed the start.
The done level comes back through a two-flop synchronizer on reg_clk and the ``reg_ack`` register, so the access
is performed at least two reg_clk periods before ``reg_ack`` rises, and a taken start must find the last data
symbol registered before that point.
On the design a start is refused until the last symbol leaves at least 84 ns (about 7 cycles) before that bound.
With mutant 100 the starts were taken 11 steps earlier, with link data up to 53 ns after the bound (run
mut-top-4):

::

    BENCH FAIL: BIST start taken at step 28 with link data 53.15 ns after the latest start
    BENCH FAIL: BIST start taken at step 27 with link data 40.65 ns after the latest start

Mutant 101 sits in link 5, and a link only carries a run of packets while it is the lowest enabled link that is
free, so the run is repeated with links k and k+1 enabled for k from 0 to 6. The mutant then sends its 129th
packet without the K28.5, which the link receiver reports:

::

    BENCH FAIL: link 5 at cycle 6388: more than 128 packets without K28.5 (symbol 0x275)

With mutant 96 the port leaves reset two clk edges after the pin, and the held read takes one edge more:

::

    BENCH FAIL: in test mode a read held across reg_rst_n takes 11 clk edges after the release, a plain read 10

Every new check was also seen to fail once on a deliberately wrong expectation, in a copy of the testbench:
the 15-cycle latency behind a due K28.5, the taken-or-refused status, the count of packets still to leave at a
taken start, ``col_ready`` and ``reg_ack`` after the reset with the clock stopped, and the edge count of the
held read.

=========================  =================  =================  =================  =================
Run                        Top, all           Top, control       Partition, all     Partition, control
=========================  =================  =================  =================  =================
mut-top-3, 77dc3ef         28 of 30 (93.3%)   16 of 20 (80%)
mut-colgroup-3, 77dc3ef                                          29 of 30 (96.7%)   19 of 20 (95%)
mut-top-4, 359d354         28 of 30 (93.3%)   19 of 20 (95%)
mut-colgroup-4, 359d354                                          29 of 30 (96.7%)   19 of 20 (95%)
=========================  =================  =================  =================  =================

One more mutant of the top's all-modules draw (number 1) was proved equivalent by the check and is not among
the 30, as before.


Survivors left
--------------

Five survivors remain, top 15, 21 and 98 and partition 8 and 93. No run reaches them, and for each we give the
reason.
These reasons come from reading the RTL cycle by cycle. No proof was run, and the check's own proof did not
finish on them.

Top 15 and partition 8 move a partition's reset release.
Top 15 (stage 1 of the partition's synchronizer stuck at 1) releases the partition one edge early.
Partition 8 (the test-mode select inverted) releases it two edges early in functional mode and two edges late in
test mode.
The partition's reset is the top's core reset, which also clears every register that drives the partition.
The first partition input that can change after the top's release is ``pkt_ready``, three edges later, and
``cfg_enable`` and the mask byte writes need a register access, at least four edges.
The column bus is held off by ``col_ready``, which is low in reset and stays low while the enable is 0.
The partition is always released within two edges of the top, so its registers only ever load their own reset
values during the cycles that these mutants move, and no sequence at the ports can tell.
The test-mode runs with the clock stopped and with a held read both pass with either mutant in place.

Top 21 and partition 93 raise ``pkt_idle`` one cycle early while the last packet sits in the partition's output
register.
``pkt_idle`` reaches the top's idle flag through the same two stations as ``pkt_valid``.
The early idle gets there one cycle after the packet has been written into the buffer, so the buffer's empty flag
still holds ``STATUS.idle`` at 0, and the top's ports do not change.
In the BIST sweep, top mutant 21 took and refused exactly the same starts as the design.
Partition 93 would show on the partition's own ``pkt_idle`` pin, but the partition's bench is the top's bench,
which does not reach inside the design.

Top 98 leaves one column's FIFO non-empty flag without a reset.
The flag is reloaded from the FIFO count, which has a reset, at every clk edge.
In functional mode the partition's synchronizer holds it in reset for at least two edges after any release, so
the flag is always reloaded first.
In test mode a reset with the clock stopped leaves the stale flag for the first cycle after the release.
The arbiter cannot grant in that cycle, because its permit comes from ``pkt_ready``, which is still low.
The stale flag does lower ``pkt_idle`` for that one cycle, and ``STATUS.idle`` falls for the single cycle after the
fourth edge.
A register access held across the release samples ``STATUS`` after the fifth edge and one already in flight after
the third, so no access sees it.
The core reset run with the clock stopped in mid-traffic passes with this mutant in place.


Reset steps
-----------

The three reset runs now start their reset in each clk cycle of a register write at minimum length.
A write takes 53 clk cycles from ``reg_req`` rising to ``reg_ack`` falling, and the runs start a reset in each of
the 57 cycles from ``reg_req`` rising to 4 cycles after ``reg_ack`` falls: the core reset (4 clk cycles) alone, the
port reset (3 reg_clk cycles) alone in traffic, and both together in traffic.
Before, they stepped by 3, 4 and 5 cycles (32, 24 and 6 starts).
Every step passes, so no design fault was found.

All twelve runs pass on 359d354 in Verilator (about 5 s together) and in the simulator, with the same packet
counts in both.
The three reset runs also passed by hand from random initial state (Verilator's random reset, seeds 5, 21 and
33), which the bench's run list does not do.
Gate-level simulation was not run for these changes when they were made. The whole sign-off runs after them
(cg-signoff-5 and top-signoff-6) ran the new bench on both netlists of each level and passed.
