.. ==========================================================================
.. T18-top-size.rst
.. Top cell count against its ceiling
.. ==========================================================================

====================================
T18: top cell count and its ceiling
====================================

1. Finding
==========

The top's own cells are 88,875 in run T18 against the sign-off ceiling of
48,000 (1.5 times the planned 32,000). The synthesized netlist of run T18
(commit cca453f) was read to see whether any synthesis setting could
bring the count under the ceiling.

The library's flip-flops have an inverted output alone. Registers keep
their polarity, so that the equivalence proof and the sign-off comparison
of the RTL pair them one to one, and a register read in its true form
needs an inverter behind it. Of the 17,491 inverters, 13,804 are driven
directly by a flip-flop output.

==================================  ========
Part of the top's netlist           Cells
==================================  ========
Flip-flops                          20,824
Inverters at flip-flop outputs      13,804
Other inverters                     3,687
All other logic                     50,712
Whole top                           89,027
==================================  ========

Flip-flops and their output inverters alone take 34,628 cells, which
leaves 13,372 under the ceiling for the crossbars, the staging FIFOs' read
ports, the queue manager and the scheduler. The staging FIFOs alone take
26,663 cells.

2. Synthesis with free registers
================================

The top was synthesized once more from the same RTL and constraints in a
scratch folder, with registers free to be merged, removed or held as
their complement. This cannot be signed off, since the registers no
longer pair with the RTL's, and was run only to bound what synthesis
can do.

==============================  ===========  ===========
Figure                          Run T18      Free
==============================  ===========  ===========
Cells                           89,027       90,484
Flip-flops                      20,824       20,781
Inverters                       17,491       20,429
Worst slack, estimate (ps)      -332         -263
Total negative slack (ps)       -426,828     -58,641
==============================  ===========  ===========

Slacks are synthesis's estimate with ideal clocks and wires by fan-out,
before any repair. Free registers give more cells, not fewer. No setting of
synthesis closes the gap, so the ceiling can be met only by a change of
the architecture that removes registers, chiefly in the staging FIFOs
(8 ports of 16 words of 64 bits with two read ports). No such change has
been made or reviewed, and the row ``swc_top:size`` stays in
``signoff/pending``.
