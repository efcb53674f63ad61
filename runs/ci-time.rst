.. ==========================================================================
.. ci-time.rst
.. Run time of CI and where it goes
.. ==========================================================================

=====================
CI time: 30 to 50 min
=====================

1. Runs
=======

CI (``.ci/run``, which calls ``make ci``) aims at 20 minutes. With coverage
and mutants of both levels it had passed from a clean clone in 30 min 29 s
at commit ae4e023 and in 41 min 56 s at commit c1346f0, on this machine of
15 cores shared with other work. The file times of the second run's build
folder give each part's span:

==========================  =========  =========
Part                        Start      Span
==========================  =========  =========
Top, design checks          0:00       41.9 min
Partition, design checks    0:00       33.4 min
Top, synthesis              1:47       2.0 min
Top, early run              7:17       24.6 min
Partition, to placement     0:00       1.8 min
Partition, proof            1:47       3.7 min
Partition, early run        5:36       12.7 min
==========================  =========  =========

The top's design checks (lock, design, bench, coverage and mutants) decide
the time. The report of a run of the two design checks alone, side by side
(build/ci-trial), gives 24 min for the top and 17.5 min for the partition.
Inside the top's run the mutants check is the longest chain:

::

   read_slang and mutation      3.3 min
   bench0 and bench1 builds     9.5 min   bench1 is the extra bench, same top and files
   unmutated and mutant runs    4.4 min
   survivors, spread and proof  5.6 min   nine survivors

The early run of the top took 24.6 min, 16 min of it in the census of its
timing audit, which searches each ordered pair of the 42 clocks twice
(``runs/signoff-audit-time.rst``). It began 7 min late, because
``make -j 4`` had no free job while both design runs, the partition's
placement and the fault cases held theirs.

2. Changes
==========

Commit b75d082 starts CI with ``make -j 8``, lists the top's design checks
first and ran the partition's design checks at ``nice -n 10``. Commit
ed22817 (constraints that read faster, with the same timing) also shortens
both early runs.

A first attempt at a measurement, from a clean clone of commit 3276556,
was stopped after 56 minutes. Another whole sign-off of the top and timing
sessions of ``runs/signoff-audit-time.rst`` ran beside it, the machine ran out of memory
and CI stalled, so it gave no figure.

The second run, at 3276556 with ed22817 and b75d082 added, passed in
49 min 33 s. Other work held 20 to 30 of the machine's load of 35 to 50
(a second draw of the partition's mutants, equivalence checks, a rebuild
of the partition's views and simulations). Its parts, with the processor
time of each (user and system, from the shell that ran it):

==========================  =========  =========  ===========
Part                        Start      Span       CPU
==========================  =========  =========  ===========
Top, design checks          0:00       36.2 min   155.3 min
Partition, design checks    0:00       49.6 min   99.4 min
Top, synthesis              0:00       1.4 min    1.1 min
Top, early run              1:24       19.6 min   24.0 min
Partition, to placement     0:00       2.2 min    1.6 min
Partition, proof            2:12       1.5 min    0.9 min
Partition, early run        2:12       7.6 min    10.6 min
Fault cases                 0:00       6.3 min    2.2 min
Whole run                   0:00       49.6 min   295.2 min
==========================  =========  =========  ===========

The whole run needs 295 minutes of processor time, which is 19.7 minutes
of all 15 cores. So even a machine with nothing else to do and perfect
packing would take about 20 minutes, and the top's design checks, which
cannot be split, take longer than that on their own.

Both early runs now start at once, and their SDC reads became shorter.
The load differed from that of the run at c1346f0, so the figures below
show the direction rather than the size of the gain:

==========================  ===========  ===========
SDC read                    c1346f0      This run
==========================  ===========  ===========
Top, timing session         2.6 min      1.9 min
Top, audit                  2.5 min      1.4 min
Partition, timing session   4.3 min      3.1 min
Partition, audit            3.8 min      1.8 min
==========================  ===========  ===========

At ``nice -n 10`` the partition's simulator builds got about a fifth of a core each against the other work on the
machine, and its design checks became the longest part. Commit 43c3490
takes the nice back out, and keeps ``-j 8`` and the order of the targets.
That configuration has not yet run as a whole.

3. Open
=======

CI stays above its 20-minute aim. The top's design checks need about
24 min on this machine with only the partition's beside them, all of it
inside the sign-off command: two
Verilator builds of the same top for mutants (the extra bench has the same
top and files as the bench) and two more for coverage, each 6 to 10
minutes, then the mutant runs and the proofs of the survivors. None of
these can be dropped, and the mutant draw and its bars are fixed. What is
left to the project is fewer survivors, each of which costs a proof of a
minute or more at the end, and a bench list that fits in one bench, so
that mutants and coverage build the top once each.

At commit 5c4c5ad, CI passed from a clean clone with an empty HOME in
40 min 10 s, while a hand-off build and project checks ran beside it on
the same machine. Its top's design checks now include run test=lanes in
the extra bench.
