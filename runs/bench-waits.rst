.. ==========================================================================
.. bench-waits.rst
.. Bench waits for quiet partners and reset edges
.. ==========================================================================

=============================================
Bench: quiet partners and reset edges
=============================================

1. Change
=========

Two weaknesses of the bench were found by reading it and are answered by
commit 76e162c. The RTL, the constraints and the layouts are those of runs
P10 and T18.

- A link partner refreshed its quiet flag once per lane-0 column. A wait
  for quiet partners, polled right after packets were queued, could end
  while a packet just taken from the send queue was still being sent. The
  flag now drops as soon as the partner takes a packet or queues an answer.
- The run test=resets released lane and transmit resets at an APB clock
  edge, and asserted the APB and core resets at an edge of the clock that
  samples them, so which edge saw the change depended on the simulator's
  ordering. Lane, transmit and core resets now change at the falling edge
  of their own clock, and the APB reset is released 1 ns after its rising
  edge. The APB access that follows each reset still starts in the first
  APB cycle after the reset ends.

2. Results
==========

The sign-off command ran the bench, coverage, gate-level simulation and
mutant checks alone on both levels at commit 76e162c. The table compares
them with the runs before the change (P10 and T18, the top's mutants at
63850bf, and its bench time at 0529122). Bench times are the simulator's
total over all runs, measured beside other runs, and vary with the load.

=====================  =======================  =======================
Check                  Before                   At 76e162c
=====================  =======================  =======================
Partition bench        20 of 20                 20 of 20
Partition coverage     97.964% lines,           97.964% lines,
                       96.169% branches         96.169% branches
Partition gatesim      24 of 24                 24 of 24
Partition mutants      26 of 30, 20 of 20       26 of 30, 20 of 20
Top bench              56 of 56                 56 of 56
Top coverage           97.933% lines,           97.933% lines,
                       96.67% branches          96.67% branches
Top gatesim            24 of 24                 24 of 24
Top mutants            27 of 30, 14 of 20       27 of 30, 14 of 20
Top bench run time     39.1 s                   39.7 s
=====================  =======================  =======================

The survivors are those of the runs before. The workload's line rate
stays at 88.2% and its highest staging fill at 12 words.

The partition's mutants check alone at the second draw (seed 2) gives 26
of 30 and 18 of 20 with its extra bench, and 76.7% and 80% by its own
bench alone, as at cca453f. The survivors 6, 16, 20, 27, 92 and 99 are
those read in ``runs/P10-partition-extra-bench.rst``.
