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
mut-top-2, 7405baf         25 of 30 caught (83.3%), control passes  not run
mut-colgroup-2, 7405baf    not run                                  passes, 5 survivors
=========================  =======================================  ======================================

The top's draw still misses the 85% bar by one mutant. The survivors are listed in the pending row and are
answered by better tests, not by changes to the design.

After the tests for the survivors (commit 1945794) the top's draw catches 28 of 30 (93.3%) and 16 of 20 in control
logic (80%), and the partition's 29 of 30 and 19 of 20 (runs top-signoff-5 and cg-signoff-4). These survive:

=============================  ==============================================================================
Survivor                       Why no test reaches it from the ports
=============================  ==============================================================================
top 15, partition 8            a partition's reset released one or two edges early; after any reset the
                               enable is 0, so nothing reaches the partition until a register write many
                               cycles later, and in test mode that stage is bypassed
top 96                         the port's reset synchronizer not bypassed in test mode, which only scan
                               would see; the testbench runs functional mode only
top 21, partition 93           ``pkt_idle`` one cycle early while the packet is in the first station, which
                               the top's idle also watches; we did not show whether any visible cycle exists
top 98                         a FIFO flag without reset, which is reloaded by clock edges while the
                               partition is held in reset; inferred from the runs, not proved
top 100                        ``STATUS.idle`` up to about 12 cycles early while a link still holds a packet;
                               a register read cannot place its sample that finely, and a swept BIST-start
                               probe was not built
top 101                        a link that owes its K28.5 counted as free, which costs one cycle of latency
                               in a case that the latency run does not build
=============================  ==============================================================================
