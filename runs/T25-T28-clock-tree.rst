.. ==========================================================================
.. T25-T28-clock-tree.rst
.. Top core clock tree repair, layouts T25 to T28
.. ==========================================================================

============================================
T25 to T28: the top's core clock tree
============================================

1. Cause
========

The whole sign-off run T24 failed on the core clock's slew at TT (up to
209.49 ps against 60 ps on 912 register clock pins of the skid rows of
writers 3, 6 and 7), and the project's clock tree check measured 134.4 ps
of skew at SS. T24's layout was rebuilt from the committed flow on a new
machine (same stages, same thread count) and read at the tree stage with
the flow's own timer on the placement estimate:

=================================  ====================================
Finding                            Measure (tree stage, estimate)
=================================  ====================================
Skid slices spread by the placer   slice 0 of writer 7 over 170 um, of
                                   writer 3 over 114 um (half perimeter)
Gate away from its registers       writer 7's slice 0 gates at x = 206
                                   um, their registers at 224 to 393 um
Clock pin slew at TT               up to 436.8 ps, 941 pins above 60 ps
Trunk tap 5                        ungated registers 653 to 691 ps at
                                   SS against 570 to 605 ps on the
                                   other taps
Register file read clocks          banks 0 to 3 on copies of tap 5's
                                   leaves
=================================  ====================================

The tree builder balances a tap's registers against the time behind the
clock gates that hang on the same tap. Trunk tap 5 carried the gates of
writers 6 and 7, whose spread slices had up to 440 ps of slew, so the
whole tap, its ungated registers included, was delayed to meet them.

2. Changes
==========

The flow changes are in ``flow/top_clock.tcl`` and the clock tree part
of ``flow/swc_top.cfg.tcl``:

============  ==============================================================
Commit        Change
============  ==============================================================
b596459       Each gate that drives its registers directly is placed at
              their median before the trunk is built. A slice wider than
              50 um (half perimeter) is halved along its longer side until
              each part fits, each part behind a BUFx6f at its own median
              (38 of 512 gates). The gates hang on gate taps of their own
              at their median, one for the plain gates and one for the
              split gates near each register tap, fed from that tap's
              partition pin buffer. After the trees every tap and gate tap
              gets whole delay buffers at its root until its mean arrival
              meets the latest tap's on the placement estimate.
24cd320       The register file read clock buffers are BUFx8 cells beside
              the nearest leaf buffer (T26 had them at the pin, in the
              channel between two macros, with 2.16% of VSS drop).
============  ==============================================================

3. Layouts
==========

All four layouts were made from the same placement (T24's flow up to
detailed placement, rebuilt on this machine). T25, T26 and T28 carry the
RTL of a37b969. T27 carried the output reader and free map changes of the
line rate work, which were merged and then reverted (39249da) when the
mutant check found run test=skew failing with no mutant on; they and
their record stand in the history (commits 9f7dfb4 to d138258). T28 is the layout of 39249da: the
flow of 24cd320, run stage by stage with the flow's own scripts from
T24's placement (``make top-final`` reproduced T26 bit for bit the same
way). The partition is P20's layout rebuilt on this machine; its partial
runs (``--only corners,parasitics,slack,electrical`` and ``--only
power,ir``) gave P20's figures: setup +138.4 ps, hold +4.4 ps, 11.136
mW, IR drop 0.25%.

The top's own core clock sinks were read from each routed layout with
the flow's extraction and timer, the top alone (partition pin registers
not included). The project's clock tree check reads the whole hierarchy
from the partial sign-off run's parasitics.

=========================  =============  =============  =============  =============
Figure                     T25            T26            T27            T28
=========================  =============  =============  =============  =============
Flow, RTL                  b596459 less   b596459,       24cd320,       24cd320,
                           tap balance,   a37b969        line rate      a37b969
                           a37b969                       RTL
Top sinks at SS, ps        433 to 522     453.8 to       456.0 to       452.6 to
                                          535.6          544.4          536.1
Clock pin slew at TT, ps   not read       39.6           41.6           38.6
Router setup, hold, ps     +47.2, +12.0   log not kept   +12.0, +12.0   -6.7, +12.0
                                                                        (global
                                                                        route)
check_clock_tree SS:       not run        555.0, 88.9,   557.9, 91.0,   553.6, 88.8,
insertion, skew,                          21.8 (FAIL)    23.2 (FAIL)    22.0 (FAIL)
boundary, ps
check_clock_tree TT        not run        448.4, 72.8,   447.4, 72.4,   446.8, 72.5,
                                          19.9 (PASS)    21.7 (FAIL)    20.1 (FAIL)
check_clock_tree FF        not run        not run        not finished   391.2, 64.8,
                                                                        19.7 (PASS)
check_flat_timing, func    not run        not run        setup +43.8,   setup +34.0,
SS                                                       hold +28.7     hold +30.1
check_flat_timing, FF      not run        not run        func hold      func hold
                                                         +1.9           +1.6, scan
                                                                        hold +6.2
check_flat_timing, scan    not run        not run        not finished   setup +291.4,
SS                                                                      hold +30.1
Sign-off slack,            not run        36 of 36,      36 of 36,      36 of 36,
electrical                                13 of 13       13 of 13       13 of 13
Sign-off power, IR drop    not run        138.44 mW;     137.95 mW;     power 44 of 44;
                                          VSS 2.16%      VSS 2.0011%    138.22 mW;
                                          (FAIL)         (FAIL)         VSS 1.82%
                                                                        (PASS)
=========================  =============  =============  =============  =============

Excerpts of the partial sign-off runs of the top (T26 and T28) and of
the project's clock tree check on T28:

::

   T26  FAIL  ir  1 of 2 items passed, 3280 s
              fail drop/VSS: 2.1601 % (at most 2), 15.1 mV at
              ram_clock_27_buffer (432.648, 137.16)
   T28  PASS  slack        36 of 36 items passed, 1592 s
        PASS  electrical   13 of 13 items passed, 1585 s
        PASS  power        44 of 44 items passed, 2516 s
        PASS  ir           2 of 2 items passed, 3470 s
        figures: power_mw=138.22 setup_slack_ns=0.033993 hold_slack_ns=0.001618
   check_clock_tree: FAIL SS core insertion 553.6 ps skew 88.8 ps, lanes
     insertion 155.2 ps skew 9.9 ps, boundary skew 22.0 ps over 2184 pairs
   check_clock_tree: FAIL TT core insertion 446.8 ps skew 72.5 ps, lanes
     insertion 116.5 ps skew 8.2 ps, boundary skew 20.1 ps over 2184 pairs
   check_clock_tree: PASS FF core insertion 391.2 ps skew 64.8 ps, lanes
     insertion 95.4 ps skew 7.7 ps, boundary skew 19.7 ps over 2184 pairs

T24 for comparison: core insertion 599.9 ps and skew 134.4 ps at SS,
105.6 ps at TT, boundary 21.1 ps at SS and 19.9 ps at TT; clock slew up
to 209.49 ps at TT in sign-off. The core clock's skew is now within its
100 ps at SS and TT, and its insertion within 600 ps; the slew at TT
stays below 42 ps by the flow's extraction. The boundary register skew
is the remaining clock miss.

4. Open
=======

- The boundary register skew exceeds 20 ps by up to 2 ps. The boundary
  taps are balanced on the placement estimate, and routing moves them by
  a few ps; a trim of the taps' first buffers on the routed layout, as
  an ECO stage, is the planned repair.
- Only partial sign-off runs were made on T26 to T28. The clocks check
  of sign-off, which failed T24, runs in the audit group and needs a
  whole run of about 6.5 h, which did not fit here; nor did the whole
  runs of either level at 39249da. The bench of 39249da (runs test=link
  and test=recovery) has had no whole function check by sign-off; its
  bench check passed at both levels on the branch (section 12 of
  ``runs/mutant-survivors.rst``).
- The mutant check ran at d44a1f0 only, where it could not start because
  run test=skew failed with no mutant on (the reverted RTL). It was not
  run again at 39249da.

5. Checks not run
=================

On T28 the project checks gray (169.3 ps, spread 36.6 ps), SLVT (12.4% of
the top), scan shift (13 chains of the partition, 113 of the top) and
the count of boundary hold cells (none) passed or gave the figures named.
The checks x-reset and latency were run at d44a1f0 on the reverted RTL
and passed there; on the RTL of 39249da they give the figures of
7ed3c89, whose RTL is the same. The IR sum on T28 and the partition's partial run is 2.07% (PASS).

Not run on any of these layouts: sign-off's audit group (clocks, sdc,
constrained, exceptions), function, layout, decks, levels, record and
goals checks, and the mutant check at 39249da. A whole run of each level
at 39249da is the next step, started first on an idle machine; the
partition's record will need renewing for the changed runs test=link and
test=recovery, and the top's with ``--record``.
