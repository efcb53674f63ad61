.. ==========================================================================
.. T13-top-signoff-stopped.rst
.. Top with boundary taps and corrected partition views, sign-off stopped
.. ==========================================================================

==========================================================
T13: boundary taps and corrected views, sign-off stopped
==========================================================

1. Run
======

The partition's views were written again with the extracted wires, and
the top was laid out at commit 0ab5672 with each partition's boundary
registers on a tap of their own (run T12's record gives the reasons). The
boundary tap balance read -3.2 to -6.9 ps at the placement estimate. The
router's estimate after global-route repair read setup +51.2 ps and hold
+12.0 ps, with an overflow of 1,118 tracks (none short of tracks) and 0
markers after detailed routing.

2. Results
==========

The whole sign-off run was stopped after 32 minutes, before the timing
audit ended, when the project's clock tree check failed. Up to the stop:

::

   OPEN  size         88840 cells (at most 48000), buffers and ties aside
   PASS  lock, structure, design, placement, grid, bench (55 of 55), equiv,
         crossings, coverage, power, lvs, gatesim (22 of 22), macros, rtl,
         parasitics, electrical, slack (36 of 36), corners, ir

The project's clock tree check on this layout:

=======  ==============  ============  ==============
Corner   Core insertion  Core skew     Boundary skew
=======  ==============  ============  ==============
SS       611.8 ps        112.6 ps      19.0 ps
FF       423.9 ps        73.4 ps       12.5 ps
Limit    600 ps          100 ps        20 ps
=======  ==============  ============  ==============

The boundary registers now arrive with the partitions' pin registers,
and are the earliest core sinks (499.2 ps at SS). The half columns' taps
still carried the delay buffers that had matched the boundary registers
to the partitions through the shared leaf trees, so their deepest leaves
(u_core.g_reader[1] at 611.8 ps) came too late.

3. Change that followed
=======================

Each half column's tap lost two delay buffers (commit 5d11012): the
router's estimate then read setup +17.0 ps and hold +12.0 ps. That layout
is run T14.
