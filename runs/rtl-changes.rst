.. ==========================================================================
.. rtl-changes.rst
.. RTL changes after the freeze
.. ==========================================================================

=========================
RTL changes after freeze
=========================

The RTL was frozen at commit 3863242. Each later change is listed below
with the report or failing test that asked for it.

=======  ==================================  ===================================
Commit   Change                              Reason
=======  ==================================  ===================================
73b65f6  slot RAM write mask decoded by      Top sign-off, mutants: with no
         comparing the slot's lane, in       mutant on, every packet of the
         place of a variable part-select     workload ended with a bad CRC on
         on the left side                    the RTL as Yosys reads it (run T6)
73b65f6  pointer and counter assertions      Top sign-off, gatesim: the
         start once their reset has been     Gray-step assertion of the lane
         seen                                elastic buffer fired before reset
                                             from every random start (run T6)
73b65f6  staging FIFO credit vector          Synthesis lint: the vector was
         declared before its first use       used ahead of its declaration
297e157  assertions wait for eight cycles    Top gatesim run from random
         of their own reset                  starts (run T7): a single cycle
                                             of reset from a random
                                             synchronizer state let the check
                                             compare arbitrary codes
19897f6  egress buffer and credits raised    Top sign-off, goals: line rate
         from 16 to 20 words                 84.4% against 99% (run T14)
d32dd88  a replay is chosen among waiting    Partition sign-off, bench
         packets that are still arriving     test=downstream after 19897f6
         too, and requested once whole
fbd62f2  highest staging fill compared as    Top sign-off, timing: the
         a tree of pairs                     slowest path at SS (run T17)
7439ec0  buffer path revision in the top:    Top sign-off, goals: line rate
         write slots, skids, allocation in   88.2% against 99% (run T18), and
         the slot's group, reader hand-off,  the review of the buffer path
         header-bound reservations, skid     revision (plan, section 13)
         registers
b666835  skid rows behind clock gates,       Synthesis of 7439ec0: skids of
         rotation-step write crossbar,       3,000 cells each, and new paths
         late selects between precomputed    from admission and the read
         counts, shallower admission sums    grants up to 204 ps short
a29f16f  receive link ends a packet as bad   Review of the buffer path, R23:
         at the word after its header        a reservation taken from the
         bound (format type 5, SIZE 1 to     header could be overrun
         35), 35 words otherwise
6e7419a  egress start threshold of 9         Top sign-off, goals: line rate
         words; return pick taken from the   88.2% (run T18); review of the
         entry states and the egress's own   buffer path, R21 and its minor
         ret_ register removed               finding on the start threshold
eea202f  only a packet-accepted that         Run test=stray: no link-request
         retires a packet restarts the       while stray packet-accepted
         link timeout                        symbols arrive (section 8)
06b2535  output count check restored         Gate-level starts had fired it
         behind the eight-cycle reset        before reset; it had been removed
         guard                               (cbee722)
67cf834  ingress keeps its last answer       Run test=txreset: packets lost
         record for a packet-retry           without an answer during a
                                             transmit reset (section 8)
b296054  egress credit loop of 12 cycles,    Run test=chain: queued packets
         transmit link paced by the column   left after an end-of-packet
         just written                        (section 8)
60f04eb  skid rows gated in four slices      Project clock tree check: the
                                             row trees came 100 to 150 ps
                                             late (runs T20, T21)
22fc1b6  writer starts its next packet       Run test=ppm: a good packet ran
         while the last link write waits     out of credit and was answered
                                             packet-not-accepted (section 8)
=======  ==================================  ===================================

1. Slot RAM write mask
======================

The mutation check reads the RTL through Yosys and simulates the result.
Yosys writes ``wr_mask[16 * wr_slot[1:0] +: 16] = 16'hFFFF`` as a
part-select of a 16-bit constant from a negative offset, and the simulator
evaluates such a select as if the offset were zero. Only lane 0 of each
64-bit row was then written, so every link and descriptor word of lanes 1
to 3 read back wrong. The same effect was reproduced with a small module
of one such select. The mask is now decoded with one compare per lane.
The logic is the same, and the equivalence check of the top's sign-off
(run T7) proved the synthesized netlist equal to this RTL.

2. Assertion guards
===================

The assertions of the elastic buffer, the transmit FIFO, the egress
controller and the partition's configuration answer are disabled while
their reset is asserted. From a random power-up state the reset
synchronizers can give a run of ones and then a zero before the bench's
reset has reached them, after which the Gray-step check compared
arbitrary codes. Each check now starts once its own reset has been held
for eight consecutive cycles. The flags load nothing but the checks, and
synthesis removes them.

None of these changes alters what the design does at its ports.

3. Egress buffer of 20 words
============================

Run T14 measured 84.4% of line rate in the workload. Traced in the
bench at a partner delay of 0, the output links carried packet words in
85.6% of their slots against 93.1% at the inputs. Of 159 packets sent on
port 0 in 4 us, 72 ended with an end-of-packet delimiter and idle blocks
because the next packet had fewer than the 4 start words in the egress
buffer. The reader then held 0 to 7 of its 16 credits: the credit loop
(grant, seven register stages to the egress buffer, the credit's way
back) takes about 12 cycles, which at link rate leaves about 6 words in
the buffer, and a reader that starts a cell outside its bank slot waits
up to 7 cycles. The output therefore fell behind its input, its queue
grew, and admission retried at the inputs.

The buffer and the top's credits per output are now 20 words. A larger
count was tried and is worse: at 24 the sum of outstanding entries and
credits reached the table's 32 entries at the 150 ns round trip, the
partition paused the top, and the line rate fell to 77 to 80%.

====================================  ============  ============
Workload (bench seeds)                16 words      20 words
====================================  ============  ============
partner delay 120 ns, seeds 1 to 4    83.7 to 85.0  88.6 to 90.6
partner delay 0, seeds 1 to 3         92.3 to 92.9  95.8 to 97.7
====================================  ============  ============

The bench's twelve runs and the run test=lost pass with the change, and
the unit benches give the same results as before (the four listed misses
of the switch core's unit bench remain, with the same retry counts).

4. Replay order with a packet still arriving
============================================

The partition's sign-off after the change above failed the bench run
test=downstream in its simulator, at every seed:

.. code-block:: text

   port 6: packet 3/48 prio 1 arrived before packet 3/49 prio 2 that waits
   for retransmission

The egress had sent packet 3/49 (priority 2) as ackID 49 while the
partner's retry of ackID 48 (packet 3/48, priority 1) was on its way. The
retry stopped 3/49 a few words in, with most of its words still to come
from the top. The replay choice only looked at waiting packets that had
fully arrived, so it requested 3/48 first, against the rule that
retransmissions leave highest priority first. The 16-word buffer had not
met this timing in the bench, but nothing prevented it. The egress unit
bench's link partner now checks the rule too: no packet is accepted while
a refused packet of higher priority, or one begun while the partner was
stopped, waits to come again. With that check the unit bench fails 5 of
its 7 runs on the egress of run T14 and 4 on that of commit 19897f6, and
passes all 7 with the fix.

A waiting packet now counts for the choice while it arrives, and the
chosen one is requested once it is whole and not bad. The check on bad
packets was added after the egress unit bench requested replays of
packets that completed as bad in the cycle of the request. With both, the
bench's twelve runs and test=lost pass in the sign-off's simulator and in
``make sim``, and the transmit side's unit benches pass.

5. Highest staging fill as a tree
=================================

The worst setup path of the top's sign-off in run T17 ended at the status
register of the highest staging fill, 33 cells deep, with 37.3 ps to
spare at SS:

.. code-block:: text

   Startpoint: u_core.g_writer[0].u_fifo.fill_max[2]$_SDFFE_PP0P_
   Endpoint: u_core.st_stage_max[0]$_SDFF_PP0_
       1.6360   data arrival time
       1.6733   data required time
       0.0373   slack (MET)

The eight ports' fills were compared one after another, so each compare
waited for the running highest. They are now compared in pairs, then in
pairs of pairs, which takes three compares in series. Both forms were
written as small modules of eight 5-bit fills and compared by a SAT proof
in the synthesis front end, run once outside the repository: no input
gives a different highest fill. The same proof fails on a tree whose last
compare keeps the lower value. The register's reset is unchanged.

6. Buffer path revision
=======================

Run T18 reached 88.2% of line rate against 99%, and the top synthesized
to 88,875 cells of its own. The plan's section 13 and the review of the
buffer path (findings R21 to R25 and the minor findings) revised the
write side of the buffer. The top's part of that revision landed in
7439ec0 and was tuned for timing and size in b666835.

Port p now writes bank (t + p) mod 8 in cycle t, so the bank scheduler
arbitrates reads alone and the write crossbar is a fixed rotation, built
as three steps of 1, 2 and 4 places. The staging FIFO gave way to a skid
of 16 words with one read port, whose rows sit behind clock gates. Words
of a retried or dropped packet, and words beyond a packet's reservation,
are dropped at the skid's entry and return only their credit. A cell is
allocated in the cycle its first word is written, from the group of the
port's slot, two per cycle, ranked from port t mod 8. The free map keeps
for each group a free cell other than the one it has just given. A
writer hands each later cell to the readers as the cell before, the cell
allocated and a valid flag, and allocates again only once that cell's
link is written, so a reader that missed the hand-off finds the link in
the RAM. Admission reserves the header's bound (format type 5 and its
size field) or 5 cells, and the writer ends a packet as bad at the last
word of its last reserved cell. SKID_RETRY (reset 12) and SKID_MAX take
the places of the staging registers.

Synthesis of 7439ec0 showed skids of about 3,000 cells each, because
every stored bit carried a hold multiplexer, and new paths from
admission into the skid counts and from the read grants into the readers'
credits. The second commit gated the skid rows, gave the write crossbar
and the free map their own slot counts, let late grants and keeps select
between counts formed from the registers, and summed the admission bounds
as weighted counts of ones.

The figures before and after are listed below. Synthesis figures are the
estimate before layout, from the project's script on the T18 RTL
(b75d082) and on b666835.

====================================  ==================  ==================
Figure                                Before              After
====================================  ==================  ==================
unit bench linerate, seeds 1 to 3     1,595, 1,581 and    1,600 of 1,600 at
(packets accepted of 1,600)           1,586; 5 to 19      every seed, no
                                      retried             retry
unit bench runs, 3 seeds each         12 runs, 3 fail     15 runs pass, with
                                      (linerate)          the new run bound
first-word latency, unit bench        12 (printed 11)     13, start in each
                                                          lane
first-word latency, bench             not measured        13 in each lane
test=latency
idle blocks inside packets,           17 in 24 packets    0
test=order
workload line rate at 115 ns          not run             88.7%
workload line rate at 120 ns          88.2% (run T18)     89.7%
SKID_MAX in the workload              no such register    9
top cells, flat synthesis             89,027              71,570
top registers                         20,824              20,915
worst slack estimate, ps              -332                -206
total negative slack estimate, ps     -426,828            -163,988
equivalence of the synthesized top    proved              proved
====================================  ==================  ==================

The unit latency bench counted its two ends in different processes, and
the simulator resumed the sending process after the edge's updates, which
hid one cycle. Both ends are now sampled in one process, and the figure
matches the bench's probe. The read path has a cycle that the plan's
latency table leaves out, the macro's own read edge between the read
address and the bank read register, so the pre-revision figure was 12
and the revised one is 13, the limit, where the plan counts 11 and 12.

The latest paths of the synthesized top are still the queue manager's
enqueue and end arbitration into the queue state, as in T18. The worst
of the revised units are the skid counts behind admission (-133 ps in
another synthesis of the same RTL) and the admission's cap limits from
the boundary stage (-85 ps). Two syntheses of the same RTL differed by
about 70 ps in the worst slack and by a factor of three in the total.

All 18 runs of the bench and its extra runs (make sim's list with
test=full, test=burst and test=latency) pass on b666835. The workload
stays short of the goal: all 80 of its retries at 115 ns were for buffer
room, a cell was held 229 cycles on average against the 187 of the
plan's budget (95.1 of its own and 92 of partner delay), and 47 of them
passed between a cell's allocation and its first read, behind the
output's backlog. The readers lost 12% of their busy cycles to read bank
conflicts and 14% to the egress credits. The sign-off's RTL comparison,
which left five compare points of the admission's returned-cell sum on
random cycles in T18, runs on the final netlist and was not run; the
equivalence checker of ``make equiv`` proves the synthesized top of both
commits, as it proved the T18 RTL.

7. Partition's share of the buffer path revision
================================================

The partition takes three changes from the same revision. The receive
link now ends a packet as bad at the word after the length that its
header allows: SIZE words (word 0, bits [22:17]) for format type 5 with
SIZE 1 to 35, and 35 words for any other packet. The allowed words go to
the top, the last with ``ing_eop`` and ``ing_bad``, and the packet is
answered with packet-not-accepted. The top can therefore reserve that
bound, and a faulty header cannot take cells that another packet counts
on (R23).

The egress starts a packet once 9 of its words, or all of it, are
buffered. A word that misses its bank slot in the top's skid arrives 7
cycles late, and 4 words did not cover that. In the egress unit bench's
new line-rate runs, with slot and allocation waits, a threshold of 4
left 268 to 370 idle blocks inside packets, thresholds of 8 and 10
failed the start check, and 9 left none.

Two register stages of the cell return are removed. The return pick is
taken straight from the entry states, and the partition's ``ret_`` pin
register takes the return register, so each cell returns two cycles
sooner. No synchronizer, Gray pointer or pin register changed, and the
ports are as before.

The figures before and after are listed below (synthesis estimate before
layout, the project's script).

=====================================  =================  ==================
Figure                                 Before             After
=====================================  =================  ==================
egress start threshold                 4 words            9 words
cell return stages, entry state to     6                  4
pin register
partition cells / registers            33,802 / 11,456    34,316 / 11,421
=====================================  =================  ==================

The partition's unit benches (receive, transmit and egress, elastic
buffer) and its twelve bench runs pass on the revised RTL. The egress
grows by 515 cells around the threshold's compare with no storage added.
A registered form of the compare gave 34,312 cells and was not kept.

8. Repairs of answers, link timeout, chaining and credits
=========================================================

A first word that found the ingress's eight answer records full was
discarded without an answer, and neither the input state nor the expected
ackID changed. The records fill whenever answers cannot leave, as during a
transmit reset. The ingress now answers packet-retry to a first word that
finds seven records in use, and that answer takes the last record. Its
stop keeps later packets out until restart-from-retry, which acts only
once the records are empty. Run test=txreset holds a port's transmit side
in reset for 600 ns while its partner sends 3 to 12 packets.

Every packet-accepted restarted the egress's response timer, also one for
an ackID that was not outstanding. Only one that retires a packet does so
now. Run test=stray sends such symbols every 1,500 cycles while a packet
waits for its answer.

The output ended a packet with end-of-packet while its successor was
queued, because the successor had 5 to 8 of its words in the egress
buffer at the delimiter slot. The credit loop took 14 to 15 cycles
against the plan's 12 (a register stage for owed credits, a second
``egr_credit`` register, and a reader that asked again only with two
credits), and the transmit link drained the buffer in bursts, since its
FIFO level counted a finished column two cycles late. Both are mended.

A good packet of port 7 in run test=ppm ran out of credit mid-packet and
was answered packet-not-accepted. Its writer had waited 5 cycles in its
finish state for the packet's last link write before it took the next
packet's first word, which then stayed 13 cycles in the skid against the
budget's 11. The writer now takes the next packet at once and holds only
the end's hand-off to the queue manager and the readers until the link is
written.

The figures before and after are listed below (bench seed 1, simulator
seed 1 unless stated).

=========================================  =================  ==================
Figure                                     Before             After
=========================================  =================  ==================
test=txreset, packets unanswered           3 of 12, 1 of 10   0
test=stray, link-request after the packet  none in 16,384     4,096 cycles
test=chain, pairs ending with end-of-      6 of 24            0 of 24
packet
one flow (test=flow), queued packets       758 of 1,990       1 of 1,011
after end-of-packet
one flow, retries of the source            13                 0
test=ppm, packet-not-accepted              1                  0 (seeds 1 to 3)
line rate at 115 ns, simulator seeds 1     88.7% (seed 1)     95.3% to 96.7%
to 5
line rate at 120 ns, simulator seeds 1     89.7% (seed 1)     89.2% to 94.9%
to 5
=========================================  =================  ==================

Every bench run that ``make sim`` lists, ``make unit`` and ``make lint`` pass on the
mended RTL. Run test=flow fails as listed in ``runs/weaknesses.rst``.

