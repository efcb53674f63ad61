.. ==========================================================================
.. T11-top-fourth-signoff.rst
.. Fourth whole sign-off run of the top
.. ==========================================================================

=====================================
T11: fourth whole sign-off of swc_top
=====================================

1. Run
======

The top was laid out and signed off whole at commit f24b434, with the
partition of run P7. Against run T10 the repair on the global-route
estimate keeps 12 ps of hold in hand (5,065 hold buffers on 792
endpoints), and each rail has an M8 and an M9 strap every 12.5 um, with
each bump's pad over two of them. The router's estimate after that repair
read setup +49.3 ps and hold +12.0 ps, and detailed routing left 0
markers.

2. Results
==========

Every check that the run reached passed, except size, which stays open.
The timing audit behind the clocks, sdc, constrained and exceptions
checks had not ended after 72 minutes when the run was stopped to
land, so those four checks, levels, goals and record have no verdict
from this run.

::

   OPEN  size         88840 cells (at most 48000), buffers and ties aside
   PASS  lock, placement, structure, design, grid, bench (55 of 55), equiv,
         coverage, crossings, gatesim (22 of 22), macros, electrical,
         parasitics, slack (36 of 36), corners, lvs, mutants (both draws),
         power, rtl, ir, routing, drc

The figures of the run are listed below.

=========================  =================================
Figure                     Value
=========================  =================================
setup slack, SS            +74.2 ps (func), +355.4 ps (scan)
hold slack, FF             +5.0 ps (both modes)
static IR drop             1.85% VDD, 1.83% VSS
power, VDD (workload)      229 mW, partitions included
mutants caught             26 of 30, 15 of 20
global route overflow      921 tracks
=========================  =================================

3. Before and after
===================

The two misses of run T10 are closed, as listed below.

============  =========  =========  =========
Figure        T10        T11        Limit
============  =========  =========  =========
hold, FF      -2.2 ps    +5.0 ps    0
IR drop VDD   3.52%      1.85%      2.0%
IR drop VSS   3.45%      1.83%      2.0%
============  =========  =========  =========

4. Open
=======

The top's own cell count (88,840 against 48,000) and the line rate (84.4%
against 99%) stay open, as listed in signoff/pending. The project's clock
tree check on this layout finds the partitions' port registers and the
top's boundary registers up to 43.1 ps apart at SS, against 20 ps, and 272
partition pins without a register pair on both sides. Its flat timing
check passes in both modes at SS and FF.
