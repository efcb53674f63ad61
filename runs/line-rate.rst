.. ==========================================================================
.. line-rate.rst
.. Workload line rate and the output readers
.. ==========================================================================

=====================================
Line rate: the output readers' pace
=====================================

1. Cause
========

The workload (run test=workload) gave 95.3% to 96.7% of line rate at the
115 ns partner delay over simulator seeds 1 to 5 at commit a37b969. Every
packet-retry of the switch was for buffer room: at each of the 36 retries
of seed 1 the free cells less the reserved cells stood between 12 and 21
against a need of 14 to 24, while no output was near its ``OUT_CAP`` and
the retried port's skid held at most 6 words. The cells in use averaged 229 of 256 in both
windows, so cells were held well beyond the own time and partner delay
of the budget (plan, section 3.9).

The extra holding time is a backlog at each output. The egress follows a
packet with the next one's start-of-packet symbol only when 9 words of
the next one are buffered. At seed 1, 111 of 814 packet ends in the
115 ns window went out as end-of-packet, and 72 of those found exactly 8
words of the next packet buffered. The next packet's 9th word had been
written into its bank 6 to 322 cycles before, and had not been read:
its reader was still behind. Each such end costs the output a delimiter
and idle blocks that its input did not spend, and only retries drain
what this leaves.

The readers' cycles showed why they fell behind. At line rate a reader
must deliver 0.72 words per cycle, and the readers were granted a word
in 68.2% of their cycles. The rest went to bank conflicts (13.7%), the
end state between two packets (5.1%), the cycle after a wait for a
credit or for the writer (4.7%), and waits for credits, writers or work.
A reader in the end state makes no request, and one that has waited for
a credit requested only one cycle after the credit came.

Skid waits were measured too. Word waits in the skids spread evenly over
1 to 8 cycles, and a 9-word packet's last word became readable 3 to 8
cycles after its write, held for its link write. Both stay inside the
start threshold's budget, and exposing the last word to a reader at its
writer's heels before the link write gained nothing in a trial.

2. Change
=========

Two changes in the reader (``swc_read_port``) answer the reader's own
lost cycles:

- commit 9f7dfb4: a request that waits for an egress credit is made in
  the cycle in which the credit arrives;
- commit 64fed65: a packet is dequeued and the next one picked in the
  cycle that grants its last word. The grant only enables a dequeue and
  a pick formed from the registers, and the pick in that cycle counts the
  credit its last word spends.

Bank conflicts are left as they are. A rule that let the reader already
streaming keep a bank, a rule that served readers with few words at
their egress first, and a rule that held back a reader out of its slot
while it had few credits all gave a lower mean rate in trials (96.9%,
97.5% and 95.0% or less at 115 ns, against 97.7%). A writer that opened
every later cell in the slot that follows the cell before it failed the
workload with 124 packet-not-accepted.

3. Results
==========

The workload's figures over simulator seeds 1 to 5 are listed below. The
commits are those of the RTL, and each run is one simulator run with
``--seed`` N and ``+test=workload``.

====  =================  =================  =================
Seed  a37b969            9f7dfb4            64fed65
      115 ns / 120 ns    115 ns / 120 ns    115 ns / 120 ns
====  =================  =================  =================
1     95.3 / 94.9        95.7 / 94.2        97.6 / 96.2
2     96.7 / 92.9        96.1 / 92.8        97.6 / 96.3
3     95.7 / 93.7        96.6 / 94.6        97.2 / 94.6
4     95.9 / 91.6        95.4 / 94.5        98.3 / 96.7
5     95.3 / 89.2        96.1 / 92.0        97.9 / 95.2
mean  95.8 / 92.5        96.0 / 93.6        97.7 / 95.8
====  =================  =================  =================

The switch answered 34 to 48 packet-retries per run at a37b969 and 18 to
30 at 64fed65, all for buffer room. Seed 1 at 64fed65 printed:

::

   window: offered 11394 words, delivered 11124 words
   FIGURE line_rate_pct 97.6
   FIGURE skid_max 8
   window: offered 11448 words, delivered 11016 words
   FIGURE line_rate_pct_120ns 96.2

At seed 1 the readers were granted a word in 69.6% of their cycles, lost
17.5% to bank conflicts and none to the end state, and 51 of 835 packet
ends went out as end-of-packet. With every read request granted at once,
in a simulation copy whose banks serve any number of reads, the workload
gave 98.9% to 99.8% at 115 ns and 96.8% to 98.0% at 120 ns over the same
seeds, so bank conflicts between readers are the main remaining loss.

Synthesis of the top by the project's script gives the figures below.

==========================  ===========  ===========
Figure                      a37b969      64fed65
==========================  ===========  ===========
cells                       72,471       73,118
registers                   20,931       20,931
worst slack, layout         +6.4 ps      +0.6 ps
estimate
worst slack, by fan-out     -143.3 ps    -170.7 ps
alone
==========================  ===========  ===========

The worst path of the layout estimate now runs from the slot counter
through a read grant to a reader's request register. The worst paths by
fan-out are still those from the queue manager's rotation to its tail
registers.

The bench was also built with Verilator, as sign-off builds it, and run
without a seed (as sign-off runs it) and with ``+seed`` 1 to 5. The
figures are listed below as 115 ns / 120 ns.

============  ===========================  ===========================
Run           a37b969                      64fed65
============  ===========================  ===========================
no seed       96.8 / 94.2                  96.5 / 97.6
+seed=1       95.4 / 94.4                  96.6 / 96.7
+seed=2       94.1 / 94.8                  96.9 / 96.6
+seed=3       95.4 / 95.5                  97.3 / 97.0, BENCH FAIL
+seed=4       96.8 / 94.4                  97.9 / 95.6
+seed=5       95.7 / 94.5                  96.9 / 95.4
============  ===========================  ===========================

At 64fed65 the run with ``+seed=3`` fails: port 1 received one
packet-not-accepted, and output 4, which port 1 feeds, sent one stomp.
The same run passes at a37b969. Section 4 traces it. The run that
sign-off makes (no seed) passes, with 96.5% at 115 ns against 96.8%
before.

4. Credit loss at ``+seed=3``
=============================

The failing run was traced in a waveform of a scratch copy of the bench.
Port 1's ingress ran out of credits at 3,685 ns in the middle of a packet
to output 4, so it ended the packet as bad and answered it with
packet-not-accepted. Output 4 had already started the packet and stomped
it at 3,757 ns. Writer 1's skid held only 9 words when the count reached
0, and the other 7 credits were on their round (plan, section 3.3).

Two waits of writer 1 came back to back. Word 8 of a packet missed its
slot and waited 8 cycles (3,662.8 to 3,670.3 ns), and the next packet's
first word then waited 6 cycles for a cell (``alloc_req`` without
``alloc_grant`` from 3,672.8 to 3,680.3 ns). The credit budget allows
8 + 3 = 11 cycles. The free cells stood between 20 and 35, and the
allocation's cycles were as listed below.

=====  =====  ==============  =====================================
Slot   Group  Group free      Result for port 1
=====  =====  ==============  =====================================
0      1      no              refused, group empty
1      2      no              refused, group empty
2      3      yes             ports 2 and 3 ranked ahead
3      4      yes             ports 4 and 5 ranked ahead
4      5      yes             ports 7 and 0 ranked ahead
5      6      yes             ports 5 and 6 ranked ahead
6      7      yes             served
=====  =====  ==============  =====================================

Port 1 ranks first in slots 0 and 1, where its groups were empty, and
lost every later slot to requests that had waited less. The reader change
takes no part in this chain. It raised the rate, so fewer packets are
retried and the buffer runs fuller, which empties groups more often.
The fault was already there: with probes on the writers and ingresses of
a copy of a37b969, simulator seeds 1 to 5 gave first-word allocation waits of 4 and 5
cycles, beyond the plan's 3, and a lowest ingress credit count of 1 (seed
4) or 2. A copy of 64fed65 whose bench held an extra probe block, which
moves its random streams, failed at simulator seed 2 in the same way: a
slot wait of 8 cycles, then 5 cycles for a later cell of port 0, four of
them at an empty group and one lost to the rank.

The free map (``swc_free_map``) now ranks a request that was refused in
each of the two cycles before ahead of all others (commit 2c7fabc, plan
section 3.4). In the traced case port 1 would be served at slot 2. A rule
that ranked a request ahead after a single refusal also passed, but gave
96.6% at 115 ns over simulator seeds 1 to 5. Empty groups are not
answered: a port can still wait up to seven cycles while its groups hold
no cell.

The workload's figures over simulator seeds 1 to 5 are listed below as
115 ns / 120 ns.

====  =================  =================
Seed  64fed65            2c7fabc
====  =================  =================
1     97.6 / 96.2        97.1 / 97.9
2     97.6 / 96.3        97.2 / 96.5
3     97.2 / 94.6        98.0 / 96.4
4     98.3 / 96.7        97.6 / 96.0
5     97.9 / 95.2        98.2 / 95.9
mean  97.7 / 95.8        97.6 / 96.5
====  =================  =================

The mean at 115 ns is 0.1 point lower, within the spread between seeds.
Over seeds 1 to 10 the means are 97.4% / 95.7% at 64fed65 and 97.5% /
96.0% at 2c7fabc. The Verilator build gives the figures below.

============  ===========================  ===========================
Run           64fed65                      2c7fabc
============  ===========================  ===========================
no seed       96.5 / 97.6                  98.3 / 96.1
+seed=1       96.6 / 96.7                  97.3 / 96.6
+seed=2       96.9 / 96.6                  96.5 / 97.0
+seed=3       97.3 / 97.0, BENCH FAIL      97.6 / 96.9
+seed=4       97.9 / 95.6                  97.2 / 97.9
+seed=5       96.9 / 95.4                  96.6 / 96.5
============  ===========================  ===========================

Every run passes at 2c7fabc. Over ``+seed`` 1 to 5 the means are 97.1% /
96.3% at 64fed65 and 97.0% / 97.0% at 2c7fabc.

Synthesis of the top by the project's script gives the figures below.

==========================  ===========  ===========
Figure                      64fed65      2c7fabc
==========================  ===========  ===========
cells                       73,118       73,062
registers                   20,931       20,947
worst slack, layout         +0.6 ps      +4.1 ps
estimate
worst slack, by fan-out     -170.7 ps    -124.7 ps
alone
==========================  ===========  ===========

The worst paths by fan-out alone now run from the free map's slot count
through the two passes of the allocation to writer 6's end registers and
skid count. They meet the layout estimate, whose worst path is now the
queue manager's rotation to its owed flags.

5. Checks run and not run
=========================

At 64fed65 every run of ``make sim`` (25 runs) ended ``BENCH PASS``,
every run of ``make unit`` passed (first-word latency 13 cycles), and
``make lint`` passed. These ran on RTL that differs from 64fed65 only in
the place of one assignment and its comment, and the five workload runs
were repeated on 64fed65 itself with the same figures. At 2c7fabc every
run of ``make sim`` (25 runs) ended ``BENCH PASS``, every run of ``make
unit`` passed (first-word latency 13 cycles), ``make lint`` passed, and
the Verilator workload runs above passed. The goal of 99% is still missed
at both partner delays. No bench run was added for the credit loss: the
workload's own packet-not-accepted check is its test, seen to fail at
64fed65, and the bench already holds its limit of twelve runs. Only the
workload was run in the Verilator build. Not run: layout and timing
after layout, equivalence, gate-level simulation, the mutants,
coverage and the sign-off command itself.
