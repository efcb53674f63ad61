# Cittadella-SWC switch core

This repository holds the shared-memory switch core of an 8-port x4 Serial
RapidIO Gen3 switch, in ASAP7 at an 800 MHz core clock. Each port is a
partition (`swc_port`), hardened once and placed eight times around a top
level (`swc_top`) that holds a 16 KB packet buffer in 18 SRAM macros, the
write and read crossbars, the bank scheduler, the queue manager and the
APB3 registers. Packets arrive on 32 recovered lane clocks, cross into the
core clock in per-lane elastic buffers, wait in a per-port skid for their
fixed bank slot, are stored as 64-byte cells striped over eight banks and
leave on eight transmit clocks.

**The design is not signed off.** The buffer path was revised after the
first full pass (write slots, skids, reader hand-off, header-bound
reservations; `runs/rtl-changes.rst`, sections 6 and 7). The revised
partition gives SIGNOFF PASS in a whole run (P14). The revised top has
not had a whole sign-off run yet. Its partial runs T19 to T21 are listed
below, and its core clock misses the insertion and skew targets since the
skid rows' clock gates got trees of their own. The line-rate goal is
missed (91.3% against 99%).

![Top floorplan: partitions, SRAM macros and the core clock trunk](doc/layout.png)

The picture shows the top of run T19 (707.184 x 244.08 um), whose
floorplan and trunk T20 and T21 share: the eight
partitions in blue (ports 0 to 3 at the bottom), the 16 data and 2 link
and descriptor SRAM macros in orange in the centre strip, and the core
clock trunk in red from the lower-left corner to each partition's inner
edge. Signal wiring is left out (`make picture`).

## Targets and results

Each target is listed against the last measured figure, with the commit
and run that made it. Runs are recorded in `runs/`, and `runs/runs.rst`
lists them all. SRAM timing rests on the macros' typical-only Liberty, so
figures that involve the SRAMs are estimates.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Sign-off, partition, func and scan | SIGNOFF PASS | SIGNOFF PASS, 28 checks (P13 before it failed only its record, which the revision moved) | 882460c, P14 whole run | closed |
| Sign-off, top, func and scan | SIGNOFF PASS | no whole run on the revised RTL; partial runs T19 (bench 56 of 56, coverage, gatesim, RTL comparison, LVS), T20 and T21 (timing, electrical, IR) | 8e7e2d3, 4171414 and 92073f8 | open |
| Partition setup at SS, func | >= 0 at 1.25 ns | +154.4 ps (scan +293.1 ps) | 882460c, P14 (layout of P13) | closed |
| Partition hold at FF | >= 0 | +3.6 ps | 882460c, P14 | closed |
| Top setup at SS and hold at FF | >= 0 | +112.3 ps func, +396.7 ps scan; hold +3.3 ps at FF; slack check 36 of 36 | 92073f8, T21 partial | closed for T21, no whole run |
| Top slew, capacitance and fanout | within limits | electrical check 13 of 13 (477 clock pins over in T19, before the gated trees) | 92073f8, T21 partial | closed for T21, no whole run |
| Partition cells | <= 1.5 x 34,000 planned (ceiling 50,000) | 34,316 | 8e7e2d3, P13 | closed |
| Top cells of its own | <= 150,000 | 71,544 | b666835, size check alone; 8e7e2d3, T19 | closed |
| Die area, partition and top | <= 11,828 and 172,610 um2 | 11,827 and 172,609 um2 (frozen outlines) | 8e7e2d3, P13 and T19 | closed |
| Static IR drop, partition | <= 1.0% | 0.27% | 8e7e2d3, P13 | closed |
| Static IR drop, top and sum | <= 2.0%, <= 3% | 1.82% top; 2.09% with the partition's 0.27% | 4171414, T20 partial; 8e7e2d3, P13 | closed for T20, not run on T21 |
| Line rate, workload at the derived 115 ns partner delay | >= 99% | 91.3% (90.0% at 120 ns) | 8e7e2d3, P13 bench | missed |
| First-word latency | <= 13 cycles | 13 in every lane (project check and bench run test=latency) | 8e7e2d3, check_latency | closed, no margin |
| Gray pointer bit to first synchronizer, spread | <= 1.0 ns, <= 250 ps | 166.7 ps, 30.3 ps (10 buses) | 8e7e2d3, check_gray on P13 | closed |
| Core insertion, corner pin to every flop and SRAM, and skew | <= 600 ps, <= 100 ps | 619.3 ps and 147.7 ps at SS (744.8 and 270.7 ps in T20) | 92073f8, check_clock_tree on T21 | missed |
| rx and tx insertion and skew | <= 350 ps, <= 80 ps | 176.4 ps, 12.7 ps at SS | 92073f8, check_clock_tree on T21 | closed |
| Partition port and top boundary registers | <= 20 ps apart | 15.1 ps at SS over 2,184 pairs | 92073f8, check_clock_tree on T21 | closed |
| Flat timing across both levels | >= 0 | func SS: setup +112.3 ps, hold +18.4 ps; func FF and scan not yet run (stopped at a time-out) | 92073f8, check_flat_timing on T21 and P14 | open |
| SLVT share | <= 35% | 1.8% partition, 12.4% top | 8e7e2d3 and 4171414, check_slvt on P13 and T20 | closed |
| Scan shift through every chain | every chain | 13 chains of the partition, 113 of the top | 4171414, check_scan_shift on T20 | closed |
| No unknown control output after reset | none | none over 400 cycles | 8e7e2d3, check_x_reset | closed |
| Mutants, partition | 85% and 70% | 27 of 30, 20 of 20 (own bench alone 26 of 30); second draw 26 of 30, 18 of 20 by the own bench | 882460c, P14; mutants alone at seed 2 | closed |
| Mutants, top | 85% and 70% | 29 of 30, 14 of 20 at the first draw (survivor 100 since caught by test=errors) | b666835, mutants alone | closed |
| Coverage, partition and top | 90% lines and branches | 96.35% / 94.58%; top 97.0% / 95.7% | 8e7e2d3, P13; b666835, design and coverage alone | closed |
| DRC and LVS | no judged marker | partition PASS; top LVS PASS on T19, top DRC not yet run to its end on the revised layout | 882460c, P14; 8e7e2d3, T19 | open for the top |
| Partition utilization at start | 58% | 61.0% after global placement | 8e7e2d3, floorplan check | closed |

## Closed and open

- Closed: the revision's specification, model, RTL and bench; the
  partition's sign-off (P14); the top's cell count (71,544 against
  150,000); R22 to R24 and R26 to R30 of the design review.
- Open: the top's core clock insertion (619.3 ps) and skew (147.7 ps) at
  SS since the gated trees, in `signoff/pending`.
- Open: a whole sign-off of the top on the revised RTL, and then of both
  levels on one commit.
- Open: line rate 91.3% against 99%. The bench run test=chain fails: a
  packet queued in time behind another for the same output still leaves
  after an end-of-packet and a column's gap in 4 to 8 of about 17 cases
  an output, against section 3.5 of the specification.
- Open: `make signoff` from a clean checkout is not yet timed; about 94%
  of the top's 5-hour timing audit is the sign-off command's own census
  (`runs/signoff-audit-time.rst`).
- Open: CI takes 49 minutes against its 20-minute aim
  (`runs/ci-time.rst`).
- Further weaknesses of design, bench and flow: `runs/weaknesses.rst`.

## Building

The flow runs from a checkout with the installed tools and the ASAP7 kit
in `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a scratch
folder.

| Command | Result |
|---|---|
| `make synth`, `make equiv` | synthesized netlists of both levels, and their proofs against the RTL |
| `make unit`, `make sim`, `make model` | unit benches, every top-level bench run, Murphi models |
| `make port-final port-views` | routed partition, GDS, LEF and Liberty per corner |
| `make top-final` | routed top with the eight partitions |
| `make signoff` | both levels from a clean checkout to GDS, sign-off (the partition's while the top is laid out) and the project checks |
| `make views`, `make picture` | hand-off views in build/handoff/ (`doc/integration.rst`); the floorplan picture |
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
| `doc/plan.rst` | specification: structure, rates, buffer budget, latency, sizes, floorplan, clocks, power |
| `doc/interface.rst` | ports, link layer, registers and reset behaviour, to verify from |
| `doc/integration.rst` | hand-off views and notes for chip integration |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/models.rst` | what the Murphi models and the reference model check and leave out |
| `runs/runs.rst` | table of layout runs, with a record of each that decided something |
| `runs/weaknesses.rst` | known weaknesses of design, bench and flow |
