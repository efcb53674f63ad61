.. ==========================================================================
.. models.rst
.. Protocol models and what they found
.. ==========================================================================

==========================
Protocol models
==========================

1. Models
=========

Two Murphi models check the link retry protocol and the buffer path of the
top before their RTL. ``make -f model/model.mk model`` generates each
checker, compiles it with ``-O2 -mcx16`` and runs it with four threads. A
Python reference model (``model/swc_model.py``) states the packet-level
behaviour of the whole switch, the write slots and allocation rules of the
buffer, and the buffer budget.

The results of the committed models are listed below. Times are wall
times on a shared machine with four threads.

==================  ===========  ==========  =============================
Model               States       Time        Properties
==================  ===========  ==========  =============================
link_retry.m        28,840       0.4 s       delivery once and in order,
                                             ownership, unexpected
                                             messages, liveness
queue_pipeline.m    146,704      85 s        cell ownership, bank writes,
                                             data and order, reservation,
                                             output cap, liveness
==================  ===========  ==========  =============================

Deadlock is checked as liveness: from every reachable state, the model
must still reach the state in which every packet is retired (link) or the
switch is idle with all cells free (queue). Stuck states are reported as
well.

2. Link retry model
===================

One transmitter (top queues, egress and outstanding table) sends three
packets of two priorities to one receiver (ingress, admission and the
top's drop state) over two channels. ackIDs count modulo 4 from 2, so they
wrap, and at most two packets are unacknowledged. The ingress holds up to
two packets that wait for their admission result. Either channel can
corrupt its first message. A corrupted packet reaches the receiver with a
CRC error, and a corrupted symbol is discarded. The link can also go down
and up, which loses everything in flight.

The admission answers accepted or retried at will. A partner may also
retry every low-priority packet until it accepts a high one, which it may
begin whenever a high packet is still undelivered.

2.1 Rules the model needed
--------------------------

The model passes only with the rules below, each now in the
specification. Every rule has a switch in the model that restores the
earlier text and gives the counterexample of section 4.

==========================  ==============================================
Switch                      Rule
==========================  ==============================================
REASSIGN_ACKID              Retransmitted packets take new ackIDs from k in
                            the order they are sent.
NEW_AHEAD_OF_REPLAY         A queued packet of a priority that the pause
                            leaves open goes ahead of replays.
MARK_EVERY_RECOVERY         The first packet after leaving either stopped
                            state carries the restart mark.
MARK_AT_LINK_UP (false)     Link up alone sets no restart mark.
LINK_TIMEOUT                link-request is sent again after a timeout.
RETIRE_ON_RETRY             packet-retry(k) retires every packet before k.
==========================  ==============================================

The following was also decided for the model and the RTL. A link-request
is answered in every receiver state. A packet that fails its CRC or
carries an unexpected ackID is still forwarded to the top with
``ing_bad``, and it is answered with packet-not-accepted whatever the top
answered for it. A restart-from-retry that arrives in input-error-stopped
is ignored. Any other message that a state does not expect stops the
model with an error.

2.2 What it leaves out
----------------------

The timeout fires only when both channels and the admission pipeline are
empty, so a timeout shorter than the round trip is not covered. Packets
marked bad at the source (``egr_bad``) and stomps are not in this model,
and neither are credits, words within a packet or more than two
priorities.

3. Queue pipeline model
=======================

One step of the model is one core cycle at word granularity. Two ingress
ports feed one output through a buffer of 4 cells in 2 banks, so a cell
holds 2 words and the free map has 2 groups. Port p writes bank
(t + p) mod 2 in cycle t, and word w of cell c is in bank (c + w) mod 2.
One cell is allocated per cycle, the scaled form of two for eight ports,
so allocations of one cycle collide. Each ingress partition sends a word
or nothing in each cycle, with a credit for each of its 2 skid entries.
The reader takes one word per cycle, and the partner accepts or retries
the oldest outstanding packet.

The tables are the free map with its copy one cycle behind and the cell
each group served last, the link RAM with one queued write per port, the
descriptor RAM, the queue with its tail flip-flops, the reservation count,
the output count, each writer's hand-off register and a one-entry
outstanding table. RAM writes become visible in the next cycle, and cells
returned in a cycle reach the lagged map two cycles later.

The model follows the specification in these points:

* A cell's first word is written in its port's slot, with a cell from the
  slot's group. A group serves its lowest free cell, and in the cycle after
  it served, its highest when that is not the cell just taken. Ports are
  ranked from port (t mod 2). A port whose group is empty or that is not
  ranked first waits for its next slot.
* A later word of a cell is written only in its bank's slot, so a word
  that misses its slot waits a full rotation.
* Admission decides the first words of one cycle together, from the
  registered counts, and counts the bounds of lower ports' first words.
  A refused packet never enters the skid.
* A packet of port 0 carries a header bound of 1 or 2 cells. The ingress
  ends a packet that runs past its size on the last allowed word, with
  ``ing_bad``. The top reserves the bound, never allocates past it, and
  releases the unused cells at the end.
* A writer that opens a later cell queues its link write and presents a
  hand-off (previous cell, next cell, valid). The link RAM takes one
  queued write per cycle in any order. A reader that needs the cell after
  c takes the hand-off of its packet's writer when it is valid and names
  c, and otherwise reads the link RAM at c.

Every cell carries its packet, position and written word count as a
scoreboard. The reader checks each word it reads, and the order of packets
from each port. No two writes may meet on a bank, no cell may be allocated
while allocated, and the reservation must never exceed the free cells.
When nothing is open, queued or outstanding, every cell must be free and
nothing reserved.

3.1 Rules the model needed
--------------------------

The model passes only with the rules below. Each has a switch in the model
that removes it and gives the counterexample of section 4 named after it.
HANDOFF_HELD was added to the specification (section 3.5) after this model
found case Q7. Before, the hand-off was dropped at the packet's end.

====================  ====================================================
Switch                Rule
====================  ====================================================
SLOT_WAIT             A first word whose slot group has no cell for it
                      waits for its next slot. It never takes a cell of
                      another group.
JUST_TAKEN            A group that served in the previous cycle gives its
                      highest free cell, or none when that is the cell it
                      just gave.
ADMIT_TOGETHER        A first word's tests count the bounds of the lower
                      ports' first words of the same cycle.
SAME_CYCLE_BYPASS     An enqueue sees the dequeue and the packet end of
                      the same cycle.
HANDOFF_HELD          A hand-off stays valid after its packet ends until
                      its link write is in the RAM.
LINK_FALLBACK         A reader without a matching hand-off reads the link
                      RAM.
RESERVATION_GUARD     A word that would open a cell past the bound is
                      discarded and the packet ends as bad.
LENGTH_WRITTEN        The end length in the descriptor or tail flip-flops
                      counts the words written, not ``ing_len``.
====================  ====================================================

The following was also decided for the model, and the RTL must do the
same. The allocation for cycle t and the write in cycle t are one model
step, so the lagged map is one cycle behind the decision. The reader knows
the port of the packet it reads, to find its writer's hand-off. A writer
makes no new hand-off while its previous link write is still queued, which
the specification derives from the eight-cycle bound on link writes. A
discarded word that carried the packet's end still ends the packet after
the words before it are written. With INGRESS_CUT set false (an ingress
that sends one word past the size as its bad end), the top's guard alone
keeps every property, in 174,248 states without liveness.

3.2 What it leaves out
----------------------

The model has one output and one priority. The ordering across
priorities and the egress pause are covered by the link model. Packets
have one or two cells, so a reader never lags a live writer by a whole
hand-off, and the case in which a later hand-off of the same packet names
another cell is not reached. Port 1 sends only one-cell packets without a
header bound, and packets become bad only through the ingress cut. These
limits keep the liveness pass under five minutes; with port 0
unrestricted and CRC errors on both ports the run without liveness did not
end in 600 s.

Descriptor writes land in the cycle in which they are made, so a read of
a descriptor whose write is still queued is not checked. The skid
threshold, credits beyond the two skid entries, the start threshold, the
egress credits and bank contention between readers are not modelled. A
retry arrives only while the reader is between packets, and the
outstanding table holds one packet.

4. Counterexamples
==================

Each counterexample below is a case for the testbench. The cycles are
those of the model, and the case states what the RTL test sets up. Q1 and
Q2 were found by the first model of the buffer path, whose allocation
fallback and single link write per cycle the revision replaced. Q3 is
found again by the revised model. Q9 and Q10 also need INGRESS_CUT set
false, because the ingress cut alone keeps such a word from the top.

====  =====================  ==============================================
Case  Switch                 Sequence and expected outcome
====  =====================  ==============================================
L1    REASSIGN_ACKID         A low packet (ackID k) and a high one (k+1)
                             are outstanding and the low one is retried.
                             The high one is resent first with k+1, is
                             not accepted, and link-response(k) starts
                             the same loop again.
L2    NEW_AHEAD_OF_REPLAY    Two low packets are retried by a partner that
                             retries low packets until it gets a high one.
                             A queued high packet waits behind the
                             replays, which are retried for ever.
L3    MARK_EVERY_RECOVERY    Packet k is retried while packet k+1, already
                             past the ingress, fails its CRC. The
                             restart-from-retry is lost, and the port
                             recovers through link-request. Without a
                             mark the top drops every packet after that.
L4    MARK_AT_LINK_UP        Packet k waits for its admission result when
                             the link goes down and up. Packet k+1 carries
                             the mark, k is retried, and the mark admits
                             k+1 ahead of k.
L5    LINK_TIMEOUT           A link-response (or the last
                             packet-accepted) is corrupted, and the
                             transmitter waits for ever.
L6    RETIRE_ON_RETRY        packet-accepted(k) is lost and
                             packet-retry(k+1) arrives. Without retiring
                             k, ackIDs restart from k, and a later
                             link-response retires a packet that was
                             never delivered.
Q1    (first model)          Ports 0 and 1 each take a cell of group 0,
                             then port 0 opens its second cell in group 0
                             while group 1 has two free cells.
Q2    (first model)          Both ports start packets in one cycle and
                             open their second cells in the next, which
                             needs two link writes.
Q3    SAME_CYCLE_BYPASS      A queue holds one ended packet A. In cycle 3
                             the reader finishes A and dequeues it while
                             port 1 writes the first word of B to the same
                             queue. From the registered queue B is linked
                             behind A, which has left, and B's end finds
                             its queue empty. Expected: B becomes the head
                             and is delivered.
Q4    SLOT_WAIT              Group 0 served cell 2 in cycle 5, and that is
                             its highest cell in the lagged map, so port
                             0's slot group counts empty in cycle 6 though
                             cell 0 is free. Taking cell 1 of group 1 puts
                             its word 0 in bank 1, where port 1 writes
                             word 1 of cell 2.
                             Test: free cells only outside port p's slot
                             group while another port writes mid-cell in
                             their bank. Expected: port p's first word is
                             written in its next slot that can serve it,
                             and no two writes meet on a bank.
Q5    JUST_TAKEN             Port 1's first word takes the lowest cell of
                             group 0 in cycle 1. Port 0's first word wants
                             group 0 in cycle 2, and the lagged map still
                             shows that cell free. Test: first words of
                             ports p and p - 1 in cycles t and t + 1, with
                             one free cell in group (t + p) mod 8, then
                             two. Expected: the second waits for its next
                             slot, or takes the group's highest cell.
Q6    ADMIT_TOGETHER         A one-cell packet not yet written holds its
                             reservation, so free less reserved is 3.
                             Ports 0 and 1 send first words with bound 2 in
                             one cycle, and each passes alone (3 > 2), so
                             4 cells are reserved of 3. Test: two first
                             words of bound B in one cycle with free less
                             reserved equal to WM<p> + 2B. Expected: the
                             lower port is accepted, the higher retried.
Q7    HANDOFF_HELD           Port 0 sends 3 words with bound 2. The third
                             opens the second cell and ends the packet in
                             cycle 4, so the hand-off is dropped while its
                             link write is still queued. In cycle 5 the
                             reader needs the next cell, finds no hand-off
                             and reads the link RAM before the write.
                             Test: packets of 9, 17 and 25 words while two
                             or more other ports open later cells in the
                             same cycle, with the reader at its writer's
                             heels. Expected: every word delivered from
                             the right cell.
Q8    LINK_FALLBACK          The reader is held by port 1's packets while
                             port 0's two-cell packet ends and its link
                             write lands, which withdraws the hand-off.
                             The reader then reaches the cell boundary and
                             waits for ever. Test: a two-cell packet read
                             only after its end. Expected: the reader takes
                             the link RAM and delivers it.
Q9    RESERVATION_GUARD      With an ingress that sends one word past the
                             size, a bound-1 packet's third word opens a
                             second cell, and the output count falls below
                             zero when its cells return. Test: at the
                             top's ``ing_`` pins, a packet of ftype 5 and
                             SIZE 8 that runs to 9 words. Expected: word 9
                             is discarded with its credit, the packet ends
                             bad with 8 words, and FREE returns to 256.
Q10   LENGTH_WRITTEN         The same packet with the end length taken
                             from ``ing_len`` (3 words, 9 in the test):
                             the reader follows the link of a second cell
                             that was never allocated. Expected, in the same test: the
                             descriptor length is 8 and the egress drops
                             the packet from its one cell.
====  =====================  ==============================================

4.1 Tests of the cases
----------------------

Cases Q3 to Q10 are directed tests of the switch core unit testbench
``swc_queue_cases_tb``. It drives the switch core's ``ing_``, ``adm_``,
``egr_`` and ``ret_`` ports as the partitions would, and also sends what
no partition sends, such as a word past the header's size. Each test is
run as ``+test=`` with the case name in lower case, and ``make unit`` runs
all of them. Every test checks each delivered word against the word sent
and the cell it came from, the length and bad flag at each packet's end,
every admission code, every ingress credit back and FREE at 256 once all
cells are returned. A cell that two packets hold at once is an error.

The test that covers each case is listed below, with what it sets up and
what it checks beyond the common checks.

====  ==========  ==========================================================
Case  Covered by  Set-up and checks
====  ==========  ==========================================================
Q3    q3          Packets of 1, 5 and 9 words from port 1 to output 4 at
                  priority 2, each followed 0 to 31 cycles later by a
                  3-word packet of port 6 to the same queue, so that the
                  dequeue of the only ended packet meets the enqueue. Both
                  packets are delivered, in the order of their enqueues.
Q4    q4          Group 3 is emptied by 32 one-word packets whose cells
                  the egress keeps. Ports 2 and 5 send a first word for the
                  slot in which their bank is 3, while the next port
                  writes word 3 of a cell in bank 4. The first cell is in
                  group 4 and the first word reaches the egress one cycle
                  later than an uncontended one.
Q5    q5          One free cell in group 6, then two. Ports 4 and 3, then
                  ports 1 and 0, send first words for cycles t and t + 1,
                  both in group 6. With one free cell the second port's
                  cell is in group 7, with two free cells both cells are in
                  group 6 and differ.
Q6    q6          Two or three first words of bound B in one cycle, with
                  WM<p> set to FREE less n B for n first words. The lower
                  ports are accepted and the highest is retried. With
                  WM<p> one lower all are accepted. Bounds 1, 2, 3 and 5,
                  all four priorities, with no cells in use and with 16.
Q7    q7          All eight ports send packets of 9, 17 or 25 words whose
                  first words reach the top in one cycle, in each of the 8
                  slot phases, so their last cells open within a few
                  cycles and their link writes queue. Each output's reader
                  is held by ``egr_pause`` for 0 to 24 cycles, from the
                  writer's heels to a cell behind it.
Q8    q8          Packets of 16, 24 and 35 words read after their end: by
                  a reader paused until then, by a reader stalled in the
                  first cell by its egress credits, and by a reader busy
                  with another port's 35-word packets.
Q9    q9          Type 5 packets that run past SIZE, read at the writer's
                  heels: SIZE 8 to 9 and to 12 words, SIZE 3 to 9, SIZE 16
                  to 17, and SIZE 8 to 9 from every port at once. Each ends
                  bad with 8 words (16 for SIZE 16) in its reserved cells,
                  every discarded word returns its credit and FREE returns
                  to 256.
Q10   q10         The same packet with the reader paused until its end, so
                  that the length comes from the queue's tail state, and
                  with packets queued behind it, so that it comes from the
                  descriptor. ``egr_len`` is 8 (16 for SIZE 16 at 20
                  words) with ``egr_bad`` set.
====  ==========  ==========================================================

The results, and the rules that each test was shown to catch on a copy of
the RTL with that rule removed, are in the run record of the queue model
cases.

5. Reference model figures
==========================

The reference model derives the partner delay for line rate from the
budget equation of the specification,
256 = WM0 + (B + 1) + M + R_u + f x (T_own + d). For 72-byte packets with
exact header bounds, WM0 is 15, B + 1 is 3, M is 5 cells (three standard
deviations of eight ports' counts, each uniform over one packet's 2
cells), R_u is 0 and f is 0.985 cells per ns. The own time is the sum of
the stages of the specification, 97.1 cycles. ``--figures`` prints the
results listed below.

============  ============  ==========  ========  ============  ===========
Packet        Interval      Fill        Own time  Held at       Delay for
(bytes)       (ns)          (cells/ns)  (ns)      120 ns        line rate
============  ============  ==========  ========  ============  ===========
72            16.24         0.985       121.4     237.8         115.2 ns
144           30.86         0.778       136.0     199.1         158.5 ns
============  ============  ==========  ========  ============  ===========

Line rate therefore holds up to a partner delay of 115.2 ns, set by the
72-byte case. The specification states 115.1 ns, from its rounded
holding time; the self-test accepts either. With 22 cells of unused
reservations, as packets without a header bound leave, the delay falls
to 92.8 ns.
