.. ==========================================================================
.. T17-top-signoff.rst
.. Top sign-off with marker repair and trimmed boundary taps
.. ==========================================================================

==================================================================
T17: top sign-off with the marker repair and trimmed boundary taps
==================================================================

1. Run
======

The top was laid out again at commit 211640c, with the two flow changes
that followed run T16: the routing of the nets around a remaining router
marker (1bb5ef1) and the trim of each boundary tap by buffer size
(cf63b9e). The RTL, the constraints and the partition are those of runs
P9 and T16. The partition's route stage ran again under the changed route
script and wrote the same database, so its later stages and views were
not redone.

The flow log shows the taps trimmed to 0.0 to 6.0 ps early against the
partitions' pin registers, from 1.9 to 9.2 ps early after the whole-buffer
balance:

::

   boundary taps: u_port6 trimmed with BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL, now -0.0 ps
   boundary taps: u_port3 trimmed with BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL, now -6.0 ps

The first detailed route left one marker, which the second route pass
cleared, so the marker repair found none to work on (``route markers:
none``). Global routing ended with 992 tracks over the adjusted capacity
on 967 gcell edges, none short of tracks.

2. Setup margin
===============

The router's setup estimate at global route fell to -29.7 ps before
repair (T16: +62.2 ps after it). The setup repair at global route ended
worse than it began when timed in full, and was taken back. The closing
sizing pass then reached +4.9 ps. On the final database with the flow's
own extraction, the worst core path reads +9.0 ps:

::

   Startpoint: u_core.g_writer[0].u_fifo.fill_max[2]$_SDFFE_PP0P_
   Endpoint:   u_core.st_stage_max[0]$_SDFF_PP0_
   485.9  clock network delay (propagated)
   1648.0 data arrival time, 33 cells
   9.0    slack (MET)

The path is the status register of the highest staging fill, which
compares the eight ports' fills in series within one cycle. T16 carried
the same path at +103.3 ps in its sign-off report, with faster cells
after its kept repair. The flat timing check reads +37.3 ps at SS on the
sign-off parasitics of this run. The path is a status register with no
effect on traffic. Comparing the fills as a tree would remove the margin
question; that is an RTL change, and it is not made.

3. Sign-off
===========

The whole sign-off run of the top at commit 211640c printed:

::

   SIGNOFF OPEN swc_top (not signed off): 27 passed; open: size, goals
   OPEN  size      88616 cells (at most 48000), buffers and ties aside
   OPEN  goals     bench_line_rate_pct: 88.2 (at least 99)
   PASS  routing   5 of 5, drc 3 of 3, lvs 7 of 7, slack 36 of 36,
                   electrical 13 of 13, bench 56 of 56, gatesim 24 of 24,
                   mutants (27 of 30, 14 of 20), ir 2 of 2 and the rest
   setup/func/SS   0.037317 ns, u_core.g_writer[0].u_fifo.fill_max[2] to
                   u_core.st_stage_max[0]
   hold/func/FF    0.004723 ns, u_core.u_admission.refused[3]
   drop/VDD        1.8773 %, drop/VSS 1.9553 % (at most 2)
   figures: setup_slack_ns=0.037317 hold_slack_ns=0.004723 synth_cells=88868
            cell_area_um2=17733 power_mw=229.82 bench_line_rate_pct=88.2

The routing check, which failed T16 on one marker, passes. The mutants
drawn and their survivors are those of T16.

The table below compares the two runs.

=========================  ===========  ===========
Figure                     T16          T17
=========================  ===========  ===========
verdict                    FAIL         OPEN
routing markers            1            0
setup at SS, func          +100.7 ps    +37.3 ps
hold at FF                 +2.7 ps      +4.7 ps
boundary skew at SS        21.5 ps      17.7 ps
IR drop, VSS               1.96%        1.96%
power                      230.25 mW    229.82 mW
=========================  ===========  ===========

4. Project checks on T17
========================

The project's checks ran on the parasitics and netlists of this sign-off
run, with the partition's of run P9.

=====================  ===============================  ===========
Check                  Result                           Limit
=====================  ===============================  ===========
flat timing, func      SS setup +37.3, hold +28.3;      >= 0
                       FF hold +4.6 ps
flat timing, scan      SS setup +325.1, hold +28.3;     >= 0
                       FF hold +4.7 ps
core insertion         555.7 / 443.0 / 383.0 ps         600 ps
                       (SS / TT / FF)
core skew              76.1 / 57.2 / 46.6 ps            100 ps
boundary skew          17.7 / 12.9 / 10.7 ps            20 ps
rx and tx lanes, SS    157.3 ps insertion, 14.0 skew    350, 80 ps
boundary hold cells    0                                counted
SLVT share             1.8% partition, 7.2% top         35%
IR drop, sum           0.20% + 1.96% = 2.16%                           3%
scan shift             13 and 113 chains                every chain
=====================  ===============================  ===========

Against T16, the boundary skew at SS fell from 21.5 to 17.7 ps, and the
check now passes at every corner. Flat setup at SS fell from +100.7 to
+37.3 ps, as section 2 explains.

5. Further DRC draws
====================

The sign-off's DRC runs its deck on a random draw of windows: 355 of the
top's 1,775, and 36 of the partition's 136. Runs of the DRC check alone,
each in an output folder of its own, drew other windows on the same
layouts. The table below lists them. Every draw passed 3 of 3 items.
Overlap between draws was not counted, so the share of the die covered
is not known.

==========  ==========  =============  =========
Level       Seed        Windows        Result
==========  ==========  =============  =========
swc_top     default     355 of 1,775   PASS
swc_top     2           355 of 1,775   PASS
swc_top     3           355 of 1,775   PASS
swc_port    default     36 of 136      PASS (P9)
swc_port    2 to 5      36 of 136      PASS
==========  ==========  =============  =========

6. Mutants of a second draw
===========================

To probe the benches beyond the draw that sign-off judges, the mutants
check alone ran at seed 2 on both levels, each in an output folder of its
own. The top passes. The partition fails its first item, so the partition
bench is weaker than its sign-off draw shows.

==========  =====================  =====================  =======
Level       all (85% needed)       control (70% needed)   Result
==========  =====================  =====================  =======
swc_top     26 of 30 (86.7%)       17 of 20 (85.0%)       PASS
swc_port    22 of 30 (73.3%),      16 of 20 (80.0%)       FAIL
            2 more equivalent
==========  =====================  =====================  =======

The partition's survivors at seed 2:

::

   2   swc_lane_align.sv:63    hold_count[0] stuck at 0
   6   swc_port.sv:382         reset value of ret_cell, bit 1 inverted
   14  swc_sync2.sv:18         u_tx_fifo.u_sync_core_rst.stage2 stuck at 0
   16  swc_egress_ctrl.sv:658  reset value of table_tail, bit 3 inverted
   17  swc_egress_ctrl.sv:520  ack_timeout with the link state test inverted
   18  swc_egress_ctrl.sv:687  entry_state bit 1 stuck at 0 in pending_prio
   20  swc_egress_ctrl.sv:291  arrival_drop stuck at 0
   27  swc_egress_ctrl.sv:633  ENTRY_CLAIMED code, bit 0 inverted
   92  swc_egress_ctrl.sv:470  tx_state bit 2 inverted on the way to idle
   93  swc_ingress_ctrl.sv:304 respond condition stuck at 1
   99  swc_egress_ctrl.sv:728  reset value of request_hold, bit 1 inverted
   103 swc_egress_ctrl.sv:581  response_timer bit 5 stuck at 1 on a response

Survivors 6, 14, 16 and 99 change reset values, or the transmit side's
copy of the core reset. The partition's resets run applies a core reset
in mid-traffic, but these mutants survive it, and why each one survives
has not been analysed. Survivors 17 and 103 change the link response
timeout. The run test=lost, which tests that timeout, stands only as an
extra bench of the top, so the partition's mutants check does not draw
on it. None of these has a better test yet.

7. Open
=======

The top is not signed off. Its own cell count (88,616 against 48,000)
and the workload's line rate (88.2% against 99%) stand open in
``signoff/pending`` with their causes, and neither changes without a
reviewed change of the architecture. The partition bench misses the
mutants bar at a second draw (section 6). The Gray pointer check, the
first-word latency and the four-state reset simulation were not run again,
since neither the partition nor the RTL changed since they last ran.
