.. ==========================================================================
.. T16-top-signoff.rst
.. Top sign-off with the 20-word egress buffer, partition run P9
.. ==========================================================================

=============================================================
P9 and T16: sign-off of both levels with the 20-word buffer
=============================================================

1. Runs
=======

The partition was signed off at commit dfdc8f7 (run P9), with the bench
run test=order in its bench list, on the layout of run P8. The top was laid
out again at the same commit, with port buffers put back after each repair
(run T15's record), and signed off whole (run T16).

The top's flow put back the buffers of three APB inputs after setup repair
in the detailed placement stage, and of 19 scan ports after hold repair
at the tree. The router's estimate after global-route repair read setup
+62.2 ps and hold +12.0 ps, with an overflow of 943 tracks (none short of
tracks). Detailed routing left one marker, an M7 spacing at a jog of the
clock trunk net ``trunk_column2_1`` (442.03, 93.20 um), which its last
pass reported as more nets than tracks.

2. Sign-off
===========

Partition run P9:

::

   SIGNOFF PASS swc_port: 26 passed
   PASS  mutants   all 26 of 30 (86.7%, survivors 1, 9, 21, 30),
                   control 20 of 20
   figures: setup_slack_ns=0.16032 hold_slack_ns=0.004575 synth_cells=33802
            bench_line_rate_pct=88.2 power_mw=10.682

Top run T16:

::

   SIGNOFF FAIL swc_top (not signed off): 26 passed; failed: routing;
                open: size, goals
   FAIL  routing   rules/Metal_Spacing/M7: 1, trunk_column2_1 at 442.032
                   93.200 um
   OPEN  size      88616 cells (at most 48000), buffers and ties aside
   OPEN  goals     bench_line_rate_pct: 88.2 (at least 99)
   PASS  electrical 13 of 13, slack 36 of 36, bench 56 of 56, gatesim 24
                   of 24, mutants (27 of 30, 14 of 20), ir, drc, lvs and
                   the rest
   figures: setup_slack_ns=0.10071 hold_slack_ns=0.002671 synth_cells=88868
            power_mw=230.25 bench_line_rate_pct=88.2

3. Project checks on T16
========================

=====================  ===============================  ===========
Check                  Result                           Limit
=====================  ===============================  ===========
flat timing, func      SS setup +100.7, hold +25.3;     >= 0
                       FF hold +2.7 ps
flat timing, scan      SS setup +318.9, hold +25.3;     >= 0
                       FF hold +2.7 ps
core insertion         560.8 / 447.5 / 387.1 ps         600 ps
                       (SS / TT / FF)
core skew              80.8 / 60.7 / 49.3 ps            100 ps
boundary skew          21.5 / 15.8 / 12.7 ps            20 ps
rx and tx lanes, SS    157.4 ps insertion, 14.0 skew    350, 80 ps
boundary hold cells    0                                counted
SLVT share             1.8% partition, 9.2% top         35%
IR drop, sum           0.20% + 1.96% = 2.16%            3%
scan shift             13 and 113 chains                every chain
Gray pointers (P9)     169.7 ps bit, 26.7 ps spread     1000, 250 ps
=====================  ===============================  ===========

The boundary registers of the top and the partitions' pin registers are
21.5 ps apart at SS in the worst of 2,184 pairs (port 7's egress data),
against 20 ps. The flow balances each partition's boundary tap in whole
buffers of about 21 ps on the placement estimate, and left every tap 1.9
to 9.2 ps early on the mean, port 7's by 7.5 ps. In T14 the worst pair
was 18.4 ps.

4. Changes that followed
========================

Both misses were worked on in separate builds, and neither fix has been
signed off.

The routing marker: after the route's last repair pass, the flow now
routes again every net with wire within 2 um of a remaining marker
(commit 1bb5ef1). On T16's layout it rerouted 325 nets and left no marker,
and the sign-off's routing group alone passed 5 of 5 on the result. Its
effect on timing was not checked.

The boundary skew: after the whole-buffer balance, the first two buffers
of each tap's chain now take, in turn, the size among BUFx2 to BUFx10 that
brings the tap's mean nearest the partition's (commit cf63b9e). A build of
the top with both changes left the taps 0.0 to 6.0 ps early, routed with
no marker, and the project's clock tree check at SS, on the parasitics of
a sign-off run of that group alone, read:

::

   check_clock_tree: PASS SS core insertion 555.7 ps skew 76.1 ps,
   lanes insertion 157.3 ps skew 14.0 ps, boundary skew 17.7 ps over 2184
   pairs

Its router estimate of setup fell to +4.9 ps, against +62.2 ps for T16,
and the paths behind that were not read. Neither change has been signed
off, so T16 remains the top's last whole run, and both misses stand in
``signoff/pending``. With the routing row added there, a sign-off run of
the routing group alone on T16's layout reads the marker as open (SIGNOFF
PARTIAL, open: routing); T16's own verdict, printed before the row
existed, is SIGNOFF FAIL.
