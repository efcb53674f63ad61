.. ==========================================================================
.. T10-top-third-signoff.rst
.. Third whole sign-off run of the top
.. ==========================================================================

====================================
T10: third whole sign-off of swc_top
====================================

1. Run
======

The top of run T10 (SerDes band and port buffers, pins of 0.132 um, hold
repair at global route with 6 ps in hand) was laid out at commit 498052c
and signed off whole at 3345dcc, whose only change to the layout's inputs
measures each clock's mean arrival once in the top's constraints. The
partition was the signed-off one of run P7. The run was stopped in the
timing audit of the clocks, sdc, constrained and exceptions checks, after
27 minutes there, to sign off the layout that fixes the two misses below.

2. Results
==========

Every check that the run reached passed except size, slack and ir. The
bench (55 of 55), gate-level runs (22 of 22), mutants (both draws),
crossings, equivalence, the RTL comparison, parasitics, electrical (port
buffers included), LVS, DRC and routing passed.

::

   OPEN  size   88840 cells (at most 48000), buffers and ties aside
   FAIL  slack  hold/func/FF: -0.002158 ns, u_core.g_ingress[2].u_trn.q[53]
                to u_core.u_bank4.rd_data[13]/SI; 3 of 46278 endpoints miss,
                by 0.00318 ns in all (the same in scan mode)
   FAIL  ir     drop/VDD: 3.5196 % (at most 2), 24.6 mV at (339.552, 116.37)
                drop/VSS: 3.4539 % (at most 2), 24.2 mV at u_core.u_bank2.u_hi

3. Causes and fixes
===================

The three hold misses are a scan link between two core trunk taps and two
data pins of one register file. The global-route estimate had read +7.3 ps
with 6 ps in hand, so the repair there now keeps 12 ps (run T11).

The drop is largest in the middle of the center strip, where the bank row
and most of the top's own logic lie (228 mW in all for VDD, the eight
partitions included). Each rail had an M8 and an M9 strap
every 25 um, and M9 is thin, so the current from a bump spread over too
little metal. Run T11 puts a strap of each rail every 12.5 um on both
layers, and each bump's 16 um pad covers two straps of its rail.

============  =========  =========
Figure        T10        Limit
============  =========  =========
hold, FF      -2.2 ps    0
IR drop VDD   3.52%      2.0%
IR drop VSS   3.45%      2.0%
============  =========  =========
