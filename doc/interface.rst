Interface of driffield-eoc
==========================

The periphery takes hits from the 128 double columns of the pixel matrix and sends them out on eight 8b/10b links.
This page gives what is seen at the ports and through the registers, and is the reference for the testbench and
the reference model. Timing budgets, the floorplan and the pipeline inside are in the plan.

Everything on this page is in core clock cycles (``clk``, 12.5 ns) unless it says otherwise.


Top-level ports
---------------

All ports are on ``eoc_top``.

=====================  ======  ==========  =========  ====================================================
Port                   Width   Direction   Clock      Function
=====================  ======  ==========  =========  ====================================================
``clk``                1       in                     core clock, 80 MHz
``rst_n``              1       in          async      core reset, active low
``reg_clk``            1       in                     register port clock, 10 MHz at most, asynchronous to ``clk`` at any phase
``reg_rst_n``          1       in          async      register port reset, active low
``col_valid``          128     in          clk        packet valid, one bit per double column
``col_data``           4736    in          clk        37-bit packet per double column
``col_ready``          128     out         clk        column can accept a packet in this cycle
``link_symbol``        80      out         clk        one 10-bit symbol per link and cycle
``reg_req``            1       in          reg_clk    access request
``reg_we``             1       in          reg_clk    1 for a write
``reg_addr``           8       in          reg_clk    register address
``reg_wdata``          32      in          reg_clk    write data
``reg_rdata``          32      out         reg_clk    read data, valid while reg_ack is high
``reg_ack``            1       out         reg_clk    access done
``scan_en``            1       in          clk        scan shift enable
``test_mode``          1       in          clk        scan test mode
``scan_in``            16      in          clk        scan chain inputs
``scan_out``           16      out         clk        scan chain outputs
=====================  ======  ==========  =========  ====================================================

Double column ``c`` (0 to 127) uses ``col_valid[c]``, ``col_ready[c]`` and ``col_data[37c+36:37c]``.
Link ``k`` (0 to 7) drives ``link_symbol[10k+9:10k]``.
In functional use ``test_mode`` and ``scan_en`` are held at 0.


Column bus
----------

A column transfers a packet in a cycle where ``col_valid[c]`` and ``col_ready[c]`` are both high at the rising
edge of ``clk``.
This is the accept edge.
``col_valid`` may fall and ``col_data`` may change in a cycle where ``col_ready`` is low.
The block takes the word on ``col_data`` at the accept edge.
``col_ready`` does not depend on ``col_valid`` in the same cycle, so a column can take one packet in every cycle.

==========  ===========================================
Bits        Field of the column packet
==========  ===========================================
36:28       pixel address
27:14       coarse time of arrival, Gray code
13:10       fine time of arrival, Gray code
9:0         time over threshold, binary
==========  ===========================================

``col_ready[c]`` is low while ``rst_n`` is asserted, for the cycles after its release in which the reset
synchronizers still hold the partition, while ``CONTROL.enable`` is 0, and while the column's own FIFO has no room.

A column whose mask bit is set (``MASK``) is still accepted when enabled, and its packets are dropped, so its token
ring never stalls.

Each column has a FIFO of three packets. An empty column whose group has nothing else queued accepts three
packets on consecutive cycles before ``col_ready`` can fall.
The group arbiter is round-robin over the columns that hold packets, so under sustained load the 32 columns of a
group share the group's rate equally.


Output packet
-------------

Each accepted packet of an unmasked column leaves on exactly one link as one 48-bit packet.

==========  =============================================================
Bits        Field of the output packet
==========  =============================================================
47:46       type, ``01`` for a hit
45          corrected: the check found and corrected one flipped bit
44          uncorrectable: the check found two flipped bits
43:37       double-column address ``c`` (group in 43:42, local column in 41:37)
36:28       pixel address
27:14       coarse time of arrival, binary
13:10       fine time of arrival, binary
9:0         time over threshold
==========  =============================================================

The binary times are the Gray inputs decoded in the usual way: bit ``n`` of the binary value is the XOR of the
Gray bits from ``n`` up to the top bit of the field.

Order is kept by nothing outside one column's own FIFO: packets of different columns, and packets that leave on
different links, can come out in any order.
Every packet carries its own column address and time, so the receiver sorts them.


Check code
----------

Each partition encodes its packet with a Hsiao (55,48) SEC-DED code, with bits 45 and 44 at 0.
Codeword bits 47:0 are the packet and bits 54:48 are check bits 6:0.
Data bit ``i`` has the 7-bit column ``H[i]``.
For ``i`` from 0 to 34, ``H[i]`` is the ``i``-th 7-bit value with three bits set, in ascending numerical order
(``0x07``, ``0x0B``, ``0x0D``, ... ``0x70``).
For ``i`` from 35 to 47, ``H[i]`` is the ``(i-35)``-th 7-bit value with five bits set, in ascending order
(``0x1F``, ``0x2F``, ``0x37``, ``0x3B``, ``0x3D``, ``0x3E``, ``0x4F``, ``0x57``, ``0x5B``, ``0x5D``, ``0x5E``,
``0x67``, ``0x6B``).
Check bit ``j`` is the XOR of the data bits whose column has bit ``j`` set.

The checker at the top recomputes the check bits from the received data and XORs them with the received check bits
to form the syndrome ``s``.

==========================================  ==================================================================
Syndrome                                     Outcome
==========================================  ==================================================================
0                                            packet sent as received
one bit set                                  a check bit was flipped: data unchanged, bit 45 set, counted
equal to ``H[i]``                            data bit ``i`` is flipped back, bit 45 set, counted
any other value                              data sent as received, bit 44 set, counted as uncorrectable
==========================================  ==================================================================

In every case bits 45 and 44 of the sent packet are the two flags, whatever the received data held there.
The codeword is stored in the buffer as two 32-bit SRAM words: word 0 holds codeword bits 31:0 and word 1 holds
bits 54:32 in its bits 22:0, with bits 31:23 at 0.


Links
-----

``link_symbol[10k+9:10k]`` is the 8b/10b code group of link ``k`` for this cycle, written ``abcdei fghj`` with
``a`` in bit 9 and ``j`` in bit 0, so the serializer sends bit 9 first.
Coding and running disparity follow the 8B/10B transmission code of IEEE 802.3, clause 36.
Data bytes are D code groups. The only control code group used is K28.5, which is ``0x0FA`` at negative running
disparity and ``0x305`` at positive.

A link sends a packet as six data symbols, packet bits 47:40 first and 7:0 last.
With nothing to send it sends K28.5.
The first data symbol after a K28.5 starts a packet, and packets can follow each other with no K28.5 between them.
After 128 packets in a row a link sends one K28.5 before its next packet, so a receiver can regain alignment under
load.
A link never leaves a packet unfinished.

While ``rst_n`` is asserted every link drives ``0x0FA`` (K28.5 at negative running disparity) in every cycle.
The running disparity is positive after release, so the first symbol after release is legal and the stream keeps
correct disparity from there on.
The constant stream during reset repeats the same code group and is therefore not a legal disparity sequence.

A link with its bit in ``CONTROL.link_enable`` at 0 takes no new packet. It finishes the packet that it is sending
and the one that it holds next, and then sends K28.5 until it is enabled again.


Rates and latency
-----------------

Each column accepts at most one packet per cycle.
Each group of 32 columns delivers at most one packet every two cycles to the top.
The eight links carry 64 payload bits per cycle between K28.5 symbols, and 63.9 bits per cycle when every link is
busy, because of the K28.5 after 128 packets.
Three or four busy groups fill the links. One busy group delivers about 24 bits per cycle.

Without contention a packet reaches a link 14 cycles after its accept edge: the link output register holds the
first data symbol from the 14th rising edge after the accept edge.
A packet meets no contention when no other packet of its group was accepted in the same or the previous cycle,
at most one packet of another group was accepted in the same cycle, and an enabled link is idle when it reaches the
link arbiter.
The specification allows 16.
Under load a packet waits in its column FIFO, the buffer or a link.
No packet is lost or sent twice, however long the links are busy or disabled: the wait shows up as ``col_ready`` low.


Register port
-------------

The port is a four-phase handshake on ``reg_clk``.
The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until ``reg_ack``
rises.
It then drops ``reg_req``, and the block drops ``reg_ack`` afterwards.
A new request may start once ``reg_ack`` is low.
``reg_rdata`` holds the read value while ``reg_ack`` is high, and 0 for a write.
An access takes between 3 and 8 ``reg_clk`` cycles from ``reg_req`` high to ``reg_ack`` high, because it is done
in the core domain.
A read returns the register's value in one ``clk`` cycle after ``reg_req`` rises and at least two ``reg_clk``
cycles before ``reg_ack`` rises.
Every access is acknowledged, including writes to unmapped addresses and writes that are refused.

Addresses are register numbers: each address holds one 32-bit register.

========  ================  ======  ==============================================================  ===========
Address   Name              Access  Fields                                                          Reset
========  ================  ======  ==============================================================  ===========
0x00      ``CONTROL``       RW      ``enable`` (bit 0), ``link_enable`` (bits 15:8, one per link)   0x0000FF00
0x01      ``STATUS``        RO/W1C  see below                                                       0x00000001
0x02      ``BIST``          W       ``start`` (bit 0), reads 0                                      0
0x03      ``ECC_INJECT``    RW      ``arm`` (0), ``group`` (2:1), ``double`` (3),                   0
                                    ``bit_a`` (9:4), ``bit_b`` (15:10)
0x04-07   ``ECC_COUNT0-3``  RO/W    ``corrected`` (15:0), ``uncorrectable`` (31:16) of group 0-3    0
0x08-0B   ``MASK0-3``       RW      mask bit of each local column of group 0-3, 1 drops it          0
0x0F      ``ID``            RO      0x0E0C0100                                                      0x0E0C0100
others                      RO      read 0, writes ignored                                          0
========  ================  ======  ==============================================================  ===========

Bits not named read 0 and ignore writes.

=====  ====================  ===================================================================================
Bit    ``STATUS`` field      Meaning
=====  ====================  ===================================================================================
0      ``idle``              no packet anywhere between the receive registers and the link outputs, and enable is 0
1      ``bist_busy``         BIST is running
2      ``bist_done``         the last BIST has finished; cleared by the next accepted start
3      ``bist_pass``         done and no macro failed
7:4    ``bist_fail``         macro ``g`` failed in the last BIST
8      ``start_refused``     a BIST start was refused; write 1 to clear
9      ``enable_refused``    a write that set ``enable`` was refused; write 1 to clear
=====  ====================  ===================================================================================

``idle`` is 0 while ``enable`` is 1 and for 16 cycles after every write to ``CONTROL``, and then becomes 1 once
every FIFO, station, buffer, ECC lane and link register is empty. It reads 1 while BIST runs.
A link's last symbol may still be on ``link_symbol`` in the cycle where ``idle`` rises.


Enable and masks
----------------

``CONTROL.enable`` starts and stops the intake.
A column accepts no packet after ``reg_ack`` of a write that clears ``enable``, and can accept again after
``reg_ack`` of a write that sets it.
Packets already accepted are always delivered.

A write to ``MASKg`` changes which columns of group ``g`` are dropped.
A packet accepted before ``reg_req`` of the write rises follows the old mask, and one accepted after ``reg_ack``
rises follows the new one.
A packet accepted in between follows either, which the testbench must allow for the columns whose bit changed.
Masks can be written at any time, during traffic and during BIST.


ECC error injection
-------------------

A write to ``ECC_INJECT`` with ``arm`` set arms one injection.
The next packet of group ``group`` that is written into its buffer after the core performs the write, which is
between ``reg_req`` rising and ``reg_ack`` rising, has codeword bit ``bit_a`` inverted, and bit ``bit_b`` too if
``double`` is set.
``arm`` then reads 0.
Bit numbers run from 0 to 54 in the codeword. A number above 54 flips nothing.
With ``double`` set and ``bit_a`` equal to ``bit_b`` the codeword is unchanged.
A second write while armed replaces the first one.
The checker corrects or flags the packet as the check-code table says, and counts it in ``ECC_COUNTg``.

Each counter saturates at 0xFFFF.
A write of any value to ``ECC_COUNTg`` clears both of its counters. An error counted in the same cycle as the clear
is lost.
An error is counted once, when the checker takes its packet, at least one cycle before the packet's first symbol is
on its link.


BIST
----

BIST runs March C- on all four SRAMs at once, with solid backgrounds of all zeros and all ones:
up or down (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up or down (r0).
That is 10 operations on each of the 512 words, one operation per cycle, so 5,120 cycles and a few more for the
read pipeline and the clearing of the buffers.
The specification allows 6,000 cycles.
The bench counts from ``reg_req`` of the start to the acknowledge of the first ``STATUS`` read that shows the end,
which includes the register accesses, and measures 5,248 cycles (run top-signoff-6).

A write of 1 to ``BIST.start`` starts BIST only if ``CONTROL.enable`` is 0, ``STATUS.idle`` is 1 and BIST is not
busy.
Otherwise the start is refused and ``STATUS.start_refused`` is set, and nothing else changes.
An accepted start clears ``bist_done``, ``bist_pass`` and ``bist_fail`` and sets ``bist_busy``.
At the end ``bist_busy`` falls, ``bist_done`` rises, ``bist_fail`` holds one bit per macro, and every buffer is
empty with its pointers and word phase at 0.

While BIST is busy, a write to ``CONTROL`` that sets ``enable`` keeps ``enable`` at 0 and sets
``STATUS.enable_refused``. The rest of that write, ``link_enable``, takes effect.
Every other access works as usual during BIST.
Traffic and BIST never use the SRAMs at the same time.


Resets
------

=============  ==================  ======================================================================================
Reset          Minimum length      What it does alone
=============  ==================  ======================================================================================
``rst_n``      4 ``clk`` cycles    clears all core state: packets in flight are lost (none accepted before the reset is
                                   sent after it), registers return to their reset
                                   values, BIST stops, links send ``0x0FA``, ``col_ready`` is low, ``reg_ack`` is low
``reg_rst_n``  3 ``reg_clk``       clears the register port's own side: ``reg_ack`` and ``reg_rdata`` go low; registers,
               cycles              traffic and BIST go on
=============  ==================  ======================================================================================

Both resets are asserted asynchronously and released on their own clock through a reset synchronizer.
They may be asserted alone or together, at any time and for any length from their minimum.

While either reset is asserted the port does not acknowledge, and no ``reg_ack`` rises for an access that the reset
interrupted.
An access whose ``reg_req`` is still high when both resets have ended is performed once after the release and
then acknowledged.
A write that the core performed before ``rst_n`` is lost with the other register contents.
A write that the core performed before ``reg_rst_n`` stays done, and the master cannot tell whether it was.

After ``rst_n`` ends, ``col_ready`` stays low until a write sets ``CONTROL.enable``, and is high by that write's
``reg_ack`` for every column whose FIFO has room.
After ``reg_rst_n`` ends, an access may start in the first ``reg_clk`` cycle.
After ``rst_n`` ends, an access may start in the first ``reg_clk`` cycle too, and is acknowledged once the core is
out of reset.


Scan
----

In ``test_mode`` the register port's side runs on ``clk`` and the reset synchronizers are bypassed, so scan controls
both resets.
From release 1.1 the SRAMs are idle in ``test_mode``: both chip selects of every macro are held high, in shift and
in capture, and neither read-capture register of a wrapper loads.
A scan test therefore never writes or reads a macro, and the read data of a macro never reaches a scan flop.
The buffers neither store nor return packets while ``test_mode`` is 1, so traffic must not run in test mode.
With ``scan_en`` high, ``scan_in[k]`` shifts into chain ``k`` on each rising edge of ``clk``, and ``scan_out[k]``
shows its last flop.
The sixteen chains are within 10% of each other in length. Their lengths are given with the netlist.
``scan_out`` carries no function outside scan shift.

A capture cycle is one or more rising edges of ``clk`` with ``test_mode`` at 1 and ``scan_en`` at 0, at the scan
period of 50 ns.
A scan test leaves every register in an arbitrary state, the BIST status included, since it is held in scan flops.
The BIST result must be read before a scan test, and ``rst_n`` and ``reg_rst_n`` must be asserted for their
minimum lengths after it, before traffic or a register access.
A change of ``test_mode`` is not timed against ``clk``, so an SRAM access in the cycle where it changes may be lost or
may write a corrupted word. Nothing depends on it: the reset after a scan test empties the buffers, and BIST writes
every word before it reads it.


Partition ports
---------------

``eoc_colgroup`` serves 32 double columns and is placed four times.
Each copy gets the column bus of its own 32 columns, with its local column ``l`` on bit ``l`` of ``col_valid`` and
``col_ready`` and on ``col_data[37l+36:37l]``.
Every partition port is registered inside the partition next to its pin.

==================  ======  =========  ============================================================================
Port                Width   Direction  Function
==================  ======  =========  ============================================================================
``clk``, ``rst_n``  1       in         core clock and reset, released again by the partition's own synchronizer
``col_valid``       32      in         column bus of the 32 local columns
``col_data``        1184    in
``col_ready``       32      out
``pkt_valid``       1       out        a codeword on ``pkt_data`` in this cycle; each pulse is one packet
``pkt_data``        55      out        codeword: packet in 47:0, check bits in 54:48
``pkt_ready``       1       in         the top's permission for new grants
``pkt_idle``        1       out        enable as applied is 0 and the partition holds no packet
``cfg_enable``      1       in         ``CONTROL.enable``
``cfg_group``       2       in         the copy's group number, tied at the top
``cfg_write``       1       in         writes ``cfg_data`` into mask bits ``8 cfg_byte + 7`` to ``8 cfg_byte``
``cfg_byte``        2       in
``cfg_data``        8       in
``scan_en``         1       in         scan shift enable
``test_mode``       1       in         scan test mode
``scan_in``         4       in         four chains, one per quarter of the strip
``scan_out``        4       out
==================  ======  =========  ============================================================================

Counting from the edge that registers the pin: ``col_ready`` follows ``cfg_enable`` one edge later, packets
accepted from the second edge on follow a ``cfg_write``, ``pkt_valid`` can still rise up to two edges after
``pkt_ready`` is registered low and rises at the third edge after it is registered high when a column holds a
packet, and ``pkt_idle`` shows the state of the cycle before.

``pkt_valid`` is high for one cycle per packet and is a transfer in itself: the top takes every codeword that it
marks and never pushes back on it.
``pkt_ready`` only allows the partition's arbiter to start new grants.
The top's buffer drops it while fewer than 8 packet slots are free, which covers every packet that can still arrive
after the buffer's flag falls: the flag takes three cycles to reach the arbiter through two stations and the
partition's input register, and a packet granted just before that takes six cycles to reach the buffer, which makes
at most five packets at one grant every two cycles.
``pkt_idle`` reaches the top through the same two stations as the packets and is part of ``STATUS.idle``.
