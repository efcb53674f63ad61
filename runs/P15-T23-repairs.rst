.. ==========================================================================
.. P15-T23-repairs.rst
.. Layouts after the answer, timeout, chaining and credit repairs
.. ==========================================================================

==============================================================
P15 to P17 and T22 to T23: layouts after the RTL repairs
==============================================================

1. Runs
=======

The RTL repairs of ``runs/rtl-changes.rst`` (section 8), the hold budgets
from 0 at the APB and scan pins, the restored admission check and the
sliced skid gates changed both levels, so both were laid out again in
their frozen outlines. The runs are listed below. Timing is the router's
figure at SS with the flow's constraints unless sign-off is named.

=====  ========  ===================================  =====================
Run    Commit    Layout                               Result
=====  ========  ===================================  =====================
T22a   d8bbcd5   top with skid gates driving their    setup -81.7 ps after
                 registers directly                   global route, worst
                                                      on the free scan_en
                                                      path (-158.5 ps
                                                      after the tree)
T22b   a4dde7f   scan_en given the 10 ns shift        setup +53.6, hold
                 period in the flow's constraints     +12.0 after global
                                                      route
P15    1139c53   partition with the repaired RTL      whole sign-off
                                                      stopped: slack fails
                                                      at FF, scan_in[4]
                                                      0.9 ps short of hold
T22    1139c53   top on P15's partition               partial sign-off
                                                      stopped when P15's
                                                      partition changed
P16    f07a5d6   hold margin of 10 ps after the tree  sign-off slack alone:
                                                      scan_in[5] 1.8 ps
                                                      short at FF
P17    08f8c99   hold repaired again on global route  whole sign-off, below
                 wires (10 ps)
T23    08f8c99   top on P17's partition               partial sign-off,
                                                      below
P18    9a2f87b   P17's layout, record renewed         whole sign-off
                                                      stopped at 22 checks,
                                                      all passed (mutants,
                                                      gatesim, power, IR,
                                                      audit, record not
                                                      reached)
=====  ========  ===================================  =====================

Runs T22a and T22b are builds of the flow, judged on the flow's reports and
on the clock arrivals of the routed top read in the flow's own timer
(extracted, top alone); they had no sign-off run.

2. Clock gates of the skid rows
===============================

Each skid row had one clock gate for its 74 registers, and each gated net
got a tree of its own. Those trees came 100 to 150 ps after the gate, so
the taps' trees that held the gates were made deeper to give the gates a
head start, and the core clock missed its insertion and skew targets (run
T21: 619.3 ps and 147.7 ps at SS). Each row now has one gate per slice of
up to 19 registers, which a strong gate cell (ICGx3 in SLVT) drives with
no tree. The arrivals of the top's own core registers in the routed
layouts, at SS in the flow's timer, are listed below. The first three are
trial builds made while the change was written (the first on the flow of
30e4adb), with no sign-off run. Placement moves the taps' loads from one
build to the next, so the latest arrival varies by some 30 ps.

====================================  ==============  ===================
Layout                                Earliest, ps    Latest, ps
====================================  ==============  ===================
one gate a row, row trees (as T21)    456             587
four gates a row, row trees           454             564
four gates a row, no row trees        458             534
the same, run T22                     453             537
the same, run T23                     454             569
====================================  ==============  ===================

3. Hold from 0 at the scan and APB pins
=======================================

The scan inputs of the partition are now timed for hold from 0. The flow
repaired hold only after the tree, on placement wires, and sign-off then
found one scan_in path short at FF: 0.9 ps in P15 and, with the margin
raised from 6 to 10 ps, 1.8 ps in P16. Hold is now repaired again on the
global route's wires at both levels (10 ps in hand at the partition, 12 at
the top), and P17 meets hold. At the top the worst hold path at FF is now
a scan input into a partition (+2.0 ps, scan_in[112] to u_port7), and the
APB inputs meet hold from 0.

4. Sign-off of P17 and T23
==========================

P17 is a whole run of the partition. T23 had three partial runs of the
top (timing, function, layout), since a whole run of the top takes about
6 hours, most of it in the sign-off command's own audit. The figures are
listed below.

==================================  =========================  ===========
Figure                              Measured                   Run
==================================  =========================  ===========
partition setup, func SS            +138.4 ps (scan +283.0)    P17
partition hold, FF                  +4.4 ps                    P17
partition verdict                   27 checks pass, record     P17
                                    fails (below)
top setup, func SS                  +74.1 ps                   T23 timing
top setup, scan SS                  +443.1 ps                  T23 timing
top hold, FF (func and scan)        +2.0 ps                    T23 timing
top slack, electrical, corners      36 of 36, 13 of 13,        T23 timing
                                    11 of 11
top power, IR drop                  137.5 mW; 1.82% (VSS)      T23 timing
top bench, coverage                 56 of 56; 97.1% / 95.9%    T23 function
top gatesim, equiv, RTL             24 of 24, 6 of 6, 7 of 7   T23 function
top line rate, sign-off bench       96.8% (94.2% at 120 ns)    T23 function
top LVS, routing, DRC               7 of 7, 5 of 5, 3 of 3     T23 layout
core insertion and skew, SS         599.9 ps, 134.4 ps         check_clock_tree
boundary register skew, SS          21.1 ps over 2,184 pairs   check_clock_tree
lane insertion and skew, SS         155.2 ps, 9.9 ps           check_clock_tree
flat timing, func SS                setup +74.1, hold +23.2    check_flat_timing
flat timing, func FF                hold +1.6 ps               check_flat_timing
flat timing, scan SS                setup +313.2, hold +23.2   check_flat_timing
flat timing, scan FF                hold +1.6 ps               check_flat_timing
==================================  =========================  ===========

P17's record failed only on the bench figures that the repairs moved
(line rate 91.3% to 96.8%, 90.0% to 94.2% at 120 ns, SKID_MAX 9 to 8).
They were renewed by a run of the bench alone with ``--record``, and the
partition's whole run is to be made again. Its mutant draw left four
survivors (``runs/mutant-survivors.rst``, section 9).

The top's RTL comparison rests on random cycles for 37 of 71,019 compare
points (admission sums). Both proofs cover them: the final netlist was
proved equal to the synthesized one (T23 function), and ``make equiv``
proved the synthesized netlists of both levels equal to the RTL at
08f8c99.

5. Open
=======

The core clock's skew (134.4 ps against 100) runs from the boundary
registers facing port 0 (465.5 ps) to the register files' read clock pins
(599.9 ps), which hang on buffers of their own copied from the nearest
leaf. The boundary registers missed their 20 ps target by 1.1 ps. The
clock tree check ran at SS only here; section 6 adds TT and FF. The
top's whole sign-off run, and so both levels on one commit, is still to
be made.

6. Sign-off of P19 and T23 at 6f86413
=====================================

The bench gained run test=lanes (e03936d), which answers two of the top's
mutant survivors (``runs/mutant-survivors.rst``, section 10). Neither
layout changed: P19 is a whole run of P17's partition, and the top's
runs below are on T23. Between 087c60b and 6f86413 only the bench, the
bench lists of both sign-off configurations, the Makefile's list of
runs, documents and the record changed, so the layout and the
constraints that the top's layout run read are those of 6f86413.

====================================  ==================================  ==============
Run                                   Result                              Commit
====================================  ==================================  ==============
P19, partition, whole                 SIGNOFF PASS, 28 checks pass, 6     6f86413
                                      not applicable
T23, top, layout checks               placement, grid, macros, routing    087c60b
                                      5 of 5, LVS 7 of 7, DRC 3 of 3
                                      (4,280 s)
T23, top, function checks             11 pass; goals fails on the line    6f86413
                                      rate (open in signoff/pending)
T23, top, timing checks               slack 36 of 36, electrical,         6f86413
                                      corners, parasitics, power, IR
T23, top, levels                      1 of 1 (P19 passes on the same      4281da9
                                      GDS and RTL)
T23, top, clocks, sdc, constrained,   stopped after 2 h 14 min with       087c60b
exceptions                            about 15% of the census done
====================================  ==================================  ==============

P19 gives the figures of P17: setup +138.4 ps at SS, hold +4.4 ps at FF,
power 11.1 mW, IR drop 0.25%, and its record passes 19 of 19. Its mutant
draw is P17's: 26 of 30 over all modules and 20 of 20 in control logic,
with the same four survivors (1, 17, 21, 29), which test=lanes does not
catch. The top's function run caught 28 of 30 and 15 of 20 mutants
(75%, bar 70%). The top's timing figures are those of section 4 (setup
+74.1 ps func SS, +443.1 ps scan SS, hold +2.0 ps at FF, power 137.5 mW,
IR 1.82%). The function and timing runs wrote their figures to the
record with ``--record``, and the layout run its areas and wire length.

The top's audit of clocks and constraints was started first, on an idle
machine, and the other runs were added beside it. With them it wrote
2,324 of its first 4,704 port searches in the func mode in 1 h 53 min,
against about 5 hours for the whole census of one mode on a machine
with less load (``runs/signoff-audit-time.rst``). It could not end
within the session and was stopped. A second start at 5d0d5fe, alone on
the machine, reached its census 17 min after its timing session began,
and then wrote 32 rows of clock pairs and no port row in each mode in
47 min of census; it was stopped at landing. The rows are written in batches, so no rate can be read
from them. Those four checks of the top have no run on this RTL, so the
top still has no whole sign-off run.

Two sign-off runs of this session (the first P19 and the first function
run of the top) were killed by the system when memory ran out with five
runs side by side; they were started again with ``-j 6``.

The project checks ran on the layouts of P17 and T23 with the run
outputs above (P19, the top's timing run):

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
check_ir_sum                          PASS: 0.25% + 1.82% = 2.06%
check_scan_shift                      PASS: 13 chains of the partition,
                                      113 of the top
check_x_reset, check_latency          PASS; first word in 13 cycles
count_boundary_hold                   0 hold cells at 2,200 partition
                                      pins
====================================  ==================================

In run test=lanes the partners need about 4.75 us after the traffic
stops to drain their queues, at seeds 1 to 5. At seed 1 the switch
waits out two link time-outs for answers lost while receive links were
down, and retries its inputs meanwhile (``runs/weaknesses.rst``, lane
resets).
