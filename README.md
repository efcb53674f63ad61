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
PASS in both modes. The top `swc_top` does not, and the line-rate goal is
missed. What is closed and what is open is listed below.

![Routed top with the eight partitions](doc/layout.png)

The picture shows the routed top (707.184 x 235.44 um): four partitions
along each long edge, ports 0 to 3 at the bottom, and the centre strip with
the bank row, the queue manager and the APB block at the left end.

## Targets and results

Each target of the specification is listed against the last measured
figure, with the commit and run that made it. Runs are recorded in
`runs/`. Figures marked (flow) are the router's own extracted timing; the
others come from the sign-off command or the project's checks. SRAM timing
rests on the register-file macros' typical-only Liberty, so figures that
involve the SRAMs are estimates.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Sign-off, partition, func and scan | SIGNOFF PASS | SIGNOFF PASS, 26 checks | 6a9d600, P5 whole run | closed |
| Sign-off, top, func and scan | SIGNOFF PASS | fails size, structure, gatesim, mutants, crossings; timing, drc, power and ir unfinished at landing; lvs and macros pass | 6b3521b, T6 whole run | open |
| Core clock period, partition setup at SS | 1.25 ns | +134.6 ps slack | 6a9d600, P5 | closed |
| Hold at FF, partition | >= 0 | +5.3 ps | 6a9d600, P5 | closed |
| Core clock period, top, func mode | 1.25 ns | setup +84.7 ps at SS, hold +6.1 ps at FF (sign-off reports; the slack verdict and scan mode had not finished) | 6b3521b, T6 | met in func mode, not signed off |
| Core insertion, corner pin to every flop and SRAM | <= 600 ps | 499 to 534 ps (flow, SS) | bdc0939, T4 | met in the flow, not by the project's check |
| Core skew across top and partitions | <= 100 ps | about 35 ps (flow) | bdc0939, T4 | met in the flow, not by the project's check |
| Partition port and top boundary registers | <= 20 ps apart | -9 to +20 ps (flow, per tap) | bdc0939, T4 | at the limit, not by the project's check |
| rx and tx insertion, partition | <= 350 ps | 141 ps (rx), 93 ps (tx) | 6a9d600, P5 | closed |
| rx and tx skew | <= 80 ps | 13 ps | 6a9d600, P5 | closed |
| Gray pointer bit to first synchronizer | <= 1.0 ns | 190.8 ps, 10 buses | 7b67f4b, check_gray on P5 | closed |
| Gray bus spread | <= 250 ps | 64.3 ps | 7b67f4b, check_gray on P5 | closed |
| SLVT share | <= 35% | 2.3% partition, 9.7% top (final netlists) | 87386dc, check_slvt on P5 and T6 | closed |
| Static IR drop, partition | <= 1.0% | 0.26% | 6a9d600, P5 | closed |
| Static IR drop, top and sum | <= 2.0%, <= 3% | not measured: the top's sign-off had not reached ir | T6 | open |
| Partition cells | <= 50,000 (75,000 synthesized) | 33,109 | 6a9d600 | closed |
| Top cells of its own | <= 32,000 (48,000 synthesized) | 88,671 | 6b3521b, T6 | missed |
| Line rate, workload | >= 99% | 84.4% | 6a9d600, bench | missed |
| First-word latency | <= 13 cycles | 12 (project check), 11 (unit bench) | 7b67f4b | closed |
| 20 ns lane skew at full load | no block lost | bench run skew passes | 6a9d600 | closed |
| Scan shift through every chain, partition | every chain | 13 chains, 11,166 flops | 7b67f4b, P5 | closed |
| Scan shift, top | every chain | not run: top chains reach the pins only in the RTL at 3863242 | | open |
| No unknown control output after reset | none | none over 400 cycles | 3863242 | closed |
| Partition utilization at start | 58% | 58% of the core before taps, 62.9% placed | P5 | closed |


## RTL freeze and outline

The RTL is frozen at commit 3863242 with the outlines below. Later changes
need a report, a review finding or a failing test, recorded in `runs/`.

| Level | Outline | Basis |
|---|---|---|
| swc_port | 168.480 x 70.200 um | 6,558 um2 of cells after scan at 58% |
| swc_top | 707.184 x 235.440 um | 4 partitions, 3 channels of 8.208 um, 4.32 um corridors, 95.04 um centre strip |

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
