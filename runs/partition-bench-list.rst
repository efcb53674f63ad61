.. ==========================================================================
.. partition-bench-list.rst
.. Runs of the partition's own bench
.. ==========================================================================

=====================================
Partition bench: runs aimed at port 0
=====================================

1. Change
=========

The partition is tested in the top's bench as ``dut.u_port0``, and its
bench list holds twelve runs, the most that sign-off takes. Two of them,
test=group (allocation fallback of the queue manager) and test=recovery
(a retry, a symbol error and a lane reset on port 3), act on the top or on
another port. At a second draw of mutants (seed 2) the partition's own
bench caught 76.7% of the draw, because the runs that catch its port-0
faults stood in its extra bench.

Commit 158a2ff puts test=link and test=lost at output 7 into the
partition's list in place of those two, and moves them into its extra
bench beside test=lost at output 0 and test=pause. The top's bench list
is unchanged and still runs test=group and test=recovery. With output 7
named, test=lost makes port 0 lose a link-response after a
packet-not-accepted (model case L5), so that case is now in the
partition's own bench.

2. Results
==========

The sign-off command ran design, bench, coverage, gatesim and mutants
alone on the partition at commit 158a2ff, and the mutants check alone at
seed 2. The table compares the figures with those at commit 76e162c. "Own"
is the design's own bench alone, as a release judges it.

=====================================  ==============  ==============
Figure                                 76e162c         158a2ff
=====================================  ==============  ==============
Bench                                  20 of 20        20 of 20
Coverage, lines, all and own (%)       97.964, 97.5    97.964, 98.0
Coverage, branches, all and own (%)    96.169, 95.6    96.169, 96.2
Gatesim                                24 of 24        24 of 24
Mutants, all and control               26/30, 20/20    26/30, 20/20
Mutants, own (%)                       86.7, 100       86.7, 100
Seed 2, all and control                26/30, 18/20    26/30, 18/20
Seed 2, own (%)                        76.7, 80.0      83.3, 90.0
=====================================  ==============  ==============

The survivors are those of the runs before. At seed 2 the own bench now
catches mutants 2 and 93 (test=link) and 17 and 103 (test=lost at output
7). Mutant 18, which test=pause catches, stays with the extra bench, so
the own bench still falls short of the 85% that a release applies to that
draw. The twelve runs took 35 to 41 s on one core, against 30 to 38 s
with the old list, measured back to back while other runs shared the
machine.

All 18 runs of ``make sim`` pass in the four-state simulator at commit
76e162c, the bench of this list included.

3. Sign-off
===========

The whole sign-off run P11 of the partition at commit c1346f0, on the
layout of P10, printed SIGNOFF PASS with 27 checks. Its figures equal
those of P10 and of ``runs/signoff.csv``, which the record check now
compares (18 of 18):

::

   SIGNOFF PASS swc_port: 27 passed; not applicable: frozen, macros,
                antenna, rebuilt, levels, goals, faults
   PASS  bench      20 of 20; the runs took 44 s in all, beside CI
   PASS  coverage   98.0% lines and 96.2% branches by the own bench alone
   PASS  mutants    86.7% and 100% by the own bench alone
   PASS  record     18 of 18 items passed
   setup +160.3 ps (func, SS), hold +4.6 ps (FF), IR 0.20% VDD and
   0.19% VSS, 33,802 cells, 10.682 mW

The partition was then run once more at the release bars (``--release``)
at commit 0687ca2, which judge the design's own bench alone and allow
nothing open. It printed SIGNOFF PASS with the same 27 checks, mutants at
26 of 30 and 20 of 20.
