.. ==========================================================================
.. T4-top-trunk-and-routing.rst
.. Top clock trunk and clean routing
.. ==========================================================================

=====================================
T4 and T5: top clock and routing
=====================================

1. Run T4
=========

The stock tree builder had reached the top's boundary registers at
806 ps at SS, through 15 levels of buffers, each of the first five taking
about 75 ps to cross the die. Run T4 built the trunk of the plan: from
the corner pin up the left corridor and through an equal-branch tree of
BUFx16f buffers at most 120 um apart on M6 and M7 to one buffer beside
each partition clock pin, which also drives a tap for the top's own
registers in that half column. Double width is not legal on ASAP7's M6
and M7 (0.032 um, then 0.16 um), so the trunk uses 0.16 um at double
spacing.

The clock figures, from extracted timing with one corner loaded, are
listed below.

=====================================  =============  =============
Figure                                 SS             FF
=====================================  =============  =============
corner pin to the partition pins       307 to 314 ps  199 to 204 ps
top registers and SRAM clock pins      499 to 534 ps  324 to 349 ps
partition registers (pin + internal)   505 to 528 ps
skew across both levels                about 35 ps
=====================================  =============  =============

The routed top still had 3,604 router markers, all but about 37 at the
register-file pins, and 1,065 of global-route overflow.

2. Run T5
=========

The router dropped a V4 via on each register-file M4 pin at its centre,
with an M4 patch up to 0.061 um into the macro, where the macro's own M4
supply rails start at 0.048 um. This gave 612 shorts to the supplies and
about 1,850 spacing and end-of-line markers. Vias now stay inside pins
only on M1 to M3, and a 0.2 um obstruction on V4 and M5 along every
macro's pin edge makes the wires leave each pin sideways on M4. The
1.6 um straps on M8 and M9 now keep the 1.0 um spacing that the width
table asks for. A setup repair with an incremental route follows global
routing.

The results before and after are listed below (flow SDC, extracted).

=====================  ==============  ==============
Figure                 T4              T5
=====================  ==============  ==============
router markers         3,604           0
setup WNS, SS          -20 ps          +67.7 ps
hold, FF               -37.8 ps        +6.5 ps
overflow               1,065           1,028
=====================  ==============  ==============

The transmit-data hold misses of T4 came from partition views older than
the partition's final hold repair. Global-route overflow was not removed:
it sits over the free map and the read crossbar, where the wiring and not
the cell density is high. A trial with a placer routability target of
0.75 reached 355 at the cost of most of the setup margin, and was not
taken further.
