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
PASS in both modes (run P11, on the current bench and configuration). The
top `swc_top` reaches GDS and a complete sign-off report in both modes (run T18, on the RTL with the staging-fill
tree): SIGNOFF OPEN, with 27 checks passing and two open, its cell ceiling
and the line-rate goal. Both stand in `signoff/pending` with their causes,
and neither can be closed without a reviewed change of the architecture.
Every project check passes on runs P10 and T18. At a second draw of
mutants, outside sign-off, the partition passes with its extra bench (26
of 30), but its own bench alone catches 83.3%, below the 85% that a
release applies. What is closed and what is open is listed below.

![Routed top with the eight partitions](doc/layout.png)

The picture shows the routed top of run T18 (707.184 x 244.08 um): four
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
| Sign-off, partition, func and scan | SIGNOFF PASS | SIGNOFF PASS, 27 checks (26 in P10, where the record check had nothing to compare), also at the release bars | c1346f0, P11 whole run; 0687ca2, release run; cca453f, P10 | closed |
| Sign-off, top, func and scan | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; size (88,875 cells) and goals (line rate) open | cca453f, T18 whole run | open |
| Core clock period, partition setup at SS | 1.25 ns | +160.3 ps slack | c1346f0, P11 (as P10) | closed |
| Hold at FF, partition | >= 0 | +4.6 ps | c1346f0, P11 (as P10) | closed |
| Core clock period, top, both modes | 1.25 ns | setup +55.8 ps func, +452.0 ps scan at SS; hold +11.2 ps at FF; slack check 36 of 36 | cca453f, T18 | closed |
| Flat timing across both levels, func and scan at SS and FF | >= 0 | func SS setup +55.9, hold +27.0; func FF hold +4.6; scan SS setup +306.4, hold +27.0; scan FF hold +7.2 (ps) | cca453f, check_flat_timing on T18 | closed |
| Core insertion, corner pin to every flop and SRAM | <= 600 ps | 542.2 ps at SS, 436.8 ps at TT, 381.0 ps at FF (project check) | cca453f, check_clock_tree on T18 | closed |
| Core skew across top and partitions | <= 100 ps | 58.0 ps at SS, 47.2 ps at TT, 41.5 ps at FF (project check) | cca453f, check_clock_tree on T18 | closed |
| Partition port and top boundary registers | <= 20 ps apart | 19.1 ps at SS, 13.6 ps at TT, 11.1 ps at FF, worst of 2,184 pairs (17.7 ps at SS in T17); 272 pins carry no path (ing_len[5:0] unread by the top, cfg_wdata[31:4] unread by the partition) | cca453f, check_clock_tree on T18 | closed |
| Hold cells on the boundary paths | counted by the top | 0 of 2,200 partition pins (4,306 in run T11's layout) | cca453f, count_boundary_hold on T18 | closed |
| rx and tx insertion, pin to every lane and transmit flop | <= 350 ps | 157.5 ps at SS across top and partition (project check) | cca453f, check_clock_tree on T18 | closed |
| rx and tx skew | <= 80 ps | 14.0 ps at SS (project check) | cca453f, check_clock_tree on T18 | closed |
| Gray pointer bit to first synchronizer | <= 1.0 ns | 169.7 ps, 10 buses | cca453f, check_gray on P10 | closed |
| Gray bus spread | <= 250 ps | 26.7 ps | cca453f, check_gray on P10 | closed |
| SLVT share | <= 35% | 1.8% partition, 13.1% top (final netlists; 7.2% top in T17; in T18, 4,336 SLVT cells are SerDes port buffers) | cca453f, check_slvt on P10 and T18 | closed |
| Static IR drop, partition | <= 1.0% | 0.20% VDD, 0.19% VSS | cca453f, P10; c1346f0, P11 | closed |
| Static IR drop, top and sum | <= 2.0%, <= 3% | 1.72% VDD, 1.81% VSS; with the partition's 0.20%, 2.02% in all (check_ir_sum) | cca453f, T18 and P10 | closed |
| Partition cells | <= 50,000 (75,000 synthesized) | 33,802 | c1346f0, P11 (as P10) | closed |
| Top cells of its own | <= 32,000 (48,000 synthesized) | 88,875 (88,616 in T17); flip-flops and their output inverters alone take 34,628 (`runs/T18-top-size.rst`) | cca453f, T18 | missed |
| Line rate, workload | >= 99% | 88.2% (84.4% in T14, before the 20-word egress buffer) | cca453f, T18 bench | missed |
| First-word latency | <= 13 cycles | 12 (project check), 11 (unit bench) | cca453f, check_latency | closed |
| 20 ns lane skew at full load | no block lost | bench run skew passes | cca453f, T18 bench | closed |
| Scan shift through every chain, partition | every chain | 13 chains, 11,456 flops | cca453f, check_scan_shift on P10 | closed |
| Scan shift, top | every chain | 113 chains, 112,472 flops, with the partitions as chain models of their own checked chains | cca453f, check_scan_shift on T18 | closed |
| No unknown control output after reset | none | none over 400 cycles | cca453f, check_x_reset | closed |
| Mutants, partition | 85% and 70% | 26 of 30 (86.7%), 20 of 20; survivors 1, 9, 21 and 30. At a second draw (seed 2), 26 of 30 and 18 of 20, of which the design's own bench alone catches 83.3% and 90% (76.7% and 80% before 158a2ff) | c1346f0, P11 (as P10 at cca453f); 158a2ff, mutants alone at seed 2 | closed for both draws with the extra bench; open for a release at seed 2 |
| Mutants, top | 85% and 70% | 27 of 30 (90%), 14 of 20 with the route run's staging checks; 26 of 30 and 14 of 20 in the whole run T18, before them | 63850bf and 76e162c, bench, coverage, gatesim and mutants alone; cca453f, T18 | closed |
| DRC, sampled windows | no judged marker | PASS on the sign-off draws of T18 (355 of the top's 1,775 windows) and P10 (36 of the partition's 136), and on a second draw of T18's layout (seed 2, 355 windows); the layouts of T17 and P9 also passed draws at seeds 2 and 3 (top) and 2 to 5 (partition), overlap not counted | cca453f, T18 and P10; the drc check alone at seed 2 on T18's layout; T17 and P9 for the further draws | closed |
| Router markers, top | 0 | 0, routing check 5 of 5 (1 in T16, at a jog of the clock trunk net trunk_column2_1) | cca453f, T18 | closed |
| Partition utilization at start | 58% | 58% of the core before taps, 62.9% placed | P5 | closed |

Figures named "on T18" or "on P10" come from the project's checks on the
layouts of runs T18 and P10, both built at commit cca453f from a clean
checkout. The partition's layout is the same as P9's. Commit 63850bf adds
the route run's staging checks, and commit 76e162c changes how the bench
waits for quiet link partners and where its resets fall
(`runs/bench-waits.rst`). They change only the bench and, in 63850bf, the
interface document, and the bench, coverage, gatesim and mutant checks of
both levels gave the same figures after them. Commit 158a2ff changes the
partition's bench list (`runs/partition-bench-list.rst`), and run P11
signed off the partition again on it. Later commits change CI, the
hand-off target and the records. At commit e874e58 a clean checkout built
both levels and `make views` again, with DEFs and partition Liberty files
equal to those of runs P10 and T18. The RTL changes since the freeze are
listed with their reasons in `runs/rtl-changes.rst`.

## Known weaknesses

The weaknesses below were found by the benches, the checks or by reading,
and are not yet answered by a test or a change.

| Area | Weakness |
|---|---|
| CI time | With coverage and mutants of both levels, CI took 30 and 42 minutes at its last two runs on this machine, against the 20 minutes it aims at. The top's mutants check alone took 24 to 51 minutes in the runs recorded here, depending on the load. |
| Bench, route table | A full write and read of all 2,048 route entries does not fit the bench's time budget, so only 8 entries of each port are written. Every entry is looked up, but an address-bit alias is caught only for entry 8n+2. |
| Bench, transmit lanes | The link partner reads an unknown bit on a transmit lane as 0, so an X at an output shows as a CRC or header error, not as an X. |
| Bench, ppm run | It accepts packet-not-accepted answers once the staging FIFO rose above its retry threshold (two at the default seed, cause not proved). |
| Design, egress | Any packet-accepted restarts the egress response timer, also one for an ackID that is not outstanding, so a partner that sends stray accepts can postpone the link timeout. |
| Mutants, partition | Run P10 catches 26 of 30 and 20 of 20 at the sign-off draw, as P9 did with the run test=order, which was written for mutants 27 (pause built from the wrong table entry) and 31 (a packet started short of its start words) of run P8. Survivor 21 delays a replay request by two cycles, 9 lets a packet-accepted go alone after 45 cycles in place of 47, 30 leaves priority 2 unpaused while the egress drops its new packets on arrival and replays them in order, and 1 leaves one output register of the partition out of a core reset that also clears its source. None changes what the ports show beyond a few cycles, so they have no test. At a second draw (seed 2) the partition catches 26 of 30 and 18 of 20, up from 22 of 30 and 16 of 20 in T17, through the core-reset check of the run test=resets and the runs test=lost, test=link and test=pause. Since commit 158a2ff the partition's twelve-run bench list holds test=link and test=lost at output 7 in place of test=group and test=recovery, which act on the top or on port 3 and stay in the top's list (`runs/partition-bench-list.rst`). Its own bench alone then catches 83.3% and 90% of that draw, up from 76.7% and 80%, still below the 85% that a release applies: mutant 18 is caught only by test=pause, in the extra bench. The six survivors left (6, 16, 20, 27, 92, 99) are read in `runs/P10-partition-extra-bench.rst` and have no test. |
| Mutants, top | The whole run T18 catches 26 of 30 and 14 of 20. Its new survivor 27 inverts one bit of port 5's fill in a compare of the staging-fill tree, and the route run's staging checks, added after T18, catch it (27 of 30 and 14 of 20 when bench, coverage, gatesim and mutants run alone at 63850bf). The 14 of 20 is the least that passes for the second draw. The run test=answers catches mutant 9 (an accept on port 7 that never ages to 47 cycles). Mutant 0 is equivalent. It lets one completion flag of the port 3 egress load the registered egr_eop during a core reset, and that register is cleared by the same reset, so every flag leaves a reset of two cycles or more at 0. Mutants 5 (free map first grant), 90 (link write arbitration), 104 (end arbitration) and 7 (reader pick in the dequeue cycle) only delay or reorder an internal grant by a cycle. Mutant 101 keeps the reader from using a read-ahead descriptor at a pick, so a packet starts a few cycles later. Mutant 96 (pick withdrawal) only lets a picked packet leave after a pause, and the egress then drops and replays it in order or sends it in its turn. Mutant 95 lets a packet start before it is whole while the egress holds credits back, which adds idle blocks inside packets, as ordinary traffic also does. The specification leaves such timing free, so these seven have no test. Mutant 94 (write pointer code of one lane buffer) shows only once that buffer is full, which in legal use needs two lanes of a port 200 ppm apart for about 160 us, far beyond a bench run. |
| Line rate | At 88.2% the workload is limited by the buffer at the 150 ns round trip: packets being received hold about 23 cells reserved beyond their needs, and priority-0 admission needs 21 free. Outputs also lose slots where a reader close behind its writer waits for the cell link at a cell crossing (17 idle blocks inside 24 packets of a single flow, bench run test=order). Section 3.4 of the plan names the changes these point to; none is made. |
| Earlier layouts | The layouts of runs P7 and T14 carry an egress that could request the replay of an older lower-priority packet ahead of a higher-priority one still arriving, against the replay order of the interface specification. It was found by the partition's sign-off bench after the egress buffer change and fixed in d32dd88; the egress unit bench now checks the rule and fails 5 of 7 runs on that egress. |
| Unit bench, switch core | `make unit` fails three runs of the switch core's unit bench, which stay in as failing runs. In linerate, at seeds 1 to 3, 5, 19 and 14 of 1,600 packets offered at line rate are retried because a first word met a staging fill of 8 or more, and at seed 2 one accepted 18-word packet is cut by a credit stall. Write ports that leave their bank slot wait for banks that other ports hold (review R18). The sign-off bench does not run these. The run short now fails only on a cut packet that admission had accepted, since the specification lets a credit stall end a packet that was retried; it passes at seeds 1 to 3. |
| Models | Cases L5 and L6 are tested by the run test=lost. In the partition's own bench list it runs at output 7, where port 0 meets case L5; at output 0 it stands in the partition's extra bench, and at its default outputs in the top's extra bench (the top's list already holds twelve runs). Coverage and mutants draw on the extra benches, but the bench check and a release run do not; `make sim` runs them all. The run test=order stands in the partition's own bench list. Cases Q2 and Q3 are tested in the queue manager unit bench, which `make unit` runs but sign-off does not, so the mutants check cannot draw on them. Of the rule behind Q2, only the link write is tested directly, not the single admission and descriptor write per cycle. |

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

CI runs the sign-off command's lock, design, bench, coverage and mutants
checks on both levels, the partition's flow through global placement with
its floorplan and scan rules, the equivalence of that placed netlist, the
early checks of both levels and the fault cases of the project's checks.
With coverage and mutants, `.ci/run` passed from a clean clone with an
empty home folder in 30 minutes 29 seconds at commit ae4e023 and in 41
minutes 56 seconds at commit c1346f0, on 15 cores shared with other runs
(a whole sign-off of the partition in the second case).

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
