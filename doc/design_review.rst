Design review of driffield-eoc
==============================

.. list-table:: Faults found by reviewing the plan against the requirements (R1 to R11), and the later cases
   (S1 to S6) that got the same review
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two sparse packets of different groups arrive together, and the second goes into the first one's free
       next-packet register and leaves at 18 or 19 cycles while seven links are idle.
     - serious
     - The link arbiter picks idle links first, counting a link on its last symbol as idle, and uses a busy link's
       next register only when none is idle.
     - ``+test=latency``
   * - R2
     - The links refuse a lane with P in its ECC register and P+1 in the capture pair, and the next read overwrites
       P+1 because ``dout1`` is not held past the next rising edge. Reading only into an empty lane would give 0.8
       packets per cycle in all.
     - serious
     - Reads are issued against three packet credits per lane (capture pair, ECC register, skid register),
       returned on dispatch. A lane sustains 0.5 packets per cycle and three groups fill the links.
     - ``+test=workload``, ``+test=three_groups``
   * - R3
     - Columns 1 and 9 are granted in consecutive decisions and meet in one register of a segmented chain, where
       they are ORed and encoded into a valid codeword that the checker cannot flag. The grant register was also
       missing from the latency count.
     - serious
     - One rank of segment registers loaded by the decoded grant, then one OR chain into the packer. Requests are
       the FIFOs' registered flags and decisions come every two cycles. The pipeline is recounted to 14 edges.
     - ``+test=far_grants``, ``+test=latency``
   * - R4
     - BIST is started as the access after clearing the enable, about 70 cycles later, with up to 350 packets per
       group still queued. BIST overwrites them, traffic writes into the pattern (a false fail) and zero codewords
       come out afterwards as clean packets.
     - serious
     - A start needs the enable at 0 and ``STATUS.idle``, an enable write is refused while BIST is busy, and the
       end of BIST clears the pointers and word phase of all buffers.
     - ``+test=bist_traffic`` and its assertion that traffic and BIST do not overlap
   * - R5
     - Under sustained load each link's next register refills before its packet ends, no K28.5 is sent, and a
       receiver that slips cannot find its alignment again until traffic stops.
     - serious
     - One K28.5 after at most 128 packets in a row on each link. The first data symbol after a K28.5 starts a
       packet, and the sustained rate becomes 63.9 bits per cycle.
     - ``+test=workload``, ``+test=links``
   * - R6
     - Case analysis holds the BIST-select register constant in func and in bist, so its paths into the 228 SRAM
       mux pins are timed in no mode, and a late select corrupts the first BIST write.
     - serious
     - No case analysis on the select. In func the engine's paths to the SRAM pins are false and in bist the
       buffer controllers' are, each with its written reason and backed by the interlock.
     - flat timing in func and bist, ``+test=bist_traffic``
   * - R7
     - With all four SRAMs 60 um apart around x = 7,040 the central block is 60 x 417 um (25,000 um2), against
       about 110,000 um2 needed at 60% utilization.
     - serious
     - Only the SRAMs of each pair are 60 um apart. The central block between SRAM 1 and SRAM 2 is about 400 um
       wide and set from the synthesized area.
     - top placement
   * - R8
     - The core completes a write, reg_clk samples its acknowledge and ``rst_n`` asserts 1 ns later, so
       ``reg_ack`` rises during the reset for a write that the reset has wiped.
     - minor
     - ``rst_n`` also clears the reg_clk side's acknowledge path through a flag set asynchronously. An access still
       requested across a core reset is performed after it.
     - ``+test=reset_core``, ``+test=reset_both``
   * - R9
     - During ``rst_n`` each link repeats K28.5 at negative disparity, and the first symbol after release repeats
       it once more, which is a disparity error.
     - minor
     - The output register resets to K28.5 at negative disparity and the disparity register to positive. The
       stream during reset is specified as constant.
     - ``+test=reset_core``, ``+test=reset_both``
   * - R10
     - A cut of the upper band at x = 5,700 carries about 143 wires (group 1's packets, the masks of two groups,
       scan and resets) against about 105 tracks in a 40 um band.
     - minor
     - Masks reach the partitions as byte writes, 20 fewer wires each. The band is about 50 um, and the met5 straps
       leave signal tracks over the SRAM row.
     - top global route and its overflow map
   * - R11
     - After MX the write port's controls sit on the SRAM's left edge and the read port's address and ``csb1`` on
       its right and bottom edges, and the 60 um gaps carry vertical wires that were not budgeted.
     - minor
     - Each buffer controller keeps both pointers in the upper band and runs its read address and ``csb1`` down
       the gap. Each gap is budgeted for these wires and the grid's straps.
     - top global route
   * - S1
     - A read-capture register clocked more than about 1 ns after ``clk1`` takes unknown data, because the kit
       model drives ``dout1`` unknown 1 ns after ``clk1`` rises, while the hold check sees only the launch from
       the falling edge and passes.
     - serious
     - The capture registers' clock must arrive no later than ``clk1`` at both corners with OCV. The SRAM clock
       pins hang on the register tree, and the project's flat timing script checks the skew.
     - flat timing (own-checks-1): capture clock 0.35 to 0.40 ns before ``clk1`` at ss, 0.11 to 0.14 ns at ff
   * - S2
     - The top cannot see into the partitions' FIFOs, so ``STATUS.idle`` can rise while packets still wait in a
       partition, and a BIST start accepted then meets them in the buffer.
     - serious
     - Each partition reports ``pkt_idle``, which passes the same stations as the packets and is part of
       ``STATUS.idle``.
     - ``+test=bist_traffic``
   * - S3
     - A BIST start written while the enable is 1 has its acknowledge held back by the interlock, and the master
       cannot clear the enable while the port is busy, so the port hangs.
     - serious
     - Every access is acknowledged. A refused start or enable is reported in ``STATUS.start_refused`` or
       ``STATUS.enable_refused``.
     - ``+test=bist_traffic``, ``+test=bist``
   * - S4
     - With the minimum input delay counted from the clock port, the insertion delay to the receive registers
       becomes a hold requirement on all 4,864 column inputs at the fast corner, to be met with delay cells in a
       strip at 54% utilization.
     - minor
     - The 0.0 ns minimum counts from the mean clock arrival at the receive registers. Only their skew about the
       mean remains, which the tree keeps within 300 ps and the hold repair covers.
     - flat timing at the fast corner (own-checks-1): worst hold +0.011 ns, on a path across a partition boundary
   * - S5
     - With ``pkt_valid`` held until ``pkt_ready``, the ready reaches the partition through two stations three
       cycles late, and packets in flight are lost or sent twice unless every station gets a skid buffer.
     - serious
     - ``pkt_valid`` is a one-cycle transfer that the top always takes. ``pkt_ready`` only permits new grants and
       falls while fewer than 8 slots are free, which covers the at most 5 packets still on their way.
     - ``+test=workload``, ``+test=links``
   * - S6
     - The stock tree builder, given only a buffer list and a skew bound, clocked the partitions' registers 7.24
       to 8.28 ns and the top's as late as 8.47 ns after the ``clk`` pin at the slow corner. With 5% derates each
       early and late, every nanosecond of insertion that two registers do not share costs about 0.1 ns, and the
       thinnest margin of the design was a flat hold of +0.011 ns at the fast corner, from ``col_data`` into a
       partition's receive register. The figures also mixed the ``reg_clk`` registers into the top's ``clk`` group.
     - serious
     - A clock spine at both levels, placed by script from the floorplan (Clocks and modes in the plan), with the
       tree builder making only the leaves and every tap padded to the latest registers at both corners; the
       column inputs' hold is padded inside the partitions; the clock figures are reported per clock and region.
       The latest arrival is 7.30 ns at the slow corner, above the aim of about 4.5 ns, which the distances and
       the register slew limit put out of reach.
     - flat timing and read-capture clocking (run clock-7): worst flat hold +0.081 ns in func and +0.033 ns in
       shift at the fast corner, setup +0.60 ns
