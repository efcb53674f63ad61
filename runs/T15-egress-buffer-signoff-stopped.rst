.. ==========================================================================
.. T15-egress-buffer-signoff-stopped.rst
.. Egress buffer of 20 words, partition run P8 and top run T15
.. ==========================================================================

=============================================================
P8 and T15: egress buffer of 20 words, top sign-off stopped
=============================================================

1. Runs
=======

Both levels were laid out again after the egress buffer and the top's
credits per output were raised from 16 to 20 words, and the replay choice
of the egress was corrected (``runs/rtl-changes.rst``, sections 3 and 4).
Partition run P8 was signed off at commit 996e4bd, and top run T15 was
started on the same commit.

==========================  ===========  ===========
Figure                      P7 / T14     P8 / T15
==========================  ===========  ===========
partition setup, sign-off   +134.6 ps    +160.3 ps
partition hold, sign-off    +5.3 ps      +4.6 ps
partition cells             33,109       33,802
partition cell area         7,069.7 um2  7,241.8 um2
top setup, router estimate  +17.0 ps     +32.3 ps
top hold, router estimate   +12.0 ps     +12.0 ps
top overflow, global route  1,015        941
line rate, bench            84.4%        88.2%
==========================  ===========  ===========

2. Partition run P8
===================

Every check passed but one:

::

   FAIL  mutants   80 % (at least 85), 24 of 30 caught (4 others proved
                   equivalent, 1 set aside)

The RTL change had drawn a new set of mutants. Of the six survivors, two
change what a test can see. Mutant 27 takes the priority of the first
outstanding-table entry from the entry eight places on when the egress
builds its pause, so a new packet can pass a refused one of priority 3.
Mutant 31 holds bit 0 of the egress's count of whole packets at 1, so a
packet starts with fewer than the 4 start words and idle blocks fall
inside its first cell. The bench run test=order was written for both and
added as an extra bench of the partition's sign-off. Each mutant, built by
hand into the RTL, fails it, and the design passes it. The other four only
delay an internal step by a cycle or two (21, 9), leave priority 2
unpaused while the egress drops its new packets on arrival and replays
them in order (30), or leave one output register out of a reset that also
clears its source (1).

3. Top run T15
==============

The whole run was stopped after 33 minutes, because one check had failed
that is not on the pending list:

::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad
         between: apb_paddr[12]
   PASS  lock, design, structure, placement, grid, bench (56 of 56),
         equiv, coverage, crossings, gatesim (24 of 24), macros, power,
         parasitics, slack (36 of 36), corners, mutants, lvs, ir, rtl
   OPEN  size

The port's buffer had been in place after global placement, as
``rebuffer1``. Setup repair in the detailed placement stage removed it,
and the port then met an AO32 directly. Two more APB inputs
(``apb_pwdata[6]``, ``apb_pwrite``) had lost theirs in the same step, and
later repairs happened to buffer them again.

4. Changes that followed
========================

After each repair the flow now inserts a buffer on every signal port that
no longer meets one of its own (``restore_port_buffers``). On T15's placed
database it restores the three ports, and the partition, whose ports kept
their buffers, is unchanged. Both levels were then signed off again with
the bench run test=order in place.
