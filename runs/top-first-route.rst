Top: first route to GDS
=======================

The top was taken from placement to GDS against the routed partition's views for the first time.
Several faults stopped or spoiled the first passes, and each was fixed in the flow or the sign-off configuration
before run top-route-2.
Only the global route of the first pass is kept as a run (top-route-1). The later passes up to top-route-2 were
not kept as runs, and their figures below come from their logs.

The partition's abstract closes every layer over the whole block and 0.24 um past its edges, so the detailed
router found no access point on any of the 5,328 partition pins (DRT-0073).
The top now writes its own abstract of the routed partition with the real shapes within 2 um of the edges.

With the upper band set to 50 um, 52.4 um once rounded to rows, the global route ended with 318 gcell edges of
overflow (GRT-0116, run top-route-1).
The router reported 383 nets across the band over SRAM 1 against 377 tracks (GRT-1285), and the worst gcells lay
at the central block's edge beside SRAM 2's side pins.
The band was set to 80 um, 82.36 um as built, and the central block sized at 30% utilization (440 um), after which
the global route had no overflow.
The die is 650.08 um tall.

In shift, hold failed by 1.26 ns at ss on the resets' removal checks, because the flow's merged mode had no hold
check from the reset ports and cut the register port's clock mux.
The flow now keeps the reset ports' removal checks and repairs hold in a shift mode of its own beside the merged
one.

The first whole sign-off found the gate-level workload failing on group 1: SRAM 1's clk1 had been hung on a
gated leaf, so reads were lost.
clk1 now hangs on the nearest ungated leaf.
The same run listed 75 crossings of the register port without a scheme, and its equivalence checks found 17 macro
inputs changed from the synthesized netlist (SRAM 1's ``clk1`` and the partitions' ``scan_in``, which the
stitching had moved onto the top's flops), with 392 register states left undecided beside them.
The crossings are now declared as synchronizers or qualified transfers, each with its reason, and the partitions'
``scan_in`` is held at 0 with ``scan_en`` for the equivalence, since the partitions ignore it then.
Both equivalence checks pass from top-route-2 on.
In this pass and the next, the BIST run with a stuck bit passed on the netlists where it had to fail, because the
SRAM model's fault hook did not match the flattened instance names. The hook now matches the end of the path.

The next pass found the SRAM drawn as its LEF abstract in the GDS (LVS, gds/macros), 154 register clock pins
over 150 ps at tt behind the SRAM clock pins' wires, and two npc.2 markers beside and2_0 cells.
The GDS merge now copies the kit's SRAM layout into the macro cell and the SRAM clock pins get clock buffers of
their own from beside the leaf's buffer.
In top-route-2 three npc.2 markers were left, and and2_0 now keeps a free site on each side (sign-off drc is
clean from top-signoff-3 on).
Run top-route-2 also failed sdc, because ``scan_out`` had no output budget in func and bist.
It now gets 1 ns of the core cycle outside the block, since the chains of partitions 0 and 3 end 5 mm from their
pins.

Antennas are repaired at global route with every method, followed by one more electrical repair, and after
detailed routing with metal bridges only. With diodes alone sign-off still found 37 nets over their met3
side-area ratio, and the router's own load gates broke the slew limit.

The first-pass column gives the first failing figure of each item, from top-route-1 and the passes after it. The
fixed flow is run top-route-2. Timing at the top reads the partition through its timing views, and the read
capture rests on the SRAM's typical-only view, so those figures are estimates.

=========================  ===================  ===================
Figure                     first pass           top-route-2
=========================  ===================  ===================
global route overflow      318 edges            0
router violations          not reached          0
shift hold, ss             -1.265 ns            +0.384 ns
antenna nets (sign-off)    1, then 37           0
slew pins (sign-off, ss)   10                   2 (0.547 ns, one net)
read capture slack, ss     1.147 ns             1.349 ns
cells (no taps or fill)    26,198               24,272
=========================  ===================  ===================

The slew of the one net left is recorded in top-eco.
