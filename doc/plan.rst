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
macros, the write and read crossbars, the bank scheduler, one skid per
port, the queue manager and the APB3 registers. SerDes and PLL are outside the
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
packets per cycle                      1                one descriptor
                                                        write per cycle
shortest packet at line rate           6 words          8 x 0.77 / 1 - 1
cells per cycle, 9-word packets        1.23             2 cells per 10
                                                        blocks
cell allocations per cycle             2                free map groups
cell returns per cycle                 8                one per egress
=====================================  ===============  ==================

Each packet on a link takes one delimiter block besides its words, so eight
ports at line rate offer 8 x 0.77 / (L + 1) packets per cycle for packets of
L words. Admission decides every first word of a cycle together, but each
packet takes one descriptor write, one per cycle, so line rate holds for L
of 6 words (48 bytes, 56 on the link) and longer. Shorter packets are paced by retry.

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

3.2 Write slots
---------------

Let t count core cycles from the end of the core reset, and let a word be
written in cycle t when it enters the crossbar register at the end of
cycle t (the macro is written in cycle t + 1). Port p writes bank
(t + p) mod 8 in cycle t. In every cycle the eight ports hold eight
different banks, so writes never conflict, the bank scheduler takes no
write requests, and the write crossbar is a fixed rotation: in cycle t
bank b takes the word of port (b - t) mod 8.

Word w of cell c is in bank (c + w) mod 8 (section 3.1), so the words of
one cell are written in consecutive cycles, and a cell starts in the slot
whose bank is c mod 8. A word that reaches its skid one or more cycles
after the word before it in the same cell misses its slot. It waits for
the port's next turn at that bank, eight cycles after the slot it missed,
and the words behind it are then written back to back from the skid. The
first word of a packet, and the first word of each later cell, starts in
any slot (section 3.4), so it never waits for a slot, only for its
allocation.

3.3 Skids
---------

Each port has one skid in the top, beside the bank row between the port's
transport register and the crossbar: a FIFO of 16 words
(``SKID_WORDS``) with one read port, which replaces the staging FIFO. Each
word of an accepted packet is written into it at the end of the cycle in
which it stands in the transport register, and leaves it in the port's
slot, one cycle later at the earliest. Every word therefore spends one
cycle in the skid at least. The words of a packet that admission retries
or drops, and any word beyond a packet's reservation (section 3.6), are
not written into the skid.

The figures that size the skid are listed below. The column cadence is
the lanes' delivery: four words in at most four consecutive cycles, one
column every 5.2 cycles on average, and at least one cycle without a word
between two columns. Two columns follow each other without a gap only
when the elastic buffers hold a column ahead, which happens at link-up and
while lane skew settles, not in steady traffic.

==============================================  =====  ===================
Quantity                                        Value  Basis
==============================================  =====  ===================
delay of a word in the skid, on time            1      one skid cycle
delay of a word that misses its slot            8      next turn at its
                                                       bank
wait of a first word when eight first words     3      two allocations per
meet in one cycle                                      cycle (section 3.4)
longest delay of a word in the skid             11     8 + 3, a first word
                                                       behind a missed one
highest fill from slot and allocation waits     11     8 words by one slot
                                                       wait, 3 more during
                                                       an allocation wait
cycles a credit is away from the partition      9 + d  d = delay in the
                                                       skid, chain below
longest time a credit is away                   20     9 + 11
words the lanes deliver in 20 cycles            16     25 ns, at most four
                                                       columns
partition credits (``ING_CREDITS``)             16     = words in 20 cycles
skid depth                                      16     = credits, so the
                                                       skid cannot overflow
==============================================  =====  ===================

A credit makes the following round. The partition sends a word in cycle
S and spends a credit. The word passes the ingress output register (S),
the partition's pin register (S + 1), the top's boundary register
(S + 2) and transport register (S + 3), and is written into the skid
(S + 4). It leaves the skid at the end of cycle S + 4 + d, and the top
returns its credit through the credit register, the credit's transport
and boundary registers and the partition's pin register to the
partition's credit count, which the partition can spend from cycle
S + 9 + d + 1. A credit is therefore away 9 + d cycles, 10 for a word on
time and 20 at the longest delay.

The credit register carries one credit per cycle. A word that leaves the
skid and a word dropped at the skid's entry (d = 0) can fall in the same
cycle, and the second credit then waits in a small count of credits owed,
which the register drains in cycles without a credit of their own.
Credits are alike, so the bound holds for them counted in order: words
reach the skid's entry at most one per cycle, so the n-th credit leaves
the credit register no later than 11 cycles after the n-th word stood at
the skid's entry, whatever the count holds, and the partition regains its
n-th spent credit within 20 cycles. In 20 cycles (25 ns, less than four
lane cycles of 6.497 ns) the lanes deliver at most four columns, 16
words. With 16 credits, slot waits and allocation waits alone never leave
the partition without a credit: a slot wait delays a packet's words in
the skid, and it never stalls the ingress or ends a packet.

Credits can still run out if a skid stalls longer than 11 cycles, which
happens only when free-map groups run empty or allocations fall behind
for many cycles. The partition cannot stall its lanes, so it then ends the
packet as bad at once and answers it with packet-not-accepted, or answers
packet-retry when no credit is left at the first word (interface
section 3.2). Admission keeps this rare: it retries a first word when the
port's skid holds ``SKID_RETRY`` words or more, 12 at reset, one above
the highest fill that slot and allocation waits alone give (11), so those
waits alone never cause a retry. A skid reaches 12 words only when
allocations fall behind, as with packets shorter than 6 words on all
ports (review finding R2). ``SKID_MAX`` reports the highest fill of any
skid since the core reset.

3.4 Allocation
--------------

The free map holds 256 bits in eight groups by c mod 8, and takes back up
to eight returned cells per cycle. A cell is allocated from the group
whose first bank is the port's slot in the cycle in which the cell's first
word is written: group (t + p) mod 8 for port p in cycle t. The
allocation is decided in cycle t itself, from group summaries registered
in the cycle before, and the cell index goes straight into the row field
of the crossbar register with the word. Up to two cells are allocated
per cycle. The eight ports' slots lie in eight different groups, so two
allocations of one cycle never take from one group.

When more than two first words want a cell for the same cycle t, or a
port's group is empty, the ports are ranked from port (t mod 8) upward,
and the first two ranked ports whose group holds a free cell win. A first
word that does not win stays at the head of its skid and starts in the
next slot whose group can serve it, ranked again for that cycle. Eight
first words that meet in one cycle are therefore all served within four
cycles when their groups hold free cells, and the last waits three
cycles. A port's rank falls by one each cycle, so a first word waits at
most seven cycles for its rank while its groups hold cells.

The free map keeps one free cell of each group as its summary, found
from the map one cycle behind it, so a cell returned in the last cycle is
not yet seen. The summary is the group's lowest free cell, and after the
group gives a cell it becomes the lowest free cell other than the one just
given. A group counts as empty only when it has no other free cell. Which
free cell of a group is given changes no grant, wait or admission, so no
port sees the choice except as the cell numbers on ``egr_cell`` and
``ret_cell``.

The link RAM takes one write per cell after a packet's first, at most one
write per cycle. A writer requests a non-first cell's link write in the
cycle after its allocation, and the queue manager accepts one request per
cycle, taking the ports in an order that rotates every cycle, so a request
is accepted within eight cycles. The writer allocates its next cell only
after that acceptance, but starts its next packet without waiting for the
previous packet's last link write. The next cell's first word comes eight
cycles after the previous cell's first word at the earliest, so it waits
one cycle at most for the link. The descriptor RAM holds one write per
packet, as before.

3.5 Reads and the reader hand-off
---------------------------------

Reads keep the bank scheduler. Each output's reader requests one bank per
cycle. Bank b serves first the reader whose slot it is, output
(b - t) mod 8, and then the others in rotation order, so a reader in its
own slot keeps it as it moves one bank per cycle. A reader that follows
its writer in its own slot keeps a fixed lag behind it, because both move
one bank per cycle, and a slot wait of the writer moves the writer by
eight cycles, which leaves the lag unchanged.

A reader that follows a packet still being written takes each next
cell's index from the writer. When writer p allocates the next cell of its
packet, it presents a hand-off: the previous cell, the next cell and a
valid flag, held until its next hand-off. A hand-off still stands after
its packet's last word is written, until its link write is in the RAM.
The link RAM takes an accepted write at the edge that ends the cycle after
the acceptance, which is the earliest edge at which the hand-off can be
withdrawn. The writer's next packet can start meanwhile, but the queue
manager and the readers see the packet's end, and count its last word,
only in a cycle after that acceptance. Link writes wait for acceptance,
so a reader that reaches the cell boundary late would otherwise read a
link not yet written. Each queue entry carries the packet's source port,
so the reader knows which writer's hand-off to watch. A reader that reads
cell c of writer p's packet and needs the next cell takes it from the
hand-off when the flag is set and the previous cell is c. Otherwise it
has joined the packet after that hand-off, and it reads the link RAM at
c, where the link is already written. The writer allocates its next
cell, and so replaces the hand-off, only after the link write for c was
accepted (section 3.4), so the write reaches the RAM no later than the
edge that presents the new hand-off. The reader's own read of the macro
comes at least one cycle after it decides to read.

The hand-off register is loaded at the end of the cycle in which the
cell's first word is written, because the allocation is decided in that
cycle. The writer's count of written words, which bounds what a reader
may read, takes in that word at the same edge. A reader at its writer's
heels therefore sees the next cell's index as soon as it sees the cell's
first word, requests that word in its next slot like any other word of
the packet, and no cell boundary costs it a cycle. With one flow at line
rate a packet then carries no idle block inside it that the buffer causes
(section 3.7).

Each output link is as fast as each input link, so an output loaded at
its full rate has no spare slot in which to catch up. Every link slot that
carries no packet word, such as an end-of-packet delimiter that could have
been the next packet's start, leaves a backlog that only retries drain.
The output reader therefore starts the next packet without waiting for its
descriptor when the queue manager already holds its successor, and reads
ahead the descriptor of the packet expected next.

3.6 Reservation and admission
-----------------------------

Admission reserves what a packet can still need. A packet whose header
bounds its size (interface specification, section 5.3: format type 5
with a size of 1 to 35 words) reserves its bound, ceil(size / 8) cells;
any other packet reserves one maximum packet, 5 cells (35 words,
276 bytes).

Admission is decided at the first word, in the cycle in which it stands
in the transport register (section 4), for all first words of that cycle
together. A packet of priority p from port n, with bound B, is accepted
only if all three tests pass:

1. the free cells less the reserved cells exceed WM<p> plus B plus the
   bounds of the first words of ports below n in the same cycle;
2. port n's skid holds fewer than ``SKID_RETRY`` words;
3. output o holds, queued and reserved, fewer cells than
   OUT_CAP(o, p) less the bounds of the first words of ports below n to
   output o in the same cycle.

The packet's bound is reserved at acceptance. The top never allocates a
cell beyond it: a word that would open cell B + 1 is discarded at the
skid's entry, its credit is returned, and the packet ends as bad after
the words before it are written. Its descriptor then records the words
written, never the length that the ingress reported. At the packet's end
the cells it did not use are released. The ingress also ends
a packet as bad as soon as it passes the size its header allowed
(interface section 5.3), so a faulty partner or a bit error in the type
or size field cannot take cells that another accepted packet counts on.

The admission result reaches the partition's ``adm_`` pins 6 cycles after
the first word leaves the partition's ``ing_`` pins, counted below, and
the eight decisions of one cycle are made together, so the bound holds
with eight first words in one cycle.

=====  ==============================================================
Cycle  Step of the admission result
=====  ==============================================================
0      first word at the partition's ``ing_`` pin register
1      top boundary register; bounds and ranks of the cycle's first
       words computed from the word's type and size fields
2      transport register; bounds, needs and cap limits registered
3      decision for every first word of the cycle, result register
4      result transport register
5      result boundary register, on the ``adm_`` pins in cycle 6
=====  ==============================================================

The partition's ingress keeps eight records of packets awaiting their
answer and eight admission results. A packet takes at least two blocks
(one word and a delimiter), so at most three packets of a port start
within the 6 cycles of its result, well inside the eight records while
answers leave at once. The transmit side holds answers back for as long
as its FIFO is full or in reset. The last free record is therefore kept
for a packet-retry. Its stop discards later packets until
restart-from-retry, which takes effect only once the records are empty,
so the records never overflow and every packet is answered (interface
specification, section 5.4).

3.7 Egress start threshold
--------------------------

The egress starts transmitting a packet when 9 of its words, or all of
it, are in its buffer. This is the only start threshold.

The threshold covers the variation of a word's delay on its way to the
egress. The writer adds 7 cycles to a word that misses its slot (a delay
of 8 in the skid against 1), a reader at its writer's heels keeps a fixed
lag (section 3.5), a cell's first word may wait 1 cycle when three first
words meet for one cycle (3 when eight meet), and the output's column
phase against the input's adds up to 1 cycle. The words that arrive after
transmission starts must therefore lag the link by at most
7 + 1 + 1 = 9 cycles. The output link sends one word per block at the
same rate at which the input delivers them, so transmission that starts
with 9 words buffered runs dry only if the 8 word steps after the first
word spanned fewer than 9 cycles at the input. Eight consecutive words
of a packet cross at least two column boundaries, each with at least one
cycle without a word, so they span 10 cycles at least and 10.4 on average.
A threshold of 9 words thus keeps every idle block out of a packet at
line rate, with one cycle to spare, which also covers a first word that
waits 2 cycles. A cell's first word that waits longer, when more than
six first words meet or a group is empty, can put 1 or 2 idle blocks
into a packet; with a flow on every port this happens in about 1 of
3,000 packets.

The egress buffer and the top's credits for each output are 20 words. The
credit loop takes 12 cycles: 8 from a read grant to the egress buffer and
4 from the word's departure to the next grant, through the partition's pin
register and the top's boundary and transport registers. It holds about
9.2 words at line rate (12 x 0.77). With 9 words buffered at the start, 11
credits remain for the loop, so the reader keeps line rate while the
first words are sent, and the next packet gathers its 9 words while the
one ahead of it is sent. This holds only while the egress drains at the
link's rate. The transmit link therefore counts a column in its FIFO
level from the cycle after the column's last block, because a link that
overfills its FIFO by a column stalls and then drains the egress at one
word per cycle, 12 words in one loop time. The limit is the outstanding
table of 32 entries.
Credits count against it as possible new packets, and more than 20
credits (24 were tried) already paused the top at a 150 ns round trip and
lowered the line rate.

3.8 Own time of a cell
----------------------

A cell is held from its packet's admission until the admission count sees
it free again. The cycles of the first cell of a 72-byte packet (9 words)
at line rate without contention and with no partner delay are listed
below. Rows marked "measured" were measured in the workload of the first
full pass (commit 3276556) at bench seed 1 (partner delay 0, output 3,
103 packets), as the
mean from the egress's end-of-packet item to the partner's end of packet
and from there to the acknowledgment at the egress; the others are counted
from the RTL.

===  ===========================================================  ======  ======
Row  Stage                                                        Before  After
===  ===========================================================  ======  ======
1    admission (cycle 3) to the crossbar register, one skid    1       1
     cycle
2    crossbar register to the egress partition's input register   8       9
     (cycles 5 to 13 of section 4, 5 to 12 before)
3    egress buffer write                                          1       1
4    start threshold: 8 more words at 0.77 words per cycle        3.9     10.4
     (3 more before, at 4 words)
5    transmission, start symbol to end symbol: 10 blocks          13.0    13.0
6    end symbol to the partner's end of packet: transmit FIFO     19.5    19.5
     fill, write pointer synchronizer, lane output register,
     pins (measured)
7    partner's acknowledgment on its next delimiter, its lane     34.2    34.2
     output, receive capture, elastic buffer and its pointer
     synchronizer, lane align column and block registers,
     receive link stages A, B and its symbol register (measured)
8    symbol to retire: target ackID register                      1       1
9    retire to the egress's ``ret_`` pin register: entry state,   6       4
     return mask, return pick, return register, ``ret_``
     register, pin register
10   top boundary, transport, free map and return sum,            4       4
     admission count
     **own time, core cycles**                                    91.6    97.1
     **own time, ns**                                             114.5   121.4
===  ===========================================================  ======  ======

Two register stages are removed, both in the egress's return path of the
partition. Neither is a timing or synchronizer stage:

* the return mask register: the return pick is registered directly from
  the entry states (a 3-bit compare per entry and a 32-entry first-set),
  one stage in place of two;
* the egress's own ``ret_valid`` and ``ret_cell`` register: the partition's
  pin register takes the return register's cell directly.

No other stage is removed. Rows 6 and 7 hold the transmit FIFO's fill
mark, which keeps its lanes from running dry (review finding R10), the
synchronizers, the partner and the receive side's CRC stages, which
timing needs. The receive link's symbol register also stays: the symbol
decode feeds the egress's flush and start logic, which reaches the
transmit FIFO's write in the same cycle. The start threshold of row 4
rises from 4 to 9 words (section 3.7), and row 2 takes one cycle more for
the enqueue after the allocation (section 4), so the own time rises from
91.6 to 97.1 cycles (121.4 ns) after the two removals. The bench measured
about 94 cycles (118 ns) in the first full pass. Row 2 counts the macro's
own read edge in both columns.

3.9 Buffer budget and round trip
--------------------------------

The cells in use are the allocated and reserved cells, 256 less the free
cells not reserved. At line rate each packet adds its cells at admission
and gives them back one own time plus the partner's delay later, so the
cells in use are the fill rate times the holding time:

   U = f x (T_own + d) + R_u

where f is the fill rate, T_own the own time (section 3.8), d the
partner's delay of its acknowledgment and R_u the cells reserved beyond
what packets use. Admission of a priority-0 packet with bound B passes
while U + B < 256 - WM0, and U moves around its mean by the steps of the
packets being admitted and returned. The budget is therefore

   256 = WM0 + (B + 1) + M + R_u + f x (T_own + d)

with the terms listed below for the workload's worst fill.

==================================================  ==========  ==========
Term                                                Value       Basis
==================================================  ==========  ==========
cells                                               256
priority-0 watermark WM0 (reset value)              15
admission need B + 1, 72-byte packet                3           bound 2
margin M for the steps of eight ports' counts       5           3 sigma
unused reservations R_u, exact bounds               0           section 3.6
fill rate f, 72-byte packets on eight ports         0.985 / ns  2 cells per
                                                                10 blocks
own time T_own                                      121.4 ns    section 3.8
held cells f x (T_own + d)                          233         remainder
holding time T_own + d                              236.5 ns    233 / 0.985
partner delay d for line rate                       115.1 ns
==================================================  ==========  ==========

The workload's packets are 72 and 144 bytes (9 and 18 words) from every
port to a permutation of outputs. The worst fill is the 72-byte packet,
80 bytes on the link in 10 blocks, every 16.24 ns per port: 2 cells per
10 blocks, 0.123 cells per ns per port and 0.985 for eight ports. A
144-byte packet fills 3 cells per 19 blocks, 0.778 cells per ns for eight
ports, and holds its cells 14.6 ns longer, which needs fewer cells at any
partner delay. Each port's count steps by one packet's cells (2) at each
admission and return, so it lies within one cell of its mean with a
standard deviation of 0.58 cells, 1.63 cells for eight independent ports,
and M is three of those, 5 cells.

By this budget line rate holds up to a partner delay of 115.1 ns, about
145 ns of round trip at the pins. The workload runs with a partner delay
of 115 ns (``ack_delay_ns``), which leaves 0.1 cells of the budget, keeps
its packets and prints ``FIGURE line_rate_pct``. It also runs once with a
partner delay of 120 ns (about 150 ns at the pins), the delay of the
first full pass, and prints ``FIGURE line_rate_pct_120ns``. After the
115 ns run it prints ``FIGURE skid_max``, the value of ``SKID_MAX``, in
place of the staging FIFO's ``stage_max``. At 120 ns the
held cells are 237.8, 4.8 above the budget, so a small shortfall is
expected there. Packets whose headers give no bound reserve 3 cells more
than a 72-byte packet uses until their end, about 22 cells for eight
ports, which would lower the partner delay for line rate to about 93 ns.

The design as built does not reach this budget. Over simulator seeds 1
to 5 the workload gives 95.3% to 96.7% of line rate at 115 ns and 89.2%
to 94.9% at 120 ns, so the design meets at least 95.3% and 89.2% against
the goal of 99%. The other figures listed below were measured at seed 1
at 115 ns on the revised RTL before the egress credit loop and the
writer's end hand-off were mended (top b666835, partition 6e7419a).

=========================================  ===============  ==============
Figure                                     Budget           Measured
=========================================  ===============  ==============
line rate, 115 ns (``line_rate_pct``)      99%              95.3%
line rate, 120 ns                          99%              89.2%
retries for buffer room                    none             80 of 80
holding time of a cell, cycles             189 (97.1 own,   229
                                           92 partner)
allocation to first read, cycles           uncontended      47
                                           (section 4)
reader busy cycles lost to bank conflicts                   12%
reader busy cycles lost to egress credits                   14%
=========================================  ===============  ==============

The equation has no term for the wait of a cell behind its output's
backlog: it takes every first read on the uncontended path of section 4.
A cell is held 40 cycles longer than the equation gives, and 47 cycles
pass between its allocation and its first read, so the holding time
exceeds the equation's by that backlog wait. The round trip derived above
(a partner delay of 115.1 ns) is therefore not reached by the design as
built. This stands as an open item of the buffer path, and the
architecture is unchanged.

4. First-word latency
=====================

The first word of a packet must reach the egress partition within 13 core
cycles of leaving the ingress partition, without contention. The budget is
listed below, with every cycle of the skid and of the bank read. Cycle n
ends with the clock edge that captures the step.

=====  ===================================================================
Cycle  Step
=====  ===================================================================
0      ingress partition output register (``ing_`` pin register)
1      top boundary register beside the partition
2      transport register at the bank cluster
3      admission decision; skid write
4      allocation from the group of the port's slot; crossbar register,
       row of the allocated cell; writer's word count and hand-off
5      macro write; packet enqueued, queue state updated
6      output scheduler picks the packet, read request registered
7      read grant, read address register
8      read address presented to the macro, macro read edge
9      bank read register
10     read crossbar register
11     transport register toward the egress partition
12     top boundary register beside the partition
13     egress partition input register
=====  ===================================================================

The first word spends one cycle in the skid (cycle 3 to cycle 4), which
takes the place of the staging FIFO's cycle, and is written in the first
slot it can take. The allocation has its own cycle after the admission
decision. The first word therefore arrives in cycle 13, the limit, and
leaves no margin. The latency unit testbench and the top-level
testbench's latency run both measure 13 cycles with the start of the
packet in each of the four lanes (12 before the buffer path revision). A
first word that waits for its allocation, when more than two first words
want a cell for one cycle, arrives one cycle later per cycle of wait,
three at most when eight meet. The output schedulers are in the top, so
a new packet never waits for a round trip to the egress partition. Only
replays are requested by the egress.

The budget is the same whichever lane the start of the packet arrives in,
because the ingress holds no word for a later word. The receive link
passes each word on as soon as the next block shows whether it was the
last, and the lane changes only when that block comes, before cycle 0,
and when word 1 reaches the skid, as listed below.

=============  ==========================  =================================
Word 0's lane  Next block                  Word 1 in the skid
=============  ==========================  =================================
0, 1 or 2      next cycle, same column     next cycle, written in the next
                                           slot
3              first block of the next     1 or 2 cycles late: misses its
               column, after the column    slot and is written 8 cycles
               gap (1 or 2 cycles)         after it, covered by the start
                                           threshold (section 3.7)
=============  ==========================  =================================

In every row word 0 leaves the skid in cycle 4, and the packet's
start-of-packet symbol, one block before word 0 (in the lane before it),
adds nothing after cycle 0.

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

The partition's planned size is 34,000 cells, with a ceiling of 50,000,
after its first synthesis at ``EB_DEPTH`` 6 (33,802 cells in the run the
limits record). The revision adds no storage to the partition: the words
that wait for a slot wait in the top's skids, so the partition's outline
stays as frozen. Synthesis of the revised partition (commit 6e7419a)
gives 34,316 cells and 11,421 registers. The egress grew by 515 cells
around the start threshold's compare, with no storage added.

5.2 Top
-------

The top synthesized to 88,875 cells of its own in run T18, with the
partitions as black boxes. The staging FIFOs (8 ports of 16 words with
two read ports) took 26,663 of them. After the revision the top is
planned at 75,000 cells, with a ceiling of 150,000: about 62,000 without
the staging FIFOs and about 13,000 for the eight skids of 16 words with
one read port.

Both levels stand above the requirements' estimates (25,000 and 16,000
cells) for two reasons. ASAP7's flip-flops have only an inverted output,
so a register read in its true form needs an inverter: 13,804 of the
top's 17,491 inverters stand at flip-flop outputs (``runs/T18-top-size.rst``).
The egress also keeps 32 outstanding packets with their cell lists. No
logic is added or removed to meet a size.

The counts by unit after the revision are listed below. They are the
synthesis figures of commit b666835 (estimates before layout, with every
module kept), and the layout's own counts follow later. The skids' read
multiplexers were moved into the write crossbar's module by synthesis, so
they are counted there.

===================================================  =======  =========
Unit                                                 Cells    Registers
===================================================  =======  =========
skids (8)                                            11,099   9,664
write crossbar                                       6,452    587
write ports (8)                                      2,670    672
read crossbar and bank scheduler                     3,252    691
free map                                             3,662    307
admission                                            5,001    472
queue manager                                        9,292    2,014
readers (8)                                          6,071    896
boundary and transport registers                     6,169    3,090
switch core's own logic                              10,155   750
RAM wrappers                                         2,662    557
APB registers, slave and bus masters                 3,313    1,199
top's own logic and synchronizers                    1,560
whole top                                            71,570   20,915
===================================================  =======  =========

The rows add to 71,358 cells, because the report by module counts each
of the small repeated modules once, and the whole top counts every
instance, the skid rows' 128 clock gates among them. The first pass gave
89,027 cells and 20,824 registers under the same script, so the revision
saves 17,457 cells at about the same number of registers. Flip-flops and
the inverters at their outputs make up the largest part of the top,
because ASAP7's flip-flops have only an inverted output.

5.3 Outline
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
bank row is centered in x, with the scheduler, the skids, the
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
