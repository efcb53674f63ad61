.. ==========================================================================
.. runs.rst
.. Table of layout runs of both levels
.. ==========================================================================

===========
Layout runs
===========

Every layout run that decided something is listed below, with the commit
of the flow it ran on. Timing is at SS with 5% derates and the
specification's uncertainty. WNS, TNS and hold are the router's estimate
at the stage reached unless the sign-off column gives the sign-off figure.
Overflow is the global route's. A record of each run that changed the
plan is kept beside this table.

.. list-table::
   :header-rows: 1
   :widths: 9 9 16 10 11 10 9 8 9 9

   * - Run
     - Level
     - Change
     - Stage
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Cell area um2
   * - P1
     - swc_port
     - first outline 168.48 x 70.20 um, LVT clock tree
     - views
     - +161 (sign-off +171)
     - 0
     - +6.1 (sign-off -55.5, scan FF tx_data)
     - 12
     - 0
     - 7,029.8
   * - P2
     - swc_port
     - SLVT clock buffers
     - route
     - +93
     - 0
     - +6.1
     - 4
     - 0
     -
   * - P3
     - swc_port
     - all 247 pin registers found and placed in the pin band
     - views
     - +72
     - 0
     - +4.6
     - 2
     - 0
     -
   * - P4
     - swc_port
     - ports buffered, transmit hold repaired against the mean arrival
     - views
     - +72 (sign-off +92.5)
     - 0
     - +4.8 (sign-off +4.6)
     - 3
     - 0
     - 7,147.3
   * - P5
     - swc_port
     - RTL of the egress and transmit link rework, flow from make
     - sign-off
     - +113 (sign-off +134.6)
     - 0
     - +6.0 (sign-off +5.3)
     - 0 after routing
     - 0
     - 7,069.7
   * - T1
     - swc_top
     - centre strip 77.76 um, density 0.55
     - global placement
     - -2023
     -
     -
     - 25,127
     -
     -
   * - T2
     - swc_top
     - centre strip 95.04 um, density 0.45
     - global placement
     - -1612
     -
     -
     - 3,313
     -
     -
   * - T3
     - swc_top
     - SerDes port buffers removed
     - clock tree
     - -1005
     - -17,416
     - -345
     - 53
     -
     - 116,590 (with partitions)
   * - T4
     - swc_top
     - clock trunk of the plan, tap trees, hold cells freed
     - final
     - -20 functional, -135 scan_in (flow SDC)
     -
     - -37.8 (FF, tx_data)
     - 1,065
     - 3,604
     - 15,669 (top's own)
   * - T5
     - swc_top
     - register-file pin edges kept clear, setup repair after global route
     - final
     - +67.7
     - 0
     - +6.5 (FF)
     - 1,028
     - 0
     - 17,645 (top's own)
   * - P6
     - swc_port
     - rebuilt from an empty build folder at 73b65f6 (assertion guards)
     - sign-off
     - +117 (sign-off +134.6)
     - 0
     - +4.9 (sign-off +5.3)
     - 0 after routing
     - 0
     - 7,069.7
   * - P7
     - swc_port
     - assertions wait for eight cycles of reset (297e157)
     - sign-off
     - +117 (sign-off +134.6)
     - 0
     - +4.9 (sign-off +5.3)
     - 0 after routing
     - 0
     - 7,069.7
   * - T7
     - swc_top
     - rebuilt from an empty build folder at 73b65f6
     - sign-off, stopped in the timing audit
     - +50.1 (sign-off slack passed)
     - 0
     - -0.8 (sign-off slack passed)
     - 12,550
     - 0
     -
   * - T8
     - swc_top
     - 4.32 um band between die edge and partitions, SerDes ports buffered in it
     - route
     - +57.4
     - 0
     - -0.7
     - 972
     - 49
     -
   * - T9
     - swc_top
     - SerDes pins of 0.132 um
     - route
     - +28.7
     - 0
     - -19.4
     - 1,209
     - 0
     -
   * - T10
     - swc_top
     - hold repair on the global-route estimate (498052c)
     - sign-off, stopped in the timing audit
     - +28.7 (sign-off setup passed)
     - 0
     - +7.3 (sign-off -2.2, FF, 3 endpoints)
     - 1,209
     - 0
     -
   * - T11
     - swc_top
     - hold repair with 12 ps in hand, M8 and M9 straps every 12.5 um (f24b434)
     - sign-off
     - +49.3 (sign-off slack passed)
     - 0
     - +12.0 (sign-off slack passed)
     - 921
     - 0
     -
   * - T12
     - swc_top
     - T11's layout signed off again with patience 6 (da2be6f); stopped when the partition views were found to carry no wires
     - sign-off, stopped in the audit
     - (sign-off slack passed on the wrong views)
     - 0
     - -
     - 921
     - 0
     -
   * - T13
     - swc_top
     - partition views with extracted wires; boundary registers on a tap of their own per partition (0ab5672)
     - sign-off, stopped before the audit ended
     - +51.2 (sign-off slack passed)
     - 0
     - +12.0 (sign-off slack passed)
     - 1,118
     - 0
     -
   * - T14
     - swc_top
     - two fewer delay buffers at each half column's tap (5d11012)
     - sign-off
     - +17.0 (sign-off +25.5)
     - 0
     - +12.0 (sign-off +5.0 at FF)
     - 1,015
     - 0
     -
   * - P8
     - swc_port
     - egress buffer of 20 words, replay choice counts packets still arriving (996e4bd)
     - sign-off
     - +140.7 (sign-off +160.3)
     - 0
     - +4.9 (sign-off +4.6)
     - 0 after routing
     - 0
     - 7,241.8
   * - T15
     - swc_top
     - the same RTL at the top (996e4bd); stopped when a port was found without its buffer
     - sign-off, stopped after 33 minutes
     - +32.3 (sign-off slack passed)
     - 0
     - +12.0 (sign-off slack passed)
     - 941
     - 0
     -
   * - P9
     - swc_port
     - bench run test=order in the partition's bench list, port buffers put back after each repair (dfdc8f7); layout as P8
     - sign-off
     - +140.7 (sign-off +160.3)
     - 0
     - +4.9 (sign-off +4.6)
     - 0 after routing
     - 0
     - 7,241.8
   * - T16
     - swc_top
     - the top at dfdc8f7, port buffers put back after each repair
     - sign-off
     - +62.2 (sign-off +100.7)
     - 0
     - +12.0 (sign-off +2.7 at FF)
     - 943
     - 1
     -
   * - T17
     - swc_top
     - the top at 211640c, marker repair and boundary taps trimmed by size
     - sign-off
     - +4.9 (sign-off +37.3)
     - 0
     - +12.0 (sign-off +4.7 at FF)
     - 992
     - 0
     - 17,732.6 (sign-off)
   * - P10
     - swc_port
     - extra bench of four runs (lost at outputs 0 and 7, link, pause), tests against the second mutant draw (cca453f); layout as P9, rebuilt from a clean checkout
     - sign-off
     - +140.7 (sign-off +160.3)
     - 0
     - +4.9 (sign-off +4.6)
     - 0 after routing
     - 0
     - 7,241.8
   * - P11
     - swc_port
     - bench list with test=link and test=lost at output 7 (158a2ff), bench waits (76e162c); run at c1346f0, layout as P10
     - sign-off
     - +140.7 (sign-off +160.3)
     - 0
     - +4.9 (sign-off +4.6)
     - 0 after routing
     - 0
     - 7,241.8
   * - T18
     - swc_top
     - highest staging fill compared as a tree (fbd62f2), SerDes port buffers held (2862bca); run at cca453f
     - sign-off
     - +25.4 (sign-off +55.8)
     - 0
     - +12.0 (sign-off +11.2 at FF)
     - 1,096
     - 0
     - 17,839.5 (sign-off)
   * - P12
     - swc_port
     - buffer path revision of the partition (a29f16f, 6e7419a): header bound, start threshold of 9 words, two return stages removed; run at 6e7419a
     - partial sign-off
     - +149.0
     - 0
     - +2.4
     - 0 after routing
     - 0
     - not read
   * - P13
     - swc_port
     - slew and capacitance repaired again after the tree stage's setup repair (8e7e2d3), placement slew margin of 20% (5ba95f7); run at 8e7e2d3
     - sign-off
     - +122.6 (sign-off +154.4)
     - 0
     - +3.9 (sign-off +3.6 at FF)
     - 0 after routing
     - 0
     - 7,245.4 (sign-off)
   * - P14
     - swc_port
     - record renewed with --record (882460c); bench lists with runs full, burst and acks; layout as P13; run at 882460c
     - sign-off
     - +122.6 (sign-off +154.4)
     - 0
     - +3.9 (sign-off +3.6 at FF)
     - 0 after routing
     - 0
     - 7,245.4 (sign-off)
   * - T19
     - swc_top
     - buffer path revision of the top (7439ec0, b666835) on P13's partition; run at 8e7e2d3
     - partial sign-off
     - +16.2
     - 0
     - +12.1
     - 351
     - 0 router markers
     - not read
   * - T20
     - swc_top
     - every net behind a clock gate gets a tree (4171414); run at 4171414
     - partial sign-off
     - +43.4 (sign-off +80.1)
     - 0
     - +12.0 (sign-off +7.6 at FF)
     - 4,741, 888 gcell edges short of tracks
     - 0 router markers
     - not read
   * - T21
     - swc_top
     - trees behind the clock gates built before the taps' trees (92073f8); run at 92073f8
     - partial sign-off
     - +64.9 (sign-off +112.3)
     - 0
     - +12.0 (sign-off +3.3 at FF)
     - 4,502, 888 gcell edges short of tracks
     - 0 router markers
     - not read
   * - T22a
     - swc_top
     - skid rows gated in four slices, each gate drives its registers without a tree (60f04eb, d8bbcd5); run at d8bbcd5
     - route
     - -81.7
     - not read
     - +7.7
     - not read
     - not read
     - not read
   * - T22b
     - swc_top
     - scan_en timed at the 10 ns shift period in the flow's constraints (bf202bb); run at a4dde7f
     - route
     - +53.6
     - 0
     - +12.0
     - not read
     - not read
     - not read
   * - P15
     - swc_port
     - RTL repairs of answers, link timeout and chaining; scan pins timed for hold from 0; run at 1139c53
     - whole sign-off, stopped
     - +138.2
     - 0
     - +0.2 (sign-off -0.9 at FF)
     - not read
     - 0
     - not read
   * - T22
     - swc_top
     - top on P15's partition, taps rebalanced; run at 1139c53
     - partial sign-off, stopped
     - +72.7
     - 0
     - +12.0
     - 765, 0 edges short
     - 0 router markers
     - not read
   * - P16
     - swc_port
     - hold margin after the tree 10 ps (f07a5d6)
     - sign-off slack alone
     - +137.8 (sign-off +161.3)
     - 0
     - +1.1 (sign-off -1.8 at FF)
     - not read
     - 0
     - not read
   * - P17
     - swc_port
     - hold repaired again on global route wires (08f8c99); run at 08f8c99
     - whole sign-off
     - +137.8 (sign-off +138.4)
     - 0
     - +10.0 (sign-off +4.4 at FF)
     - 9, 0 edges short
     - 0
     - 7,333.1 (sign-off)
   * - T23
     - swc_top
     - top on P17's partition; run at 08f8c99
     - partial sign-off
     - +51.9 (sign-off +74.1)
     - 0
     - +12.0 (sign-off +2.0 at FF)
     - 1,933, 1,006 gcell edges short of tracks
     - 0 router markers
     - 16,500 (sign-off)
   * - P18
     - swc_port
     - P17's layout after the record's bench figures were renewed (9a2f87b); run at 9a2f87b
     - whole sign-off, stopped
     - +137.8 (sign-off +138.4)
     - 0
     - +10.0 (sign-off +4.4 at FF)
     - 9, 0 edges short
     - 0
     - 7,333.1 (sign-off)
   * - P19
     - swc_port
     - P17's layout with run test=lanes in the extra bench (e03936d); run at 6f86413
     - whole sign-off, SIGNOFF PASS
     - +137.8 (sign-off +138.4)
     - 0
     - +10.0 (sign-off +4.4 at FF)
     - 9, 0 edges short
     - 0
     - 7,333.1 (sign-off)
   * - T23
     - swc_top
     - T23's layout again: layout checks at 087c60b, function and timing checks at 6f86413; the clock and constraint audit stopped unfinished
     - partial sign-off
     - +51.9 (sign-off +74.1)
     - 0
     - +12.0 (sign-off +2.0 at FF)
     - 1,933, 1,006 gcell edges short of tracks
     - 0 router markers
     - 16,500 (sign-off)
   * - P20
     - swc_port
     - P17's layout, same inputs as P19; run at 7ed3c89 (``runs/P20-T24-signoff.rst``)
     - whole sign-off, SIGNOFF PASS
     - +137.8 (sign-off +138.4)
     - 0
     - +10.0 (sign-off +4.4 at FF)
     - 9, 0 edges short
     - 0
     - 7,333.1 (sign-off)
   * - T24
     - swc_top
     - T23's layout, whole sign-off at 7ed3c89, the commit of P20 (``runs/P20-T24-signoff.rst``)
     - whole sign-off, SIGNOFF FAIL (clock slew at TT, stale record figures; line rate open)
     - +51.9 (sign-off +74.1)
     - 0
     - +12.0 (sign-off +2.0 at FF)
     - 1,933, 1,006 gcell edges short of tracks
     - 0 router markers
     - 16,500 (sign-off)
   * - T25
     - swc_top
     - Skid gates at their registers, split slices, gate taps, register file buffers at the pins; taps not balanced (``runs/T25-T28-clock-tree.rst``)
     - routed, clock read by the flow's extraction
     - +47.2
     - 0
     - +12.0
     - not kept
     - 0 router markers
     - not measured
   * - T26
     - swc_top
     - T25 with every tap balanced to the latest (b596459)
     - routed, partial sign-off (IR fails: 2.16% VSS)
     - not kept (sign-off setup +71.6)
     - 0
     - not kept (sign-off +1.4)
     - not kept
     - 0 router markers
     - not measured
   * - T27
     - swc_top
     - T26's flow with register file buffers beside the leaves (24cd320), on the reverted line rate RTL of d44a1f0
     - routed, partial sign-off (IR fails: 2.0011% VSS)
     - +12.0 (sign-off +43.8)
     - 0
     - +12.0 (sign-off +2.2)
     - not kept
     - 0 router markers
     - not measured
   * - T28
     - swc_top
     - The flow of 24cd320 on the RTL of a37b969; the layout of 39249da
     - routed, partial sign-off
     - -6.7 at global route (sign-off +34.0)
     - -10.0 at global route
     - +12.0 (sign-off +1.6 at FF)
     - 2,837 tracks on 2,742 gcell edges, 1,090 short
     - 0 router markers
     - not measured
   * - P21
     - swc_port
     - Laid out from a clean checkout at e95653c (GDS without time stamps), whole sign-off in the default folder (``runs/P21-T29-levels-record.rst``)
     - whole sign-off, SIGNOFF PASS
     - not read (sign-off +138.4)
     - not read
     - not read (sign-off +4.4 at FF)
     - not read
     - not read (sign-off DRC 3 of 3)
     - 7,333.1 (sign-off)
   * - T29
     - swc_top
     - T28's layout rebuilt from a clean checkout at e95653c (GDS without time stamps); partial runs renew the record and check levels (``runs/P21-T29-levels-record.rst``)
     - routed, partial sign-off (placement, corners, parasitics, slack; levels)
     - not read (sign-off +34.0)
     - not read
     - not read (sign-off +1.6 at FF)
     - not read
     - not read
     - 16,081.5 (sign-off)
