.. ==========================================================================
.. P20-T24-signoff.rst
.. Whole sign-off runs of both levels on one commit, and the clock skew
.. ==========================================================================

=========================================================
P20 and T24: whole sign-off of both levels at one commit
=========================================================

1. Runs
=======

Both levels were judged by whole sign-off runs at commit 7ed3c89, on the
layouts of P17 (partition) and T23 (top) as ``make top-final`` leaves
them; that make call found every stage up to date. Commit 7ed3c89 holds
the RTL, bench, constraints, flow and sign-off configuration of 6f86413,
where P19 and T23's partial runs were made; the commits between them
change documents and run records only. The top's run was started first,
on an idle machine, with ``-j 6``, and the partition's beside it with
``-j 4`` and its own output folder, so that the top's check of levels
kept reading P19's folder. The project checks ran one at a time on the
two runs' outputs while the top's audit went on.

=====  ========  =====================================  ===================
Run    Level     Command                                Result
=====  ========  =====================================  ===================
P20    swc_port  ``signoff run -j 4                     SIGNOFF PASS, 28
                 signoff/swc_port.toml --out            checks, record 19
                 build/signoff/swc_port-p20``           of 19, 2 h 10 min
T24    swc_top   ``signoff run -j 6                     SIGNOFF FAIL:
                 signoff/swc_top.toml``                 clocks and record
                                                        fail, goals open;
                                                        6 h 29 min
=====  ========  =====================================  ===================

2. Partition: P20
=================

P20 gave the figures of P19, as it must on the same inputs: setup
+138.4 ps (func, SS) and +283.0 ps (scan, SS), hold +4.4 ps at FF, 33,994
cells, 11.136 mW, IR drop 0.25%, line rate 96.8% in the sign-off bench
(94.2% at 120 ns), coverage 96.4% of lines and 94.8% of branches by the
own bench alone, and the same mutant draw: 26 of 30 and 20 of 20, 83.3%
and 100% by the own bench alone, survivors 1, 17, 21 and 29. The excerpt
is ``runs/swc_port.signoff.txt``.

3. Top: T24
===========

T24 ended after 6 h 29 min with SIGNOFF FAIL: 27 checks passed, clocks
and record failed, and goals stayed open on the line rate that
``signoff/pending`` lists. The excerpt is ``runs/swc_top.signoff.txt``.

::

   FAIL  clocks       14 of 16 items passed, 23357 s
         fail slew/func/TT: 209.49 ps (at most 60),
              u_core.g_writer[6].u_skid.g_row[4].row_data[0]$_DFF_P_/CLK;
              912 of 20931 pins over
         fail slew/scan/TT: the same
   OPEN  goals        1 of 2 items passed
   FAIL  record       17 of 19 items passed
         fail measured: 1 recorded figures were not measured:
              bench_stage_max
         fail power_mw: 226.61, recorded as 137.52 (within 2.75)
   SIGNOFF FAIL swc_top (not signed off): 27 passed; failed: clocks,
         record; open: goals; not applicable: frozen, antenna, rebuilt,
         faults

The clock slew fails on 912 register clock pins, 19 in each of the 16
skid rows of writers 3, 6 and 7: 72 to 133 ps at writer 3, 169 to
209 ps at writer 6 and 64 to 181 ps at writer 7, against 60 ps, read from
the run's own timing table at TT. The check measures clock slew at TT
only, and it belongs to the audit group, which had no run on the layout
of T23 before; T23's partial runs did not include it. Writers 6 and 7
hang from trunk tap 5, the late tap of section 5, and writer 3 from
tap 1, by the tap names of the flow's own listing; which cell or net
sets the slew was not traced. The miss changes the
layout and is listed in ``signoff/pending``.

The record fails on two figures that earlier partial runs left. The
top's power was recorded at 137.52 mW by T23's timing run with
``--record``, which counted the partitions only as their Liberty
states; the whole run counts each partition with the 11.14 mW of its own
run, and 137.52 + 8 x 11.14 = 226.6 mW. ``bench_stage_max`` is a bench
figure that the bench no longer prints (the partition's row was removed
in 882460c; the top's was not). Both need the record renewed by a run
with ``--record``, which was not made here; they are listed in
``signoff/pending``.

Every other figure equals T23's partial runs: setup +74.1 ps (func, SS),
hold +2.0 ps (FF), 72,445 cells, wire length 1,443,700 um, line rate
96.8% (94.2% at 120 ns), coverage 96.9% of lines and 95.8% of branches
by the own bench alone, mutants 28 of 30 and 15 of 20 (93.3% and 60% by
the own bench alone, survivors 0, 6, 90, 94, 95, 96 and 102). The audit
of clocks, sdc, constrained and exceptions ran about 5 h 25 min of the
run's time; its census began 68 minutes after the start.

4. Project checks
=================

The project checks ran on T24's and P20's outputs
(``TOP_OUT=build/signoff/swc_top PORT_OUT=build/signoff/swc_port-p20``,
``CHECK_DIR=build/checks-t24``). Every figure equals that of the same
check on T23 and P19's outputs:

====================================  ==================================
Check                                 Result
====================================  ==================================
check_clock_tree, SS                  FAIL: core insertion 599.9 ps,
                                      skew 134.4 ps; boundary 21.1 ps
                                      over 2,184 pairs; lanes 155.2 ps,
                                      9.9 ps
check_clock_tree, TT                  FAIL: core 479.7 ps, skew 105.6
                                      ps; boundary 19.9 ps; lanes 116.5
                                      ps, 8.2 ps
check_clock_tree, FF                  PASS: core 415.1 ps, skew 90.3 ps;
                                      boundary 19.9 ps; lanes 95.4 ps,
                                      7.7 ps
check_flat_timing                     PASS: func SS +74.1 / +23.2 ps,
                                      func FF hold +1.6 ps, scan SS
                                      +313.2 / +23.2 ps, scan FF hold
                                      +1.6 ps
check_gray, SS                        PASS: worst bit 169.3 ps, spread
                                      36.6 ps, 10 buses
check_slvt                            PASS: 1.7% partition, 12.2% top
check_scan_shift                      PASS: 13 chains of the partition,
                                      113 of the top
check_x_reset                         PASS: every output bit known over
                                      the last 100 of 400 idle cycles
check_latency                         PASS: 13 core cycles
count_boundary_hold                   0 hold cells on 2,200 partition
                                      pins
====================================  ==================================

check_ir_sum, on both runs' report.json: PASS, 0.25% + 1.82% = 2.07%.

5. Core clock skew at SS
========================

The core clock arrivals of all 90,413 sinks at SS (flop clock pins and
the 18 memories' read clock pins) were listed by a timer session of the
project's own on T24's parasitics, with the loading and arrival query of
check_clock_tree, and grouped by instance. The skew comes from two groups
of late sinks:

==================================  ======  ============  ===============
Sinks                               Count   Arrival, ps   Clocked from
==================================  ======  ============  ===============
partitions (8 x 8,695)              69,560  468.9-503.0   partition pins
top boundary registers              1,536   465.5-485.9   trunk_bnd taps
other top registers, up to 540 ps   16,151  465.8-539.8   trunk taps
                                            (109 above
                                            520)
read clock pins, banks 4 to 7, the  10      514.6-517.8   own buffers
link and descriptor memories
top registers after 540 ps: skid    3,148   540.4-584.4   trunk tap 5
rows of writers 7 and 6 (2,047),
transports of ingress 5 to 7 and
readers 4 and 5 (1,101)
read clock pins, banks 0 to 3       8       590.3-599.9   own buffers
==================================  ======  ============  ===============

All 3,148 registers after 540 ps hang from trunk tap 5, by the tap
names of a listing of the flow's own timer on the same layout. The read
clock buffers of banks 0 to 3 copy the nearest leaf, which lies
on the late tap. Without the two late groups the core clock would span
465.5 to 539.8 ps, a skew of 74.3 ps, and without the 109 registers
above 520 ps about 55 ps. A repair therefore has two parts: hang the
read clock buffers of banks 0 to 3 on a leaf of an earlier tap, as banks
4 to 7 are, and bring tap 5's gated skid trees of writers 6 and 7 and
its transport registers to the other taps' insertion, from the leaf
trees or the trunk. Both change the top's layout, and so both need a new
top layout and a whole sign-off run; none was made here.
