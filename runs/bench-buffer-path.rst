.. ==========================================================================
.. bench-buffer-path.rst
.. Bench runs of the buffer path revision
.. ==========================================================================

========================================
Bench: runs of the buffer path revision
========================================

1. Change
=========

The bench follows the revised specification (plan section 3, interface
sections 3.2, 5.3, 6.1 and 7) in commits 80aba6c to feb4967. The RTL is
that of commit 6e7419a, the first with the whole revision, against that of
commit 3276556 from the first full pass.

Every packet now carries ftype 5 and its length as SIZE in word 0, so
admission reserves exactly its cells. The workload runs at the partner
delay of 115 ns that the buffer budget derives, prints ``line_rate_pct``
and ``skid_max``, then runs at 120 ns and prints ``line_rate_pct_120ns``.
It now fails on any packet-not-accepted, because a slot wait must delay a
packet and never end it, and on any idle block inside a packet, which the
start threshold keeps out at line rate. The staging register checks of
runs test=route, test=retry and test=ppm are redefined for ``SKID_RETRY``
and ``SKID_MAX``, with 11 words as the highest fill that slot and
allocation waits alone can give.

The new and changed runs are listed below.

==============  ============================================================
Run             Cases
==============  ============================================================
test=full       the buffer filled by one output that withholds its answers,
                then packets whose first transmission runs past their SIZE
                of 9 words while few cells are free and most groups are
                empty (R23)
test=burst      eight partners start a packet in the same lane of the same
                column, 24 times with the start in each lane in turn, then
                back to back; no retry, no packet-not-accepted, ``SKID_MAX``
                at most 11 (R28)
test=latency    single packets from port 0 to output 3, the start in each
                lane in turn (R22)
test=errors     a bad packet dropped whole at output 0, a packet longer
                than its SIZE from every port, a CRC error behind a slot
                wait
test=resets     the core reset while every packet's word 1 waits for its
                slot
test=order      a single flow without any idle block inside a packet, a
                reader joining a packet late, six replay pause rounds
==============  ============================================================

Run test=latency is measured by the probe ``tb/swc_latency_tb.sv``, a top
that wraps the bench and times each first word from port 0's ``ing_`` pins
(cycle 0 of the budget) to the edge at which port 3's egress input
register takes it. It also times every admission result at each
partition's ``adm_`` pins against the first word it answers. The probe
looks at partition pins inside the design, so it stays out of the
sign-off's bench lists. It is built with the simulator's Verilator mode
and top ``swc_latency_tb``, with the RTL, the bench files and the probe,
and run with ``+test=latency`` or ``+test=burst``.

Runs test=full and test=burst join the extra benches of both levels, and
run test=order that of the top. The twelve runs of each level's own list
are unchanged.

2. Results
==========

Every run was built in Verilator as the sign-off builds the bench and run
with ``+verilator+seed+1``. The outcome on each RTL is listed below. The
same 21 runs give the same outcomes and figures at commit b666835, which
puts the skid rows behind clock gates, and with the bench of commit
feb4967 on that RTL. The
runs not listed (test=skew, test=retry, test=downstream, test=short,
test=group, test=recovery, test=ppm, test=answers, test=link, test=pause
and test=lost at outputs 5, 0 and 7) pass on both.

==============  ===========================================  ============
Run             3276556                                      6e7419a
==============  ===========================================  ============
test=workload   fails: 3 packet-not-accepted                 pass
test=errors     fails: a 9-word packet delivered with 35     pass
                words
test=full       fails: watchdog                              pass
test=burst      fails: 3 retries when eight first words met  pass
test=order      fails: 17 idle blocks inside packets of the  pass
                single flow
test=route      fails: ``SKID_RETRY`` reads 8                pass
test=resets     pass                                         pass
test=latency    pass                                         pass
==============  ===========================================  ============

The figures are listed below.

=====================================  ===========  ===========  ========
Figure                                 3276556      6e7419a      Bound
=====================================  ===========  ===========  ========
``line_rate_pct``, 115 ns              90.7         91.3         99
``line_rate_pct_120ns``                90.2         90.0
``skid_max`` after the 115 ns window   11           9            11
first word, cycles, each lane          12           13           13
admission result, cycles, any run      (not run)    6            6
``SKID_MAX`` in test=burst             (failed)     7            11
lowest ``FREE`` in test=full           (failed)     0
=====================================  ===========  ===========  ========

The workload's lines on the revised RTL were:

::

   window: offered 11511 words, delivered 10512 words
   FIGURE line_rate_pct 91.3
   FIGURE skid_max 9
   window: offered 11529 words, delivered 10377 words
   FIGURE line_rate_pct_120ns 90.0

Its partners saw 70 packet-retry answers from the switch and no
packet-not-accepted, so the shortfall is admission retrying first words.
The first word reaches the egress in 13 cycles from every lane, at the
bound and two cycles above the budget table's cycle 11.

On the revised RTL run test=full at first ended with 49 cells not free.
The switch was still sending output 6's backlog of a whole buffer, about
3.5 us of it, after every partner had gone quiet, and the end of a run
waits only 1.6 us for the free count. The run now waits for that backlog
before its end checks (commit 09d62af). Run test=downstream began its
priority case 600 ns after the traffic stopped, and on the revised RTL a
priority-3 replay still reached output 5 first, so it now waits for every
partner to be quiet (commit bbc82b4).

3. Not run
==========

The four-state simulator ran runs test=burst and test=full, which
passed. The other runs, gate-level simulation and coverage were not
run with the new lists. The utilization check (R24) and a timed
``make signoff`` (R25) are run by others. The line rate stays below the
goal of 99%.
