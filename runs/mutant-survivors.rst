.. ==========================================================================
.. mutant-survivors.rst
.. Mutants that the bench left alive, and their answers
.. ==========================================================================

==========================================
Bench: answers to the surviving mutants
==========================================

1. Draws
========

The mutant check of the sign-off draws 30 mutants over all modules and 20
in control logic. Three draws left survivors for the bench to answer, all
on the RTL of the first full pass (last RTL change fbd62f2):

=========  ======  ==================================  ==================
Level      Seed    Run                                 Own bench caught
=========  ======  ==================================  ==================
partition  2       mutants alone at 158a2ff            25 of 30, 18 of 20
partition  1       release run at 0687ca2              26 of 30, 20 of 20
top        1       mutants with the bench of 76e162c   27 of 30, 14 of 20
=========  ======  ==================================  ==================

At the partition's second draw mutant 18 was caught only by run
test=pause, which stands in the extra bench, so the own bench alone
reached 83.3%. The top's mutant 27 was answered earlier by the staging
fill checks of run test=route (commit e6c5e5e), now its skid fill checks.

Each survivor was read against the interface specification. A mutant that
changes what a port shows, where the specification states the outcome, a
latency, a rate or an order, gets a test. One that changes nothing at any
port is argued equivalent below. Each new test was checked by applying
its mutant by hand to scratch copies of the RTL at commits 3276556 and
6e7419a, outside ``rtl/``, and running the bench on them in the
simulator.

2. Survivors
============

The survivors and their answers are listed below. "P" marks the
partition's draws, whose mutants sit in ``dut.u_port0``, and "T" the
top's draw.

=====  =====================================================  ==============
No.    Mutant                                                 Answer
=====  =====================================================  ==============
P92    egress: in the drop state, a word that is not the      timing left
       packet's last sends the transmitter back to idle       free
P18    egress: bit 1 of an entry state read as 0 where        test
       waiting entries set the pending priorities             ``order``
P6     pin register: ``ret_cell`` resets to 2                 equivalent
P16    egress: the table tail resets to 8                     equivalent
P20    egress: ``arrival_drop`` stuck at 0                    equivalent
P27    egress: claimed entries take state code 7 for 6        equivalent
P99    egress: the replay request hold resets to 2            equivalent
P1     pin register: ``ing_restart`` not reset                equivalent
T0     egress of port 3: entry 0's complete and bad flags     equivalent
       not reset
P21    egress: bad waiting entries counted as replay          timing left
       candidates for one cycle                               free
P30    egress: ``egr_pause`` bit 2 never set by a pending     timing left
       replay                                                 free
T95    egress of port 0: credits always flow while the        timing left
       outstanding table is full                              free
T96    output reader: a picked packet never withdrawn on      timing left
       a pause                                                free
T90    queue manager: one rank of link write requests         order left
       ignored                                                free
T104   queue manager: end requests served last-first          order left
                                                              free
T5     free map: a group taken from reads empty in the        replaced by
       next cycle                                             the revision
P9     transmit link: the packet-accepted age stops at 45,    test
       so 47 is never reached                                 ``acks``
T94    elastic buffer of port 0, lane 3: write pointer code   equivalent
       advances while no block is written                     within the
                                                              lane limits
T100   receive link of port 4: the over-long flag stuck at    test
       0 (first draw on the revised RTL, section 7)           ``errors``
T7     output reader: a packet picked in the dequeue cycle    not caught
       only while a descriptor read is busy                   (section 8)
T101   output reader: the read-ahead descriptor never used    not caught
       at a packet start                                      (section 8)
=====  =====================================================  ==============

3. Tests
========

3.1 Bad packet dropped at output 0 (P92)
----------------------------------------

The egress ends a packet that the top marked bad with stomp if it has
started, and otherwise drops it (interface specification, section 5.4,
transmit side, rule 5). Run test=errors sent its bad packets to outputs 1
to 3 only, so the drop path of port 0's egress, the partition under test,
was never taken. Port 7 now sends a 4-word packet with a CRC error to
output 0. It is whole in the egress before it can start, so it is dropped
there, and port 7's later packets to output 0 must still be delivered.

This case was written for P92 as first read, a transmitter that stays in
its drop state after the packet, which it catches. The drawn mutant
inverts bit 2 of the state that the drop state holds while the packet's
last word has not come, so it returns to idle at the first such word
instead. It is answered in section 5.

3.2 Replay pause in the own bench (P18)
---------------------------------------

The replay pause case of run test=pause (a refused packet while a spread
packet of higher priority still arrives, and a third packet that must
wait for both) now also runs for six rounds at the end of run test=order,
which is in the partition's own list. The mutant lets the third packet
pass the packet that waits for retransmission in the first round.

3.3 Hand checks
---------------

The runs with each mutant applied by hand are listed below. On the RTL of
commit 3276556 the P18 case ran as run test=pause cut to the same six
rounds, because run test=order now also requires a single flow without
idle blocks, which that RTL does not meet. On the revised RTL (commit
6e7419a) the lines of both mutants are unchanged, and the runs are
those of the bench as committed.

=====  ================  ===========  ================  =====================
No.    Run               RTL          Without mutant    With mutant
=====  ================  ===========  ================  =====================
P92,   test=errors       3276556      pass              fails: output 0
first                                                   delivered 0 packets
read                                                    after the bad packet
P92,   test=errors       6e7419a      pass              fails, as above
first
read
P92    test=errors       6e7419a      pass              passes
P18    test=pause,       3276556      pass              fails in round 1:
       6 rounds                                         packet 2/0 passes
                                                        packet 1/1
P18    test=order        6e7419a      pass              fails: packet 2/5
                                                        passes packet 1/36
=====  ================  ===========  ================  =====================

4. Equivalent mutants
=====================

P6 and P1 change only a pin register's value during or right after a
core reset. The top reads ``ret_cell`` only with ``ret_valid`` and
``ing_restart`` only with ``ing_valid`` and ``ing_sop``, and both valid
flags are reset.

P16 starts the outstanding table at entry 8. The head walks through free
entries to the tail within eight cycles of the reset, long before a link
can carry a packet, and the table then works as before with every entry
renamed by eight places. The oldest waiting entry is chosen from the head
onwards, so the renaming keeps every choice but one: when two entries
wait to return their cells in the same cycle, the lower index goes
first. The free map is a bitmap, so both cells are free a few cycles
later whatever their order, and no port shows which went first.

P20 leaves later words of a dropped packet unmarked. In the egress's idle
state every word that is not a first word is popped whether marked or
not, and the transmitter leaves its body state in the cycle of every
flush, so no unmarked word of a dropped packet is ever sent.

P27 codes the claimed state as 7. No comparison reads the claimed code,
and state 7 takes the same moves as state 6.

P99 holds replay requests for two cycles after a core reset. No entry can
wait for a replay before a packet has arrived, which takes far longer.

T0 leaves entry 0's flags at their values from before a core reset. An
entry's flags are written at every first arrival, in the cycle in which
the entry leaves the free state, and read only while it is not free.

5. Order and timing that the specification leaves free
======================================================

P92 sends the transmitter back to idle while a dropped packet's words
remain. Idle pops every word that is not a first word, so the rest of
the packet is still dropped and nothing of it is sent. Only a pending
link-request or restart-from-retry then leaves ahead of the dropped
words, a few cycles earlier, and the interface specification states no
latency for either.

P21, P30, T95 and T96 change only when a replay is requested or when the
top is paused, by a few cycles, and only while a retransmission is
pending or an output's outstanding table is full. The partition drops
every new packet at or below a pending replay's priority on arrival and
replays it later, so the order that the interface specification states
(section 5.4, transmit side, rule 3, and section 7.4) holds with each of
them. No latency or rate is stated for replays or for an output whose
partner withholds its answers.

T90 and T104 change the order in which the queue manager serves link and
end requests that meet in one cycle. The interface specification
(section 7.1) leaves the order of link and descriptor RAM writes free,
and no port sees it.

T5 marks a free-map group empty for the cycle after every allocation from
it. The revision replaces the free map, and its specification makes a
group whose only free cell was just taken count as empty for that cycle.
Runs test=burst and test=full exercise the revised allocation with every
group served in one cycle and with groups run empty.

6. Mutants not caught
=====================

P9 stops the age of a waiting packet-accepted at 45 cycles, so it never
goes alone after 47 and waits for the next delimiter instead. The next
delimiter comes within 35 packet words, 36 blocks or about 47 cycles at
the lane rate, so the 47-cycle rule acts only when the transmitter's
column cadence stretches that by a cycle, and the answer then leaves at
most a cycle later. No port resolves that against the 6.5 ns column, and
no test from the ports catches it.

T94 lets lane 3's write pointer code run one entry ahead while no block
is written, which happens only while the lane refills after its reset.
The reader then takes one stale block in place of the first block after
the refill. The link is down then, and the stale block matters only if
it is an ALIGN block and the other lanes present ALIGN within the hold
window of about four columns after lane 3 becomes ready. The
specification does not bound when a lane becomes ready after its reset,
so no test from the ports can place an ALIGN column in that window. A
stated bound on the refill time would let run test=link place one there.

T7 and T101 slow the output reader's start of the next packet, which
costs link slots at changes of queue and so lowers the line rate. The
specification derives that line rate holds at the workload's partner
delay of 115 ns, and the sign-off judges the workload's
``line_rate_pct`` as a goal of 99%, not as a bench failure, so the
mutant check does not see the loss. On the RTL of the first full pass the
workload stays below line rate without any mutant, so a failing rate
check could not have told these mutants apart before the revision.

7. Draws on the revised RTL
===========================

The mutant check then ran alone on the revised RTL with the bench as
committed, at the partition's second draw (commit ab262a6, whose RTL is
that of 6e7419a) and at the top's first draw (commit c98f86d, RTL of
b666835). The results are listed below.

=========  ====  ================  =================  ======================
Level      Seed  Own bench, all    Own bench,         Survivors
                                   control
=========  ====  ================  =================  ======================
partition  2     26 of 30 (86.7%)  18 of 20 (90.0%)   6, 16, 20; 92, 99
top        1     29 of 30 (96.7%)  14 of 20 (70.0%)   0; 94, 95, 96, 100,
                                                      101, 104
=========  ====  ================  =================  ======================

At the partition's draw mutant 18 is now caught by the own bench (run
test=order), and the sign-off proved mutant 27 equivalent, as section 4
argues. At the top's draw mutants 5 and 7 no longer survive. The other
survivors are those answered in sections 4 to 6.

Mutant 100 of the top is new. It holds port 4's over-long flag in the
receive link at 0, so port 4 would pass on packets longer than their
SIZE, and packets beyond 35 words, without ending them. Run test=errors
sent such packets from port 5 alone. It now sends one from every port and
requires each to be refused (commit feb4967). Applied by hand on
the RTL of b666835, the mutant fails the run ("port 4: 0 of 1 packets
longer than their SIZE answered packet-not-accepted"), which passes
without it. The top's own bench then catches 15 of 20 control mutants.

8. Second answers on the revised RTL
===================================

The survivors of the top's first draw on the revised RTL (mutants 0, 94,
95, 96, 101 and 104) and the first-pass survivors P9, T7, T94 and T101
were read again against the specification. Where a mutant changes a stated
latency, rate or order it needs a test, and otherwise an argument for
every input that the specification allows.

8.1 Results
-----------

The answers are listed below. Every hand check applied the mutant to a
scratch copy of the RTL of commit b666835 in ``build/tb-mut2``, with the
bench of commit 08890f5.

======  ===========================  ================  ==================
No.     Answer                       Without mutant    With mutant
======  ===========================  ================  ==================
P9      run test=acks                pass, 5 answers   fails, 0 answers
                                     alone inside a    alone inside a
                                     packet            packet
101     run test=chain, not caught   fails             fails, more starts
                                                       late at output 4
T7      run test=chain, not caught   fails             fails, same
                                                       streams
0       equivalent (8.3)             (not run)
94      equivalent within the lane   (not run)
        limits (8.4)
95      timing left free (8.5)       (not run)
96      timing left free (8.5)       (not run)
104     order left free (8.5)        (not run)
======  ===========================  ================  ==================

Every other run of both levels' lists passes on the bench of 08890f5 with
the figures of section 7 unchanged. The sign-off's mutant check was not
run again.

8.2 Tests
---------

P9 stops the age of a waiting packet-accepted at 45, so the answer never
goes alone after 47 cycles and waits for the next delimiter. Back-to-back
35-word packets take 36 blocks from one delimiter to the next, 46.8
cycles, so the rule never acts in them. The packet that carries the
transmitter's ALIGN column takes 40 blocks, 52 cycles, and an answer that
becomes ready in its first 5 cycles must go alone, as a packet-accepted
with stype1 nop between two of its words. Run test=acks sends port 1's
35-word packets to output 0 back to back and a one-word packet from port
0 every 119 ns, so a single answer is waiting at a time and its start
moves about 3 ns through output 0's packets each time. After 64 ALIGN
periods (106 us) at least one answer must have gone alone inside a
packet. The run stands in the partition's extra bench, whose mutants sit
in port 0.

Run test=chain checks the rule of plan section 3.5 at the link. Two ports
send to each output at line rate, so the output's queues hold closed
packets, and one of the two mixes priorities so that the reader also
changes queue. A packet that its source saw accepted 20 ns before the
last word of the packet ahead of it reached the output was whole in the
buffer by then, and its start-of-packet must end that packet with no idle
block or end-of-packet between them. The committed RTL fails it at every
output, as listed below, so the run is kept out of the bench lists until
the design meets it, and it cannot answer mutant 101 or T7.

======  ========================  ===========================  ============
Output  Starts already queued     Not back to back, b666835    With 101
======  ========================  ===========================  ============
0       17                        6                            5
1       17                        6                            7
2       16                        8                            6
3       18                        7                            7
4       17                        7                            11
5       16                        6                            6
6       16                        6                            3
7       17                        4                            3
======  ========================  ===========================  ============

In the failing starts the output sends end-of-packet and the next
start-of-packet one column later (6.5 ns), twice two columns. Mutant 101
makes reader 4 wait for its descriptor at every start of a packet that is
neither open nor its queue's tail, which raises output 4 from 7 to 11.
Mutant T7 leaves every output's stream unchanged, because the cycle it
adds when the reader changes queue is lost among the design's own gaps.
The shortfall matches the workload's ``line_rate_pct`` of 91.3 against
the goal of 99 (review R21).

8.3 Mutant 0
------------

Mutant 0 starts the reset loop of port 3's egress at entry 1 for the
complete flags, so entry 0's complete flag keeps its value across a core
reset, while its bad flag is reset. Every read of a complete flag falls
in one of two cases:

* it is ANDed with the same entry's bad flag (the start, drop and return
  decisions and the waiting masks). The bad flag is 0 after the reset and
  is written only together with the complete flag, at the entry's first
  word and at its last, so the product is 0 until the first write and the
  same as without the mutant afterwards;
* it is read for the replay candidate, which must be in the waiting
  state. An entry leaves the free state only at the first word of a new
  packet, which writes its complete flag in the same edge.

No port can therefore see the stale flag.

8.4 Mutant 94 (T94)
-------------------

Mutant 94 loads lane 3's write pointer code of port 0 with the next count
in every write cycle, so in a cycle without a write the code runs one
entry ahead of the rows written. The lane writes a block in every cycle
except while it is not ready after a reset and while its buffer is full.

After a reset the code announces row 0 while ``wr_ready`` is still low.
The first block is written into row 0 at the edge that ends the first
cycle with ``wr_ready`` high, 6.497 ns after it rose. The reader sees
``wr_ready`` through two core stages and then counts four cycles before
it is ready, which takes at least 6.25 ns, and the aligner samples a head
only at the next core edge, at least 7.5 ns after ``wr_ready`` rose. Row 0
holds the new block by then.

A full buffer arises only while the link is up and another lane has no
block, because in the hunt every lane that does not hold ALIGN is popped
every two cycles and a lane holding ALIGN gives up after 20 cycles, four
blocks, short of the six entries. With the link up the aligner takes a
column every four cycles at most, so the reader reaches the announced row
after six columns, 30 ns after its first pop. The writer sees that pop
through two lane stages and writes the row at the following edge, within
19.5 ns. The reader therefore never reads the row before it is written,
including the block marked by the overflow, and the link goes down as
without the mutant.

The argument holds for lane clocks within their +/-100 ppm and for skew
that the buffer depth absorbs (plan section 5.1). A lane that stalls in
the hunt beyond these limits is outside what the specification allows.

8.5 Timing and order left free
------------------------------

Mutant 95 (T95) lets the egress start a packet with 9 words buffered
while its outstanding table is tight, that is while entries in use and
credits held by the top reach 32, instead of after the pause has settled.
The start threshold of plan section 3.7 is still met, the order of
packets is unchanged, and a packet started early can carry idle blocks
inside it only while the table is tight, which interface section 5.3
allows. No latency or rate is stated for an output whose partner
withholds its answers. Note that plan section 3.7 calls the 9-word rule
the only start threshold, while the committed RTL also waits on a tight
table.

Mutant 96 (T96) lets reader 0 send a packet that it picked before its
priority was paused. The egress drops every new packet at or below a
pending replay's priority on arrival and replays it after the older ones,
so the order at the link that interface sections 3.2 and 7.4 state is
kept. A pause for a tight table is kept by the credits, since each first
word spends a credit that the table already counts. Only the time at
which the packet leaves changes, and no latency is stated for it.

Mutant 104 (T104) serves the last of the end requests that meet in one
cycle in place of the first. Interface section 7.1 leaves that order
free. The rotation still puts every port last once in eight cycles, so
every end request is served within eight cycles as before. The effects
are a cycle's shift in when a reader learns a packet's length and when
unused reserved cells are released, and neither time is stated.

8.6 Not caught
--------------

Mutant 101 and the first-pass mutants T7 and T101 were not caught while
run test=chain, the run written for them, failed on the RTL. The run
passes since the egress credit loop was mended (b296054) and stands in
the extra benches, but the top's mutants have not been drawn again since,
so whether it catches them is not yet known.

9. Draw of run P17
==================

The whole sign-off run P17 of the partition (08f8c99, seed 1) caught 26
of 30 mutants over all modules and 20 of 20 in control logic, 83.3% of
the 30 by the own bench alone. The four survivors are listed below. None
has been answered by a test yet.

======  ==============================================================
Mutant  Change
======  ==============================================================
1       rtl/port/swc_port.sv:382, lane 0's ``core_rst`` stuck at 0 as the
        condition of its reset branch, in the logic of ``ing_restart``
17      rtl/port/swc_tx_fifo.sv:59, bit 1 of the fill difference stuck
        at 1, in the logic of ``u_tx_fifo.core_fill``
21      rtl/port/swc_egress_ctrl.sv:687, the bad-entry term of the wait
        mask stuck at 1, in the logic of ``u_egress.wait_mask``
29      rtl/port/swc_egress_ctrl.sv:777, bit 2 of ``order_mask`` stuck at
        0, in the logic of ``u_egress.egr_pause``
======  ==============================================================

P19 (6f86413, with run test=lanes in the extra bench) drew the same
mutants and left the same four. By their descriptions three match
survivors of the first draws that were read then (section 4 and
section 5): mutant 1 is P1 (``ing_restart`` not reset, equivalent), 21
is P21 (bad waiting entries counted as replay candidates) and 29 is P30
(``egr_pause`` bit 2 never set by a pending replay), both with timing
left free. Those readings were not repeated on this RTL. Mutant 17 makes
the core side of the transmit FIFO read its fill 2 higher whenever bit 1
of it is 0 (0 as 2, 1 as 3, 4 as 6); section 11 reads it.

Run test=route no longer compares the skid fills read after core resets
with those read with the ports in turn (25723f7). The top's mutant 27 was
answered by those fill checks, and the run has not been checked against
it since.


10. Top draw at 087c60b
=======================

The top's mutant check (seed 1) was run alone at commit 087c60b, the RTL
of 08f8c99, once in CI and once here with ``--only mutants``. Both draws
were the same: 28 of 30 caught over all modules (93.3% by the own bench
alone) and 13 of 20 in control logic, one short of the bar of 14. The
survivors were read against the specification, and the lane faults among
them were run against a new bench run on the mutated bench of that check
(its ``bench1`` build, rebuilt with the bench of e03936d).

======  ==========================================  ======================
Mutant  Change                                      Answer
======  ==========================================  ======================
108     lane aligner of port 4: the hold count is   run ``test=lanes``,
        cleared in every hunt step, so a lane       which hangs (the link
        holding ALIGN never gives up                of port 4 stays down
                                                    after a lost ALIGN
                                                    column)
109     elastic buffer of port 1, lane 1: the read  run ``test=lanes``:
        side turns ready without waiting for the    "port 1 lane 1 ready
        write side to refill                        right after its reset"
0       egress of port 3: entry 0's complete flag   equivalent (8.3)
        not reset
94      elastic buffer of port 0, lane 3: write     equivalent within the
        pointer code advances while no block is     lane limits (8.4)
        written
95      egress of port 0: credits always flow       timing left free (8.5)
        while the outstanding table is full
96      output reader 0: a picked packet never      timing left free (8.5)
        withdrawn on a pause
90      queue manager: one step of the link write   order left free, as
        rotation skips its port                     T90 (section 5)
102     queue manager: the last of the end          order left free, as
        requests that meet in a cycle is served     T104 (8.5)
6       output reader 2: the pick in the dequeue    timing left free
        cycle waits for a busy descriptor read      (section 11)
        instead of an idle one
======  ==========================================  ======================

Mutant 90 must sit in one step of the unrolled loop: stuck in all eight,
no link would ever be written and every packet of more than one cell
would wait for ever, while every run passes with it. The port of that
step is served at another step one cycle later, since the rotation
advances in every cycle.

Mutant 6 makes reader 2 skip the pick in the dequeue cycle whenever no
descriptor read is busy, so the next packet is picked one cycle later
from the idle state, and lets it pick in that cycle while a descriptor
read is busy. Whether the second case occurs, and what it does, was not
traced.

Run test=lanes resets each lane of every port alone in mid-traffic, one
lane number at a time on all eight ports, reads LINK during the reset and
again right after the release, and then makes every port lose one ALIGN
column on one lane in its retraining, as run test=link does for port 0
alone. Without a mutant it passes on the mutated bench and at simulator
seeds 1 to 5 in the project's simulator. Both levels list it in their
extra bench.

11. Readings of partition mutant 17 and top mutant 6
====================================================

Both mutants were read in the RTL and then traced in the project's
simulator on scratch copies outside ``rtl/`` and ``tb/``, at the RTL of
7ed3c89: a copy of the bench with a monitor added, and for mutant 17 a
copy of ``swc_tx_fifo.sv`` with the mutant applied by hand. Neither
reading added a test, and neither mutant has been caught.

Mutant 17 (partition) sets bit 1 of the core side's pointer difference
in the transmit FIFO, so it reads a fill of 0 as 2, 1 as 3, 4 as 6 and
5 as 7, and 2 and 3 as they are. The fill feeds only two terms. The
write ready (``core_fill < 7``) changes only at a fill of 5, and the
link starts no column at a fill of 4 with or without the mutant; the
largest fill read on ports 0, 3 and 7 in runs test=workload and
test=resets was 4 without the mutant and 6 (a fill of 4) with it. The link's fill mark (``fifo_level + column_done < 4``) changes
only at a fill of 1 with a column just completed, where the mutant holds
the next column's first lane for one core cycle. The monitor found that
case twice in run test=workload on port 0 without the mutant, at 133 ns
and 138 ns, both in the first fill after reset and none later. The
transmit lanes of all eight ports, compared at every transmit clock edge
in runs test=workload and test=resets with and without the mutant, were
identical. The FIFO fills at most 200 million columns per second against
about 154 million read, so a fill of 1 arises only when the FIFO starts
empty after a reset, before the transmit side reads. Answer: no change
at any pin in the runs traced; the one cycle that it moves lies before
the transmit side reads.

Mutant 6 (top) inverts ``!desc_busy`` in reader 2's pick in the dequeue
cycle. With no descriptor read busy the next packet is picked one cycle
later from the idle state. With a read busy it is picked in the dequeue
cycle while that read is in flight. An own descriptor read cannot be
busy in an acknowledged dequeue cycle: it is asked only while the
packet's successor or length is unknown and the packet is not its
queue's tail, the dequeue waits for a known successor, the length is
known before the last word, and with the head held a queue of three or
more packets cannot become a pair. The busy read is therefore a
read-ahead, whose answer goes to the read-ahead entry
(``ahead_pending``). The monitor, on the RTL without the mutant, found
35 cycles over the eight readers in run test=workload in which the
mutant would pick while a read is busy (3 of them at reader 2), and in
each the busy read was a read-ahead. The entry it fills names a packet
still queued at this output, whose cells stay allocated until that
packet is read and retired, and it is cleared at the next start, so the
started packet takes its length and successor as without the mutant.
Runs test=group, full, burst, order and chain showed no such cycle.
Answer: timing left free, as 8.5; only the cycle in which reader 2 picks
its next packet moves, by one cycle either way, and no latency is stated
for it.

12. Own benches at the release bars
===================================

A release counts only each level's own bench. At commit a37b969 the
mutant check was run alone at both levels with the draws that sign-off
uses (seed 1), with ``--only mutants``. The partition's draw took 2,129 s
and the top's 3,114 s, each alone with four threads.

12.1 Before
-----------

The mutants that the own bench left are listed below. "Extra" names the
run of the extra bench that caught the mutant.

=====  =======  =================================================  ==============
Level  Mutant   Change                                             Caught by
=====  =======  =================================================  ==============
P      9        ``ack_age`` stops at 45, so a packet-accepted      extra, run
                never goes alone after 47 cycles                   ``test=acks``
P      1        as P1 (section 4)                                  survivor
P      17       as in section 11                                   survivor
P      21       as P21 (section 5)                                 survivor
P      29       as P30 (section 5)                                 survivor
T      108      lane aligner of port 4: a lane holding ALIGN       extra, run
                never gives up                                     ``test=lanes``
T      109      elastic buffer of port 1, lane 1: read side        extra, run
                ready without waiting for the refill               ``test=lanes``
T      99       reader 4: ``!start_closed`` stuck at 0 in the      extra, run
                logic of ``start_known``                           ``test=chain``
T      0, 6     as in sections 8.3 and 11                          survivor
T      90, 94,  as in sections 8.4 and 8.5                         survivor
       95, 96,
       102
=====  =======  =================================================  ==============

The partition's own bench caught 25 of 30 (83.3%) and 20 of 20 in control
logic. The top's own bench caught 28 of 30 and 12 of 20 in control logic
(60.0%), against a bar of 14.

12.2 Tests
----------

Run test=link of the partition's list now ends with the case of run
test=answers for port 0. Its partner goes quiet, ports 6 and 7 alone send
priority-3 packets of 30 and 35 words to output 0, more than it can
carry, and port 0's transmit side is reset while its partner sends one
packet. The first answer must leave in the first column after the ALIGN
column. The egress then holds a packet's words at the release, so only
the 47-cycle rule sends the answer there. Run test=answers resets port 0
in the same way, but with one source per output, so the egress is often
empty at the release. On the mutated build it caught P9 on ports 0, 6
and 7 and not on the other five. The other
traffic is stopped first, because at full load the watermark retries
port 0's priority-0 packet and a packet-retry goes at once.

Run test=recovery of the top's list now checks port 2's counters once
the recovery is done, and then resets lane 1 of every port alone in
mid-traffic and loses one ALIGN column on one lane of every port, as run
test=lanes does. Both phases reuse that run's steps and checks. The
counters are checked before these phases because the lane resets disturb
every link.

12.3 Hand checks
----------------

Each mutant was applied by hand to a scratch copy of the RTL outside
``rtl/`` and the bench was built in Verilator. A hand-applied mutant
changes its module, so it is active in every instance, where sign-off
mutates one.

======  ============================  ===============  ============================
Mutant  Line changed                  Run              With the mutant
======  ============================  ===============  ============================
P9      ``ack_age != 6'd45``          test=link        fails: "port 0: first answer
        in ``swc_tx_link.sv``                          after a transmit reset in
                                                       column 6 of the restarted
                                                       lanes, 1 expected"
T108    ``1'b1`` in place of          test=recovery    fails: "port 0 link not up
        ``~(|head_align)``                             2040 ns after an ALIGN column
        in ``swc_lane_align.sv``                       lost on lane 1"
T109    ``1'b0`` in place of          test=recovery    fails: "port 3 lane 2 ready
        ``~wr_run_in_rd``                              at the end of its reset"
        in ``swc_elastic_buffer.sv``
======  ============================  ===============  ============================

Because the hand copy of T109 is active in every lane, it fails first at
the lane reset that run test=recovery already held. Sign-off's mutant is
in lane 1 of port 1 alone, which only the new lane phase resets.

12.4 After
----------

The new runs were also run on the mutated build of each check above,
rebuilt with the new bench, on every mutant that the own bench had left.
The runs that had caught every other mutant first are unchanged. Run
test=link catches P9 and none of 1, 17, 21 and 29. Run test=recovery
catches T108 and T109 and none of 0, 6, 90, 94, 95, 96, 99 and 102. Both
runs pass on that build with no mutant active.

The own-bench figures are listed below.

=========  ==============  ==============  ==============  ==============
Level      All, before     All, after      Control,        Control,
                                           before          after
=========  ==============  ==============  ==============  ==============
partition  25 of 30        26 of 30        20 of 20        20 of 20
           (83.3%)         (86.7%)
top        28 of 30        28 of 30        12 of 20        14 of 20
           (93.3%)         (93.3%)         (60.0%)         (70.0%)
=========  ==============  ==============  ==============  ==============

The after figures come from these runs, not from a new run of the
mutant check. The partition's mutant check was then repeated in run P21
at e95653c, on the same RTL and bench: 26 of 30 and 20 of 20, the own
bench alone 86.7% and 100%, survivors 1, 17, 21 and 29
(``runs/P21-T29-levels-record.rst``). The top's has not been repeated.

With ``--only design,bench`` at commit e901510 every run passes at both
levels (partition 20 of 20, top 56 of 56). The partition's twelve runs
took 43 s and the top's 44 s, both levels side by side on a loaded
machine, against the 40 s that sign-off advises. The times before the
change were not measured in the same way, and ``make sim`` was not run.
