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

**The design is not signed off.** Three faults were mended in the RTL
(packets lost unanswered while a transmit side is in reset, a link timeout
that stray packet-accepted symbols postponed, queued packets that left
after an end-of-packet), with a fourth found on the way (a good packet
ended for want of credit while its writer waited for a link write), and
the APB and scan pins are now timed for hold from 0
(`runs/rtl-changes.rst`, section 8). Both levels were laid out again
(P17, T23; `runs/P15-T23-repairs.rst`). The partition's whole sign-off
and the top's partial runs are listed below. The top has had no whole
run on this RTL, its core clock misses the skew target, and the
line-rate goal is missed.

![Top floorplan: partitions, SRAM macros and the core clock trunk](doc/layout.png)

The picture shows the top of run T23 (707.184 x 244.08 um): the eight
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
| Sign-off, partition, func and scan | SIGNOFF PASS | SIGNOFF FAIL on its record alone: 27 checks pass, and the record fails on the bench figures that the repairs moved (line rate 91.3 to 96.8%, 90.0 to 94.2% at 120 ns, SKID_MAX 9 to 8), since renewed with `--record` | 08f8c99, P17 whole run | open: a whole run to repeat |
| Sign-off, top, func and scan | SIGNOFF PASS | no whole run on this RTL; partial runs of timing, function and layout checks: every check passed but goals, which holds the open line-rate goal (below) and had no die area to read without the placement check | 08f8c99, T23 partial | open |
| Partition setup at SS, func | >= 0 at 1.25 ns | +138.4 ps (scan +283.0 ps) | 08f8c99, P17 | closed |
| Partition hold at FF | >= 0 | +4.4 ps | 08f8c99, P17 | closed |
| Top setup at SS and hold at FF | >= 0 | +74.1 ps func, +443.1 ps scan; hold +2.0 ps at FF (scan_in[112] into port 7); slack check 36 of 36 | 08f8c99, T23 partial | closed for T23, no whole run |
| Top slew, capacitance and fanout | within limits | electrical check 13 of 13 | 08f8c99, T23 partial | closed for T23, no whole run |
| Partition cells | <= 1.5 x 34,000 planned (ceiling 50,000) | 33,994 | 08f8c99, P17 | closed |
| Top cells of its own | <= 150,000 | 72,445 | 08f8c99, T23 size check | closed |
| Die area, partition and top | <= 11,828 and 172,610 um2 | 11,827 and 172,609 um2 (frozen outlines) | 8e7e2d3, P13 and T19; outlines unchanged since | closed |
| Static IR drop, partition | <= 1.0% | 0.25% | 08f8c99, P17 | closed |
| Static IR drop, top and sum | <= 2.0%, <= 3% | 1.82% top (VSS); 2.07% with the partition's 0.25% | 08f8c99, T23 partial and P17 | closed |
| Line rate, workload at the derived 115 ns partner delay | >= 99% | 96.8% in the sign-off bench (94.2% at 120 ns); at least 95.3% over simulator seeds 1 to 5 (95.3% to 96.7%; 89.2% to 94.9% at 120 ns) | 08f8c99, T23 function; d19015c, bench by hand | missed |
| First-word latency | <= 13 cycles | 13 (project check) | 08f8c99, check_latency | closed, no margin |
| Gray pointer bit to first synchronizer, spread | <= 1.0 ns, <= 250 ps | 166.7 ps, 30.3 ps (10 buses) | 8e7e2d3, check_gray on P13; not run on P17 | closed for P13 |
| Core insertion, corner pin to every flop and SRAM, and skew | <= 600 ps, <= 100 ps | 599.9 ps and 134.4 ps at SS (619.3 and 147.7 ps in T21), from the boundary registers facing port 0 to the register files' read clock pins | 08f8c99, check_clock_tree on T23 | missed (skew) |
| rx and tx insertion and skew | <= 350 ps, <= 80 ps | 155.2 ps, 9.9 ps at SS | 08f8c99, check_clock_tree on T23 | closed |
| Partition port and top boundary registers | <= 20 ps apart | 21.1 ps at SS over 2,184 pairs (15.1 ps in T21) | 08f8c99, check_clock_tree on T23 | missed |
| APB clock insertion | reported | 138 to 144 ps to its 96 registers at SS (the flow's extraction, top alone) | 08f8c99, T23 | reported |
| Flat timing across both levels | >= 0 | func SS: setup +74.1 ps, hold +23.2 ps; func FF: hold +1.6 ps; scan SS: setup +313.2 ps, hold +23.2 ps; scan FF: hold +1.6 ps | 08f8c99, check_flat_timing on T23 and P17 | closed |
| SLVT share | <= 35% | 1.8% partition, 12.4% top | 8e7e2d3 and 4171414, check_slvt on P13 and T20; not run on P17 and T23 | closed for P13 and T20 |
| Scan shift through every chain | every chain | 13 chains of the partition, 113 of the top | 4171414, check_scan_shift on T20; not run on T23 | closed for T20 |
| No unknown control output after reset | none | none over 400 cycles | 08f8c99, check_x_reset | closed |
| Mutants, partition | 85% and 70% | 26 of 30, 20 of 20 (own bench alone 25 of 30, 83.3%) | 08f8c99, P17 | closed by the check; 4 survivors not yet answered |
| Mutants, top | 85% and 70% | 29 of 30, 14 of 20 at the first draw on the revised RTL; not run on this RTL | b666835, mutants alone | open for this RTL |
| Coverage, partition and top | 90% lines and branches | 96.4% / 94.8%; top 97.1% / 95.9% | 08f8c99, P17 and T23 function | closed |
| DRC and LVS | no judged marker | partition DRC and LVS pass; top DRC 3 of 3, LVS 7 of 7 and routing 5 of 5 pass | 08f8c99, P17 and T23 layout | closed for T23, no whole run |
| Partition utilization at start | 58% | 61.0% after global placement | 8e7e2d3, floorplan check | closed |

## Closed and open

- Closed: the three faults and the credit stall, each with a bench run
  that failed before the mend and passes after it (test=txreset,
  test=stray, test=chain, test=ppm); hold from 0 at the APB and scan
  pins; the admission's output count check, restored behind its reset
  guard; the specification's corrections.
- Open: a whole sign-off of the top on this RTL (about 6 hours, most of
  it the sign-off command's own audit, `runs/signoff-audit-time.rst`),
  and then both levels on one commit.
- Open: the core clock's skew (134.4 ps) and the boundary registers'
  skew (21.1 ps) at SS, in `signoff/pending`.
- Open: line rate at least 95.3% against 99%. Run test=flow, one flow at
  full rate, ends 1 of about 1,011 queued packets with end-of-packet; it
  stands outside the bench lists (`runs/weaknesses.rst`).
- Open: the top's mutants, and the gray, SLVT and scan shift checks, have
  not been run on this RTL and layout.
- Open: `make signoff` from a clean checkout is not yet timed, and CI
  takes 49 minutes against its 20-minute aim (`runs/ci-time.rst`).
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
