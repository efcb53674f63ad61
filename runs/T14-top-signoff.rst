.. ==========================================================================
.. T14-top-signoff.rst
.. First complete sign-off report of the top
.. ==========================================================================

==============================================
T14: first complete sign-off report of swc_top
==============================================

1. Run
======

The top was laid out at commit 5d11012 and signed off whole at commit
9001a06, with the partition of run P7 and its views written again with
the extracted wires. Against run T13, each half column's tap has two fewer
delay buffers. The router's estimate after global-route repair read setup
+17.0 ps and hold +12.0 ps, with an overflow of 1,015 tracks (none short
of tracks) and 0 markers after detailed routing. The layout flow ran in
about 6 minutes on 4 threads; the sign-off run took 2 hours 46 minutes,
of which the timing audit of each mode took 2 hours 25 minutes. The top
built again from the floorplan at commit 836e23d gives the same DEF
(sha1 54c2c41d).

2. Results
==========

SIGNOFF OPEN: 27 checks pass, and the two open checks are on the pending
list. This is the first run of the top whose report is complete in both
modes. The verdict lines are in runs/swc_top.signoff.txt.

::

   OPEN  size         88840 cells (at most 48000), buffers and ties aside
   OPEN  goals        bench_line_rate_pct 84.4 (at least 99)
   PASS  lock, structure, placement, design, grid, crossings, equiv,
         bench (56 of 56), coverage, parasitics, electrical, slack (36 of 36),
         corners, lvs, gatesim (24 of 24), power, rtl, macros, ir, routing,
         mutants, drc, clocks (16 of 16), exceptions, constrained, sdc, levels

=============================  ====================================
Figure                         Value
=============================  ====================================
setup slack, SS                +25.5 ps (func), +547.6 ps (scan)
hold slack                     +5.0 ps at FF, +18.1 ps at TT, +27.5 ps at SS
clock latency, core, SS        470 ps mean; skew 81.3 ps
port register skew, core, SS   48.0 ps (at most 62.5)
clock slew at TT               33.0 ps (at most 60)
static IR drop                 1.93% VDD, 1.82% VSS
power (workload)               229.0 mW, partitions included
lines and branches covered     97.8%, 97.0%
mutants caught                 27 of 30, 15 of 20
=============================  ====================================

3. Project checks on this layout
================================

=====================  ===============================================
Check                  Result
=====================  ===============================================
check_clock_tree       PASS at SS, TT and FF: core insertion 566.6,
                       452.1, 391.5 ps; core skew 87.4, 65.0, 53.1 ps;
                       boundary skew 18.4, 14.3, 12.4 ps over 2,184
                       pairs; lanes 155.9 ps insertion, 13.4 ps skew
                       at SS; 272 pins carry no path
check_flat_timing      PASS: func SS setup +25.5, hold +22.2; func FF
                       hold +5.0; scan SS setup +391.1, hold +22.2;
                       scan FF hold +5.0 (ps)
check_scan_shift       PASS: 13 chains of the partition, 113 of the top
check_slvt             PASS: 2.3% partition, 6.9% top
check_ir_sum           PASS: 0.26% + 1.93% = 2.19% (limit 3%)
count_boundary_hold    no hold cell between the partitions' pins and
                       the top's registers (4,306 in run T11's layout)
=====================  ===============================================

4. Open
=======

The top's own cell count and the line rate stay open (signoff/pending).
The boundary skew at SS has 1.6 ps in hand.
