# Cittadella-SWC switch core

This repository holds the shared-memory switch core of an 8-port x4 Serial
RapidIO Gen3 switch, in ASAP7 at an 800 MHz core clock. Each port is a
partition (`swc_port`), hardened once and placed eight times around a top
level (`swc_top`) that holds a 16 KB packet buffer in 18 SRAM macros, the
write and read crossbars, the bank scheduler, the queue manager and the
APB3 registers. Packets arrive on 32 recovered lane clocks, cross into the
core clock in per-lane elastic buffers, are stored as 64-byte cells striped
over eight banks and leave on eight transmit clocks.

**The design is not signed off.** The partition `swc_port` gives SIGNOFF
PASS in both modes (run P9). The top `swc_top` reaches GDS and a complete
sign-off report in both modes (run T17): SIGNOFF OPEN, with 27 checks
passing and two open, its cell ceiling and the line-rate goal. Both stand
in `signoff/pending` with their causes, and neither can be closed without
a reviewed change of the architecture. Every project check passes on runs
P9 and T17. A second draw of mutants, outside sign-off, shows the
partition bench below its bar (22 of 30 against 85%). What is closed and
what is open is listed below.

![Routed top with the eight partitions](doc/layout.png)

The picture shows the routed top of run T17 (707.184 x 244.08 um): four
partitions along each long edge, ports 0 to 3 at the bottom, the SerDes port buffers
in a 4.32 um band between each long edge and its partitions, and the
centre strip with the bank row, the queue manager and the APB block at the
left end.

## Targets and results

Each target of the specification is listed against the last measured
figure, with the commit and run that made it. Runs are recorded in
`runs/`. The figures come from the sign-off command or the project's
checks. SRAM timing
rests on the register-file macros' typical-only Liberty, so figures that
involve the SRAMs are estimates.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Sign-off, partition, func and scan | SIGNOFF PASS | SIGNOFF PASS, 26 checks | dfdc8f7, P9 whole run | closed |
| Sign-off, top, func and scan | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; size (88,616 cells) and goals (line rate) open | 211640c, T17 whole run | open |
| Core clock period, partition setup at SS | 1.25 ns | +160.3 ps slack | dfdc8f7, P9 | closed |
| Hold at FF, partition | >= 0 | +4.6 ps | dfdc8f7, P9 | closed |
| Core clock period, top, both modes | 1.25 ns | setup +37.3 ps func, +470.9 ps scan at SS; hold +4.7 ps at FF; slack check 36 of 36 | 211640c, T17 | closed |
| Flat timing across both levels, func and scan at SS and FF | >= 0 | func SS setup +37.3, hold +28.3; func FF hold +4.6; scan SS setup +325.1, hold +28.3; scan FF hold +4.7 (ps) | 211640c, check_flat_timing on T17 | closed |
| Core insertion, corner pin to every flop and SRAM | <= 600 ps | 555.7 ps at SS, 443.0 ps at TT, 383.0 ps at FF (project check) | 211640c, check_clock_tree on T17 | closed |
| Core skew across top and partitions | <= 100 ps | 76.1 ps at SS, 57.2 ps at TT, 46.6 ps at FF (project check) | 211640c, check_clock_tree on T17 | closed |
| Partition port and top boundary registers | <= 20 ps apart | 17.7 ps at SS, 12.9 ps at TT, 10.7 ps at FF, worst of 2,184 pairs (21.5 ps at SS in T16, before the taps were trimmed by buffer size); 272 pins carry no path (ing_len[5:0] unread by the top, cfg_wdata[31:4] unread by the partition) | 211640c, check_clock_tree on T17 | closed |
| Hold cells on the boundary paths | counted by the top | 0 between the partitions' pins and the top's registers (4,306 in run T11's layout) | 211640c, count_boundary_hold on T17 | closed |
| rx and tx insertion, pin to every lane and transmit flop | <= 350 ps | 157.3 ps at SS across top and partition (project check) | 211640c, check_clock_tree on T17 | closed |
| rx and tx skew | <= 80 ps | 14.0 ps at SS (project check) | 211640c, check_clock_tree on T17 | closed |
| Gray pointer bit to first synchronizer | <= 1.0 ns | 169.7 ps, 10 buses | dfdc8f7, check_gray on P9 | closed |
| Gray bus spread | <= 250 ps | 26.7 ps | dfdc8f7, check_gray on P9 | closed |
| SLVT share | <= 35% | 1.8% partition, 7.2% top (final netlists) | 211640c, check_slvt on P9 and T17 | closed |
| Static IR drop, partition | <= 1.0% | 0.20% VDD, 0.19% VSS | dfdc8f7, P9 | closed |
| Static IR drop, top and sum | <= 2.0%, <= 3% | 1.88% VDD, 1.96% VSS; with the partition's 0.20%, 2.16% in all (check_ir_sum) | 211640c, T17 and P9 | closed |
| Partition cells | <= 50,000 (75,000 synthesized) | 33,802 | dfdc8f7, P9 | closed |
| Top cells of its own | <= 32,000 (48,000 synthesized) | 88,616 | 211640c, T17 | missed |
| Line rate, workload | >= 99% | 88.2% (84.4% in T14, before the 20-word egress buffer) | 211640c, T17 bench | missed |
| First-word latency | <= 13 cycles | 12 (project check), 11 (unit bench) | dfdc8f7, check_latency | closed |
| 20 ns lane skew at full load | no block lost | bench run skew passes | 211640c, T17 bench | closed |
| Scan shift through every chain, partition | every chain | 13 chains, 11,456 flops | dfdc8f7, check_scan_shift on P9 | closed |
| Scan shift, top | every chain | 113 chains, 112,472 flops, with the partitions as chain models of their own checked chains | 211640c, check_scan_shift on T17 | closed |
| No unknown control output after reset | none | none over 400 cycles | dfdc8f7, check_x_reset | closed |
| Mutants, partition | 85% and 70% | 26 of 30 (86.7%), 20 of 20; survivors 1, 9, 21 and 30. 22 of 30 (73.3%) and 16 of 20 at a second draw (seed 2) | dfdc8f7, P9; mutants check alone at seed 2 on 211640c | closed for the sign-off draw; open at seed 2 |
| Mutants, top | 26 of 30 and 14 of 20 | 27 of 30, 14 of 20 | 211640c, T17 | closed |
| DRC, sampled windows | no judged marker | PASS on three draws of 355 of the top's 1,775 windows and five of 36 of the partition's 136 (overlap not counted) | 211640c, T17 and P9, with DRC-only runs at seeds 2 and 3 (top) and 2 to 5 (partition) | closed |
| Router markers, top | 0 | 0, routing check 5 of 5 (1 in T16, at a jog of the clock trunk net trunk_column2_1) | 211640c, T17 | closed |
| Partition utilization at start | 58% | 58% of the core before taps, 62.9% placed | P5 | closed |

Figures named "on T17" or "on P9" come from the project's checks on the
layouts of runs T17 (commit 211640c) and P9 (commit dfdc8f7). Between the
two commits only the top's flow, the records and the unit benches
changed, and the partition's layout built at 211640c is the same as P9's.
Later commits change the hand-off target and the records. The RTL changes
since the freeze are listed with their reasons in `runs/rtl-changes.rst`.

## Known weaknesses

The weaknesses below were found by the benches, the checks or by reading,
and are not yet answered by a test or a change.

| Area | Weakness |
|---|---|
| Bench, route table | A full write and read of all 2,048 route entries does not fit the bench's time budget, so only 8 entries of each port are written. Every entry is looked up, but an address-bit alias is caught only for entry 8n+2. |
| Bench, resets run | It changes APB and lane resets in the same time step as the clock edge that samples them, so which edge sees the release depends on the simulator's ordering. |
| Bench, transmit lanes | The link partner reads an unknown bit on a transmit lane as 0, so an X at an output shows as a CRC or header error, not as an X. |
| Bench, ppm run | It accepts packet-not-accepted answers once the staging FIFO rose above its retry threshold (two at the default seed, cause not proved). |
| Design, egress | Any packet-accepted restarts the egress response timer, also one for an ackID that is not outstanding, so a partner that sends stray accepts can postpone the link timeout. |
| Mutants, partition | Run P9 catches 26 of 30 and 20 of 20 with the run test=order, which was written for mutants 27 (pause built from the wrong table entry) and 31 (a packet started short of its start words) of run P8. Survivor 21 delays a replay request by two cycles, 9 lets a packet-accepted go alone after 45 cycles in place of 47, 30 leaves priority 2 unpaused while the egress drops its new packets on arrival and replays them in order, and 1 leaves one output register of the partition out of a core reset that also clears its source. None changes what the ports show beyond a few cycles, so they have no test. A second draw (seed 2, mutants check alone) catches only 22 of 30 (73.3%, below the 85% bar) and 16 of 20. Its twelve survivors, listed in `runs/T17-top-signoff.rst`, have no better test yet. The top passes that draw (26 of 30, 17 of 20). |
| Mutants, top | The whole runs T16 and T17 catch 27 of 30 and 14 of 20, the least that passes for the second draw. The run test=answers catches mutant 9 (an accept on port 7 that never ages to 47 cycles). Mutant 0 is equivalent. It lets one completion flag of the port 3 egress load the registered egr_eop during a core reset, and that register is cleared by the same reset, so every flag leaves a reset of two cycles or more at 0. Mutants 5 (free map first grant), 90 (link write arbitration), 104 (end arbitration) and 7 (reader pick in the dequeue cycle) only delay or reorder an internal grant by a cycle. Mutant 101 keeps the reader from using a read-ahead descriptor at a pick, so a packet starts a few cycles later. Mutant 96 (pick withdrawal) only lets a picked packet leave after a pause, and the egress then drops and replays it in order or sends it in its turn. Mutant 95 lets a packet start before it is whole while the egress holds credits back, which adds idle blocks inside packets, as ordinary traffic also does. The specification leaves such timing free, so these seven have no test. Mutant 94 (write pointer code of one lane buffer) shows only once that buffer is full, which in legal use needs two lanes of a port 200 ppm apart for about 160 us, far beyond a bench run. |
| Line rate | At 88.2% the workload is limited by the buffer at the 150 ns round trip: packets being received hold about 23 cells reserved beyond their needs, and priority-0 admission needs 21 free. Outputs also lose slots where a reader close behind its writer waits for the cell link at a cell crossing (17 idle blocks inside 24 packets of a single flow, bench run test=order). Section 3.4 of the plan names the changes these point to; none is made. |
| Earlier layouts | The layouts of runs P7 and T14 carry an egress that could request the replay of an older lower-priority packet ahead of a higher-priority one still arriving, against the replay order of the interface specification. It was found by the partition's sign-off bench after the egress buffer change and fixed in d32dd88; the egress unit bench now checks the rule and fails 5 of 7 runs on that egress. |
| Timing, top | The slowest path at SS is the status register of the highest staging fill (st_stage_max), which compares the eight ports' fills in series, 33 cells deep, within one cycle. Run T17 meets it by +37.3 ps, T16 by +100.7 ps with faster cells after a setup repair that T17's flow took back. A tree of comparisons would remove the question; that RTL change is not made. |
| Unit bench, switch core | `make unit` fails three runs of the switch core's unit bench, which stay in as failing runs. In linerate, at seeds 1 to 3, 5, 19 and 14 of 1,600 packets offered at line rate are retried because a first word met a staging fill of 8 or more, and at seed 2 one accepted 18-word packet is cut by a credit stall. Write ports that leave their bank slot wait for banks that other ports hold (review R18). The sign-off bench does not run these. The run short now fails only on a cut packet that admission had accepted, since the specification lets a credit stall end a packet that was retried; it passes at seeds 1 to 3. |
| Models | Cases L5 and L6 are tested by the run test=lost, which stands as an extra bench of the top (the top's bench already has twelve runs), so coverage and mutants draw on it but the bench check and a release run do not; `make sim` runs it too. The run test=order stands in the partition's own bench list. Cases Q2 and Q3 are tested in the queue manager unit bench, which `make unit` runs but sign-off does not, so the mutants check cannot draw on them. Of the rule behind Q2, only the link write is tested directly, not the single admission and descriptor write per cycle. |

## RTL freeze and outline

The RTL is frozen at commit 3863242 with the outlines below. Later changes
need a report, a review finding or a failing test, recorded in `runs/`.

| Level | Outline | Basis |
|---|---|---|
| swc_port | 168.480 x 70.200 um | 6,558 um2 of cells after scan at 58% |
| swc_top | 707.184 x 244.080 um | 4 partitions, 3 channels of 8.208 um, 4.32 um corridors, 95.04 um centre strip, 4.32 um SerDes buffer bands |

## Building

The flow runs from a checkout with the installed tools and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. `build/` may be a link to a scratch folder.

| Command | Result |
|---|---|
| `make synth` | synthesized netlists of both levels |
| `make equiv` | proof of each synthesized netlist against the RTL |
| `make unit` | unit benches of the partition and the switch core |
| `make model` | Murphi models of link retry and the queue pipeline |
| `make port-final port-views` | routed partition, GDS, LEF and Liberty per corner |
| `make top-final` | routed top with the eight partitions |
| `make views` | hand-off views of both levels in build/handoff/ |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project checks |
| `make checks` | the project's own checks |
| `make ci` | the test command of CI (`.ci/run` calls it) |

The project needs the sign-off command `signoff`, which judges each level
against `signoff/NAME.toml` and the specification's locked limits in
`signoff/NAME.limits.toml`. Open items stand in `signoff/pending`. The
tools that run synthesis, layout, simulation and equivalence, and their
versions, are listed in `tools/README.rst`.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: structure, rates, buffer budget, latency, floorplan, clocks, power |
| `doc/interface.rst` | ports, link layer, registers and reset behaviour, to verify from |
| `doc/integration.rst` | hand-off notes for chip integration |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/models.rst` | what the Murphi models check and leave out |
| `runs/runs.rst` | table of layout runs, with a record of each that decided something |
