.. ==========================================================================
.. P13-T20-revision-layouts.rst
.. Layouts and sign-off runs of the revised buffer path
.. ==========================================================================

=============================================================
P12 to P13 and T19 to T20: layouts of the revised buffer path
=============================================================

1. Runs
=======

The buffer path revision (``runs/rtl-changes.rst``, sections 6 and 7)
changed the RTL of both levels, so both were laid out again in their
frozen outlines. The runs are listed below. Timing is the router's figure
at SS with the flow's constraints, in which ``scan_en`` and ``test_mode``
are free, unless sign-off is named.

=====  ========  ===================================  =====================
Run    Commit    Layout                               Result
=====  ========  ===================================  =====================
P12    6e7419a   revised partition, first build       setup +149.0 ps, hold
                                                      +2.4 ps; sign-off
                                                      electrical fails on
                                                      13 pins
P12b   5ba95f7   placement repairs slew 20% below     setup +122.8, hold
                 the limit                            +4.2; 13 pins still
                                                      over (332 ps)
P13    8e7e2d3   slew and capacitance repaired again  setup +122.6, hold
                 after setup repair                   +3.9; whole sign-off:
                                                      27 checks pass,
                                                      record fails
T19a   b666835   revised top, first build             setup -109.8 ps on
                                                      the free scan_en
                                                      path; +92.7 and hold
                                                      +24.6 with the func
                                                      constraints
T19    8e7e2d3   top on P13's partition               setup +16.2, hold
                                                      +12.1; sign-off
                                                      electrical and FF
                                                      hold fail
T20    4171414   every net behind a clock gate gets   setup +43.4, hold
                 a tree                               +12.0
=====  ========  ===================================  =====================

2. Partition slew (P12 and P12b)
================================

The partial sign-off of P12 failed its electrical check on the clock gate
enables of two lane buffers:

::

   fail slew/func/SS: 13 pins over; worst u_rx.g_lane[0].u_lane_rx.u_buffer.
        g_row[3].u_row_gate.u_icg/SE 0.3409 ns (at most 0.32)

The 13 pins hang on one net driven by an INVx1 that the setup repair of
the tree stage had inserted (``rebuffer1483``), and no later step repaired
its slew. A placement margin of 20% (5ba95f7) brought the pins to 332 ps,
still over. Commit 8e7e2d3 runs ``repair_design`` again after the setup
repair of the tree stage, which found and mended the 13 violations
(resizing 13 instances and adding 10 buffers), and the whole run P13
passed its electrical check.

3. Partition sign-off (P13)
===========================

The whole sign-off of the partition at 8e7e2d3 passed 27 checks and
failed only its record: the revision moved the line rate (88.2 to 91.3%),
the bench's cycles and the power (10.682 to 10.984 mW), and added the
figures ``bench_line_rate_pct_120ns`` and ``bench_skid_max``. A run of the
bench and power checks with ``--record`` renews them. The main figures are
listed below. The excerpt stands in ``runs/swc_port.signoff.txt``.

========================  ====================  =====================
Figure                    P11 (first pass)      P13 (revised)
========================  ====================  =====================
setup slack, func SS      +160.3 ps             +154.4 ps
hold slack, FF            +4.6 ps               +3.6 ps
cells (synthesis)         33,802                34,316
power                     10.682 mW             10.984 mW
IR drop                   0.20% / 0.19%         0.27%
coverage, lines/branches  97.96% / 96.17%       96.35% / 94.58%
mutants, all / control    26 of 30 / 20 of 20   26 of 30 / 20 of 20
line rate, workload       88.2%                 91.3% (115 ns),
                                                90.0% (120 ns)
========================  ====================  =====================

The partition's own bench alone catches 86.7% of all mutants and 100% of
the control mutants at the first draw. Its survivors are 1, 9, 21 and 30,
answered in ``runs/mutant-survivors.rst``.

The whole run P14 at 882460c, on the same layout with the record renewed
and the bench lists that add runs full, burst and acks, gives SIGNOFF
PASS with 28 checks, the goal on the die area included. Its mutant check
catches 27 of 30 and 20 of 20 (run test=acks now catches survivor 9), 26
of 30 by the design's own bench alone. The excerpt stands in
``runs/swc_port.signoff.txt``.

The RTL comparison of P13 leaves 1,045
of 34,673 compare points on random cycles, all in the egress, as before the
revision.

4. Top layouts (T19 and T20)
============================

The first build of the revised top missed by 109.8 ps in the flow's own
view, on the path from the top's ``scan_en`` port to the partitions'
``scan_en`` pins, which the flow times at the core period because its
constraints leave ``scan_en`` free. Sign-off holds ``scan_en`` at 0 in
``func`` and shifts at 100 MHz in ``scan``. With the func constraints the
same layout read +92.7 ps of setup and +24.6 ps of hold at SS. The later
builds met that path in the flow's view as well.

The partial sign-off of T19 (every check but the timing audit) failed two
checks:

::

   fail slew/func/SS: 477 pins over; worst u_core.g_writer[3].u_skid.
        g_row[13].row_data[56]$_DFF_P_/CLK 0.4342 ns (at most 0.32)
   fail hold/func/FF: -0.005323 ns (at least 0), u_core.g_writer[3].u_skid.
        g_row[15].row_data[11]$_DFF_P_/QN to u_core.g_writer[2].u_skid.
        g_row[13].row_data[43]$_DFF_P_/SI; 3 of 46597 endpoints miss

The revised skids gate each row's clock, and the top's tree builder is
given a list of nets. A net behind a clock gate that is not on the list
gets no tree, so each of the 128 gates drove its row of 74 registers
alone. Commit 4171414 lists every net behind a clock gate. T20 is the top
laid out again with it, from the tree stage on.

T19's other checks, on its netlist and RTL, passed: bench 56 of 56,
coverage, gatesim 24 of 24, equivalence, structure, crossings, LVS,
macros, power, and the RTL comparison with 55 of 70,971 compare points on
random cycles (section 5).

5. RTL comparison of the top
============================

In run T18 the RTL comparison of the top left 5 compare points of the
admission unit on random cycles. On the revised RTL it leaves 55, all
registers of the admission unit: 29 bits of ``out_back``, 16 of
``out_add``, 6 of ``available_back`` and 4 of ``cap_left``. Each is a sum
of per-port counts that synthesis builds as a different adder tree from
the RTL's, and the proof stops at its conflict limit on them. The same
registers are proved by two other proofs: the project's equivalence check
proves the synthesized netlist equal to the RTL with no point left open
(``make equiv``), and the sign-off's equivalence check proves the final
netlist equal to the synthesized one. Together they cover these 55 points,
though not in one proof.

6. Top with trees behind the clock gates (T20)
==============================================

The partial sign-off of T20 (timing, electrical, routing, placement,
macros, grid, power, IR, structure and equivalence) passed all 12 checks:

======================  =====================  =====================
Figure                  T18 (first pass)       T20 (revised)
======================  =====================  =====================
setup, func SS          +55.8 ps               +80.1 ps
setup, scan SS          +452.0 ps              +449.0 ps
hold, FF                +11.2 ps               +7.6 ps
slew, capacitance       pass                   pass (13 of 13)
IR drop, top            1.72% / 1.81%          1.82%
power (workload)        230.2 mW               136.0 mW
placed cells            not read               115,651
cell area               17,839.5 um2           17,262.9 um2
======================  =====================  =====================

The project's clock tree check fails on T20, because the trees behind the
gates add their own latency to that of the taps' trees, which were
balanced without them:

::

   check_clock_tree: FAIL SS core insertion 744.8 ps skew 270.7 ps,
        lanes insertion 176.4 ps skew 12.7 ps, boundary skew 16.3 ps
   check_clock_tree: FAIL TT core insertion 590.7 ps skew 208.8 ps

The global route of T20 also ended with more overflow than T19's (4,741
tracks on 4,474 gcell edges, 888 of them short of tracks, against 351),
though detailed routing left no marker and the routing check passed.

7. Gated trees built first (T21)
================================

Built in one pass with the taps' trees, the trees behind the gates were
not counted when the taps' trees were balanced. Commit 92073f8 builds
the 128 gated trees first (about 100 ps each, three levels) and the
taps' trees after them, which the tree builder balances against the time
behind the design's own gates. A partial sign-off of T21 (timing and
electrical) and the clock tree check give:

======================  =====================  =====================
Figure                  T20                    T21
======================  =====================  =====================
setup, func SS          +80.1 ps               +112.3 ps
setup, scan SS          +449.0 ps              +396.7 ps
hold, FF                +7.6 ps                +3.3 ps
slew, capacitance       pass                   pass (13 of 13)
core insertion, SS      744.8 ps               619.3 ps (limit 600)
core skew, SS           270.7 ps               147.7 ps (limit 100)
boundary pairs, SS      16.3 ps                15.1 ps (limit 20)
lane clocks, SS         176.4 / 12.7 ps        176.4 / 12.7 ps
======================  =====================  =====================

The core clock still misses its insertion and skew targets, so the check
stands in ``signoff/pending``. The gated registers remain the latest. The
likely cause, not yet confirmed from the tree's reports, is that the gates
hang on the taps' leaf nets like registers, so their trees come on top of
a full leaf level. Hanging the gates higher in the taps' trees, or
cloning them so that each drives few enough registers to need no tree of
its own, are the next steps. T21's IR drop, DRC, LVS, bench and the
sign-off's clock audit were not run; T20's IR drop was 1.82%. The flat
timing check on T21 with P14's partition finished for func at SS (setup
+112.3 ps, hold +18.4 ps) and was stopped by its time-out before func at
FF and scan. The SLVT share (12.4% of the top's cells) and the scan shift
(113 chains of the top, 13 of the partition) were checked on T20's
netlists, whose cells and chains T21 shares but for the clock tree.
