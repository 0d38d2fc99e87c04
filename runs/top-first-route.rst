Top: first route to GDS
=======================

The top was taken from placement to GDS against the routed partition's views for the first time.
Several faults stopped or spoiled the first passes, and each was fixed in the flow before the last sign-off run.

The partition's abstract closes every layer over the whole block and 0.24 um past its edges, so the detailed
router found no access point on any of the 5,328 partition pins (DRT-0073).
The top now writes its own abstract of the routed partition with the real shapes within 2 um of the edges.

With the planned 50 um upper band the global route ended with 318 gcell edges of overflow (GRT-0116).
The router reported 383 nets across the band over SRAM 1 against 377 tracks (GRT-1285), and the worst gcells lay
at the central block's edge beside SRAM 2's side pins.
The band was raised to 80 um and the central block sized at 30% utilization (440 um), after which the global
route had no overflow.
The die is 650.08 um tall.

In shift, hold failed by 1.26 ns at ss on the resets' removal checks, because the flow's merged mode had no hold
check from the reset ports and cut the register port's clock mux.
The flow now keeps the reset ports' removal checks and repairs hold in a shift mode of its own beside the merged
one.

The first whole sign-off found the gate-level workload failing on group 1: SRAM 1's clk1 had been hung on a
gated leaf, so reads were lost. clk1 now hangs on the nearest ungated leaf.
It also found the SRAM drawn as its LEF abstract in the GDS (LVS, gds/macros), 154 register clock pins over
150 ps at tt behind the SRAM clock pins' wires, and two npc.2 markers beside and2_0 cells.
The GDS merge now copies the kit's SRAM layout into the macro cell, the SRAM clock pins get clock buffers of their
own from beside the leaf's buffer, and and2_0 keeps a free site on each side.

Antennas are repaired at global route with every method, followed by one more electrical repair, and after
detailed routing with metal bridges only. With diodes alone sign-off still found 37 nets over their met3
side-area ratio, and the router's own load gates broke the slew limit.

=========================  ===================  ===================
Figure                     first pass           fixed flow
=========================  ===================  ===================
global route overflow      318 edges            0
detailed route DRC         not reached          0
shift hold, ss             -1.265 ns            +0.384 ns
antenna nets (sign-off)    1, then 37           0
slew pins (sign-off, ss)   10                   2 (0.547 ns, one net)
read capture slack, ss     1.147 ns             1.349 ns
cells (no taps or fill)    26,198               24,272
=========================  ===================  ===================
