.. ==========================================================================
.. T18-top-signoff.rst
.. Top sign-off with the highest staging fill as a tree
.. ==========================================================================

=====================================================
T18: top sign-off with the highest staging fill tree
=====================================================

1. Run
======

Run T17 met its slowest path at SS by only +37.3 ps: the status register
of the highest staging fill, whose eight compares ran in series. Commit
fbd62f2 compares the fills as a tree of pairs (``runs/rtl-changes.rst``,
section 5). The top was synthesized and laid out again on that RTL, and
the partition's layout is that of P9 and P10.

The first build stopped at the tree stage with RSZ-3003. A setup repair
at that stage was kept and removed SerDes port buffers, which could then
not be put back because their nets are held. Commit 2862bca holds the
buffers themselves as well as their nets, and the next build ran through.
The whole build of both levels from a clean checkout, at commit cca453f,
took 23 minutes, and its top reproduced the figures of that build:

::

   synthesis       89,027 cells, 20,824 flops
   tree stage      the repair is taken back (WNS 5.017, TNS 0.0)
   global route    1,096 tracks over the adjusted capacity on 1,077
                   gcell edges; all have free tracks
   final           worst slack max 25.42, worst slack min 12.04
   detailed route  route markers: none

2. Sign-off
===========

The whole sign-off run of the top at commit cca453f took 6 hours 12
minutes, of which the timing audit of each mode took about 5 hours; it
shared the machine with the project checks and the runs of section 3. It
printed:

::

   SIGNOFF OPEN swc_top (not signed off): 27 passed; open: size, goals
   OPEN  size      88875 cells (at most 48000), buffers and ties aside
   OPEN  goals     bench_line_rate_pct: 88.2 (at least 99)
   PASS  bench 56 of 56, equiv 6 of 6, coverage 3 of 3, crossings 6 of 6,
         gatesim 24 of 24, macros 15 of 15, mutants 2 of 2 (26 of 30,
         14 of 20), power 44 of 44, slack 36 of 36, lvs 7 of 7,
         ir 2 of 2, routing 5 of 5, drc 3 of 3, exceptions 3 of 3,
         clocks 16 of 16, constrained 19 of 19, sdc 63 of 63 and the rest
   drop/VDD 1.72 %, drop/VSS 1.81 % (at most 2)
   figures: setup_slack_ns=0.055839 hold_slack_ns=0.011233
            synth_cells=89001 cell_area_um2=17840 power_mw=230.17
            bench_line_rate_pct=88.2

The sign-off's timing of the routed top gives these worst slacks:

==========  ===============  ===============
Corner      setup, func      hold, func
==========  ===============  ===============
SS          +55.8 ps         +27.0 ps
TT          +400.0 ps        +17.4 ps
FF          +540.6 ps        +11.2 ps
==========  ===============  ===============

The worst setup path at SS runs in the queue manager, from queue_head[132]
to desc_rd_slot[5]. The staging-fill status register has left the worst
paths. In scan mode the worst setup slack is +452.0 ps at SS, and hold
is as in func.

The table below compares the two runs.

=========================  ===========  ===========
Figure                     T17          T18
=========================  ===========  ===========
verdict                    OPEN         OPEN
own cells                  88,616       88,875
routing markers            0            0
setup at SS, func          +37.3 ps     +55.8 ps
hold at FF                 +4.7 ps      +11.2 ps
IR drop, VSS               1.96%        1.81%
mutants, top               27 of 30     26 of 30
power                      229.82 mW    230.17 mW
cell area, um2             17,732.6     17,839.5
=========================  ===========  ===========

The top's mutants draw changed with the RTL. Its new mutant 27 inverts
bit 1 of port 5's fill in the compare of ports 4 and 5 of the staging-fill
tree, and it survived, since the bench read STAGE_MAX only after traffic
from port 2 alone.

3. Staging checks in the route run
==================================

The route run now reads STAGE_MAX after a burst from each port in turn,
sized so that the ports' high-water fills differ (1, 2 or 3 words), and
again with the same bursts two ports at a time from a core reset. Every
read must be 1 to 16 and never fall, 0 after each reset, and each in-turn
read must equal the highest of the reads from the resets. The run reads
1, 2, 2, 2, 2, 3, 3, 3 in turn, at seeds 1, 2, 3 and 5. It lasts 20.0 us
in place of 15.8 us, and the top's twelve runs took 41 s in all at
sign-off. On a copy of the RTL with mutant 27 applied by hand, STAGE_MAX
reads 0 after port 4's burst from a reset, and the run fails.

With these checks, bench, coverage, gatesim and mutants ran alone on both
levels at commit 63850bf, each in an output folder of its own:

==========  ==================  ===================  ==================
Level       bench               all (85% needed)     control (70%)
==========  ==================  ===================  ==================
swc_top     56 of 56            27 of 30 (90.0%)     14 of 20 (70.0%)
swc_port    20 of 20            26 of 30 (86.7%)     20 of 20 (100%)
==========  ==================  ===================  ==================

Coverage and gate simulation passed on both levels, with the partition's
coverage unchanged at 97.964% of lines and 96.169% of branches. The
partition's survivors are those of P10: 1, 9, 21 and 30. The top's survivors are
those of T17: 0, 5 and 7, and 90, 94, 95, 96, 101 and 104 of the control
draw, which the README lists with their reasons.

4. Project checks on T18
========================

The project's checks ran on the parasitics and netlists of this sign-off
run, with the partition's of run P10.

=====================  ===============================  ===========
Check                  Result                           Limit
=====================  ===============================  ===========
flat timing, func      SS setup +55.9, hold +27.0;      >= 0
                       FF hold +4.6 ps
flat timing, scan      SS setup +306.4, hold +27.0;     >= 0
                       FF hold +7.2 ps
core insertion         542.2 / 436.8 / 381.0 ps         600 ps
                       (SS / TT / FF)
core skew              58.0 / 47.2 / 41.5 ps            100 ps
boundary skew          19.1 / 13.6 / 11.1 ps            20 ps
rx and tx lanes, SS    157.5 ps insertion, 14.0 skew    350, 80 ps
boundary hold cells    0 of 2,200 partition pins        counted
SLVT share             1.8% partition, 13.1% top        35%
IR drop, sum           0.20% + 1.81% = 2.02%            3%
scan shift             13 and 113 chains                every chain
Gray buses, partition  169.7 ps per bit, 26.7 spread    1000, 250 ps
first-word latency     12 cycles                        13 cycles
four-state reset       every output known               none unknown
=====================  ===============================  ===========

The SLVT share of the top rose from 7.2% in T17 to 13.1%. In T18's
routed top, 9,456 of the 15,766 SLVT cells are buffers. Of these, 4,336
are SerDes port buffers (4,527 in SLVT after global placement), 3,604
come from timing repair, 559 from slew, length and fanout repair, and 957
belong to the clock trees. The share is
10.0% after global placement and 10.8% after detailed placement. T17's layout was not kept, so
the rise was not traced to its cells. Against T17, core insertion at SS fell from 555.7 to 542.2 ps and skew
from 76.1 to 58.0 ps. The boundary skew at SS rose from 17.7 to 19.1 ps,
within its limit by 0.9 ps. The flat setup margin at SS rose from +37.3
to +55.9 ps. The sign-off's own timing puts the worst setup path at SS in
the queue manager now, from queue_head[132] to desc_rd_slot[5], at
+55.8 ps.

The drc check alone ran once more on this layout at seed 2, which draws
another 355 of the 1,775 windows (overlap with the first draw not
counted). It passed, with 235,939 markers in the 15 rules that stock
blocks break too, which the check does not judge.

5. Open
=======

The top is not signed off. Its own cell count (88,875 against 48,000) and
the workload's line rate (88.2% against 99%) stand open in
``signoff/pending`` with their causes, and neither changes without a
reviewed change of the architecture. At the second mutant draw the
partition's own bench alone stays below the release bar (run P10).
