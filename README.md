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
(P17, T23; `runs/P15-T23-repairs.rst`). The partition passes its whole
sign-off (P19, P20 at 7ed3c89, and P21 at e95653c from a clean checkout;
`runs/P21-T29-levels-record.rst`). The top's whole run T24 at the same
commit gives SIGNOFF FAIL: the core clock's slew at TT exceeds 60 ps on
912 skid registers, and the record holds two stale figures; the line
rate goal is open (`runs/P20-T24-signoff.rst`). The top's clock tree was
then rebuilt (layout T28): the slew at TT is at most 38.6 ps by the
flow's extraction and the core clock's skew 88.8 ps at SS, within its
limits, but the boundary register skew (22.0 ps) and the static VSS drop
stay open, and no whole sign-off run of the new layout has been made
(`runs/T25-T28-clock-tree.rst`). Its cell area, setup and hold are now
in the record, and the top's check of levels passes on P21's GDS (T29).

![Top floorplan: partitions, SRAM macros and the core clock trunk](doc/layout.png)

The picture shows the top of run T28 (707.184 x 244.08 um): the eight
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
| Sign-off, partition, func and scan | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, 6 not applicable, record 19 of 19 | e95653c, P21 whole run (7ed3c89, P20, and 6f86413, P19, the same) | closed |
| Sign-off, top, func and scan | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; clocks fails (clock slew 209.49 ps against 60 ps at TT, 912 of 20,931 pins, skid rows of writers 3, 6 and 7), record fails (power recorded without the partitions, 137.52 against 226.61 mW measured; bench_stage_max no longer printed); goals open (line rate) | 7ed3c89, T24 whole run; e95653c, T29 partial runs: levels passes, record renewed for cell area, setup and hold | missed |
| Core clock slew | <= 60 ps at TT | 209.49 ps on 912 skid register clock pins in sign-off (T24); at most 38.6 ps by the flow's extraction on T28, not yet judged by sign-off | 7ed3c89, T24 clocks check; 39249da, T28 | missed in the last sign-off, repaired in layout |
| Partition setup at SS, func | >= 0 at 1.25 ns | +138.4 ps (scan +283.0 ps) | e95653c, P21 (6f86413, P19, the same) | closed |
| Partition hold at FF | >= 0 | +4.4 ps | e95653c, P21 (6f86413, P19, the same) | closed |
| Top setup at SS and hold at FF | >= 0 | +34.0 ps func; hold +1.6 ps at FF; slack check 36 of 36 (T24: +74.1 ps func, +443.1 ps scan, hold +2.0 ps) | e95653c, T29 partial run; the same on T28 at 39249da, with electrical 13 of 13 and 138.22 mW | closed |
| Top slew, capacitance and fanout | within limits | electrical check 13 of 13 | 7ed3c89, T24 | closed |
| Partition cells | <= 1.5 x 34,000 planned (ceiling 50,000) | 33,994 | 6f86413, P19 | closed |
| Top cells of its own | <= 150,000 | 72,445 | 6f86413, T23 size check | closed |
| Die area, partition and top | <= 11,828 and 172,610 um2 | 11,827 and 172,609 um2 (frozen outlines) | 8e7e2d3, P13 and T19; outlines unchanged since | closed |
| Static IR drop, partition | <= 1.0% | 0.25% | 6f86413, P19 | closed |
| Static IR drop, top and sum | <= 2.0%, <= 3% | 1.82% top (VSS); 2.07% with the partition's 0.25% | 7ed3c89, T24, P20 and check_ir_sum | closed: T28 1.82% top, 2.07% with the partition (check_ir_sum on T28 and the partition's partial run, 39249da); T26 2.16% and T27 2.0011% missed |
| Line rate, workload at the derived 115 ns partner delay | >= 99% | 96.8% in the sign-off bench (94.2% at 120 ns); at least 95.3% over simulator seeds 1 to 5 (95.3% to 96.7%; 89.2% to 94.9% at 120 ns) | 6f86413, T23 function and P19; d19015c, bench by hand | missed |
| First-word latency | <= 13 cycles | 13 (project check) | 7ed3c89, check_latency | closed, no margin |
| Gray pointer bit to first synchronizer, spread | <= 1.0 ns, <= 250 ps | 169.3 ps, 36.6 ps (10 buses) | 7ed3c89, check_gray on P20 | closed |
| Core insertion, corner pin to every flop and SRAM, and skew | <= 600 ps, <= 100 ps | 553.6 ps and 88.8 ps at SS, 446.8 ps and 72.5 ps at TT (T24: 599.9 and 134.4 ps at SS, 105.6 ps at TT) | 39249da, check_clock_tree on T28's partial run and the partition's | closed at SS and TT; FF not read on T28 |
| rx and tx insertion and skew | <= 350 ps, <= 80 ps | 155.2 ps, 9.9 ps at SS (TT 116.5 and 8.2 ps, FF 95.4 and 7.7 ps) | 7ed3c89, check_clock_tree on T24 | closed |
| Partition port and top boundary registers | <= 20 ps apart | 22.0 ps at SS, 20.1 ps at TT over 2,184 pairs (T24: 21.1 and 19.9 ps) | 39249da, check_clock_tree on T28 | missed |
| APB clock insertion | reported | 138 to 144 ps to its 96 registers at SS (the flow's extraction, top alone) | 08f8c99, T23 | reported |
| Flat timing across both levels | >= 0 | func SS: setup +34.0 ps, hold +30.1 ps; func FF: hold +1.6 ps; scan SS: setup +291.4 ps, hold +30.1 ps; scan FF: hold +6.2 ps | 39249da, check_flat_timing on T28's and the partition's partial runs | closed |
| SLVT share | <= 35% | 1.7% partition, 12.4% top | 39249da, check_slvt on T28 | closed |
| Scan shift through every chain | every chain | 13 chains of the partition, 113 of the top | 39249da, check_scan_shift on P20's layout and T28 | closed |
| No unknown control output after reset | none | none over 400 cycles | 7ed3c89, check_x_reset | closed |
| Mutants, partition | 85% and 70% | 26 of 30, 20 of 20 (own bench alone 26 of 30, 86.7%, and 20 of 20) | e95653c, P21 (draw of P19 and P20) | closed by the check; survivor 17 read (no pin change in the runs traced), 1, 21 and 29 match earlier readings by description only |
| Mutants, top | 85% and 70% | 28 of 30, 15 of 20 (own bench alone 93.3% and 60%; 14 of 20 in control by screening with the bench of 39249da); test=lanes answers two survivors, seven stand (`runs/mutant-survivors.rst`, sections 10 and 12) | 7ed3c89, T24 (draw of T23's function run); screening at e901510 | closed by the check; survivor 6 read as timing left free (`runs/mutant-survivors.rst`, section 11) |
| Coverage, partition and top | 90% lines and branches | 96.4% / 94.8%; top 97.2% / 96.0% | 6f86413, P19 and T23 function | closed |
| DRC and LVS | no judged marker | partition DRC 3 of 3 and LVS 7 of 7; top DRC 3 of 3, LVS 7 of 7 and routing 5 of 5 | 7ed3c89, P20 and T24 | closed |
| Partition utilization at start | 58% | 61.0% after global placement | 8e7e2d3, floorplan check | closed |

## Closed and open

- Closed: the three faults and the credit stall, each with a bench run
  that failed before the mend and passes after it (test=txreset,
  test=stray, test=chain, test=ppm); hold from 0 at the APB and scan
  pins; the admission's output count check, restored behind its reset
  guard; the specification's corrections.
- Closed: the partition's whole sign-off (P19 at 6f86413 and P20 at
  7ed3c89, SIGNOFF PASS), and the top's mutant bars (15 of 20 in control
  logic, with run test=lanes).
- Open: the top's sign-off. Its last whole run, T24 at 7ed3c89, took
  6 h 29 min and fails on the core clock's slew at TT (up to 209.49 ps
  against 60 ps on skid registers of writers 3, 6 and 7) and on two
  stale record figures (power recorded by a partial run that left the
  partitions out; bench_stage_max), with the line rate open; all three
  stand in `signoff/pending` (`runs/P20-T24-signoff.rst`, section 3).
  The new layout T28 at 39249da repairs the clock tree (skid gates at
  their registers, wide slices split behind buffers, gate taps, every
  tap balanced; `runs/T25-T28-clock-tree.rst`); it has had only partial
  sign-off runs, and the top has no whole run since. T29's partial run
  at e95653c renewed the record's cell area, setup and hold; the power
  and `bench_stage_max` rows still need a whole run with `--record`.
- Closed: the top's check of levels passes on the partition's GDS
  (T29 at e95653c, after P21). `make signoff` now lays out both levels
  before either sign-off run starts, `make top-final` lays out no stage
  of the partition again, and the GDS carries no time stamps; these
  parts were run one by one, not `make signoff` end to end
  (`runs/P21-T29-levels-record.rst`).
- Open: the boundary registers' skew, 22.0 ps at SS and 20.1 ps at TT
  against 20 ps on T28, in `signoff/pending`; the core clock's skew is
  now 88.8 ps at SS and 72.5 ps at TT. The planned repair is a trim of
  the boundary taps on the routed layout.
- Note: clock buffers placed in the narrow channels between bank
  macros gave 2.16% (T26) and 2.0011% (T27) of static VSS drop against
  2%; T28 gives 1.82%, but no rule yet keeps clock cells out of those
  channels.
- Open: an allocation fault of the free map, found while the line rate
  was traced on a branch: a port whose groups are empty in its first
  slots can lose the later slots to newer requests, so a first word
  waited 4 to 5 cycles for a cell against the plan's 3 in the workload
  at a37b969, and an ingress came down to one credit. With faster
  output readers it ended one packet with packet-not-accepted. A mend
  and the reader changes (line rate 97.6% at 115 ns over simulator
  seeds 1 to 5) are commits 9f7dfb4, 64fed65 and 2c7fabc, with their
  record `runs/line-rate.rst` at d138258; merged, they left run
  test=skew failing in the mutant check's build, so 39249da reverted
  them until that is traced.
- Open: line rate at least 95.3% against 99%. Run test=flow, one flow at
  full rate, ends 1 of about 1,011 queued packets with end-of-packet; it
  stands outside the bench lists (`runs/weaknesses.rst`).
- Open: mutant survivors without a test: partition 17 and top 6 are
  read in `runs/mutant-survivors.rst`, section 11 (no pin change in the
  runs traced; timing left free); partition 1, 21 and 29 match earlier
  readings by description only, not read again on this RTL.
- Open: `make signoff` from a clean checkout is not yet timed, and CI
  takes 35 to 49 minutes against its 20-minute aim (`runs/ci-time.rst`);
  at 5c4c5ad it passed from a clean clone with an empty HOME in 40 min
  10 s, beside other runs.
- Open: after a lane reset the switch waits out its 4,095-cycle link
  time-out for answers lost while the receive link was down, with their
  cells held and every input retried meanwhile; found by run test=lanes
  (`runs/weaknesses.rst`, lane resets).
- Open: the release bars. Runs test=link and test=recovery now carry a
  transmit reset with a busy output and lane resets with lost ALIGN
  columns, so that by screening with sign-off's own mutated builds the
  own bench alone catches 26 of 30 of the partition's draw (86.7%, bar
  85%) and 14 of 20 of the top's control draw (70%, bar 70%). The
  partition's mutant check in P21 gives the same 86.7% (and 100% in
  control); the top's mutant check has not been run on this bench and
  RTL (`runs/mutant-survivors.rst`, section 12). Both benches run 43 to 44 s
  against the 40 s aim.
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
| `make signoff` | both levels from a clean checkout to GDS, then both sign-off runs side by side and the project checks |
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
