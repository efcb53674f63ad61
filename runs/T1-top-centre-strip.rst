.. ==========================================================================
.. T1-top-centre-strip.rst
.. Centre strip height from the first global routes
.. ==========================================================================

=====================================
T1 to T3: the top's centre strip
=====================================

1. Run T1
=========

The top was placed with a 77.76 um centre strip, the plan's first figure.
The trial global route overflowed by 25,127, nearly all horizontal, over
the middle of the bank row (M2 10,555, M4 7,307, M6 6,915). The strip's own
cells filled 35% of its free area, so wiring and not cell area set its
height. Every worst path at placement ran from ``scan_en`` or
``test_mode``, which the flow SDC put on ``core_clk`` with a fixed delay.

2. Runs T2 and T3
=================

The strip was widened to 95.04 um (each micron adds about 28 horizontal
tracks on M4 and M6 after derating), which brought the overflow to 3,313.
Most of what was left sat in the rows along the die edge, where the port
buffers had pulled every SerDes bit into the strip and back across its
partition. Run T3 removed those buffers and reached 531 at placement and
53 after the clock tree.

The overflow figures are listed below.

===========  ==============  ==========
Run          Centre strip    Overflow
===========  ==============  ==========
T1           77.76 um        25,127
T2           95.04 um        3,313
T3           95.04 um        53 (after the clock tree)
===========  ==============  ==========

Runs T1 and T2 changed the strip height and the placement density
together, so their effects are not separated.

3. Open
=======

The stock clock tree reached the top's boundary registers at 806 ps at
SS, against 600 ps from the corner pin to every flop, and it must also
cover the partition's own 165 ps. The trunk of the plan (section 7.2 of
the specification) is built next. The test pins are no longer timed in
the flow, since every sign-off mode holds them by case analysis.
