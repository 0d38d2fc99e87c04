Own checks across both levels
=============================

The project's own checks ran on the routed partition (cg-signoff-2) and the routed top after its ECO
(top-eco-1), as run own-checks-1 on commit 4c36c3f, with ``make check-flat-timing check-sram-slack check-skew
check-scan-chains check-scan-colgroup check-scan-top check-reset-colgroup check-reset-top check-utilization``.
Every check that ran passed. The IR sum (``check-ir``) was not part of this run.

Flat timing links both final netlists, puts the partition's extracted parasitics on each of the four instances
and the top's on the rest, and loads one corner a session.

=====  ==============  ==============  ==============  ==============
Mode   setup ss        hold ss         setup ff        hold ff
=====  ==============  ==============  ==============  ==============
func   +0.909 ns       +0.200 ns       +3.919 ns       +0.011 ns
bist   +0.909 ns       +0.200 ns       +3.919 ns       +0.011 ns
shift  +12.544 ns      +0.201 ns       +20.184 ns      +0.011 ns
=====  ==============  ==============  ==============  ==============

The worst hold at the fast corner, +0.011 ns, lies on a path across a partition boundary. It is positive but
thin, and it was then the smallest margin of the design.

::

    FIGURE sram_write_slack_0 1.981      FIGURE sram_read_slack_0 1.351
    FIGURE sram_write_slack_1 3.385      FIGURE sram_read_slack_1 2.446
    FIGURE sram_write_slack_2 5.070      FIGURE sram_read_slack_2 2.678
    FIGURE sram_write_slack_3 3.430      FIGURE sram_read_slack_3 1.393
    PASS SRAM slack at least 1.25 ns on every write and read-capture path

The read-capture registers of every SRAM are clocked before its ``clk1``, by 0.35 to 0.40 ns at ss_100C_1v60 and
by 0.11 to 0.14 ns at ff_n40C_1v95. The SRAM slack figures rest on the SRAM's typical-only view and are estimates.
At the slow corner the check reported the top's registers between 1.08 and 8.47 ns and the partitions' between
7.24 and 8.28 ns. The 1.08 ns was a ``reg_clk`` register, which the check then counted in the ``clk`` group.
Counted by clock, the design as it stood at a2d1024 clocks the top's ``clk`` registers at 7.49 to 8.47 ns (run
clock-0, clock-redesign).

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
scan chains, partition                 4 chains of 1,359 to 1,360 flops, spread 0.1%
scan chains, top                       16 chains of 1,552 to 1,553 flops, spread 0.1%
scan flush, partition and top          every chain shifts a marker in exactly its length
reset, four states, partition          col_ready, pkt_valid, pkt_idle known for 400 cycles
reset, four states, top                col_ready, link_symbol, reg_ack, reg_rdata known
partition utilization, placed          54.9% (final 60.8%, after the tree, repair and decap)
=====================================  ==========================================================

Each check was also run on its deliberate fault (``check-flat-faults``, ``check-sim-faults``,
``check-script-faults``, ``ci-faults``), and each fault made it fail with the message that names it.

The IR sum needs both levels' whole sign-off reports. Its deliberate faults ran, but no run of it on the real
reports has been recorded, so the sum of the two levels' drops is unchecked by the project's own script. The
sign-off figures of the clock-8 layout are 0.060% in the partition (cg-signoff-5) and 1.89% at the top
(top-signoff-6).

The flat timing, SRAM slack and clock figures of this run were replaced by those of run clock-8, after the clock
redesign (clock-redesign).
