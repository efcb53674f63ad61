.. ==========================================================================
.. models.rst
.. Protocol models and what they found
.. ==========================================================================

==========================
Protocol models
==========================

1. Models
=========

Two Murphi models check the link retry protocol and the queue manager
before their RTL. ``make -f model/model.mk model`` generates each checker,
compiles it with ``-O2 -mcx16`` and runs it with four threads. A Python
reference model (``model/swc_model.py``) states the packet-level behaviour
of the whole switch and derives the buffer round trip.

The results of the committed models are listed below.

==================  ===========  ==========  =============================
Model               States       Time        Properties
==================  ===========  ==========  =============================
link_retry.m        28,840       0.4 s       delivery once and in order,
                                             ownership, unexpected
                                             messages, liveness
queue_pipeline.m    285,712      41 s        cell ownership, data order,
                                             RAM write ports, caps,
                                             reservation, liveness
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

One step of the model is one core cycle at cell granularity. Two ingress
ports feed one output with two priorities through a free map of 4 cells
in 2 groups. In each cycle a port starts a packet, opens its second cell
or ends the packet as good or bad. The egress starts or reads one cell,
and the partner accepts or retries the oldest outstanding packet. Tables
are the free map, link RAM, descriptor RAM, both queues with their tail
flip-flops, the reservation count, the output count and a one-entry
outstanding table. RAM writes become visible in the next cycle, and cells
returned in a cycle can be allocated from the next one.

Every cell carries its packet and position as a scoreboard. The egress
checks each cell it reads, and the order of packets within one port and
priority. When nothing is open, queued or outstanding, every cell must be
free and nothing reserved.

3.1 Rules the model needed
--------------------------

The model passes only with the rules below.

====================  ====================================================
Switch                Rule
====================  ====================================================
ALLOC_FALLBACK        A request whose group has no free cell is served
                      from another group.
ONE_WRITE_A_CYCLE     One admission, one link write and one descriptor
                      write per cycle. A second port that needs one waits
                      a cycle in its staging FIFO.
SAME_CYCLE_BYPASS     An enqueue sees the dequeue and the packet end of
                      the same cycle.
====================  ====================================================

3.2 What it leaves out
----------------------

Words within a cell, credits, the staging FIFO threshold and the bank
rotation beyond the group choice are not modelled. Packets have one or
two cells and the outstanding table holds one packet. A retry arrives
only while the egress is between packets. Admission uses "at least" in
place of "more than", so that two packets fit in 4 cells. Port 1 sends
only good high-priority packets, which keeps the liveness pass under five
minutes. A run with both ports unrestricted and without the liveness
property explored 1,171,936 states in 33 s without error.

4. Counterexamples
==================

Each counterexample below is a case for the testbench.

====  =======================  ==============================================
Case  Switch                   Sequence
====  =======================  ==============================================
L1    REASSIGN_ACKID           A low packet (ackID k) and a high one (k+1)
                               are outstanding and the low one is retried.
                               The high one is resent first with k+1, is
                               not accepted, and link-response(k) starts
                               the same loop again.
L2    NEW_AHEAD_OF_REPLAY      Two low packets are retried by a partner that
                               retries low packets until it gets a high one.
                               A queued high packet waits behind the
                               replays, which are retried for ever.
L3    MARK_EVERY_RECOVERY      Packet k is retried while packet k+1, already
                               past the ingress, fails its CRC. The
                               restart-from-retry is lost, and the port
                               recovers through link-request. Without a
                               mark the top drops every packet after that.
L4    MARK_AT_LINK_UP          Packet k waits for its admission result when
                               the link goes down and up. Packet k+1 carries
                               the mark, k is retried, and the mark admits
                               k+1 ahead of k.
L5    LINK_TIMEOUT             A link-response (or the last
                               packet-accepted) is corrupted, and the
                               transmitter waits for ever.
L6    RETIRE_ON_RETRY          packet-accepted(k) is lost and
                               packet-retry(k+1) arrives. Without retiring
                               k, ackIDs restart from k, and a later
                               link-response retires a packet that was
                               never delivered.
Q1    ALLOC_FALLBACK           Ports 0 and 1 each take a cell of group 0,
                               then port 0 opens its second cell in group 0
                               while group 1 has two free cells.
Q2    ONE_WRITE_A_CYCLE        Both ports start packets in one cycle and
                               open their second cells in the next, which
                               needs two link writes.
Q3    SAME_CYCLE_BYPASS        Port 0 ends the tail packet of a queue in the
                               cycle in which port 1 enqueues behind it.
                               Neither writes the tail's descriptor, and the
                               egress reads it unwritten.
====  =======================  ==============================================

5. Reference model figures
==========================

The line-rate round trip follows from the admission test at 72-byte
packets with every port loaded at priority 0. Seven other ports can hold
an open packet of 5 cells each (35), and the test needs more than 20
unreserved cells, so (256 - 35 - 21) / 8 = 25 cells remain per port, which
hold 12 packets of two cells. A packet arrives every 16.24 ns (80 bytes
on the wire at 39.4 Gb/s). Its own time in the switch is 45.5 ns: 13
cycles to the egress (16.25 ns), the egress start threshold of 8 words
(13.0 ns) and its transmission (16.24 ns). The cells of a packet are held
for that time plus the link round trip.

The resulting figures are listed below.

============  ============  ===========  ============  =================
Packet        Interval      Own time     Held          Round trip for
(bytes)       (ns)          (ns)         packets       line rate (ns)
============  ============  ===========  ============  =================
72            16.24         45.5         12            149.4
144           30.86         60.1         8             186.8
============  ============  ===========  ============  =================

Line rate therefore holds for a round trip of up to 149 ns, set by the
72-byte case.
