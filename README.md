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
PASS in both modes. The top `swc_top` reaches GDS and a complete sign-off
report in both modes (run T14): SIGNOFF OPEN, with 27 checks passing and
two open, its cell ceiling and the line-rate goal. Every project check
passes on that layout. What is closed and what is open is listed below.

![Routed top with the eight partitions](doc/layout.png)

The picture shows the routed top (707.184 x 244.08 um): four partitions
along each long edge, ports 0 to 3 at the bottom, the SerDes port buffers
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
| Sign-off, partition, func and scan | SIGNOFF PASS | SIGNOFF PASS, 26 checks | fc22f61, P7 whole run | closed |
| Sign-off, top, func and scan | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; size (88,840 cells) and goals (line rate) open | 9001a06, T14 whole run | open |
| Core clock period, partition setup at SS | 1.25 ns | +134.6 ps slack | fc22f61, P7 | closed |
| Hold at FF, partition | >= 0 | +5.3 ps | fc22f61, P7 | closed |
| Core clock period, top, both modes | 1.25 ns | setup +25.5 ps func, +547.6 ps scan at SS; hold +5.0 ps at FF; slack check 36 of 36 | 9001a06, T14 | closed |
| Flat timing across both levels, func and scan at SS and FF | >= 0 | func SS setup +25.5, hold +22.2; func FF hold +5.0; scan SS setup +391.1, hold +22.2; scan FF hold +5.0 (ps) | 9001a06, check_flat_timing on T14 | closed |
| Core insertion, corner pin to every flop and SRAM | <= 600 ps | 566.6 ps at SS, 452.1 ps at TT, 391.5 ps at FF (project check) | 9001a06, check_clock_tree on T14 | closed |
| Core skew across top and partitions | <= 100 ps | 87.4 ps at SS, 65.0 ps at TT, 53.1 ps at FF (project check) | 9001a06, check_clock_tree on T14 | closed |
| Partition port and top boundary registers | <= 20 ps apart | 18.4 ps at SS, 14.3 ps at TT, 12.4 ps at FF, worst of 2,184 pairs; 272 pins carry no path (ing_len[5:0] unread by the top, cfg_wdata[31:4] unread by the partition) | 9001a06, check_clock_tree on T14 | closed |
| Hold cells on the boundary paths | counted by the top | 0 between the partitions' pins and the top's registers (4,306 in run T11's layout) | 9001a06, count_boundary_hold on T14 | closed |
| rx and tx insertion, pin to every lane and transmit flop | <= 350 ps | 155.9 ps at SS across top and partition (project check) | 9001a06, check_clock_tree on T14 | closed |
| rx and tx skew | <= 80 ps | 13.4 ps at SS (project check) | 9001a06, check_clock_tree on T14 | closed |
| Gray pointer bit to first synchronizer | <= 1.0 ns | 190.8 ps, 10 buses | 836e23d, check_gray on P7 | closed |
| Gray bus spread | <= 250 ps | 64.3 ps | 836e23d, check_gray on P7 | closed |
| SLVT share | <= 35% | 2.3% partition, 6.9% top (final netlists) | 9001a06, check_slvt on P7 and T14 | closed |
| Static IR drop, partition | <= 1.0% | 0.25% VDD, 0.26% VSS | fc22f61, P7 | closed |
| Static IR drop, top and sum | <= 2.0%, <= 3% | 1.93% VDD, 1.82% VSS; with the partition's 0.26%, 2.19% in all (check_ir_sum) | 9001a06, T14 and P7 | closed |
| Partition cells | <= 50,000 (75,000 synthesized) | 33,109 | fc22f61, P7 | closed |
| Top cells of its own | <= 32,000 (48,000 synthesized) | 88,840 | 9001a06, T14 | missed |
| Line rate, workload | >= 99% | 84.4% | 9001a06, T14 bench | missed |
| First-word latency | <= 13 cycles | 12 (project check), 11 (unit bench) | 836e23d, check_latency | closed |
| 20 ns lane skew at full load | no block lost | bench run skew passes | 9001a06, T14 bench | closed |
| Scan shift through every chain, partition | every chain | 13 chains, 11,166 flops | 9001a06, check_scan_shift on P7 | closed |
| Scan shift, top | every chain | 113 chains, 110,152 flops, with the partitions as chain models of their own checked chains | 9001a06, check_scan_shift on T14 | closed |
| No unknown control output after reset | none | none over 400 cycles | 836e23d, check_x_reset | closed |
| Mutants, top | 26 of 30 and 14 of 20 | 27 of 30, 15 of 20 | 9001a06, T14 | closed |
| Partition utilization at start | 58% | 58% of the core before taps, 62.9% placed | P5 | closed |

Figures named "on T14" come from the project's checks on the layout of
run T14 (commit 9001a06). Some of them ran after commit 9ee91f6, whose
change to the check scripts only stops one warning. Later figures in this
table come from commits after the RTL freeze. The
RTL changes since the freeze are listed with their reasons in
`runs/rtl-changes.rst`.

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
| Mutants, top | The whole run T14 catches 27 of 30 and 15 of 20. The run test=answers catches mutant 9 (an accept on port 7 that never ages to 47 cycles). Mutant 0 is equivalent. It lets one completion flag of the port 3 egress load the registered egr_eop during a core reset, and that register is cleared by the same reset, so every flag leaves a reset of two cycles or more at 0. Mutants 5 (free map first grant), 90 (link write arbitration), 104 (end arbitration) and 7 (reader pick in the dequeue cycle) only delay or reorder an internal grant by a cycle. Mutant 96 (pick withdrawal) only lets a picked packet leave after a pause, and the egress then drops and replays it in order or sends it in its turn. Mutant 95 lets a packet start before it is whole while the egress holds credits back, which adds idle blocks inside packets, as ordinary traffic also does. The specification leaves such timing free, so these six have no test. Mutant 94 (write pointer code of one lane buffer) shows only once that buffer is full, which in legal use needs two lanes of a port 200 ppm apart for about 160 us, far beyond a bench run. |
| Clock, boundary registers | The boundary skew at SS is 18.4 ps against 20 ps. The boundary taps are balanced on the mean arrival at the placement estimate, in whole buffers of about 21 ps, so a later layout can move the worst pair over the limit without the flow noticing; only the project's clock tree check judges it. |
| Unit bench, switch core | `make unit` fails four runs of the switch core's unit bench, which stay in as failing runs. In linerate, at each of seeds 1 to 3, 5, 19 and 14 of 1,600 packets offered at line rate are retried, so not every word is carried: the line-rate miss, seen from the core alone. In short at seed 1, a packet already under way found no credit for a later word 3 times, where the retry pacing should prevent it; seeds 2 and 3 pass. The sign-off bench does not run these. |
| Models | Cases L5 and L6 are tested by the run test=lost, which stands as an extra bench of the top (the bench allows twelve runs), so coverage and mutants draw on it but the bench check and a release run do not; `make sim` runs it too. With it, a coverage and mutants run at commit a7ff68a still caught 27 of 30 and 15 of 20, the same survivors as run T14. Cases Q2 and Q3 are tested in the queue manager unit bench, which `make unit` runs but sign-off does not, so the mutants check cannot draw on them. Of the rule behind Q2, only the link write is tested directly, not the single admission and descriptor write per cycle. |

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
