.. ==========================================================================
.. plan.rst
.. Specification, floorplan and clocking of the switch core
.. ==========================================================================

========================================
Switch core specification
========================================

1. Design
=========

The switch core connects eight x4 Serial RapidIO ports through a shared
packet buffer of 256 cells of 64 bytes (16 KB). It is built in ASAP7 at an
800 MHz core clock. Each port is one partition (``swc_port``), hardened once
and placed eight times. The top level (``swc_top``) holds the eighteen SRAM
macros, the write and read crossbars, the bank scheduler, the staging FIFOs,
the queue manager and the APB3 registers. SerDes and PLL are outside the
block.

A packet arrives on four lanes of 67-bit blocks. Each lane's blocks are
descrambled in the lane clock domain and cross into the core clock in a
per-lane elastic buffer. The receive link aligns the lanes, delineates
packets and control symbols and checks their CRCs, and the route lookup
finds the output from the destination ID. The ingress streams the packet to
the top one 64-bit word per cycle with a tag. The top admits or retries it
at its first word, writes it as 64-byte cells striped one word per bank and
links it into one of 32 queues (8 outputs x 4 priorities). The egress
partition transmits it, keeps it until the link partner acknowledges it and
then returns its cells to the free map.

The ports, the link layer subset and the registers are specified in
*Switch core interface specification* (doc/interface.rst). This document
gives the structure, the sizes and the budgets behind them.

2. Line rate and packet rate
============================

Each lane carries 10.3125 Gbaud of 67-bit blocks, so one block per lane
clock cycle of 6.497 ns (153.9 MHz). The payload rate of a port is
4 x 10.3125 x 64 / 67 = 39.4 Gb/s, against 64 x 0.8 = 51.2 Gb/s of core
bandwidth per port. A port therefore delivers 0.77 words per core cycle on
average, in bursts of four words every 5.2 cycles.

The figures that size the buffer path are listed below.

=====================================  ===============  ==================
Quantity                               Value            Basis
=====================================  ===============  ==================
blocks per port per core cycle         0.770            4 / (6.497 x 0.8)
words per cycle, eight ports           6.16             8 x 0.770
packet admissions per cycle            1                one descriptor
                                                        write per cycle
shortest packet at line rate           6 words          8 x 0.77 / 1 - 1
cells per cycle, 9-word packets        1.23             2 cells per 10
                                                        blocks
cell allocations per cycle             2                free map groups
cell returns per cycle                 8                one per egress
=====================================  ===============  ==================

Each packet on a link takes one delimiter block besides its words, so eight
ports at line rate offer 8 x 0.77 / (L + 1) packets per cycle for packets of
L words. With one admission per cycle, line rate holds for L of 6 words
(48 bytes, 56 on the link) and longer. Shorter packets are paced by retry.

3. Buffer and queues
====================

3.1 Cells and banks
-------------------

Word w of cell c is stored in bank (c + w) mod 8 at row c. Every cell uses
each bank once and cells start in every bank. A bank is two
``fakeregfile_128x64`` macros (rows 0 to 127 and 128 to 255) behind one
wrapper with one write and one read per cycle. Cell links and descriptors
use one ``fakeregfile_64x64`` each, as 256 slots of 16 bits written with
the bit mask. Read data is registered beside each macro.

3.2 Scheduling
--------------

The bank scheduler holds eight write and eight read requests. A port that
is granted bank b requests bank b + 1 in the next cycle, so ports fall into
a rotation and the request to grant to next-request loop stays in one cycle
inside the top. Ports still meet in the middle of a cell, because the lanes
deliver four words every 5.2 cycles. The staging FIFOs and the egress start
threshold of 4 words absorb those waits.

Each output link is as fast as each input link, so an output loaded at
its full rate has no spare slot in which to catch up. Every link slot that
carries no packet word, such as an end-of-packet delimiter that could have
been the next packet's start, leaves a backlog that only retries drain.
The output reader therefore starts the next packet without waiting for its
descriptor when the queue manager already holds its successor, and reads
ahead the descriptor of the packet expected next.

The egress buffer and the top's credits for each output are 20 words. The
credit loop, from a read grant through seven register stages to the egress
buffer and back as a credit, takes about 12 cycles and holds about 9 words
at link rate. The rest covers the start threshold of 4 words and a
reader's wait of up to 7 cycles for its bank slot when a packet starts, so
the next packet's first words are buffered when the previous packet ends.
The limit is the outstanding table of 32 entries. Credits count against it
as possible new packets, and with about 12 packets outstanding at a 150 ns
round trip, 24 credits already paused the top and lowered the line rate.

3.3 Allocation and admission
----------------------------

The free map holds 256 bits in eight groups by c mod 8. Up to two cells are
allocated per cycle, each from the group whose first bank matches the
requesting port's place in the rotation. When that group is empty the cell
is taken from the next group that has one, and the port's next bank request
moves to the new cell's first bank. Up to eight returned cells are taken
back per cycle.

Admission is decided at a packet's first word by the three tests of the
interface specification (section 7.2): free cells less reserved cells above
the priority's watermark plus one maximum packet, the port's staging FIFO
below its retry threshold, and the output's queued and reserved cells below
its cap for that priority. The cap is held per output and per priority, so
cells queued at a low priority never close an output to a higher one.
Five cells are reserved at acceptance and the unused ones are released at
the packet's end, so an accepted packet never runs out of cells.

3.4 Buffer round trip
---------------------

A cell stays allocated from its first word until the downstream partner
acknowledges its packet. The worst fill is a 72-byte packet (9 words), which
takes two cells and arrives every 10 blocks, that is every 16.24 ns at line
rate. One port then holds 2 / 16.24 = 0.123 cells per ns of holding time.

The budget of the plan is listed below. Its own time of a cell in the
switch (45 ns) counts the path to the egress, the start threshold and the
transmission.

==========================================  =========
Quantity                                    Value
==========================================  =========
cells                                       256
reserved, one packet per port (8 x 5)       40
priority-0 watermark (WM0 reset value)      15
cells per port for priority-0 traffic       25.1
holding time at 0.123 cells per ns          204 ns
time of a cell in the switch (plan)         45 ns
round trip for which line rate holds        159 ns
==========================================  =========

The bench measured a longer own time. A cell is held about 94 core cycles
(118 ns) with no delay at the partner: about 13 cycles from admission to
the egress, 5 to the start of transmission, 18 of transmission and 50 to
55 from the packet's end to its acknowledgment, which include the transmit
FIFO, the partner's lanes and the receive crossing. With the 204 ns of
holding time that the reset watermarks leave, line rate can therefore hold
only for a partner delay of up to about 85 ns. The workload runs with a
partner delay of 120 ns (about 150 ns of round trip at the pins). With
the 20-word egress buffer it reaches 90.3% of line rate there and 95.8%
with no partner delay (bench seed 1), so the goal of 99% is not met at any
round trip. At 120 ns the buffer is the limit: in a run at bench seed 2 a
mean of 53 cells was free but only 31 available, because packets still
being received held about 23 cells reserved beyond their needs, against
an admission need of 21 cells at priority 0.

Two more losses are known and not yet answered. A write port that idles
for a cycle or starts a packet leaves its bank slot and waits for banks
that other ports hold, so its staging FIFO fills, and a first word that
meets a fill of 8 or more is retried. The switch core's unit bench
retries 5 to 19 of 1,600 packets so at line rate. A reader close behind
its writer also waits for the cell link at each cell crossing: a single
flow from one port to one output carried 17 idle blocks inside 24 packets
(bench run test=order), all after word 8 or 16. Placing a packet's first
cell in a free bank slot, and handing a live packet's next cell from the
writer to the reader, are the changes that these point to. Both alter
sections 3.2 and 3.3 and need a review of their own.

4. First-word latency
=====================

The first word of a packet must reach the egress partition within 13 core
cycles of leaving the ingress partition, without contention. The budget is
listed below. Cycle n ends with the clock edge that captures the step.

=====  ===================================================================
Cycle  Step
=====  ===================================================================
0      ingress partition output register
1      top boundary register beside the partition
2      transport register at the bank cluster
3      staging FIFO, write request, tag to the queue manager
4      write grant, crossbar register, output scheduler sees the packet
5      macro write, read request and grant for word 0
6      read address presented to the macro
7      bank read register
8      read crossbar register
9      transport register toward the egress partition
10     top boundary register beside the partition
11     egress partition input register
=====  ===================================================================

This leaves two cycles of margin. The output schedulers are in the top, so a
new packet never waits for a round trip to the egress partition. Only
replays are requested by the egress.

5. Sizes
========

5.1 Partition
-------------

The partition's storage dominates its size. The first synthesis at
``EB_DEPTH`` 6 gave the counts listed below (slow corner, registers kept
by name).

===============================  =======  =========
Unit                             Cells    Registers
===============================  =======  =========
egress control                   13,801   3,384
transmit FIFO                    5,618    2,658
elastic buffers (4)              2,466    1,704
route lookup                     2,312    1,100
lane align                       1,733    348
partition pin registers          1,385    247
receive link                     1,377    393
lane receive (4)                 1,360    508
port registers                   1,260    313
ingress control                  1,188    357
whole partition                  33,774   11,427
===============================  =======  =========

The partition is 35% above the plan's 25,000 cells, mostly in the egress
control, whose outstanding table holds 32 packets with five cell indices
each beside a 16-word buffer (20 words since the change recorded in
``runs/rtl-changes.rst``). ``EB_DEPTH`` sets the elastic buffer entries
per lane (accepted range 6 to 12). It moves about 260 to 400 cells per
entry, so no depth brings the partition to 25,000. It is set to 6, the
depth nearest the plan, and the receive side absorbs 20 ns of lane skew at
that depth. Skew tolerance follows the depth, throughput does not.

The top synthesizes to 85,159 cells and 20,368 registers of its own, with
the partitions as black boxes. The staging FIFOs alone take 25,893 cells
(8 ports of 16 words with two read ports), against 4,000 in the plan.

5.2 Outline
-----------

The partition's cell area is 5,681 um2 after synthesis and 6,558 um2
after the scan swap (11,427 flip-flops at 0.0729 um2 each) and the taps. At
58% utilization this needs 11,316 um2 of core. With W = 2.4 D the
partition is 168.48 x 70.20 um, in whole sites and rows.

The die width is the clock corridor, four partitions, three channels and
an edge margin: 4.32 + 4 x 168.48 + 3 x 8.208 + 4.32 = 707.184 um. The
centre strip is set by wiring, not by cells. A cut through the middle of
the bank row is crossed by every port's write bus and every bank's read
data, about 1,100 data wires and 1,400 with control, on M4 and M6. The
strip's own cells fill only 28% of it. A 77.76 um strip overflowed by
25,127 at the first global route, nearly all horizontally over the bank
row, and 95.04 um brought this to 53 after the clock tree. A band of
4.32 um (16 rows) between each long die edge and its partitions holds the
buffers of the SerDes ports. The die is therefore 707.184 x 244.08 um
(2 x 4.32 + 2 x 70.20 + 95.04), a ratio of 2.9.

6. Floorplan
============

Four partitions sit along each long edge with their SerDes pins facing the
die edge. Each SerDes port is placed on the die edge under its partition
pin, and its buffer stands in the band between them. Ports 0 to 3 run left
to right along the bottom edge and ports 4 to 7 along the top edge,
mirrored about the x axis. The center strip holds the
SRAMs and the top logic.

In the center strip the APB block sits at the left end, with its pins on
the left short edge. The 16 data macros form one row at mid-height, one
bank to a pair. The two macros of a pair are mirrored so that their
left-edge M4 pins face a shared channel holding the bank's registers. The
bank row is centered in x, with the scheduler, the staging FIFOs, the
transport registers and the crossbars beside it. The link and descriptor
macros and the queue manager sit next to the bank row. Each port's boundary
registers sit opposite its partition's inner-edge pins. Macros keep R0 or
MY, because their M4 pins are reached horizontally.

Every ``ing_``, ``adm_``, ``egr_``, ``ret_`` and ``cfg_`` pin of a
partition is registered inside the partition within 10 um of the pin. The
partition holds 30% of the period on its side of the pin and the top 70%.

Partitions route to M6 and carry their supply pins on M6. The top routes
signals to M7 and crosses the partitions only on M7. Horizontal top wiring
uses M4 and M6 in the center strip, and M5 to M7 over the macros.

7. Clocks
=========

7.1 Domains
-----------

The clock domains are listed in the interface specification (section 2).
Every crossing uses a two-stage synchronizer. The elastic buffers and the
transmit FIFOs pass Gray pointers that count through a cyclic Gray sequence
of 2 x depth states. Such a sequence exists for any depth: a pointer of
depth D with W bits counts binary values from 2^(W-1) - D to
2^(W-1) + D - 1, and the reflected Gray codes of the two ends differ in the
top bit only. ``EB_DEPTH`` may therefore take any value from 6 to 12. The
APB crossing is a request and acknowledge handshake with held data.

7.2 Core clock distribution
---------------------------

The core clock enters at the lower-left corner. A root buffer there drives
a trunk up the left corridor to the center line, and a balanced tree on M6
and M7 at double width and spacing reaches one clock pin at the middle of
each partition's inner edge and the top's own leaf trees. The farthest
partition pin is about 650 um from the corner. The budget at the slow
corner is listed below.

==============================================  =========  ==========
Segment                                         Insertion  Skew share
==============================================  =========  ==========
corner pin to the eight partition clock pins    360 ps     25 ps
partition pin to its flops                      180 ps     40 ps
top flops and SRAM clock pins                              35 ps
total, against 600 ps and 100 ps                540 ps     100 ps
==============================================  =========  ==========

The trunk is routed before the top's signal nets. Beside each partition
pin's buffer, the trunk feeds two taps: one for the top's registers in
that half column, and one for the boundary registers facing that
partition alone. After the trees are built, the boundary tap's chain of
buffers is lengthened or shortened until its registers' mean arrival meets
the latency from the partition's clock pin to its pin registers, which
each of the partition's timing view sessions records (183 ps at the slow
corner). Whole buffers move the mean by about 21 ps, so the first two
buffers of the chain are then sized among BUFx2 to BUFx10 to bring it
nearest the partition's latency. A partition's port registers and the
top's boundary registers facing them are clocked within 20 ps of each
other at every corner (19.1 ps at SS, 11.1 ps at FF in run T18).

7.3 Lane clocks
---------------

The rx and tx clocks enter at each partition's outer edge beside their
lanes and feed small local trees, within 350 ps of insertion and 80 ps of
skew.

8. Timing budgets
=================

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF. The
uncertainties are 35 ps on the core clock, 150 ps on rx and tx and 300 ps on
APB for setup, and 10 ps for hold. Receive data has 0.3 to 2.9 ns of
clock-to-out and transmit data needs 2.6 ns of setup and 0.2 ns of hold,
both at the partition's clock pin. APB has 5.0 ns of input and output
delay. Gray pointer bits are bounded to 1.0 ns to their first synchronizer
and 250 ps of spread across one bus.

In ``scan`` mode ``test_mode`` and ``scan_en`` are 1 and every clock runs
at 100 MHz from its own port. Each chain lies in one clock domain and one
partition.

9. Power
========

Partitions carry M1 rails and M5 and M6 straps, with supply pins on M6. The
top adds M7 straps over all, M8 and M9 straps for the feed, and macro grids
over the SRAMs, whose M4 supply pins are crossed by M5 straps. Static IR
drop is held to 1.0% in a partition and 2.0% in the top, so the sum stays
within 3%. Macro power for the analysis is 1.2 mW per 128x64 macro and
0.8 mW per 64x64. The top is fed at bump-pitch points, not over every
strap. Supply bumps stand on a 50 um grid, each rail's row offset by half
a pitch from the other's, and each 16 um pad covers two M9 straps of its
rail. The M8 and M9 straps are 1.6 um wide, with one of each rail every
12.5 um. At 25 um the center strip dropped 3.5%. SLVT cells are held to
35% of cells at each level.
