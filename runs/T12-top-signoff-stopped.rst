.. ==========================================================================
.. T12-top-signoff-stopped.rst
.. Whole sign-off of the top, stopped when the partition views were found wrong
.. ==========================================================================

=============================================================
T12: sign-off of T11's layout, stopped on the partition views
=============================================================

1. Run
======

The layout of run T11 was signed off again at commit da2be6f, with the
sign-off command's patience raised from 3 to 6 so that the timing audit
of each mode could end. The run was stopped after 48 minutes, with the
audit going, because the partition's timing views turned out to hold no
wire parasitics (section 3).

2. Results up to the stop
=========================

::

   OPEN  size         88840 cells (at most 48000), buffers and ties aside
   PASS  lock, structure, placement, design, grid, equiv, bench (55 of 55),
         crossings, coverage, lvs, gatesim (22 of 22), electrical,
         parasitics, slack (36 of 36), corners, macros, rtl, power, ir,
         routing

The audit behind clocks, sdc, constrained and exceptions, and drc,
mutants, levels, goals and record, gave no verdict. The timing results
rest on the wrong views and are not carried into the targets table.

3. What was found
=================

The project's clock tree check on T11 placed each partition's pin
registers and the top's boundary registers facing them 0 to 39 ps apart
at SS, by partition, with 4 to 13 ps of spread inside one partition: an
offset of each partition's leaf tree, not a spread along the band. The
272 pins without a register pair carry no path at all: ing_len[5:0] is
not read by the top, and cfg_wdata[31:4] is not read by the partition.

Measuring the partition's pin register latency for the top's balance
showed the view sessions reading 141 ps at the slow corner where the
extracted layout gives 183 ps (197 ps where the timer reads sign-off's
parasitics with the constraints' 5% derate and the ports' driving cell). The extraction in the view
session had not reached timing: every net carried its pin loads alone.
The top's flow and sign-off had used these views since the first run;
the flat timing check, which reads both netlists with sign-off's
parasitics, was not affected.

4. Changes that followed
========================

* The view sessions hand the extracted wires to timing, and each writes
  the pin register latency of its corner (commit e106efa).
* Each partition's boundary registers hang on a tap of their own, whose
  buffer chain is set after the trees to that latency (commit 71b476e).
* The clock tree check counts the pins that carry no path apart from
  those that lack a register (commit 0ab5672).

These made run T13.
