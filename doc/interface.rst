.. ==========================================================================
.. interface.rst
.. Ports, link layer and registers of the switch core
.. ==========================================================================

==========================================
Switch core interface specification
==========================================

1. Overview
===========

The switch core connects eight x4 Serial RapidIO ports through a shared
packet buffer of 256 cells of 64 bytes. The top level is ``swc_top``. Each
port is an instance of the partition ``swc_port`` (``u_port0`` to
``u_port7``). All logic named "core" runs on ``core_clk`` at 800 MHz.

Bits are numbered with bit 0 as the least significant. A word is 64 bits.
A packet is 1 to 35 words (a 276-byte packet padded to a whole word is 35
words).

2. Clocks and resets
====================

The clocks of both levels are listed below.

===================  ==============  ================  =====================
Clock                Partition port  Top port          Frequency
===================  ==============  ================  =====================
core                 core_clk        core_clk          800 MHz
rx lane l (0 to 3)   rx_clk<l>       p<n>_rx_clk<l>    153.9 MHz +/-100 ppm
tx port              tx_clk          p<n>_tx_clk       153.9 MHz +/-100 ppm
APB                  (none)          apb_pclk          100 MHz
===================  ==============  ================  =====================

Every clock domain has its own active-low reset input (``core_rst_n``,
``rx_rst_n<l>``, ``tx_rst_n``, ``apb_presetn``). Each reset is asserted
asynchronously at the pin, passes a two-stage synchronizer in its own
domain, and then resets every flip-flop of the domain synchronously. The
clock must run while reset is asserted. Minimum reset widths are listed
below.

================  ============================================
Reset             Minimum asserted width
================  ============================================
core_rst_n        32 core_clk cycles (4 apb_pclk cycles)
rx_rst_n<l>       4 rx_clk<l> cycles
tx_rst_n          4 tx_clk cycles
apb_presetn       4 apb_pclk cycles
================  ============================================

What each reset alone does is stated in section 9.

3. Partition ports (``swc_port``)
=================================

3.1 Lane and clock ports
------------------------

The lane and clock ports of the partition are listed below.

=====================  ===  =====  ======================================
Port                   Dir  Width  Function
=====================  ===  =====  ======================================
core_clk               in   1      core clock
core_rst_n             in   1      core reset, active low
rx_clk0..rx_clk3       in   1      recovered lane clocks
rx_rst_n0..rx_rst_n3   in   1      lane resets, active low
rx_data0..rx_data3     in   67     received 64b/67b blocks, one per rx_clk
tx_clk                 in   1      transmit clock of the port
tx_rst_n               in   1      transmit reset, active low
tx_data0..tx_data3     out  67     transmitted blocks, one per tx_clk
scan_en                in   1      scan shift enable
test_mode              in   1      test mode (clock gates open)
scan_in                in   13     chain inputs
scan_out               out  13     chain outputs (tied low in the RTL)
=====================  ===  =====  ======================================

Scan chains of the partition: chains 0 to 7 are on core_clk, chain 8+l is
on rx_clk<l>, chain 12 is on tx_clk.

3.2 Core-side ports
-------------------

All of these are on ``core_clk``. Every one is registered inside the
partition next to its pin, and driven from a register in the top.
"sop" and "eop" fields are valid only with ``valid`` and the
corresponding flag.

Ingress stream, partition to top:

==================  ===  =====  ==========================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================
ing_valid           out  1      a packet word is present
ing_data            out  64     the word, as received (ackID bits as sent)
ing_sop             out  1      first word of a packet
ing_eop             out  1      last word of a packet
ing_dest            out  3      output port (valid with sop)
ing_prio            out  2      priority, 3 highest (valid with sop)
ing_restart         out  1      first packet after a link recovery (sop)
ing_len             out  6      packet length in words (valid with eop)
ing_bad             out  1      CRC error, stomp, abort or a length past
                                   the header's bound (valid with eop)
ing_credit          in   1      one skid word freed in the top
==================  ===  =====  ==========================================

The partition starts with ``ING_CREDITS`` = 16 credits (``swc_pkg``),
spends one per word and regains one per ``ing_credit`` cycle. The top
raises ``ing_credit`` for one cycle for each word of the port that leaves
its skid into a bank, and for each word that it discards at the skid's
entry (every word of a packet whose admission result is "retried" or
"dropped", and any word beyond the packet's reservation, section 7.2).
``ing_credit`` carries at most one credit per cycle. A word that leaves
the skid and a word discarded at its entry can fall in the same cycle,
and the second credit is then raised in a later cycle. The skid holds 16
words, so it never overflows. Counted in order, the partition regains its
n-th spent credit at most 20 cycles after spending it when the buffer's
waits are those of section 7.1 and the free-map groups of the ports'
slots hold free cells, including a credit held back behind another. The
lanes deliver at most 16 words in 20 cycles, so those waits never leave
the partition without a credit. An empty group can delay a first word
further, and a packet that then finds no credit is ended as below.

If the partition finds no credit anyway, it cannot stall its lanes. A
packet that finds no credit mid-packet is ended at once with ``ing_eop``
and ``ing_bad`` on its next word slot that has a credit, the rest of it is
discarded, and it is answered with packet-not-accepted. A packet that
finds no credit at its first word is not sent to the top and is answered
with packet-retry.

Admission result, top to partition:

==================  ===  =====  ==========================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================
adm_valid           in   1      one result, in packet order
adm_code            in   2      0 accepted, 1 retried, 2 dropped
==================  ===  =====  ==========================================

Exactly one result is returned for every packet sent on ``ing_``, in
order. The partition's ``adm_`` pin register captures it at most 6 cycles
after the partition's ``ing_`` pin register captured the packet's
``ing_sop`` (``adm_valid`` is on the pins at most 5 cycles after
``ing_sop`` was), whatever the number of first words that reach the top
in one cycle, since the top decides all of them in the same cycle.
"Dropped" is returned for packets the top discards because an earlier
packet of the port was retried (section 7.3); the partition sends no
acknowledgment for those.

Egress stream, top to partition:

==================  ===  =====  ==========================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================
egr_valid           in   1      a packet word is present
egr_data            in   64     the word
egr_sop             in   1      first word
egr_eop             in   1      last word
egr_cell            in   8      buffer cell that holds this word
egr_prio            in   2      priority (valid with sop, 0 on replays)
egr_replay          in   1      this packet answers a replay request (sop)
egr_len             in   6      length in words (valid with eop)
egr_bad             in   1      CRC failed at ingress (valid with eop)
egr_credit          out  1      one egress buffer word freed
egr_pause           out  4      bit p set: start no new packet of prio p
egr_rpl_valid       out  1      replay request, one cycle per request
egr_rpl_cell        out  8      head cell of the packet to replay
egr_rpl_len         out  6      its length in words
==================  ===  =====  ==========================================

The top starts with ``EGR_CREDITS`` credits for each output. It sends a
packet's words in order and never interleaves two packets on one output.
``egr_pause`` is read by the top only between packets, so a packet that has
started is always sent whole. A replay request is answered by the whole
packet read again from its cells, with ``egr_replay`` set on its first
word; the partition raises the next request only after that word arrives.
``egr_rpl_valid`` is a single-cycle pulse, and ``egr_rpl_cell`` and
``egr_rpl_len`` are read in that cycle only. A replay carries
``egr_prio`` 0, because the descriptor holds no priority. The partition
keeps the priority of each packet from its first transmission.
Replays go ahead of queued packets at that output, except packets of a
priority that ``egr_pause`` leaves open.

Cell returns, partition to top:

==================  ===  =====  ==========================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================
ret_valid           out  1      one cell is returned to the free map
ret_cell            out  8      the cell
==================  ===  =====  ==========================================

Configuration bus, top to partition:

==================  ===  =====  ==========================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================
cfg_valid           in   1      one access (a single-cycle pulse)
cfg_write           in   1      1 write, 0 read
cfg_addr            in   10     word address inside the port (byte [11:2])
cfg_wdata           in   32     write data
cfg_ack             out  1      access done (single-cycle pulse)
cfg_rdata           out  32     read data, valid with cfg_ack
==================  ===  =====  ==========================================

The top issues one access at a time and waits for ``cfg_ack``. The
partition answers every access within 8 cycles, unmapped ones too (read
data 0).

4. Top ports (``swc_top``)
==========================

The top's ports are the partition's lane and clock ports with the prefix
``p<n>_`` for port n (``p3_rx_data2``, ``p5_tx_clk``), the core clock and
reset, the APB3 slave and the scan ports.

==================  ===  =====  ==========================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================
core_clk            in   1      core clock, lower-left corner
core_rst_n          in   1      core reset
apb_pclk            in   1      APB clock
apb_presetn         in   1      APB reset, active low
apb_psel            in   1      APB3
apb_penable         in   1      APB3
apb_pwrite          in   1      APB3
apb_paddr           in   16     byte address
apb_pwdata          in   32     APB3
apb_prdata          out  32     APB3
apb_pready          out  1      APB3
apb_pslverr         out  1      APB3
scan_en             in   1      scan shift enable
test_mode           in   1      test mode
scan_in             in   113    chain inputs
scan_out            out  113    chain outputs (tied low in the RTL)
==================  ===  =====  ==========================================

Top chains: 0 to 7 on core_clk, 8 on apb_pclk; port n's chain k is top
chain 9 + 13 n + k.

5. Link layer
=============

5.1 Blocks and lanes
--------------------

Each lane carries one 67-bit block per lane clock cycle. Bits [66:65] are
the sync header (``01`` data block, ``10`` control block, others invalid),
bit 64 is the inversion flag and bits [63:0] the payload. The transmitter
sends the inversion flag as 0. A receiver that sees it set inverts the
payload before descrambling.

Each lane scrambles its payload bits with its own self-synchronizing
scrambler, x^58 + x^39 + 1. Payload bit 0 goes first, so scrambled bit
s(i) = d(i) xor s(i-39) xor s(i-58), continuing across blocks. Scrambling
and descrambling take place in the lane's own clock domain.

The block stream of a port is striped across the lanes: block k goes on
lane k mod 4, and the four blocks of one column leave in the same lane
clock cycle.

5.2 Control blocks
------------------

The descrambled payload of a control block is decoded by its bits [63:56].

==========  ========  =====================================================
Type        [63:56]   Content
==========  ========  =====================================================
IDLE        8'h1E     filler; ignored, also inside a packet
ALIGN       8'h78     lane alignment marker, on all four lanes of a column
CSYM        8'hB4     control symbol
==========  ========  =====================================================

After a transmit or core reset is released, the transmitter sends at most
4 columns of reset values (sync header 00) and at most 5 IDLE columns,
then an ALIGN column, and then every 256th column. The receiver is
aligned when all four lanes present ALIGN in one column. ALIGN on some but not all lanes of a column, an invalid sync
header, or a lane that is not ready takes the link down; it comes up again
at the next ALIGN column. ALIGN and IDLE blocks carry no stream content,
and their bits [55:0] are 0.

A control symbol (CSYM) carries:

==========  ==========================================================
Bits        Field
==========  ==========================================================
[55:52]     stype0: 0 packet-accepted, 1 packet-retry,
            2 packet-not-accepted, 3 status, 4 link-response
[51:46]     param0: ackID (for link-response, the next expected ackID)
[45:40]     param1: reserved, 0
[39:36]     stype1: 0 start-of-packet, 1 stomp, 2 end-of-packet,
            3 restart-from-retry, 4 link-request, 7 nop
[35:24]     reserved, 0
[23:0]      CRC-24 of bits [63:24]
==========  ==========================================================

The CRC-24 polynomial is x^24+x^22+x^20+x^19+x^18+x^16+x^14+x^13+x^11+
x^10+x^8+x^7+x^6+x^3+x+1 (24'h5D6DCB), initial value all ones, bits taken
from 63 down to 24, no final inversion. A symbol whose CRC fails is
discarded.

Every symbol carries one stype0 and one stype1 field, so an acknowledgment
rides on a packet delimiter. A symbol with stype1 = nop may appear inside
a packet and does not end it.

5.3 Packets
-----------

A packet starts after a start-of-packet symbol and ends at the next symbol
whose stype1 is start-of-packet (the next packet follows), end-of-packet or
stomp (the packet is void). Its words are the data blocks in between.
The switch ends a packet with end-of-packet only when no other packet is
ready to follow it. When the next word of a packet is late inside the
switch, idle blocks are sent inside the packet until it arrives, and the
packet is not stomped.

==========  ========================================================
Word 0      Field
==========  ========================================================
[63:58]     ackID
[57:56]     prio, 3 highest
[55:54]     tt, transport type (not interpreted)
[53:50]     ftype, format type
[49:42]     destination ID
[41:23]     not interpreted
[22:17]     SIZE, the packet's length in words, when ftype is 5
[16:0]      not interpreted
==========  ========================================================

A packet's header bounds its length when ftype is 5 and SIZE is 1 to 35:
its bound is SIZE words and ceil(SIZE / 8) cells. Any other packet,
including one of ftype 5 with SIZE 0 or above 35, is bounded only by the
35-word (276-byte) limit and 5 cells. The bound in cells is therefore:

==========================================  ==================
Header                                      Bound in cells
==========================================  ==================
ftype 5, SIZE 1 to 8                        1
ftype 5, SIZE 9 to 16                       2
ftype 5, SIZE 17 to 24                      3
ftype 5, SIZE 25 to 32                      4
ftype 5, SIZE 33 to 35                      5
any other                                   5
==========================================  ==================

A packet may be shorter than its bound.

The last word's bits [15:0] hold CRC-16 (x^16+x^12+x^5+1, initial value
all ones) of all earlier bits of the packet, MSB first, with the ackID
bits taken as 0. Computed over the whole packet, CRC field included and
ackID as 0, it leaves a remainder of 0. Because the ackID is outside the
CRC, an egress rewrites it without touching the CRC.

A packet that passes the length its header allowed is ended by the
ingress as soon as its next word arrives: the ingress sends the allowed
words, the last of them with ``ing_eop`` and ``ing_bad``, discards the
rest and answers the packet with packet-not-accepted. The allowed length
is SIZE words for a bounded packet and 35 words otherwise, so a packet of
ftype 5 and SIZE 9 is ended at its tenth word, and any packet at its
36th.

5.4 Acknowledgment and retry
----------------------------

ackIDs are 6 bits. The transmitter keeps at most 32 packets
unacknowledged.

Receive side (ingress):

1. A packet with the expected ackID, good CRC and admission "accepted" is
   answered with packet-accepted(ackID), and the expected ackID advances.
2. Admission "retried", no credit at the first word, or no free answer
   record but the last (below): packet-retry(ackID); the receiver enters
   input-retry-stopped and discards every packet until it receives
   restart-from-retry.
3. A CRC error, an unexpected ackID, a packet longer than its header
   allowed (section 5.3), a packet ended by stomp, or no credit
   mid-packet (section 3.2): packet-not-accepted(ackID); the
   receiver enters input-error-stopped and discards every packet until it
   receives link-request, which it answers with link-response(expected
   ackID). The packet-not-accepted carries the refused packet's own ackID.
4. The first packet forwarded after leaving either stopped state carries
   ``ing_restart``, and so does the first packet after a core reset. Link
   up alone sets no mark. A link-request is answered in every state, and
   leaves either stopped state.
5. A packet with an invalid route entry is discarded, answered with
   packet-accepted and counted.

A packet that meets several rules gets one answer, in this order: an
unexpected ackID gets packet-not-accepted, then the cases of rule 2 get
packet-retry (also with a CRC error), then any other error of rule 3 gets
packet-not-accepted.

Acknowledgments of the receive side ride on the next delimiter that the
transmit side sends. A packet-accepted is sent alone in the next free
block once it has waited 47 core cycles, or at once when another answer
waits behind it or no packet word is ready. Every other answer is sent at
once.

The receive side holds one answer for the transmit side and eight records
of packets not yet answered. The last record is kept for a packet-retry.
While the transmit side holds answers back (its FIFO full or in reset), the
first eight packets from an idle receiver are answered by rules 1 to 5, the
ninth by packet-retry, and the packets after it are discarded under that
retry's stop. Every packet received in the normal state is answered,
unless the packet-retry or packet-not-accepted of an earlier packet covers
it.

Transmit side (egress):

1. Each packet gets the next ackID each time it is transmitted, and
   stays in the outstanding table until packet-accepted for its ackID.
   A transmission ended by stomp uses no ackID. Packets are entered in the
   table at their first word from the top.
2. On packet-accepted(k): every packet up to k is retired and its cells are
   returned on ``ret_``. A packet-accepted whose ackID is not outstanding
   retires nothing.
3. On packet-retry(k): retire every packet before k, send
   restart-from-retry, then retransmit every
   packet from k, highest priority first and in their first order within a
   priority, with ackIDs assigned again from k (section 7.4).
4. On packet-not-accepted(k): send link-request, wait for link-response(j)
   and retransmit from j in the order of rule 3.
5. A packet marked bad by the top (``egr_bad``) is ended with stomp if it
   has started, is never retransmitted, and its cells are returned.
6. When no answer arrives within the link timeout of 4,095 core cycles
   for an outstanding packet or a link-request, link-request is sent
   (again). For packets, the timeout counts from the later of the oldest
   outstanding packet's transmission and the last packet-accepted that
   retired a packet.
7. A packet in transmission when packet-retry, packet-not-accepted or the
   timeout arrives is ended with stomp before restart-from-retry or
   link-request is sent.

6. Registers
============

The APB3 slave decodes ``apb_paddr[15:0]``. Accesses are 32-bit.
Addresses from 16'h8000 reach port ``apb_paddr[14:12]`` on its
configuration bus, at word address ``apb_paddr[11:2]``.

6.1 Top registers
-----------------

The top's registers are listed below.

=========  ===========  ====  ============================================
Address    Name         Acc.  Function
=========  ===========  ====  ============================================
16'h0000   ID           RO    32'h5357_4301
16'h0004   CONTROL      RW    bit 0 enable forwarding (reset 1); at 0
                              every packet is retried
16'h0010   WM0          RW    watermark of priority 0, cells (reset 15)
16'h0014   WM1          RW    priority 1 (reset 10)
16'h0018   WM2          RW    priority 2 (reset 5)
16'h001C   WM3          RW    priority 3 (reset 0)
16'h0020   SKID_RETRY   RW    skid retry threshold, words, bits [5:0]
                              (reset 12)
16'h0030   FREE         RO    free cells, not reserved
16'h0034   SKID_MAX     RO    highest fill, in words, of any port's
                              skid since the last core reset
16'h0100+  OUT_CAP      RW    cap of output o at priority p, at
                              16'h0100 + 16 o + 4 p (reset 96 + 10 p)
=========  ===========  ====  ============================================

WM<p> and OUT_CAP keep bits [8:0], in cells.

Every word of an accepted packet is written into its port's skid and held
there for one cycle at least, so SKID_MAX reads 1 or more once any packet
has been accepted. The fill of a skid is the number of words it holds at
the end of a cycle. SKID_MAX reads 11 at most while the only waits are
those of section 7.1, because slot and allocation waits alone fill a skid
to 11 words.

6.2 Port registers
------------------

Each port's registers are listed below (byte addresses in the port's
window).

=========  ============  ====  ===========================================
Offset     Name          Acc.  Function
=========  ============  ====  ===========================================
12'h000+   ROUTE         RW    entry d at 4 d: bit 3 valid, [2:0] output
12'h400    LINK          RO    bit 0 link up, bits [3:0] lanes ready at 4
12'h410    RX_PKTS       RO    packets accepted, route misses included
12'h414    RX_CRC_ERR    RO    packets answered not-accepted
12'h418    RX_RETRY      RO    packets answered packet-retry
12'h41C    ROUTE_MISS    RO    packets discarded for an invalid route
12'h420    TX_PKTS       RO    packets retired by the partner's answers
                               (packet-accepted, packet-retry(k) or
                               link-response)
12'h424    TX_RETRY      RO    packet-retry received
12'h428    TX_NACK       RO    packet-not-accepted received
=========  ============  ====  ===========================================

Route entries reset to 0 (invalid). A route write and a lookup of the same
entry in one cycle give the lookup the old entry. An offset that is not
listed reads 0, and writes to it or to a read-only register are ignored.

6.3 Accesses and core reset
---------------------------

Every register, ``ID`` included, is held in the core clock domain and is
reached through the APB crossing. A top register address that is not
listed reads 0, and writes to it or to a read-only register are ignored.
``PSLVERR`` is raised only for the core reset cases below.

==================================================  ========================
Case                                                Outcome
==================================================  ========================
``core_rst_n`` asserted from the setup phase for    ``PSLVERR``, read data
16 ``apb_pclk`` cycles or more                      0, no write takes place
``core_rst_n`` released at or before the setup      normal completion
phase (an access in the first cycle after a core
reset)
``core_rst_n`` asserted from the setup phase for    ``PSLVERR``, or normal
fewer than 16 ``apb_pclk`` cycles                   completion after the
                                                    reset
core reset begins after the access was passed to    ``PSLVERR``, or normal
the core                                            completion if the
                                                    answer arrived first
==================================================  ========================

While the core is held in reset, an access ends with ``PSLVERR`` after 16
wait states. An access whose setup phase falls in the first cycle after
``apb_presetn`` rises completes with 4 to 7 wait states, as a normal
access does with 5 or 6.

An access that completes without ``PSLVERR`` always returns its own answer,
never one left from before a core reset. A request that was pending when
the core reset began is never carried out after the reset. While
``apb_presetn`` is asserted the slave does not answer, and a write cut by
``apb_presetn`` may or may not take place.

7. Forwarding
=============

7.1 Buffer
----------

Word w of cell c is in bank (c + w) mod 8, row c. A packet of L words takes
ceil(L / 8) cells, chained in the link RAM.

Let t count core cycles from the end of the core reset. Port n writes
bank (t + n) mod 8 in cycle t, its slot, so the words of one cell are
written in consecutive cycles of one port. Each port's words wait for
their slot in its skid of 16 words. A word that reaches the skid later
than the cycle after the word before it in its cell misses its slot and
is written eight cycles after the slot it missed, and the words behind it
follow it back to back. A cell's first word may be written in any slot:
its cell is taken from the free cells c with c mod 8 equal to the bank of
that slot. Which of those cells is taken is the design's choice (it takes
the lowest one it sees, other than a cell it gave in the cycle before).
The choice changes no admission result and no timing at any port. It is
seen only in the cell numbers on ``egr_cell``, ``egr_rpl_cell`` and
``ret_cell``.

Up to two cells are allocated per cycle. When more than two ports want a
cell for cycle t, or the free cells of a port's slot bank run out, the
ports are ranked from port (t mod 8) upward and the first two whose slot
bank has a free cell get one. Every other port's cell starts in the next
slot that can serve it, ranked again for that cycle. Eight first words
that meet in one cycle are thus all written within four cycles, the last
three cycles late.

Writes never meet on a bank. Reads meet on a bank when two outputs want
it in one cycle: the output whose slot it is, output (b - t) mod 8 for
bank b, wins, and otherwise the order from that output upward decides.
Link RAM and descriptor RAM writes that meet in one cycle are served in
an order that the design is free to choose, and no port sees it, because a
reader never reads a link or a descriptor whose write is still waiting. It
takes the writer's hand-off or waits for the write.

7.2 Admission
-------------

At a packet's first word the top accepts a packet of priority p from
port n to output o, with bound B cells (section 5.3), only if all three
tests pass:

1. the free cells, less those reserved, exceed WM<p> plus B plus the
   bounds of the first words of ports below n in the same cycle;
2. port n's skid holds fewer words than SKID_RETRY;
3. output o holds, queued and reserved, fewer cells than OUT_CAP(o, p)
   less the bounds of the first words of ports below n to output o in
   the same cycle.

Output o holds the cells of packets admitted to it and not yet taken from
its queue by its reader.

First words that reach the top in the same cycle are decided together in
that cycle, so the order between them is by port number as above. The
top reserves B cells at acceptance, never allocates a cell beyond them,
and releases the unused ones at the packet's end. A word that would need
a cell beyond the reservation is discarded (its credit returned) and the
packet ends as bad after the words before it: it is marked bad in its
descriptor, whose length counts the words written, and its egress drops it
or ends it with stomp.

When an output's partner stops answering, its queue reaches OUT_CAP and
every packet to it is retried. A source resends a retried packet before
those behind it (section 5.4), so every source with a packet for that
output stalls on all outputs at that priority and below.

7.3 Drop after retry
--------------------

After the top retries a packet from port n it answers "dropped" to every
later packet from port n until a packet with ``ing_restart`` arrives,
which is admitted normally.

7.4 Egress pause
----------------

While the egress holds packets to retransmit it sets ``egr_pause`` for
every priority at or below the highest priority among them, so queued
packets of higher priority can still leave.

7.5 Output order
----------------

Each output sends its highest-priority queued packet first.

8. Crossings
============

Every crossing between clock domains uses a two-stage synchronizer. The
elastic buffers and transmit FIFOs pass Gray-coded pointers that count
through a cyclic Gray sequence of 2 x depth states. The APB crossing is a
request and acknowledge handshake with held data.

9. Resets of one domain
=======================

========================  ===============================================
Reset alone               Effect
========================  ===============================================
rx_rst_n<l>               lane l's elastic buffer is emptied as one unit
                          (both pointers cleared), the lane is not ready,
                          the link of that port goes down and a packet in
                          progress is ended as bad. Answers that arrive
                          while the link is down are lost, and the
                          packets they answered wait for the link
                          timeout (section 5.4, transmit rule 6). After
                          the release the lane reads ready in LINK once
                          both sides of its buffer have refilled, no
                          sooner than 4 rx_clk<l> cycles after the
                          release
tx_rst_n                  the transmit FIFO of the port is emptied as one
                          unit; the core side holds until it is ready.
                          The receive side goes on receiving packets.
                          Their answers wait and are sent after the
                          reset ends, the ninth as packet-retry
                          (section 5.4)
core_rst_n                all core state clears, every cell is free, all
                          FIFOs toward the core and the skids are
                          emptied, the slot count t restarts, links come up
                          again after the FIFOs refill; APB accesses to
                          core registers end with PSLVERR meanwhile
                          (see below for the transmit lanes); ackIDs
                          restart at 0 in both directions, so the link
                          partner must restart its own ackIDs at 0 before
                          it sends again (a partner that keeps its ackIDs
                          through a core reset is not supported)
apb_presetn               APB slave returns to idle; the core is untouched
========================  ===============================================

No port accepts a transfer while the logic behind it is in reset.

A core reset also empties each transmit FIFO as one unit. From 35 ns after
``core_rst_n`` falls until the next ALIGN column, the transmit lanes carry
no data block and no control symbol, so nothing written before the reset
is sent after it. While the reset lasts they carry all-zero blocks (sync
header 00), which take the partner's link down, and after it IDLE columns
until the first ALIGN column (section 5.2). The 35 ns cover the reset synchronizer of the transmit
side and the columns already in the lane pipeline.
