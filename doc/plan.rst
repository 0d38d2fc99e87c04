Plan of driffield-eoc
=====================

driffield-eoc is the end-of-column readout periphery of a 256 x 256 hybrid pixel chip, in sky130hd with an 80 MHz
core clock. It takes hits from the 128 double columns of the matrix, buffers them in four SRAMs and sends them out
on eight 8b/10b links.
It is built in two levels.
The column-group partition ``eoc_colgroup`` serves 32 double columns and is placed four times (``u_colgroup_0`` to
``u_colgroup_3``, group 0 on the left).
The top, ``eoc_top``, holds the four partitions, the SRAM buffers, the ECC checker, the link arbiter and encoders,
the March BIST controller and the register port.
The behaviour at the ports and registers is specified in Interface of driffield-eoc, and this page does not repeat
it.

A hit takes the following way through the block.
A double column's token ring puts a 37-bit packet on its column bus.
The partition registers it, decodes its Gray times and queues it in the column's FIFO.
A 32-way arbiter picks one column every two cycles, and the packer adds the column address and seven check bits.
The 55-bit codeword travels through two route stations to the group's SRAM buffer.
The buffer reads it back, the checker corrects or flags it, and the link arbiter hands it to an idle link, which
sends it as six symbols.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Level
     - Module
     - Function
   * - colgroup
     - ``colgroup_receiver``
     - receive register, ``col_ready`` and the column mask (a masked column is accepted and its packet dropped, so
       its token ring does not stall)
   * - colgroup
     - ``colgroup_gray_decoder``
     - Gray to binary for the coarse and fine time of arrival
   * - colgroup
     - ``colgroup_fifo``
     - ``FIFO_DEPTH`` decoded packets per double column, entries clock-gated
   * - colgroup
     - ``colgroup_arbiter``
     - 32-way round-robin, priority starting after the last grant, one decision every two cycles
   * - colgroup
     - ``colgroup_mux``
     - eight segment registers of four columns each, loaded through an AND-OR by the decoded grant, then one OR
       chain
   * - colgroup
     - ``colgroup_packer``
     - column address, SEC-DED encoder, output register, ``pkt_ready`` and ``pkt_idle``
   * - colgroup
     - ``colgroup_config``
     - byte-wide configuration writes, the 32 mask bits and the enable as applied
   * - top
     - ``eoc_station``
     - route pipeline register, one per station and group
   * - top
     - ``eoc_buffer``
     - 256-packet ring buffer of two words per packet, read credits, space flag to the partition, ECC error
       injection
   * - top
     - ``eoc_sram``
     - wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8`` (port 0 writes, port 1 reads), BIST mux and read-capture
       registers
   * - top
     - ``eoc_ecc_checker``
     - four lanes of SEC-DED check, correction and flagging, error counters
   * - top
     - ``eoc_link_arbiter``
     - up to two dispatches per cycle into eight links
   * - top
     - ``eoc_link_encoder``
     - 8b/10b with running disparity and K28.5 idle, one per link
   * - top
     - ``eoc_bist``
     - March C- on the four SRAMs in parallel, pass and fail per macro
   * - top
     - ``eoc_regport``
     - reg_clk side of the register port and its crossing
   * - top
     - ``eoc_registers``
     - core side of the register file: control, masks, BIST, ECC and status
   * - both
     - ``eoc_clock_gate``, ``eoc_sync``, ``eoc_reset_sync``, ``eoc_clock_mux``
     - wrappers of the kit's sdlclkp clock gate, a two-flop synchronizer, a reset synchronizer and the clock mux

The group arbiter is the hardest unit.
Its requests come from 32 FIFOs spread over 3.5 mm.
They are the FIFOs' registered non-empty flags, and the grant goes back as a registered 5-bit index with a valid
bit, which each column decodes for itself.
Because only one column is granted per decision and the segment registers form a single rank, a packet never meets
another one in the OR chain, and no vertical cut of the strip carries more than two 37-bit buses.


Pipeline and latency
--------------------

The count below is in rising edges of ``clk`` from the accept edge (edge 0), for a packet that meets no
contention.

======  ==========================  ==========================================================================
Edge    Unit                        What is registered
======  ==========================  ==========================================================================
0       ``colgroup_receiver``       receive register, in the cycle where ``col_valid`` and ``col_ready`` are high
1       ``colgroup_fifo``           Gray-decoded packet into the FIFO entry
2       ``colgroup_arbiter``        grant register (index and valid)
3       ``colgroup_mux``            segment registers, and the FIFO pop
4       ``colgroup_packer``         OR chain, column address and SEC-DED encode into the output register
5       ``eoc_station``             first route station
6       ``eoc_station``             second route station, at the buffer's write side
7, 8    ``eoc_buffer``              SRAM write of word 0, then word 1
9, 10   ``eoc_buffer``              SRAM read of word 0, then word 1 (address sampled)
10, 11  ``eoc_sram``                read-capture registers, one rising edge after each read
12      ``eoc_ecc_checker``         check and correction register
13      ``eoc_link_arbiter``        dispatch into an idle link's packet register
14      ``eoc_link_encoder``        first symbol, 8b/10b encoded, in the link output register
======  ==========================  ==========================================================================

That is 14 of the 16 cycles allowed.
We keep the two spare cycles for a third station in case placement needs one.
Because the buffer is not bypassed, even when empty, all uncontended packets take the same 14 cycles.
The bench's latency run measures 14 cycles (run top-signoff-6).

The longest logic in the partition is at edge 4.
The OR chain runs up to 1.75 mm along the strip and feeds the encoder's XOR trees, and we budget 7 ns for it.


Packets and codewords
---------------------

The partition widens the 37-bit column packet to 48 bits with the type, two flag bits at 0 and the double-column
address ``{cfg_group, local column}``, and decodes the two times to binary.
It then appends seven Hsiao (55,48) check bits.
The fields, the check matrix and the split of the codeword into two SRAM words are in Interface of driffield-eoc,
Output packet and Check code.

Because the checker recomputes the check bits after the buffer, a bit flipped on the route or in the SRAM is
corrected or flagged.
The checker also writes the two flag bits.
ECC injection flips the chosen codeword bits at the buffer's write side, which lets the bench test correction and
detection from the ports.


Links
-----

Each link holds the packet that it is sending, one next packet, a symbol count and a count of packets since its
last K28.5.
It sends a packet as six data symbols, most significant byte first, and sends K28.5 when it has nothing.
A receiver takes the first data symbol after a K28.5 as the start of a packet and counts six symbols per packet from
there.
Under load a link would otherwise never idle.
After 128 packets in a row it therefore sends one K28.5 before its next packet.
A receiver that has slipped finds its alignment again within 769 symbols.

The link arbiter dispatches up to two packets per cycle, round-robin over the four ECC lanes.
It picks idle links first, and a link on its last symbol counts as idle.
It fills a busy link's next-packet register only when no link is idle, so an uncontended packet does not wait
behind another one.
A link that owes its K28.5 counts as idle only from the cycle in which the comma is on its output.
Packets on different links can leave in any order, since each carries its own address and time.


Rates and read credits
----------------------

Each column accepts at most one packet per cycle, and its FIFO evens out the bursts of its token ring.
The arbiter decides once every two cycles from the FIFOs' registered flags, and a pop always shows in the flags
before the next decision.
A partition therefore sends at most 0.5 packets per cycle, which is one SRAM word written per cycle on port 0.

The links carry 8 x 8 = 64 payload bits per cycle between commas.
With one K28.5 after 128 packets a busy link sends 768 data symbols in 769 cycles, which gives 64 x 768 / 769 =
63.9 bits per cycle, or 63.9 / 48 = 1.33 packets per cycle.
The bench measures 63.92 bits per cycle with four busy groups and 63.91 with three (run top-signoff-6).

======================================  ===================  ==================
Source                                  Packets per cycle    Payload bits
======================================  ===================  ==================
one group (arbiter, buffer, lane)       0.5                  24
two busy groups                         1.0                  48
three busy groups                       1.5                  72
link arbiter, dispatches                2                    96
eight links, sustained                  1.33                 63.9
======================================  ===================  ==================

Any three busy groups fill the links, and two do not.
With four busy groups the surplus waits in the buffers and the FIFOs and shows as ``col_ready`` low.

The read side works on credits because the SRAM does not hold ``dout1`` past the next rising edge.
A buffer may only read a packet that already has a register waiting for it.
Each lane has three packet registers between the SRAM and the dispatch (the capture pair, the ECC register and one
skid register), and the buffer holds one credit for each.
A credit is taken when word 0 is read and returned when the packet is dispatched.
Uncontended, word 0 is read at edge 9 and the packet is dispatched at edge 13.
The credit can then pay for a read again from edge 14, five cycles after it was taken.
A lane starts a packet at most every two cycles, one word per cycle.
In those five cycles it starts three packets (edges 9, 11 and 13), and the fourth, at edge 15, finds the first
credit back.
Three credits therefore sustain 0.5 packets per cycle per lane.
With two credits the third read would wait until edge 14, and a lane would deliver only 0.4 packets per cycle.

``FIFO_DEPTH`` was planned at 2 and is allowed from 1 to 3.
It sets the partition's size but not the output rate.
It is set to 3, the depth whose trial synthesis came nearest the planned 15,000 cells per partition, with 9,990
cells (runs cg-size-1 to cg-size-3).
Each step adds 32 x 37 = 1,184 flops per partition, about 31,000 um2 of scan flops and at least 16 um of strip
height at 54% utilization.
In the sizing runs the height grew by 21.76 and then 24.48 um per step.


Partition to buffer
-------------------

``pkt_valid`` marks a one-cycle transfer.
The top takes each codeword that it marks, and the stations are plain registers with no ready signal against the
data.
A ready signal running back 4 mm would need pipelining and skid registers at each station.
Flow control therefore acts one step earlier.
``pkt_ready`` only permits the partition's arbiter to start new grants.

The buffer drops its space flag while fewer than 8 packet slots are free, which leaves at least 7 free when it falls.
Let the flag fall at edge t.
It passes the two stations and the partition's input register.
The arbiter sees it low from edge t + 4, and its last grant can be at edge t + 3.
A packet is written into the buffer six edges after its grant (grant at edge 2, word 1 written at edge 8).
The packets that the buffer has not counted at edge t are those granted from edge t - 5 on.
Between t - 5 and t + 3, at one grant every two cycles, there are at most five grants.
Five packets fit into the seven free slots with two to spare.
The flag rises again when 8 slots are free.

The top cannot see into a partition's FIFOs, so each partition reports ``pkt_idle`` from a register beside its
output register.
``pkt_idle`` goes through the same two stations as the packets.
When the top sees it high, the partition's last packet has passed the second station and is counted in the buffer.
``STATUS.idle`` combines the four delayed ``pkt_idle`` bits, the empty flags of the stations, buffers, ECC lanes and
link registers, and the enable at 0.
It stays low for 16 cycles after a write that clears the enable, which covers the time for ``cfg_enable`` to reach
the partitions and for their ``pkt_idle`` to come back.


Clocks and modes
----------------

Timing is closed at the slow corner (ss, 1.60 V, 100 C) with 5% OCV derates, and hold also at the fast corner (ff,
1.95 V, -40 C).
The clock uncertainty is 0.4 ns for setup and 50 ps for hold.

========  ===========  =========  ==============  ===========================================
Mode      test_mode    scan_en    clk period      Register port side
========  ===========  =========  ==============  ===========================================
func      0            0          12.5 ns         ``reg_clk``, 100 ns, asynchronous to clk
bist      0            0          12.5 ns         ``reg_clk``, 100 ns, asynchronous to clk
shift     1            1          50 ns           clk, through the clock mux
capture   1            0          50 ns           clk, through the clock mux
========  ===========  =========  ==============  ===========================================

In ``test_mode`` the clock mux puts the register port's side on clk, so scan shift and capture have one clock.
The capture mode comes with ECO 1 (see below) and is timed on the ECO's database. In capture the paths between the
register port's side and the core are paths of one clock with a hold check, which func treats as crossings.
The reset synchronizers pass their reset input straight through in ``test_mode``, so that scan controls both resets.
The modes differ in the case analysis on ``test_mode`` and ``scan_en`` and in the false paths around the BIST mux
(see BIST below).
The BIST-select register gets no case analysis and is timed in all modes.
The partition knows only func and shift, and its func constraints hold in the top's bist mode as well, because BIST
does not reach into the partitions. Inside a partition a capture cycle differs from func only in the reset
synchronizer's bypass, which shift already times, and the flat capture timing covers the partitions with the top.

The register port crosses between reg_clk and clk as a four-phase handshake.
The request level goes to the core through a two-flop synchronizer, and the acknowledge level comes back the same
way.
Address, write enable and write data are held by the master until ``reg_ack`` and are sampled by the core only after
its synchronized request is high, at least two clk edges after they settled.
The read data is registered in the core before its acknowledge level rises and is held until the request falls.
Each path that crosses is bounded by a maximum delay of one core period (12.5 ns) without clock latency and has
no hold check, which keeps its settling well inside the synchronizer's two edges.

The clock enters at the centre of the top's bottom edge.
It reaches the top's registers, the four partitions' ``clk`` pins at the centre of their bottom edges and the
SRAMs' ``clk0`` and ``clk1`` through a spine that we place by hand, with the tree builder making only the leaves.
The SRAM clock pins hang on the register tree next to the registers that serve them, not on a separate tree for
macros.

Clock distribution
~~~~~~~~~~~~~~~~~~

Over a 14 mm die the distribution is a set of long repeated wires, and we size it from the kit's figures at the
slow corner.
The repeater is ``clkbuf_16``: about 0.2 ns of intrinsic delay, about 0.7 kOhm of drive and 7.5 fF of input.
A wire costs 0.215 fF/um and 0.157 Ohm/um on met3 and 0.154 fF/um and 0.018 Ohm/um on met5.
The wire's own RC delay is small (0.5 r c L^2 is 24 ps for 1.2 mm of met3), and with the intrinsic delay this large
the delay per millimetre would be lowest at a pitch of about 3.5 mm.
The pitch is therefore set by the edge rate.
The top's constraints limit every slew to 0.5 ns, and a stage keeps about 20% of that for the difference between
the placement estimate and extraction.
From the Liberty tables a ``clkbuf_16`` on 1,000 um of met3 takes 0.61 ns with a 0.39 ns edge, and on 1,200 um of
met5 0.56 ns with a 0.34 ns edge, about 0.45 to 0.6 ns per millimetre.

=======================  ============================================================================================
Level                    Spine
=======================  ============================================================================================
top, trunk               a root buffer at the ``clk`` pin and about 500 um of met4 up the central block to the middle
                         of the upper band (y = 497 um)
top, spine               one driver each way at the top of the trunk and repeaters at an even pitch of at most
                         1,200 um along the band on met4 and met5, five segments of 1,048 um (left) and 1,064 um
                         (right); the far partitions' pins hang on the ends, and the inner partitions' pins and
                         five taps of the top's registers, one every 880 um, hang on the segments that pass them
top, SRAM read capture   the read-capture clock gates have taps of their own, and each gate has one leaf buffer
                         beside it
partition, spine         the ``clk`` pin drives one driver for each half of the strip on met3 at mid-height, and
                         each half has one repeater 875 um out
partition, taps          16 stretches of 219 um, each with a tap for its clock gates and one for its ungated
                         registers; each gate has a leaf buffer beside it
=======================  ============================================================================================

The tree builder makes the leaves under each tap and each gate's leaf buffer, keeping the slew at the registers
under 0.28 ns at the slow corner, since sign-off allows 150 ps at the typical corner.
A partition's far taps come one repeater after its near ones, its gated registers a gate and a leaf after its
ungated ones, and the top's taps and inner partitions sit closer to the pin than the far partitions.
Every tap and inner partition pin is therefore padded with ``clkbuf_4`` cells until its registers arrive with
the latest ones.
Wires scale less than cells from the slow corner to the fast one, so a path with more wire comes relatively later
at the fast corner, no padding meets both corners exactly, and the padding weighs the two corners' gaps equally.
The first pad of a tap hangs on a long spine net, so it is a ``clkbuf_16`` for its larger gate, and each load of
the trunk and spine has an antenna diode beside it.

The expected insertion at the slow corner is about 0.35 ns to the top of the trunk, five stages of about 0.55 ns
to the far partitions' pins (3.1 ns), and 2.7 to 3.1 ns inside a partition (two spine stages, a tap, a gate, its
leaf and the leaf tree), about 6 ns in all.
The aim of 4.5 ns is out of reach with this library: the far partitions' far columns lie 7.5 mm of wire from the
``clk`` pin, which at 0.45 to 0.6 ns per millimetre is 3.5 to 4 ns of distribution alone, before a gate and a leaf
tree that meets the slew limit.
As built, the clock reaches the top's registers 6.22 to 7.24 ns and the partitions' registers 5.78 to 7.12 ns after
the ``clk`` pin at the slow corner (run close-2).
The run record of the clock redesign gives the figures by region and corner.

The read-capture registers' clock must arrive no later than the SRAM's ``clk1``, at both corners and with the OCV
derates applied against us (capture clock late, ``clk1`` early).
The kit's SRAM model drives ``dout1`` unknown 1 ns after ``clk1`` rises, but the Liberty shows only the launch from
the falling edge.
A hold check therefore compares the capture at the next rising edge against a launch half a cycle earlier, finds a
large margin, and does not see that the old data goes away 1 ns after the rising edge.
A capture register clocked later than ``clk1`` by that nanosecond less its hold time would take unknown data.
We keep the whole nanosecond as margin because it comes from the simulation model and not from a characterized
hold time, and the project's flat timing script checks this skew for all four SRAMs at both corners.

In run close-2 the capture registers are clocked 0.24 to 0.47 ns before ``clk1`` at the slow corner and 0.09 to
0.15 ns before it at the fast corner.

Every path into either port of an SRAM, and its read capture, keeps 1.25 ns of setup slack in func and in bist,
because the SRAM Liberty is typical only. In bist the check times the BIST engine's registers into both ports.
The read capture has half a cycle, from the falling edge, for the access and the capture register's setup.
In run close-2 the worst write side keeps +2.082 ns and the worst read capture +1.617 ns.
All SRAM timing figures, including the 1 ns above and the figures of this section, rest on the typical-only model
and are estimates.



Clock of release 2.1
--------------------

Release 2.1 keeps release 2.0's RTL, outlines, pins and function and changes only the clock distribution of both
levels, its balance and what they move.
In release 2.0 the clock network takes 4.05 mW of a partition's 7.12 mW and 8.39 mW of the top's own 30.5 mW at the
workload, and the latest register is clocked 7.72 ns after the ``clk`` pin at the slow corner (run close-11, run
record Clock and power of release 2.0).
Nine tenths of that power is drawn at the full clock rate, because the gated registers' enables are high for 0.3% to
1% of the cycles in a partition.
It goes into three things that the distribution chose rather than the logic: clkbuf_16 cells where a smaller cell
meets the slew bar, padding chains of clkbuf_4 that even the taps out (0.82 mW in a partition, 0.94 mW at the top),
and wire.
The insertion is set at the top, whose spine needs 3.8 to 4.0 ns to the partitions' pins, and whose own registers
are padded to the partitions' column-bus registers and then some, since the global route's estimate reads the spine
slower than extraction.

Aims
~~~~

=================================================  ===========================  ================================
Aim                                                Release 2.0 (close-11)       Release 2.1
=================================================  ===========================  ================================
partition clock network at the workload            4.054 mW                     at most 3.04 mW (25% less)
top's own clock network at the workload            8.389 mW                     at most 6.29 mW (25% less)
latest register after the ``clk`` pin, ss, flat    7.72 ns                      at most 6.0 ns
spread of clock arrivals with derates              1.50 ns                      no more
total power at the workload                        96.78 mW                     lower by at least the clock's
                                                                                saving
worst setup (ss) and hold (ff) at each level,      top +0.356 / +0.053 ns,      no worse, or the path that lost
SRAM write side and read capture, capture          partition +1.486 / +0.096,   is named with its cause
clocking against ``clk1``                          write 2.062, read 1.990 ns
=================================================  ===========================  ================================

The clock power aims are goals of release 2.1's sign-off configurations (``clock_power_mw``). The flat insertion and
spread come from the project's flat timing script. Every locked limit, the column bus's hold at ff without delay
cells, scan, BIST, the drop and the outlines stay as in release 2.0.

The release layouts (runs r21-colgroup-4 and r21-top-13) meet five aims and miss one. The partition's clock
network draws 2.863 mW, under 3.04 mW. The latest register is clocked 5.80 ns after ``clk`` at ss, under 6.0 ns,
and the spread is 1.063 ns, under 1.50 ns. The total falls from 96.78 to 90.29 mW, by 6.495 mW where the clocks
save 5.929 mW, so the other classes fell by 0.567 mW; before the top's power recovery (r21-top-10) they had grown
by 0.093 mW. Setup at ss and hold at ff at each level and the SRAM write side are no worse than release 2.0's.
The top's own clock network draws 7.223 mW against 6.29 mW, and three attempts have missed it (The top, below).
Three margins are under release 2.0's worst, each check passing: the SRAM read capture on SRAM 1 (1.794 against
1.990 ns), the flat hold at ff on partition 0's ``col_ready`` outputs (+0.050 against +0.053 ns) and the read
capture's clock margin against ``clk1`` on SRAM 3 (0.064 against 0.067 ns at ff); the run record Clock of
release 2.1 names the paths.

Cells for the clock
~~~~~~~~~~~~~~~~~~~

The figures below are the kit's Liberty at the typical corner for power (at 80 MHz, with the output toggling every
cycle) and at the slow corner for delay, on a light load of 5 fF and 0.15 ns of input slew.

====================  ==============  ================  ===========  =========================
Cell                  Internal power  Delay, ss         Input cap    Use
====================  ==============  ================  ===========  =========================
clkbuf_16             13.5 uW         0.24 ns           7.9 fF       spine drivers, repeaters
clkbuf_8              7.0 uW          0.24 ns           4.2 fF       taps, leaves at full rate
clkbuf_4              3.6 uW          0.26 ns           2.2 fF       release 2.0's padding
clkbuf_2              2.1 uW          0.22 ns           2.3 fF       short padding
clkdlybuf4s15_1       3.8 uW          0.39 ns           2.3 fF       padding
clkdlybuf4s25_1       4.2 uW          0.52 ns           2.3 fF       padding
clkdlybuf4s50_1       5.4 uW          0.85 ns           2.3 fF       padding
clkinv_16             6.5 uW          0.25 ns (0.1 pF)  40.4 fF      the top's spine
sdlclkp_1, sdlclkp_4  2.2 uW          0.29 ns           3.8, 4.5 fF  clock gate, enable low
====================  ==============  ================  ===========  =========================

Two things follow.
A clock delay cell gives three times a clkbuf_4's delay for 1.5 times its power, so a gap of 0.8 ns costs one cell
of 5.4 uW instead of three or four of 3.6 uW.
A clock gate whose enable is low draws the same 2.2 uW whatever its size, so the gates can be sized for the edge
that they give their leaves.
Switching adds 0.26 uW per femtofarad at the full rate, which on a partition's 648 ungated registers alone is
0.34 mW.

The partition
~~~~~~~~~~~~~

The clk pin's two drivers feed, on each half of the strip, two repeaters that stand at the near ends of their
groups of four stretches, one at the pin and one 875 um out, so that every tap is the same two cells from the pin and
the near taps need no padding against the far ones. With the repeaters in the groups' middles the driver's wire ran
1,312 um and its edge reached 0.48 ns at ss (design review K1).
Each of the 16 stretches keeps a tap for its clock gates and one for its ungated registers, each at the centre of
its loads, both clkbuf_8.
Synthesis's sdlclkp_1 gates are sized up to sdlclkp_4 in the layout: the weak gate's 0.8 ns edge on its leaves cost
another 0.3 ns in them.
Below every gate and every plain tap there is one level of leaf buffers, which we place ourselves at the centre of
each cluster of registers.
A cluster is halved along its wider side until its estimated load (2 fF a pin and 0.14 fF a micron of Steiner
length, fitted on the placement estimate within 10%) is within what its cell drives with 0.12 ns of slew at the
typical corner, a fifth under sign-off's 0.15 ns for extraction.
That is 60 fF for the clkbuf_8 of a plain cluster, the cell with the least power per femtofarad, and 100 fF for the
clkbuf_16 behind a gate, where power hardly counts and the larger cell keeps the gate's own load to two or three
inputs.
The tree builder then has nothing left to build.
The gated registers arrive a gate later than the ungated ones, about 0.5 ns at the slow corner, and each early tap
gets one padding cell at a time, the largest of clkdlybuf4s50_1, clkdlybuf4s25_1, clkdlybuf4s15_1 and clkbuf_2 whose
delay fits its gap, until every tap is within 0.1 ns of the latest.
Within a tap the gates still differ. A FIFO entry's registers spread wider than a receiver's, so its gate drives
three leaves where a receiver's drives two and comes about 0.25 ns later, and the receivers, which are the column
bus's port registers, then stood 0.30 ns before the mean against sign-off's bound of 0.3 ns (run r21-colgroup-2).
A gate whose registers are early on the target therefore gets a padding cell behind it, on its gated net, where
the enable's 1% duty makes the cell's power negligible.

In the final layout (run r21-colgroup-4) the clock network draws 2.86 mW against release 2.0's 4.05 mW, and the
mean arrival at ss is 2.86 ns against 3.04 ns.

The top
~~~~~~~

At the top a clkbuf_16 repeater takes about 0.55 ns for each 1.1 mm segment, 0.24 ns of which is its first stage.
A clkinv_16 has one stage: on the same segment and the next inverter's 40 fF it takes about 0.34 ns with a 0.23 ns
edge. The spine is therefore a chain of clkinv_16 with the same segments as release 2.0's, and every load that
hangs on a segment with the clock inverted gets an inverter in place of its tap or pin buffer (clkinv_4) or its
branch buffer (clkinv_8). The root and five segments a side make six inversions, so the far partitions' pins at the
spine's ends see the clock true. On the placement estimate the far pins come at 2.18 ns instead of 3.9 ns.
The inverters save no power: half the internal power of a stage is paid back in switching of their 40 fF inputs
(design review K4).
The top's taps are padded with the same fitted delay cells as the partition's, and the tree builder makes the
trees below them from clkbuf_4 and clkbuf_8 only, where release 2.0 let it take clkbuf_16 too. Trees of our own
like the partition's leaves (clkbuf_8 leaves to 60 fF, clkbuf_16 branches to 200 fF) drew 3% less at the clock
stage (trial r21-top-t3), and leaves of clkbuf_4 alone drew 2% more (r21-top-t2). The layout with our own trees
(r21-top-2) stopped at its first global route below SRAM 2's lower left corner, as the builder's trees then did on
the same placement, so their routing was not judged.
``clk0``'s way from its leaf gets a clkbuf_8 every 300 um instead of 150, and ``clk1``'s padding takes the
double-drive clkdlybuf4s15_2, since each padding cell in turn drives the pin (design review K3).

The top keeps release 2.0's floorplan and placement, read from its placed DEF with release 2.1's partition views
and a grid of its own, since the placement scripts run again on the new views crowded the lower band under the
inner SRAMs past what the global route could take (runs r21-top-2 to r21-top-6 in the run record).
Its global-route stage accepts the first route with its overflow and, once its repairs stand, routes every net
again and repairs once more on those routes. Routed only incrementally, the repairs' buffers had been led round the
overflow, and the lower band's nets came out long enough that the closing stage's repair of them did not route
(r21-top-6 against r21-top-8).

The shorter insertion left the routed top's logic with the sizes that the placement's repairs had chosen for
release 2.0's longer insertion, and +1.03 ns of setup slack at ss (r21-top-10), while its combinational cells drew
0.06 mW more than release 2.0's. The closing stage therefore sizes cells down on paths with slack, to 0.5 ns of
setup slack at ss on the extracted wires, and sizes the paths up again to 0.45 ns once its electrical repairs
stand, since those are timed in the capture mode and blind to the functional clock. Both sizings are chosen in a
session of their own on the flow's constraints. In r21-top-13 the first resized 3,325 cells and the second 26, the
top's combinational power fell from 11.31 to 10.67 mW and its cell area from 269,884 to 256,839 um2, and setup
ended at +0.455 ns at ss against release 2.0's +0.356 ns. The power recovery times the flow's constraints only, so
it also took the worst SRAM read capture from 2.08 to 1.79 ns (SRAM 1), above the project's 1.25 ns and under
release 2.0's 1.99 ns.

The column bus is balanced once more after routing, on extracted parasitics, in the closing stage: the top's taps get
padding until their registers meet the column inputs' hold need at ff, and the global route's stage pads only to the
placement figure and leaves the column-bus inputs out of its hold repair. In the first top layout (run r21-top-1) the
extracted taps were already 0.05 to 0.17 ns past the need at ff, so no pad was added, and in the release layout
(r21-top-10) they were 0.11 to 0.17 ns past its target of 1.740 ns, again with no pad.

The top's clock power has a floor that the distribution cannot move. Its 2,751 ungated registers present about 6 pF
of clock pins, 1.6 mW at the full rate, and the leaves that drive them at the slew bar take about 0.45 uW of
internal power per register whatever the cell size, another 1.3 mW, before the leaves' wire. In the trials the
leaf level alone drew 3.9 to 4.0 mW, the spine 0.81 mW and the SRAM clock pins' buffers 0.40 mW.
Clock gates in the top's RTL would move more than the layout can. The top's free-running registers draw 10.4 mW of
sequential power and about 4 mW of leaf-level clock power at the workload (run record Clock and power of release
2.0), and a gate with its enable low for a share s of the cycles saves about s of both for the registers behind
it. The load-enable duty of each register group at the workload was not measured, so the saving is bounded, not
estimated: below 14 mW in all, and 3.9 mW for the link encoders' 952 flops alone. It is a candidate for a later
release, since release 2.1 keeps the RTL.

Resets
------

Both resets are asserted asynchronously and released through a reset synchronizer on the clock of their domain.
In the core all registers that hold control state have an asynchronous reset: valid bits, pointers, credits,
counters, arbiter priority, handshake levels, synchronizers and the link output registers.
Data registers behind a valid bit (FIFO entries, segment, station and capture data) have none, and the SRAM keeps
its contents, which the cleared pointers make unreachable.

``rst_n`` alone
   The top's synchronizer releases the top's core logic on the second clk edge after ``rst_n`` rises.
   Its output is the partitions' ``rst_n``, and each partition releases it again through its synchronizer two
   edges later.
   This makes the release inside a partition a short local path.
   While the core is held, ``col_ready`` is low and the link output registers hold K28.5 at negative disparity
   (``0x0FA``), with the disparity register at positive.
   On the reg_clk side the port's reset synchronizer takes the AND of both resets, so ``rst_n`` clears every
   register there that has a reset, asynchronously: the sampled request, the request level, the withdrawn-request
   and acknowledge flags, the done synchronizer, ``reg_ack`` and ``reg_rdata``.
   They are released on the second port clock edge after both resets are high.
   A request that is still high after the release is synchronized again, performed once and then acknowledged.
   The address and data hold registers have no reset, and a core reset that meets the edge where they load can
   leave them mixed. Nothing takes them, because the same reset clears the request level.

``reg_rst_n`` alone
   It clears the request level, the acknowledge synchronizer, ``reg_ack`` and ``reg_rdata`` on the reg_clk side.
   The core sees the request fall through its synchronizer, finishes any access that it has started and drops its
   acknowledge level.
   The registers, the traffic and BIST go on.

The minimum lengths are 4 clk cycles for ``rst_n`` and 3 reg_clk cycles for ``reg_rst_n`` (Interface of
driffield-eoc, Resets).
Since assertion is asynchronous, neither reset needs a clock edge to clear its side.
The 4 cycles (50 ns) of ``rst_n`` only have to cover the spread of the assertion through the top's reset tree to
the four partitions and the cells' minimum reset pulse width, which are a few nanoseconds at the slow corner.
A core reset can be shorter than a reg_clk period and fall between two reg_clk edges, which is why it clears the
reg_clk side through the synchronizer's asynchronous assertion and does not wait for a reg_clk edge.
Besides the reg_clk side, ``reg_rst_n`` has to clear the handshake.
While the reg_clk side holds its request low, the core must see it fall through its two-flop synchronizer and drop
its acknowledge, which takes about 4 clk cycles (50 ns), well inside the 3 cycles (300 ns).
After 300 ns the core's side of the handshake is idle, and the reg_clk side cannot pick up a stale acknowledge
once it is released.


BIST
----

One engine in the central block drives all four SRAMs in parallel with the same address and data.
It writes through port 0 and reads through port 1, one operation per cycle, using the element sequence of March C-
with solid backgrounds given in Interface of driffield-eoc, BIST.
In an element with a read and a write on each word, the read of a word goes out in one cycle and its write in the
next.
Where one element ends and the next starts on the same word (for example word 511, where the up elements give way
to the down elements), the read follows the write by one cycle.
The kit's model allows that, because the write lands on the falling edge before the read's address is sampled.

The read data is captured in the wrapper's read-capture register one rising edge after the read and compared in
the next cycle.
The compare therefore works on registered data and stays out of the half cycle after the falling edge.
A fail bit per macro is set on the first miscompare and held until the next accepted start.

March C- has 10 operations on each of the 512 words, which is 5,120 cycles at one operation per cycle.
The select, the last read's capture and compare, and the clearing of the buffers at the end add a few cycles.
The bench's ``bist`` run measures 5,248 cycles of the 6,000 allowed (run top-signoff-6).
It counts from ``reg_req`` of the start to the acknowledge of the first ``STATUS`` read that sees the end, so the
figure includes the register port's handshakes and the polling.
The engine's own cycle count has not been measured on its own.

The BIST mux sits in the SRAM wrapper on ``csb0``, ``addr0``, ``din0``, ``csb1`` and ``addr1``, 52 pins per
SRAM. ``web0`` and ``wmask0`` are tied, since port 0 only ever writes whole words.
It must fit inside the setup slack that the write side keeps.

BIST and traffic never use the SRAMs at the same time, and the hardware enforces it.
A start is accepted only while ``CONTROL.enable`` is 0, ``STATUS.idle`` is 1 and BIST is not busy.
A write that sets the enable while BIST is busy keeps the enable at 0.
Both refusals are reported in ``STATUS`` (``start_refused``, ``enable_refused``), and all accesses are acknowledged
as usual.
Holding back the acknowledge of a start until it could be taken would hang the port.
A start written while the enable is 1 would not be acknowledged, and the master could not clear the enable while
the port was busy.
At the end of BIST the pointers and word phase of all buffers are cleared, so that no BIST pattern is read out as a
packet.

In func the paths from the BIST engine's registers through the mux to the SRAM pins are false, and in bist the paths
from the buffer controllers' registers through the mux are false.
This is sound for three reasons.
First, each source is timed at the full 80 MHz in the mode where it is selected, so no path that can switch an SRAM
pin goes untimed.
Second, the select is a register timed in all modes, and it changes only while both sources are quiet.
An accepted start finds the buffers empty, and the engine sets the select one cycle before its first operation and
clears it one cycle after its last.
Third, the interlock keeps traffic away from the SRAMs for the whole run, and the bench asserts that traffic and
BIST never overlap.


Scan
----

The design has full scan with sdfxtp and sdfrtp flops and sdlclkp clock gates whose test enable is ``scan_en``.
There are sixteen chains at the top.
Each partition has four chains, one per quarter of the strip (local columns 8j to 8j + 7 for chain j).
Each chain enters and leaves at the centre of the partition's bottom edge.
The receivers, decoders and FIFOs of a quarter go on its chain, and the arbiter, mux, packer and configuration
flops along the bottom of the strip are shared out by location so that the four chains have equal length.

Top chain k is a segment of top flops followed by chain k mod 4 of partition k div 4.
Its length is L(k) = T(k) + P(k mod 4), where T is the top segment and P a partition chain.
Because the four partitions are identical, the sixteen lengths are equal when the four P are equal and the sixteen
T are equal.
Each top segment takes a quarter of its group's top flops (stations, buffer controller, capture registers and ECC
lane) and a sixteenth of the central block's.
The longest chain may be at most 10% longer than the shortest, and a script of the project checks it on the
stitched netlist.

In shift the chains cross between the top's tree and the partitions' trees at 20 MHz, with the shift budgets of
the partition's ports given under Partition budgets.


Floorplan
---------

Release 2.0 lays the top out again on a lower outline, with the function of release 1.1 and the partition of
release 1.0 unchanged.
The requirements make die cost drive the floorplan, since the periphery's height is dead area on every tiled sensor.
Release 1.1's top is 650.08 um tall, and 30 um of that came from widening the upper band to clear an overflow over
SRAM 1 (see Floorplan of releases 1.0 and 1.1 below).
Its four SRAMs and the central block take about 3.3 mm of the 14.08 mm width, and beside them about 10.8 mm lie
empty over the SRAMs' whole height, while the stations, buffer controllers, write multiplexers and through-routes
are stacked in the band above the SRAMs.
The compact top puts that logic beside the SRAMs and keeps in the bands only what must lie above or below a
macro.

Coordinates are in um from the lower-left corner of the top die.
H is the die height, Hp = 103.36 um the partition height, t the distance from the partition's top edge to the die's
top edge (at most 10 um), and C the width of the central block.
The SRAM is 683.1 um wide and 416.54 um tall.

The column
~~~~~~~~~~

The die height is the sum of the column from the top edge down.
Each term is set by what must lie in it.

======================  ==========  ===============================================================================
Term                    Height      What sets it
======================  ==========  ===============================================================================
t                       8.16        Three rows above the partitions: the one next to a partition loses its rail to
                                    the partition's own, and two hold the column port buffers (as in release 1.1).
partition               103.36      Release 1.0's partition, not laid out again.
upper band              44.48       With met5 over the macro, the wires that cross an inner SRAM (see The cut over
                                    an inner SRAM), the routes to the SRAMs' top-edge pins, the clock spine and a
                                    met5 supply pair. Rows for the spine's buffers and the repair buffers of the
                                    long routes, but no logic over an SRAM.
SRAM                    416.54      The macro.
lower band              23.14       The read-capture registers by ``dout1`` with their clock gates and leaf
                                    buffers, about 65 flops per SRAM in two rows, the feeds of ``clk1`` and
                                    ``addr1[1:0]``, and under an inner SRAM its own 65 captured bits on their way
                                    to the central block, which met5 cannot take since the macro blocks met1 to
                                    met4 down to its pins.
margin row              2.72        One row at the die's bottom edge, under the bottom-edge pins.
======================  ==========  ===============================================================================

The SRAMs' top edge sits 0.8 um above a multiple of 6.9 um, where the router reached the top pins cleanly on this
kit, and the partitions stand on whole rows, which rounds the bands up by a few um.
The aim is H = 598.40 um, built as 8.16 + 103.36 + 44.48 + 416.54 + 23.14 + 2.72.
The die is then 14,080 x 598.40 um, or 8.425 mm2, against 9.153 mm2 for release 1.1 (8.0% less) and the bar of
8.448 mm2 (600 um).
The column was first planned at 590.24 um (8.16 + 103.36 + 29.42 + 416.54 + 30.04 + 2.72) and first built at that
height with an upper band of 36.32 um (run compact-7).
With the spine set out from the floorplan (Clock, power and pins below) every layout on that column stopped at
global route, one track short on 5 or 6 edges at the inner SRAMs' lower corners (runs compact-s1 to s3).
An upper band three rows (8.16 um) taller routed with no overflow (run compact-b3), while a lower band one SRAM
grid step (6.9 um) taller on the same die moved the grid's met5 pairs with the SRAMs and overflowed in the upper
band (run compact-b2). Three more rows would pass the bar of 600 um.

The lowest height that this design allows is set by the tracks at an inner SRAM, not by the cells.
With every track of both bands in use (the lower band about 25 um for SRAM 1's own words and its capture rows, the
upper band about 18 um for what met5 over the macro cannot take), the column gives about 575 um, which no router
closes, since release 1.1's first global route overflowed at 101% of its tracks.
The first plan kept both bands near 80% of their tracks, and the built column does not (The cut over an inner
SRAM).
The trial layouts judged the aim and a lower column (bands of 22.72 and 23.14 um, 576.64 um) at global route.
The lower column overflowed in every round, and at the aim the router found about 240 to 260 nets across the upper
band over an inner SRAM, against the 150 of the estimate below, so the built column gives the upper band 6.9 um
more and the lower band as much less (run record Compact top and release 2.0).

Where the SRAMs stand
~~~~~~~~~~~~~~~~~~~~~

Each partition's packet, configuration, clock, reset and scan pins lie on its bottom edge between x = 1,692.5 and
1,807.2 um of the strip, that is x = 1,702, 5,222, 8,742 and 12,262 um at the top for groups 0 to 3.
The central block stays at the die's centre above the bottom-edge pins.

=======  ===============  ===========  ==========================================================================
SRAM     Left edge x      Orient       Beside it
=======  ===============  ===========  ==========================================================================
0        4,439.4          R180         right: bay 1 (914.4 um) with groups 0 and 1's stations, buffer controllers
                                       and write multiplexers; left: a 300 um window of rows, left empty
1        6,036.9          MX           left: bay 1; right: a 60 um channel, then the central block
2        7,360.0          R180         left: a 60 um channel, then the central block; right: bay 2
3        8,957.5          MX           left: bay 2 with groups 2 and 3's logic; right: a 300 um window
=======  ===============  ===========  ==========================================================================

SRAM 1 and SRAM 2 stand 60 um from the central block, x from 7,040 - C/2 to 7,040 + C/2 with C = 520 um from
the synthesized registers of the central units at 25%.
With the SRAMs against the block, as in release 1.1, the trials had 872 nets entering it through the two bands'
ends against 739 tracks; the channels let them enter along its whole height.
SRAM 0 ends 100 um short of partition 1's bottom-edge pins (x = 5,122.5), so that group 1's packet bus drops
straight into bay 1, and SRAM 3 is its mirror image about x = 7,040.
The placer puts group 0's logic in bay 1 beside group 1's, and group 3's in bay 2, since the central block pulls
them as hard as their write pins (first trial): group 0's packet bus runs in the open area beside the row, where
every layer is free, from the partition's pins to bay 1, about 3.4 mm with its first station's register at the
bay.
SRAM 0 and SRAM 3 therefore turn their write ports to the bays as well.
The read side runs the other way: SRAM 0's and SRAM 3's captured words go to the ECC checker in the central block,
about 2 mm, across bay 1 and over or under SRAM 1 (across bay 2 and SRAM 2 on the right).

MX turns the write port's top-edge pins (``din0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``) up and ``dout1``,
``clk1`` and ``addr1[1:0]`` down, and puts the write port's side pins (``clk0``, ``csb0``, ``web0``,
``addr0[8:2]``) on the left edge and the read port's (``addr1[6:2]``, ``csb1``) on the right.
R180 is its mirror image about the vertical axis.
So every write port faces the bay with its group's logic, and SRAM 1's and SRAM 2's read ports face the central
block.
The read port's side pins of SRAM 0 and SRAM 3 face the empty windows; their read-address bits ``addr1[6:2]`` and
``csb1`` (about 20 um above the macro's bottom) come from their controllers round the macro, about 1 mm.
``addr1[8:7]`` are read-port pins on the write port's top edge, and ``addr1[1:0]`` and ``clk1`` are on the bottom
edge with ``dout1``; each controller drives all three groups of read-address pins.

Rows stand below the upper band from x = 4,139.4 to 9,940.6, which covers the two windows, the two bays, the
channels, the central block and the lower band under the SRAMs.
Hard blockages keep global placement out of the open area beyond, which carries only routes and the grid.
The upper band has rows over the whole width, and soft blockages keep global placement out of it over each SRAM
and out of the channels.
Two kinds of placement region guide global placement only and are removed before legalization: each SRAM's
capture registers stay in the lower band under it (left alone, SRAM 0's went to the central block, 2 mm from
``dout1``), and the rows above the partitions, which are for the column port buffers, take no logic (left free,
logic went there and its wires crossed the partitions, whose met1 to met4 are blocked).

What goes beside the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer puts each unit by its connections, and the rows allow the following.

=======================================  ===================================================================
Unit                                     Place
=======================================  ===================================================================
stations ``u_station_g_*``               bay 1 for groups 0 and 1, bay 2 for groups 2 and 3
buffer controller ``u_buffer_g``         in the same bay, near its SRAM's write port
write multiplexer ``u_sram_g`` (BIST)    beside its SRAM's write port
read capture in ``u_sram_g``             lower band, under its SRAM's ``dout1``
ECC checker, link arbiter and encoders,  central block, as in release 1.1; the lower band no longer holds ECC
BIST engine, registers, register port    lanes or dispatch logic
ECO 1's gates                            synthesized with the rest: the chip-select ORs by each macro's pins,
                                         the AND gates by the capture registers
scan stitching                           by location after the first global placement, as in release 1.1
repair buffers of the long routes        the upper band's rows, the bays and the channels
=======================================  ===================================================================

The cut over an inner SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst vertical cut is over SRAM 1, just right of its ``dout1`` pins (x = 6,700), and its mirror image over
SRAM 2.
Over the macro only met5 is free, while met1 to met4 are free in the two bands.

=============================================================  =========  ==========================
Wires across the cut over SRAM 1                                Count      Where
=============================================================  =========  ==========================
SRAM 0's captured words and their valid bit                     65         met5 or upper band
BIST to the write multiplexers of SRAM 0 and SRAM 1 (select,    22         met5 or upper band
two chip selects, two addresses, one data bit for all 32)
error injection, shared by the buffers                          13         met5 or upper band
dispatch, empty, done and clear of buffers 0 and 1              8          met5 or upper band
SRAM 1's read address and chip select, from bay 1 to its        8          met5 or upper band
right-edge pins
configuration of groups 0 and 1 and the enable                  12         met5 or upper band
scan chains of groups 0 and 1, scan enable and test mode        18         met5 or upper band
idle flags and resets                                           5          met5 or upper band
SRAM 1's captured words and their valid bit                     65         lower band only
=============================================================  =========  ==========================

That is about 151 wires for met5 and the upper band, and 65 for the lower band, with ``clk1`` and
``addr1[1:0]`` 68.
Over the macro met5 has 122 tracks, of which the supply pairs at 54.4 um take four in 16, which leaves about 92.
The first plan's bands (29.42 um above, 30.04 um below) gave about 42 tracks on met3 and 49 on met1 and met5 above
(83% with met5 over the macro), and about 99 below (66%).
The router counted more than this estimate: about 240 to 260 nets had to cross the upper band over an inner SRAM,
since it routes little over the macros on met5 and brings the write pins' and the partitions' wires into the same
band. The first build moved 6.9 um from the lower band to the upper one (36.32 and 23.14 um), and the built column
adds three rows above (44.48 um).
At the built heights the upper band gives about 65 tracks on met3 and, with met1 and met5, about 262 to 278 for
the router's 240 to 260 nets (86 to 99%). The lower band gives 34 tracks on met3 and about 38 on met1 beside two
rows of capture registers, about 72 for 68 wires (95%), and it is where the last full edges of every global route
lie, at the inner SRAMs' lower corners beside the central channels. No height is left under the bar of 600 um, so
the global-route stage keeps its repair buffers out of the channels' lower ends (Balance at the column bus), and
fewer words across the lower band would need a change of the RTL.
Release 1.1's count over the same SRAM was 383 nets, because its band held the stations and controllers and their
local nets as well.

Each bay is about 900 um wide and carries, beside two groups' logic, the routes between the bands on every layer and
the met4 straps.

Timing of the longer wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

The distribution figures below (Clock distribution) give 0.45 to 0.6 ns per millimetre for a repeated wire at the
slow corner.

==========================================  ==========  ==========================================================
Path                                        Length      Budget
==========================================  ==========  ==========================================================
partition 0's output register to the first  3.4 mm      one cycle of 12.5 ns, about 2 ns of wire
station (bay 1)
SRAM 0's capture registers through the      2.4 mm      one cycle, about 1.4 ns of wire ahead of the syndrome and
ECC checker's syndrome and correction                   correction logic (edge 12)
dispatch (the read credit) from the link    2.4 to      one cycle, about 1.8 ns of wire
arbiter to buffer controller 0              3.1 mm
buffer controller 0 to SRAM 0's read        about 1 mm  the SRAM's setup, held with the write side to 1.25 ns
address and ``csb1`` around the macro
BIST engine to SRAM 0's write pins          2.6 mm      one cycle through the multiplexer, less the macro's setup,
                                                        held to 1.25 ns in bist
SRAM 0's captured word to the BIST compare  2.4 mm      one cycle
buffer controller to its write pins         < 0.5 mm    write-side slack of 1.25 ns, held locally
``dout1`` to its capture register           < 0.1 mm    read-capture slack of 1.25 ns, clocked no later than clk1
==========================================  ==========  ==========================================================

No station is added to the RTL, and none of these paths needs one in this estimate.
A register on the credit or the read address would lengthen each lane's read loop from six cycles to seven and cut
three busy groups to 1.29 packets per cycle, below the 1.33 that the links need, so these paths must close in one
cycle as they stand.
The latency stays 14 cycles.

Clock, power and pins
~~~~~~~~~~~~~~~~~~~~~

The clock spine runs along the middle of the upper band as in release 1.1, on met5 with three times the spacing,
to the four partitions' clk pins, whose places are unchanged.
The SRAMs' clock pins and the read-capture clock gates hang on its taps.
As in release 1.1, each capture gate gets a leaf buffer of its own and each SRAM's ``clk1`` is padded after the
tree so that no read-capture register is clocked later than its SRAM's ``clk1`` at either corner (Clocks and
modes). The flat check of the capture clocking measures it on the final netlist.

The grid keeps release 1.1's layers and pitches: met1 rails, met4 straps at 27.14 um rising from the bottom edge
wherever no macro stands, and met5 pairs at 54.4 um over the whole width.
The upper band is boxed in by the SRAMs and the partitions, whose met4 stops the core straps, so its rows reach the
grid only through a met5 pair inside the band.
The met5 offset therefore puts one VDD and VSS pair in the middle of the upper band (VDD at y = 458.86 um), beside
the clock spine. The lowest full-width pair, which carries the feed points, lies at y = 23.66 um (VDD) and
27.06 um (VSS). A pair placed a quarter or three quarters of the way up the band moved the other pairs too, and the
global route then overflowed at the inner SRAMs' lower corners, as did a spine with 900 um segments.
In the crowded band the spine's first segments reach more than 0.5 ns of slew on the extracted wires at release
1.1's pitch of 1,200 um, so the closing stage splits every segment over 0.45 ns with one more ``clkbuf_16`` for its
farther loads, whose clock then comes about 0.15 ns later.

That even pitch put repeaters over SRAM 0 and SRAM 3, and hung the read-capture taps of the lower band on the
spine's segments, so a segment carried stubs of 450 um or more down the bays.
In run compact-7 the segments with such stubs reached 0.53 ns on the placement estimate and 0.61 ns extracted, and
the split made SRAM 3's read capture 0.5 ns later, which cost 0.23 ns of setup.
The compact top's own clock stage therefore sets the spine out from the floorplan instead, and this is the
compact flow's default from release 2.0's second round on (``COMPACT_SPINE_PLAN=even`` still builds the even pitch).
Each repeater then stands over a bay, a channel, the central block or the open area, at least 10 um clear of
every SRAM's side, and each segment is at most 1,150 um long.
Of the repeater plans that meet both rules, the stage takes the one with the fewest segments and then the shortest
longest segment.
A tap in the lower band gets a branch buffer on the spine above the nearest bay or channel, and is padded there.
The estimate of each segment must stay under 0.40 ns, a fifth under the limit, and 0.45 ns for the two end segments,
whose lower layers read high on the estimate (0.386 ns placed against 0.340 ns extracted in compact-7).

The segments as placed in run compact-12 on the 598.40 um column (slow corner, placement estimate):

=========================  ==================  =========  =====  =======  =======  ========
Segment                    From, to (x, um)    Length um  Loads  Pin pF   Wire pF  Slew ns
=========================  ==================  =========  =====  =======  =======  ========
trunk (``clock_root``)     6,961 to 7,067      571        8      0.04     0.10     0.230
left 0                     6,972 to 6,020      955        2      0.01     0.19     0.310
left 1                     6,020 to 5,135      913        8      0.04     0.18     0.339
left 2                     5,135 to 4,000      1,140      6      0.03     0.22     0.392
left 3                     4,000 to 2,860      1,143      2      0.01     0.22     0.364
left 4 (to partition 0)    2,860 to 1,730      1,154      2      0.03     0.20     0.419
right 0                    6,970 to 8,061      1,096      2      0.01     0.21     0.348
right 1                    8,060 to 8,939      901        8      0.04     0.18     0.337
right 2                    8,938 to 10,061     1,132      4      0.02     0.22     0.372
right 3                    10,061 to 11,181    1,122      2      0.01     0.22     0.357
right 4 (to partition 3)   11,180 to 12,292    1,135      2      0.03     0.20     0.411
=========================  ==================  =========  =====  =======  =======  ========

Length is the half perimeter of the segment's pins. The extracted figures of the routed trial are in the run
record "Compact top and release 2.0", section "Closing release 2.0, first round".

The supply still enters only there, one feed point per rail every 440 um on the bottom edge.
With the SRAMs apart, no stretch of the row is wider than one SRAM (683 um) without met4 straps from the bottom
edge, against 1,426 um for an SRAM pair with its gap in release 1.1, and the partitions' straps are 51.7 um nearer
the feed points. We expect less drop than release 1.1's 1.95%, and the top's share stays 2%.

The rows keep 2 um from the sides of every macro and 1 um above and below, as in release 1.1.
A 15 um keep-out beside the SRAMs' side pins was tried and routed no better.
Rows within 1 um of a macro's edge are dropped, so no row rail of the top touches a partition's edge whatever the
parity of the rows below it.
C is 520 um, from the synthesized registers of the central units at 25%. Its rows now also hold the ECC lanes and
the dispatch logic that release 1.1 spread into the lower band, and at 30% (C = 440 um) the block was 60% full
after placement.

The pins are release 1.1's: the column bus on the top edge above each partition's pins at the matrix's pitch, and
links, register port, clocks, resets and scan on the bottom edge within 200 um of x = 7,040.

Balance at the column bus
~~~~~~~~~~~~~~~~~~~~~~~~~

The column bus is timed from the mean clock arrival at the top's own registers, since the matrix's input delay
counts from there, and the bus's receive registers sit inside the partitions, a view's clock tree path after the
partition's clk pin.
Hold at a column input is met when the early arrival at the top's registers reaches the partition pin's late
arrival plus the largest hold check of the view's column-bus inputs (0.801 ns at ff, over every table entry, about
0.1 ns above the check at the inputs' own slew) and the 50 ps of hold uncertainty.
The clock stage evens the taps out against the far partitions on the placement estimate. On the global route's
estimate the spine's 6.2 mm to each far pin read about 0.25 ns slower at the fast corner, while the taps by the
trunk hardly move: in run compact-b3 partition 0's pin read 1.75 ns late there against 2.37 ns early at the
reference register, and 2,431 column inputs fell under the hold repair's 0.1 ns margin.
Extracted, the same routed layout puts the pin at 1.34 ns and the top's registers 0.04 ns after the far
partitions' receive registers, with no column input failing (run record Compact top and release 2.0, Closing
release 2.0, second round).

The global-route stage therefore pads the top's taps once more, one ``clkbuf_4`` at a time, until every tap's
registers are no more than 30 ps short of that figure on its own estimate, and then repairs only the hold ends
that miss its margin. By default the repair also keeps more in hand at ends that already meet the margin, which
put 2,031 buffers on column inputs with 0.15 ns of slack; repairing the missed ends alone took 31.
Because the estimate reads the spine slower than extraction, the balance errs on the side of the column inputs'
hold. In trial t1 it took 8 pads, at most 3 in series on one tap.

The cost is at the other end of the corners.
The spine is mostly wire and the pads are cells, so a pad that closes 0.07 ns at ff adds about 0.2 ns at ss, and
the top's registers come later than the partitions' at the slow corner.
The column bus's setup at ss has about 1.5 ns to give, and three pads in series take about 0.6 ns of it.
``col_ready`` leaves the partitions and is timed against the same mean with a minimum output delay of 0, so the
128 ``col_ready`` outputs take hold buffers that the column inputs no longer need, and the insertion of the top's
registers grows by the pads' delay. Every boundary between the top and a partition is a timed path at both
corners in the flow's repair and in sign-off.

Alternatives
~~~~~~~~~~~~

Two other floorplans were judged with it at placement and global route, with the same methods: release 1.1's row of
four SRAMs 60 um apart on the same column with all groups' logic beside the row's outer ends ("row"), in which
group 1's write port also crosses SRAM 0, and the bays plan on a lower column of 576.64 um. Both overflowed more
than the bays plan at the aim in every round and were dropped (run record Compact top and release 2.0).


Floorplan of releases 1.0 and 1.1
---------------------------------

Releases 1.0 and 1.1 use a taller top of 14,080 x 650.08 um, which ``make`` still builds.
From the top edge down its column is t = 8.16 um, the partition, an upper band of 82.36 um, the SRAM row from
y = 39.66 to 456.20 um and a lower band of 39.66 um with the margin row.
The four SRAMs stand in one row in MX, SRAM 0 and SRAM 1 at x = 5,393.8 and 6,136.9 um, SRAM 2 and SRAM 3 at
7,260.0 and 8,003.1 um, the two of each pair 60 um apart with no cells in the gap, and the central block of
C = 440 um between SRAM 1 and SRAM 2.
The upper band holds the stations, the buffer controllers with both pointers and the BIST multiplexers of the write
side, with the packet, configuration and scan routes, and the lower band the read capture, the ECC lanes and the
link dispatch.
Rows stand below the upper band only under the SRAM row's span, and the open area beside it carries routes and the
grid.
Each controller's read address and ``csb1`` run down the gap beside its SRAM, and the write port's side pins are
reached from the gap on the other side.
The band was planned at about 50 um and widened to 82.36 um after the first global route overflowed over SRAM 1
(383 nets against 377 tracks, run top-route-1).
Pins, partitions and the grid's layers and pitches are those of the compact top.


Layers and power
----------------

The partition routes on met1 to met4.
Its rails are on met1, its straps and power pins on met4, and its column pins on met2.
The top routes on met1 to met5, with its grid on met4 (vertical) and met5 (horizontal).
The met5 straps cross the partitions and the SRAMs and join their met4 power pins.
The SRAMs block met1 to met4 almost entirely and leave only met5 to cross them.
Their supply pins are ``vccd1`` and ``vssd1``.

The supply enters only at the top's bottom edge, with one feed point per rail every 440 um on the met5 straps.
That is 32 points per rail, 8 under each partition (3,520 = 8 x 440).
With the points at x = 220 + 440 i, the two nearest the centre are at 6,820 and 7,260 and leave the 440 um between
them for the 400 um of bottom-edge pins.
Inside the SRAM row the met4 straps can rise only in the gaps and the central block.
Beside the row they run from the bottom edge to the partitions.

The drop limit of 3% per rail is shared between the levels, since their drops add.
The partition gets 1%, from its met4 power pins to its cells.
Its grid is short, because the strip is 103.36 um tall and fed along its whole width.
The top gets 2%, from the feed points to each cell and macro pin and to the partitions' power pins, which lie
furthest from the feeds.
Each SRAM is counted at 5 mW at full rate, about 3 mA at 1.60 V (an estimate from the typical-only model).
The power of the partitions and of the top's logic comes from the activity of the workload run.
The closing sign-off gives 7.12 mW for a partition and 94.75 mW for the top with its partitions and SRAMs (run
close-2).
The static drop is 0.060% in the partition and 1.89% at the top on VSS, the worse rail (run close-2), against
shares of 1% and 2%.

At release 2.0 (run close-11) the workload draws 96.78 mW: 37.8 mW in the SRAMs (17.8 mW from their typical-only
view and the 5 mW each counted on top, an estimate), 28.5 mW in the four partitions and 30.5 mW in the top's own
cells. The clock network takes 4.05 mW of a partition's 7.12 mW and 8.39 mW of the top's, and the sequential cells
2.52 and 10.84 mW (run record Clock and power of release 2.0). Of the other modes, BIST draws 82.7 mW and scan
shift at 20 MHz with random data 94.0 mW, but in shift the partitions draw 54.2 mW, so the top's drop reaches
3.36% on VSS, over its 2% share and, with the partition's, over the 3% per rail. Random-fill shift stays within the
share up to about 11.8 MHz (run mode-power-1, Integration notes for driffield-eoc, Power by mode).


Sizes and margins
-----------------

The partition height follows from its cell area A at 54% utilization over the 3,500 um width:

   Hp = A / (0.54 x 3,500 um)

rounded up to whole rows of 2.72 um.
At the planned 15,000 cells and an average of 12 to 15 um2 per cell, with a scan flop at 26 um2, this gives 95 to
120 um.
A and Hp are set at RTL freeze from the synthesized area.
At ``FIFO_DEPTH`` 3 the partition synthesizes to 9,990 cells (run cg-size-3), and A is 184,104 um2 with the scan
twins and one buffer per port, which the placement adds.
With the taps counted against the rows this gives 38 rows, Hp = 103.36 um, and a placed utilization of 54.9% (run
cg-place-3).
The partition's area is 3,500 x 103.36 um, or 0.36 mm2.

The die height adds up the column from the top:

   H = t + Hp + 50 + 416.54 + 40

which is about 630 um with Hp = 120 um and t = 5 um.
As built, with Hp = 103.36 um, t = 8.16 um, an upper band of 82.36 um and the SRAM row from y = 39.66 um, the die
is 650.08 um tall.
The first placement used a band of 52.4 um, and its global route overflowed over SRAM 1 (383 nets against 377
tracks, run top-route-1), so the band was widened until the route had no overflow.

The central block holds about 1,200 flops of links, masks and registers plus the ECC, 8b/10b and dispatch logic,
roughly 66,000 um2 of cells (an estimate).
At 60% utilization it needs about 110,000 um2, which over the SRAM row's height of 416.5 um is at least 265 um of
width.
We plan C at about 400 um to leave room for the side pins of SRAM 1 and SRAM 2, the trunks of the clock and reset
trees and the met4 straps that feed the upper band.
C is set at RTL freeze from the synthesized area of these units.
Their synthesized cells with scan twins take 53,944 um2, and at 40% over the row's height that is 330 um, which
the first placement used (the block placed at 61.6%, run top-place-1).
The clock tree, the repair and the routes of the side pins then crowded it, and the floorplan now sizes it at 30%,
which gives C = 440 um.

The worst cut of the upper band is at x = 5,700, over SRAM 0 and past group 0's second station.
Group 0's packet route has ended there, while group 1's has not, and the configuration and scan wires of groups 0
and 1 still run towards their partitions.

============================================================  =========
Wires across the cut at x = 5,700                              Count
============================================================  =========
group 1 packet (``pkt_valid``, ``pkt_data``, ``pkt_idle``)     57
group 1 ``pkt_ready``                                          1
configuration of groups 0 and 1 (12 each)                      24
scan of groups 0 and 1 (10 each)                               20
clock and reset of groups 0 and 1                              4
buffer 0 to the central block (BIST, injection, status)        about 30
total                                                          about 136
============================================================  =========

In the 50 um band there are 73 met3 tracks and 14 met5 tracks, and about 30% of the 147 met1 tracks, since the
band's cells take the rest.
That is about 131 tracks, which is short of 136.
The met5 strap pitch over the SRAM row must therefore leave at least half of its 122 met5 tracks free, which adds
about 60 tracks and brings the cut to about 70%.
The open area beside the SRAM row also lets the router take group 0's configuration and scan wires along the lower
band.
Sending the masks as byte writes keeps 40 wires off this cut, 20 for each partition.

This estimate fell short of what the router found.
Besides the bus wires above, the band carries the buffer controllers, the repair buffers of the long routes and
the clock tree, and the SRAMs' top-edge pins draw wires across it, so at 52.4 um the global route counted 383
nets against 377 tracks over SRAM 1 (run top-route-1).
At 82.36 um the route has no overflow (run top-route-2), which costs 30 um of die height.

Each 60 um gap carries about 20 signal wires.
These are the read port's five side address bits, ``csb1`` and ``addr1[1:0]`` of the left SRAM, the ten side pins of
the right SRAM's write port, and a few credit and status wires between the bands.
Against 130 met2 tracks that is little, and the gap width is set by a met4 strap pair with its vias and by the
access to the SRAMs' met3 side pins.

The measured figures below are from the bench runs of run top-signoff-6.

=====================================  =======================  ================  ==============================
Margin                                 Planned                  Allowed           Measured
=====================================  =======================  ================  ==============================
latency without contention             14 cycles                16                14 cycles
BIST                                   5,120 cycles and a few   6,000             5,248 cycles from the port
link load with three busy groups       1.5 packets per cycle    1.33 taken        63.91 bits per cycle delivered
dispatch                               2 packets per cycle      1.33 needed       not measured
buffer slots after the flag falls      7 free                   5 can arrive      not measured
=====================================  =======================  ================  ==============================


Partition budgets
-----------------

The partition is timed alone with the budgets below.
Each delay counts from the mean clock arrival at the partition's port registers, which sit next to their pins.
All minimum delays are 0.

=================================================================  =========  ======  ===========
Port                                                               Direction  Mode    Max delay
=================================================================  =========  ======  ===========
``col_valid``, ``col_data``                                        in         func    5.2 ns
``col_ready``                                                      out        func    5.2 ns
``pkt_valid``, ``pkt_data``, ``pkt_idle``                          out        func    8.0 ns
``pkt_ready`` and the ``cfg_*`` ports                              in         func    8.0 ns
all ports                                                          both       shift   25.0 ns
=================================================================  =========  ======  ===========

``rst_n`` is asynchronous and goes only to the partition's reset synchronizer.
Like the other asynchronous inputs it is bounded by one core period.
``cfg_group`` is tied at the top and only keeps the constraint for completeness.

The column budgets follow from the top's 5.0 ns at the matrix edge.
The matrix abuts the top's top edge, and the partition's top edge is a few microns under it.
The top's share between its pin and the partition's pin is its port buffer and a few microns of wire, for which
we allow 0.2 ns.
The partition therefore sees 5.0 + 0.2 = 5.2 ns on both the input and the output side.
Since the top counts its budget from the mean arrival at the same receive registers, no clock term enters the
split.
That leaves the partition 12.5 - 5.2 - 0.4 = 6.9 ns between its pin and its port register.

The packet and configuration budgets follow from the stations.
Each partition port has a register of the top one route away.
For ``pkt_valid``, ``pkt_data``, ``pkt_idle`` and ``pkt_ready`` it is the group's first station, and for the
``cfg_*`` ports it is the register file in the central block.
The top gets 8.0 ns for that route, its clock offset and the far register's setup or clock-to-output, because its
routes are long.
The longest is the ``cfg_*`` route to partition 0 or 3, about 5.5 mm, which a buffered route covers in about 4 ns
at the slow corner (an estimate).
Flat timing of both routed levels times these routes directly and passes, with its worst setup slack across a
partition boundary at +0.473 ns (run close-2).
The partition keeps 12.5 - 8.0 - 0.4 = 4.1 ns, which is plenty for a register next to its pin.

The hold side of the column inputs needs a word of explanation.
The 0.0 ns minimum input delay counts from the mean clock arrival at the receive registers, as all port budgets
here do.
The clock's insertion delay to those registers therefore does not add to the hold requirement.
What remains is the skew of each receive register about the mean, which the partition's tree keeps within 300 ps
(sign-off measures 0.19 ns at the port registers, run cg-signoff-5), plus the 50 ps of hold uncertainty, and the
hold repair covers it with a few delay cells where needed.
The flat timing at the fast corner confirms it across both levels, where the column inputs keep +0.191 ns of hold
(run close-2).

RTL freeze
----------

The RTL is frozen as of commit 7405baf, the last change to ``rtl/``, and the freeze was declared with the runs
recorded in runs/ after it.
The outlines follow from it.

==============  ======================  ======================================================================
Level           Outline                 Derivation
==============  ======================  ======================================================================
eoc_colgroup    3,500 x 103.36 um       38 rows of 2.72 um, from 184,104 um2 at 54% over 3,500 um
eoc_top         14,080 x 650.08 um      t + Hp + upper band + SRAM + lower band = 8.16 + 103.36 + 82.36 +
                                        416.54 + 39.66
==============  ======================  ======================================================================

From here on an RTL change needs its reason from a report, a review or a failing test, and goes through the same
review as the plan.


ECO 1 and release 1.1
---------------------

Release 1.0 is commit 6a01410. Its RTL and scripts stay as they are, so ``make`` still builds its database, and
ECO 1 is a change on that database for release 1.1.
It closes two faults of release 1.0 (Design review, F28 and F29). In test mode each SRAM wrapper holds both chip
selects of its macro high and keeps both read-capture registers from loading, so scan neither writes nor reads a
macro and no unknown read data reaches a chain. A ``capture`` mode times the capture cycle.

The change is a patch of the RTL and the tests, applied by make to a copy of the sources, and a layout script on the
release's routed top. The partition is not touched. Per SRAM the script adds:

=====================  ==========================  ================================================================
Pin                    Gate                        Placed
=====================  ==========================  ================================================================
macro ``csb0``         OR with ``test_mode``       in the band above the SRAM row, by the macro's top left corner
macro ``csb1``         OR with ``test_mode``       in the band below the SRAM row, by the macro's bottom right corner
``read_sampled`` D     AND with ``!test_mode``     beside the register, in the central block
two capture gates      AND with ``!test_mode``     beside each clock gate, in the central block
=====================  ==========================  ================================================================

``test_mode`` reaches the new gates from the port's input buffer through a buffer of its own, and the repair
buffers its branches to the SRAM corners, which lie up to 1.7 mm from the port.
The start cells keep their places. Fill under the new cells is taken out and the rest is put back, only the nets
whose pins changed are routed again, and every other net is held while the router runs, apart from those with
first-metal wiring over a new cell.
The targets of the change, set from this plan, are 36 added cells at most (20 gates and up to 16 buffers), 100
rerouted nets at most (two for each gate, the ``test_mode`` tree and one neighbour for each new cell), and no start
cell moved, removed or resized. The sign-off configuration of the ECO holds them, with the same limits as the
release and its placement, pins, outline and clock tree frozen.


ECO 2 and release 2.0.1
-----------------------

Release 2.0 is commit 24a24e3, and ECO 2 is a change on its routed compact top for release 2.0.1. It closes a fault
of the register port (Design review, F32): the request level and the port's handshake flags were reset by
``reg_rst_n`` alone, so a request held through ``rst_n`` was performed twice, and a core reset in the edge that loads
the hold registers could leave a stale request. The port's reset synchronizer takes the AND of both resets, and
every register of the reg_clk side that has a reset uses it (Resets above).

The change is a patch of the RTL and the testbench, applied by make to a copy of release 1.1's patched sources, and
a layout script on release 2.0's routed top. In the layout the acknowledge path's synchronizer already takes the
AND of both resets, so the script moves the port synchronizer's two stages and its test-mode bypass from the raw
``reg_rst_n`` to that net and keeps the acknowledge synchronizer as a clone. No cell is added, moved, resized or
removed, and only the two nets whose pins changed are routed again. The sign-off configuration of the ECO holds
these targets, with the same limits as the release and its placement, pins, outline and clock tree frozen.
