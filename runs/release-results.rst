Results on the final netlists
=============================

These are the results that go with the hand-off, all from the closing run close-3 (``make signoff`` in a fresh
checkout of the release commit 6a01410 with an empty build folder). The bench, scan and reset runs read the routed
netlists that the same run built, and the timing reads their extracted parasitics.
The earlier closing run close-2 on commit a3b22ae gave the same lines and figures.

BIST on the final top netlist
-----------------------------

Sign-off's gate-level runs simulate the bench's ``bist`` test on the routed top netlist with the partitions' routed
netlists in it, from four start states (three random seeds and all ones).
The test starts March C- through the register port, reads ``STATUS`` until the end, and checks done, pass and the
fail bit of each SRAM. It then plants one stuck bit in the read data of each SRAM in turn and expects exactly that
SRAM's fail bit, and finally runs clean again.
Every run passes. From ``gatesim/final/run.test=bist,seed=3.seed1.log``::

    bist end after 5248 cycles: STATUS 0x0000000d, done 1, pass 1, fail of macros 3 to 0 0000
    FIGURE bist_cycles 5248
    stuck bit in macro 0: word 511, bit 16 at 0
    bist end after 5248 cycles: STATUS 0x00000015, done 1, pass 0, fail of macros 3 to 0 0001
    stuck bit in macro 1: word 495, bit 8 at 1
    bist end after 5248 cycles: STATUS 0x00000025, done 1, pass 0, fail of macros 3 to 0 0010
    stuck bit in macro 2: word 124, bit 4 at 1
    bist end after 5248 cycles: STATUS 0x00000045, done 1, pass 0, fail of macros 3 to 0 0100
    stuck bit in macro 3: word 155, bit 10 at 0
    bist end after 5248 cycles: STATUS 0x00000085, done 1, pass 0, fail of macros 3 to 0 1000
    bist end after 5248 cycles: STATUS 0x0000000d, done 1, pass 1, fail of macros 3 to 0 0000
    BENCH PASS

The cycle count runs from the start's ``reg_req`` to the acknowledge of the first ``STATUS`` read that shows the
end, so it holds the register port's accesses and the polling.
The SRAMs are the kit's simulation model with the project's fault hook, not the macro's layout.

Scan flush
----------

``make check-scan-top check-scan-colgroup`` shifts a marker through every chain of the routed netlists in the
simulator and checks that it arrives after exactly the chain's length, with every flop in the chain list seen::

    chain 0: 1553 flops listed, marker arrived after 1553 shifts, 0 mismatches
    chain 15: 1552 flops listed, marker arrived after 1552 shifts, 0 mismatches
    SCAN PASS: 16 chains of 1552 to 1553 flops
    SCAN PASS: 4 chains of 1359 to 1360 flops

The first line covers the top with the four partitions' netlists in it, the second a partition alone.
Only shifting is simulated. No capture cycle and no test pattern were run.

Four-state reset
----------------

``make check-reset-top check-reset-colgroup`` starts each routed netlist with every register unknown, applies the
minimum reset and checks that no control output is unknown afterwards::

    RESET PASS: col_ready and link_symbol known for 400 clk cycles, reg_ack and reg_rdata for 50 reg_clk cycles
    RESET PASS: col_ready, pkt_valid and pkt_idle known for 400 cycles after a 4-cycle reset

Flat timing
-----------

``make check-flat-timing`` links both routed netlists, puts each level's extracted SPEF on it (the partition's on
all four instances) and times every mode at both corners with the sign-off derates. Slack is in ns, and TNS is 0
in every case.

=======  ================  ================  ================  ================
Mode     Setup, ss         Hold, ss          Setup, ff         Hold, ff
=======  ================  ================  ================  ================
func     +0.405            +0.518            +3.999            +0.106
bist     +0.405            +0.518            +3.999            +0.106
shift    +11.114           +0.518            +19.654           +0.106
=======  ================  ================  ================  ================

From ``build/checks/flat``::

    FIGURE flat_setup_wns_func_ss_100C_1v60 0.405
    boundary setup 0.473 ns from u_colgroup_3/u_column[24].u_receiver.col_ready$_DFF_PP0_/Q to col_ready[120]
    FIGURE flat_hold_wns_func_ff_n40C_1v95 0.106
    boundary hold 0.191 ns from col_data[2970] to u_colgroup_2/u_column[16].u_receiver.receive_data[10]$_DFF_P_/D
    PASS flat timing shift_ff_n40C_1v95
    PASS SRAM slack at least 1.25 ns on every write and read-capture path

The worst setup at ss is between two link encoders at the top, and the worst hold at ff lies inside partition 0.
Across a partition edge the worst setup is the ``col_ready`` output of partition 3 (+0.473 ns) and the worst hold a
column input into partition 2 (+0.191 ns).
Paths that touch an SRAM rest on its typical-only timing view and are estimates.
The partition's ports are also timed against its budgets by each level's own sign-off, and the capture cycle of
scan has no timing mode (review row F28).
