.. ==========================================================================
.. P10-partition-extra-bench.rst
.. Partition sign-off with its extra bench, and the second mutant draw
.. ==========================================================================

=================================================================
P10: partition sign-off with its extra bench
=================================================================

1. Run
======

Run T17 showed the partition bench below its bar at a second draw of
mutants (seed 2: 22 of 30 against 85%, 16 of 20). This run signs off the
partition at commit cca453f, which adds tests aimed at those survivors.
The RTL, the constraints and the flow of the partition are those of run
P9, and its layout was built again from a clean checkout on a new build
folder: the whole build of both levels, from synthesis to the routed top,
took 23 minutes on 4 threads a stage. The partition's figures below are
those of P9 to the last digit, so the layout is the same.

2. Bench changes
================

Five commits change the bench and one the interface specification:

- The run test=resets now checks that the transmit lanes carry no data
  block and no control symbol from 35 ns after ``core_rst_n`` falls until
  the next ALIGN column, so nothing written before a core reset is sent
  after it. The interface specification (``doc/interface.rst``, reset
  table) now states this rule, which it had left unsaid.
- The run test=lost takes ``+lost_output=N`` to move its three cases to
  another output.
- The run test=link sends link-requests right behind port 0's packets,
  each of which must be answered, and drops an ALIGN column on one lane,
  after which the link must come up at the next one.
- The run test=pause refuses a packet while the priority-3 packet behind
  it still arrives, one word per column, and checks that a newer
  priority-3 packet waits for its replay, with the refused packet in each
  of the 32 egress table entries in turn.
- ``signoff/swc_port.toml`` lists four runs as an extra bench of the
  partition, with the same top and files as its bench: test=lost at
  outputs 0 and 7, test=link and test=pause. The partition's bench list
  holds twelve runs already. ``make sim`` runs them too, and all 18 runs
  pass in the simulator.

3. Sign-off
===========

The whole sign-off run of the partition at commit cca453f printed:

::

   SIGNOFF PASS swc_port: 26 passed; not applicable: frozen, macros,
                antenna, rebuilt, levels, goals, faults, record
   PASS  bench      20 of 20 items passed
   PASS  coverage   lines 97.964 % (1155 of 1179), branches 96.169 %
                    (477 of 496); 97.5 % and 95.6 % by the design's own
                    bench alone, which is what binds at a release
   PASS  mutants    all 86.667 % (26 of 30, 4 others proved equivalent),
                    control 100 % (20 of 20); 86.7 % and 100 % by the
                    design's own bench alone
   figures: setup_slack_ns=0.16032 hold_slack_ns=0.004575
            synth_cells=33802 cell_area_um2=7241.8 power_mw=10.682
            bench_line_rate_pct=88.2

The survivors of the default draw are those of P9: 1, 9, 21 and 30.
``runs/signoff.csv`` did not change, since every recorded figure equals
P9's.

4. Mutants of the second draw
=============================

The mutants check alone ran again at seed 2 at commit cca453f, in an
output folder of its own:

==========================  =====================  =====================
Bench                       all (85% needed)       control (70% needed)
==========================  =====================  =====================
T17, before the tests       22 of 30 (73.3%)       16 of 20 (80.0%)
P10, with the extra bench   26 of 30 (86.7%),      18 of 20 (90.0%)
                            2 proved equivalent
P10, own bench alone        76.7%                  80.0%
==========================  =====================  =====================

Of the twelve T17 survivors, the new tests catch six: 14 (test=resets),
17 (test=lost, output 0), 103 (test=lost), 2 and 93 (test=link) and 18
(test=pause). The six left are read below. None of them has a test. The
reasons come from reading the RTL; none is proved.

- 6 (``swc_port.sv:382``, reset value of the output register
  ``ret_cell`` with bit 1 inverted): ``ret_valid`` is cleared by the same
  reset, and the register is loaded from the egress in every cycle after
  it. The top reads ``ret_cell`` only with ``ret_valid`` set, so the
  changed value is never used.
- 16 (``swc_egress_ctrl.sv:658``, reset value of ``table_tail`` with bit 3
  inverted): after a reset the table starts 8 entries on. The head passes
  the 8 free entries in 8 cycles, while the table's demand holds credits
  back for those cycles. The replay pick runs from the head in circular
  order and is not changed; the return pick takes the lowest entry, so
  the order in which cells of several returning entries reach the free
  map can differ. The specification leaves both free.
- 20 (``swc_egress_ctrl.sv:291``, ``arrival_drop`` stuck at 0): the words
  no longer marked are those after a dropped packet start or after a
  flush cut an arriving packet. The transmit side pops words that are not
  packet starts in its idle state whether they are marked or not, and a
  flush stomps the packet being sent, so no such word is sent.
- 27 (``swc_egress_ctrl.sv:633``, the claimed code 6 written as 7): no
  logic compares an entry's state with the claimed code, and 7 is no other
  state, so both codes read alike everywhere.
- 92 (``swc_egress_ctrl.sv:470``, bit 2 of the held state inverted in the
  discard state): the discard state falls back to idle after one cycle.
  The idle state pops the rest of the discarded packet in the same way,
  only after a pending control symbol, so only the time at which a control
  symbol goes out can change.
- 99 (``swc_egress_ctrl.sv:728``, reset value of ``request_hold`` with
  bit 1 inverted): the first replay request after a reset waits two more
  cycles.

5. Open
=======

At seed 2 the partition's own bench alone catches 76.7% of the draw, below
85%, and the extra bench brings the figure to 86.7%. A release judges the
design's own bench alone, so a release run at this draw would fail the
mutants check. The bench list of the partition is full at twelve runs;
moving the extra runs into it needs runs merged, which is not done.
