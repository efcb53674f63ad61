.. ==========================================================================
.. design_review.rst
.. Review findings against the plan and their coverage
.. ==========================================================================

=====================
Design review record
=====================

1. Findings
===========

The plan was reviewed before design work, and a second set of cases was
raised later against the same plan. The revision of the buffer path (rows
R21 to R30) was reviewed in the same way before its RTL. Each row below
gives the failing case, its severity, the fix taken into the specification
and the test or run that covers it. A row stays open until that test or
run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Cells all start in bank 0 and one cell is allocated per cycle, so
       9-word packets on eight ports (1.23 cells per cycle) reach 81% of
       line rate.
     - serious
     - Word w of cell c in bank (c + w) mod 8; free map in eight groups,
       two allocations and eight returns per cycle; one link write per
       non-first cell, one descriptor write per packet.
     - bench ``test=workload``
     - open: at least 95.3% of line rate over simulator seeds 1 to 5
       (88.2% before the buffer path revision)
   * - R2
     - 4-word packets on all ports bring 1.54 first words per cycle against
       one admission, nothing is retried and staging FIFOs overflow.
     - serious
     - Retry when the port's staging FIFO is above its threshold; a packet
       caught by a credit stall is ended bad, freed and not accepted.
     - bench ``test=short``
     - closed
   * - R3
     - A downstream retry of an old packet waits behind new words in the
       egress credit window and deadlocks the port.
     - serious
     - The egress drops words of unsent packets, the top pauses the output
       between packets, and replays are requested before new packets.
     - bench ``test=downstream``
     - closed
   * - R4
     - Plain Gray pointers of depth 6, 10 or 12 switch several bits at the
       wrap.
     - serious
     - Cyclic Gray sequence of 2 x depth states.
     - elastic buffer unit test at depths 6, 8, 10, 12 and the pointer
       assertion
     - closed
   * - R5
     - A reset of one side of a Gray FIFO leaves the other side reading
       stale entries.
     - serious
     - Each FIFO resets as one unit, not ready until both sides are out of
       reset and the synchronizers have refilled.
     - bench ``test=resets``, ``test=lanes`` (every lane of every port)
     - closed
   * - R6
     - The packet behind a retried one is linked before the retry reaches
       the ingress, and is delivered twice.
     - serious
     - The top drops later packets of the port until the restart mark.
     - bench ``test=retry``
     - closed
   * - R7
     - The top frees a bad packet's cells while the egress still holds it
       for replay.
     - serious
     - CRC status kept in the descriptor, only the egress returns cells.
     - bench ``test=errors`` and the free-cell check at the end of every
       run
     - closed
   * - R8
     - The buffer budget was worked at the best cell fill.
     - serious
     - Round trip derived at the worst fill (section 3.4 of the
       specification), about 150 ns.
     - bench ``test=workload`` at that round trip
     - open: superseded by R21, 90.0% at 150 ns on the revised RTL
   * - R9
     - A 56 um center strip cannot carry the crossbar wiring.
     - serious
     - Strip height from the cut count at 65% track use, about 78 um.
     - first global route of the top
     - closed: 95.04 um strip
   * - R10
     - A 4-entry transmit FIFO runs dry as the clocks drift.
     - serious
     - 8 entries per lane.
     - underrun assertion, bench ``test=ppm``
     - closed
   * - R11
     - An APB access overlaps a short core reset and completes with old
       data.
     - minor
     - Minimum core reset width; the APB side raises a request only with
       the core out of reset and the acknowledge low.
     - bench ``test=resets``, APB bridge unit test
     - closed
   * - R12
     - A lost end delimiter joins two packets beyond 276 bytes and takes a
       sixth cell.
     - minor
     - The ingress ends a packet at word 36 as an error.
     - bench ``test=errors``
     - closed
   * - R13
     - Scan outputs tied low in the RTL differ from the stitched netlist.
     - minor
     - None in the design. Scan ports are inserted ports in the sign-off
       configuration and scan_en and test_mode are held at 0.
     - equivalence of the scan-stitched netlist
     - closed: both levels proved in functional mode, and a shift through all 113 top chains passes on the routed netlists
   * - R14
     - The top's cell count was understated.
     - minor
     - Staging FIFOs are a unit of their own. The first synthesis sets the
       planned size.
     - cell count per unit at the first synthesis
     - open: top 88,840 cells against 48,000
   * - R15
     - The partition's flop count was low.
     - minor
     - Outline derived from about 9,000 flops.
     - first synthesis and the utilization check
     - closed
   * - R16
     - Boundary paths need hold cells that no count included.
     - minor
     - Port and boundary registers clocked within 20 ps; the top counts
       the hold cells.
     - boundary skew script, hold at FF, boundary hold count
     - closed: 19.1 ps at SS, 13.6 ps at TT and 11.1 ps at FF (check_clock_tree
       on run T18, after 21.5 ps at SS in run T16); flat hold at FF +4.6 ps;
       no hold cell between the partitions' pins and the top's registers
       (count_boundary_hold on run T18, against 4,306 on run T11)
   * - R17
     - The transport register stood in two places.
     - minor
     - Transport registers at the bank cluster, boundary registers
       opposite the partition.
     - first-word latency check
     - closed: 11 cycles
   * - R18
     - Ports also meet in the middle of a cell.
     - minor
     - Staging FIFOs and the egress start threshold sized for it.
     - bench ``test=workload`` reports the highest staging fill; unit
       bench of the switch core, test ``linerate``
     - open: highest fill 12 stays inside the 16 words, but a first word
       that meets a fill of 8 or more is retried, and at line rate the
       unit bench retries 5 to 19 of 1,600 packets
   * - R19
     - A packet's length is known only at its end.
     - minor
     - Output and priority travel with the first word, length and status
       with the last.
     - interface specification section 3.2, the bench
     - closed
   * - R20
     - One congested output takes the whole buffer.
     - minor
     - Programmable cap of queued cells per output.
     - bench ``test=retry``
     - closed
   * - R21
     - At the workload's 120 ns partner delay a cell is held 238 ns, so
       234.5 cells are held at line rate against the 235 that priority-0
       admission leaves, and packets whose headers give no size leave
       about 22 cells reserved beyond their needs.
     - serious
     - Buffer budget written as an equation, two return-path stages
       removed, header sizes reserved exactly; line rate holds up to a
       partner delay of 115.1 ns.
     - bench ``test=workload`` at 115 ns (``line_rate_pct``) and 120 ns
       (``line_rate_pct_120ns``), packets carrying their size
     - open: at least 95.3% at 115 ns and 89.2% at 120 ns over
       simulator seeds 1 to 5, against 99%. Run ``test=chain`` passes;
       run ``test=flow`` (one flow at full rate) ends 1 of about 1,011
       queued packets with end-of-packet
   * - R22
     - A first word held in the ingress until word 7 left the partition
       5 to 10 cycles late, so it took 17 to 22 cycles while the budget
       read 11.
     - serious
     - Words wait for their slot in a skid in the top, the first word is
       written in the first slot it can take, and the budget counts every
       skid cycle.
     - bench ``test=latency`` under the probe ``swc_latency_tb``, with
       the start-of-packet in each lane
     - closed: 13 cycles in every lane on the revised RTL (12 on the
       RTL of the first pass)
   * - R23
     - A packet whose header bounds it to one cell but which runs to 35
       words takes cells that other accepted packets count on.
     - serious
     - The ingress ends a packet as bad once it passes its header's size,
       and the top never allocates beyond a packet's reservation.
     - bench ``test=full`` (long packets under a full buffer) and
       ``test=errors``
     - closed: the long packets are refused and every other packet
       arrives whole; the RTL of the first pass delivered them whole
   * - R24
     - A hold buffer of 11 to 16 words per partition takes the partition
       from 58% to about 62% utilization in its frozen outline.
     - serious
     - The hold is the top's skid, and the partition's outline stays.
     - utilization check of the partition
     - closed: 61.0% after global placement of the revised partition,
       floorplan check passes (8e7e2d3, layout of run P13)
   * - R25
     - The top's sign-off takes 6 hours 12 minutes and the layouts about
       an hour before it, so ``make signoff`` does not fit the 6.5 hours
       of a session.
     - serious
     - Both levels are laid out first (about 25 minutes together by
       the current flow), then the partition's sign-off runs beside the
       top's, and the cause of the 5-hour timing audit is narrowed in
       the constraints.
     - timed ``make signoff`` from a clean checkout
     - open: not yet run. The constraints' share of the audit was cut
       (``runs/signoff-audit-time.rst``), but about 94% of it is the
       sign-off command's own census, so the estimate stays near 6.5 hours
   * - R26
     - The egress start threshold was 4 words in the specification and 8
       in the plan.
     - minor
     - One figure, 9 words, sized against the slot wait.
     - bench ``test=order`` (no idle block in a single flow) and
       ``test=workload`` (none at line rate)
     - closed: no idle block in either run; 17 in the single flow on
       the RTL of the first pass
   * - R27
     - A credit stall caused by a slot wait ended a packet as bad.
     - minor
     - 16 credits cover the longest slot and allocation wait, and the
       packet waits.
     - no packet-not-accepted in bench ``test=workload``, ``test=skew``,
       ``test=burst`` and ``test=ppm``
     - closed: none in any of them; 3 in the workload on the RTL of
       the first pass
   * - R28
     - The admission result's bound of 8 cycles failed with three or
       more first words in one cycle.
     - minor
     - All first words of a cycle are decided together, within 6 cycles.
     - bench ``test=burst`` (eight first words in one cycle) under the
       probe ``swc_latency_tb``, which times each result at the pins
     - closed: 6 cycles, no retry and ``SKID_MAX`` 7; 3 retries on the
       RTL of the first pass
   * - R29
     - A reader that joins a packet late misses the writer's hand-offs.
     - minor
     - It reads the link RAM, which the writer completes before its next
       hand-off.
     - bench ``test=order``, late join case
     - closed
   * - R30
     - The staging registers described the removed FIFO.
     - minor
     - ``SKID_RETRY`` and ``SKID_MAX`` defined for the skid.
     - bench ``test=route``, ``test=retry``, ``test=ppm`` and
       ``test=workload`` (``skid_max``)
     - closed: ``SKID_RETRY`` 12 at reset, ``SKID_MAX`` 9 in the
       workload and 7 at most in ``test=route``
   * - S1
     - The partner retries a priority-0 packet until it receives a
       priority-3 response that waits behind the replay, and both links
       hang.
     - serious
     - Retransmission by priority with ackIDs assigned again, and the
       output paused only for priorities at or below the pending replays.
     - bench ``test=downstream``, link model
     - closed
   * - S2
     - A corrupted restart-from-retry, or a lane reset during a pending
       retry, leaves the top dropping the port's packets until a core
       reset.
     - serious
     - The ingress marks the first packet after every recovery and the top
       leaves its drop state on that mark.
     - bench ``test=recovery``, link model
     - closed
   * - S3
     - 8-word packets always start in one bank, so one free-map group
       empties while 224 cells are free and an accepted packet has no cell.
     - serious
     - Allocation moves to the next group with a free cell and the port's
       next request follows it.
     - bench ``test=group``, queue model
     - closed
   * - S4
     - A per-output cap filled with priority-0 cells refuses the priority-3
       response that would drain them.
     - serious
     - Cap per output and priority, counting reserved cells.
     - bench ``test=retry``, queue model
     - closed
   * - S5
     - Packets read from the queue but not yet sent are lost or cut short
       on a downstream retry.
     - serious
     - Packets enter the outstanding table at their first word and unsent
       ones are replayed too; the top pauses only between packets.
     - bench ``test=downstream``
     - closed

2. Model counterexamples
========================

The Murphi models (doc/models.rst) gave nine counterexamples against the
first rules. Each changed the specification, and each is listed below with
the test that runs it on the RTL.

=====  ==============================================  =====================
Case   Rule taken into the specification               Test on the RTL
=====  ==============================================  =====================
L1     ackIDs assigned again at retransmission         bench
                                                       ``test=downstream``
L2     open priorities ahead of replays                bench
                                                       ``test=downstream``
L3     restart mark after every recovery               bench
                                                       ``test=recovery``
L4     no restart mark at link up                      receive-side unit
                                                       bench, lane reset case
L5     link timeout sends link-request again           bench ``test=lost``,
                                                       outputs 7 and 0 in
                                                       the partition's list,
                                                       5 and 6 in the top's
                                                       extra bench
L6     packet-retry retires earlier packets            bench ``test=lost``,
                                                       output 1 in the
                                                       partition's list,
                                                       7 in the top's extra
                                                       bench
Q1     allocation falls back to another group          bench ``test=group``
Q2     one link write per cycle                        queue manager unit
                                                       bench, link write case
Q3     enqueue sees the same cycle's end               queue manager unit
                                                       bench, end and dequeue
                                                       cases
=====  ==============================================  =====================
