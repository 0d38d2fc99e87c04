Partition sizing by FIFO depth
==============================

The requirements plan the partition at about 15,000 cells with ``FIFO_DEPTH`` at 2 and allow depths from 1 to 3
after trial synthesis.
We synthesized the full partition at each depth (a parameter override in a scratch build, the RTL default kept)
and took each through scan twins, the 54% floorplan, stitching and placement with the committed scripts
(runs cg-size-1, cg-size-2 and cg-size-3, at commit ad0e37c).

.. csv-table::
   :header: Depth, Synthesis cells, Registers, Synthesis area (um2), Height (um), Placed cells, Taps, Utilization placed, WNS (ns)

   1, "5,132", "2,975", "78,600", 57.12, "7,187", "2,909", 55.0%, +1.74
   2, "7,567", "4,191", "110,615", 78.88, "10,075", "3,921", 55.6%, +1.43
   3, "9,990", "5,439", "145,069", 103.36, "12,735", "5,060", 54.8%, +1.94

Placed cells include port and repair buffers and leave out taps. Slack is at ss_100C_1v60 with 5% OCV, 0.4 ns
setup uncertainty, an ideal clock and parasitics estimated from placement.

Depth 3 comes nearest the planned 15,000 cells, by the synthesized count and by the placed one, so the RTL default
is 3.
It is still 5,000 cells (33%) short of the plan at synthesis and 2,300 short as placed.
Most of the partition is flops. A column holds 38 receive flops, three 37-bit FIFO entries and about ten control
flops, about 160 in all, and the arbiter, segments, packer and configuration add about 350, which gives the 5,439
registers of depth 3. The logic between them is thin (a Gray decoder per column, the AND-OR of the segments and
one encoder), so the cell count stays well under the plan's estimate.
No logic was added and none was cut to reach the figure.

The height follows from 54% utilization at the 3,500 um width, 38 rows of 2.72 um or 103.36 um, against the plan's
estimate of about 120 um.
