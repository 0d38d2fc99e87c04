Partition trial placement
=========================

The first placed partition at depth 3 (run cg-place-1) missed setup at the slow corner by 0.59 ns.
The worst paths ran from a receive register bit through the Gray decoder into the three FIFO entries of the same
column.

::

    receive_data[27] -> u_decoder -> u_fifo.u_entry[*].data[14]    slack -0.59 ns

Synthesis had built the 14-bit decode as a chain of 13 two-input XOR gates of the smallest size, each driving
three entries, because it met its own estimate with plain flops and no wires.
The scan twins then added about 0.2 ns per path, and the placed wires the rest.
We gave synthesis a late cell derate of 1.10, 5% above the sign-off derate, so that it keeps room for the scan
twins and the wires.
The RTL was left alone.

========================  =============  ============  ============
Run                       WNS            TNS           Hold (slow)
========================  =============  ============  ============
cg-place-1, no margin     -0.59 ns       not recorded  not recorded
cg-place-2, derate 1.10   +1.87 ns       0             not recorded
cg-place-3, ad0e37c       +2.16 ns       0             +0.26 ns
========================  =============  ============  ============

The worst path of cg-place-3 is ``col_valid[0]`` into column 0's ``col_ready`` register, which is a port budget
path with the 5.2 ns input delay.
Utilization as placed is 54.9% by the floorplan check.
No clock tree was built, and hold at the fast corner was not checked in these runs.
