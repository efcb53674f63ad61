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
The same run passes at a37b969. Its cause was not traced, and whether
the reader change causes it or only exposes it is open. The run that
sign-off makes (no seed) passes, with 96.5% at 115 ns against 96.8%
before.

4. Checks run and not run
=========================

Every run of ``make sim`` (25 runs) ended ``BENCH PASS``, every run of
``make unit`` passed (first-word latency 13 cycles), and ``make lint``
passed. These ran on RTL that differs from 64fed65 only in the place of
one assignment and its comment, and the five workload runs were repeated
on 64fed65 itself with the same figures. The goal of 99% is still missed
at both partner delays, and the Verilator workload run with ``+seed=3``
fails as above. Only the workload was run in the Verilator build. Not
run: layout and timing after layout, equivalence, gate-level simulation,
the mutants, coverage and the sign-off command itself.
