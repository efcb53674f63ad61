.. ==========================================================================
.. integration.rst
.. Hand-off notes for chip integration
.. ==========================================================================

=============================
Switch core integration notes
=============================

1. Design
=========

The switch core is one hard block, ``swc_top``, of 707.184 x 244.080 um in
ASAP7. It holds eight copies of the port partition ``swc_port``
(``u_port0`` to ``u_port7``), hardened once, and 18 register-file macros
for the packet buffer, links and descriptors. The core clock runs at
800 MHz. Each port receives four lanes on recovered clocks and transmits
on its own transmit clock, and the registers are reached over APB3.

The figures in these notes come from the layouts built at commit 08f8c99:
run T23 for the top and run P17 for the partition. The partition's layout
was signed off in run P19 at commit 6f86413 and again in P20 at 7ed3c89
(SIGNOFF PASS), and its hand-off takes P19's reports, which P20's
equal. The top's whole run T24 at 7ed3c89 failed on the core clock's
slew at TT and on two stale record figures
(``runs/P20-T24-signoff.rst``). The top's hand-off takes the reports of
its timing partial run at 6f86413 on the layout of T23. Each figure names its
run. The top is not signed off (section 10).

2. Hand-off views
=================

2.1 Files
---------

``make views`` builds every view from the routed layouts and the last
sign-off run of each level, one folder a level in build/handoff/. It never
rebuilds a layout, and fails for a level that has no routed layout or no
sign-off report. The variables ``PORT_BUILD``, ``TOP_BUILD``, ``PORT_OUT``
and ``TOP_OUT`` point it at other layouts and runs. ``make -j2 views``
runs two timing sessions at a time. The views are listed below. None of
them is committed.

===========================================  ==============================
View                                         File in build/handoff/LEVEL/
===========================================  ==============================
GDS, merged with the standard cells          LEVEL.gds, LEVEL.gds.txt
LEF abstract                                 LEVEL.lef
Netlist without and with supply pins         LEVEL.v, LEVEL_pg.v
Placement of partitions and SRAMs (top)      swc_top.placement.txt
Parasitics per extraction corner             LEVEL.SS.spef, LEVEL.TT.spef,
                                             LEVEL.FF.spef, LEVEL.spef.txt
Constraints per mode, stand-alone            LEVEL.func.sdc, LEVEL.scan.sdc
Liberty per mode and corner                  LEVEL.MODE.CORNER.lib
Sign-off timing reports                      timing/MODE/CORNER/\*.rpt
Sign-off report                              signoff.json
Worst slacks of both levels                  ../timing_summary.txt
===========================================  ==============================

The partition's netlists and views serve all eight copies. Its instance
names and placements in the top are given in swc_top.placement.txt and in
section 3.3.

2.2 Constraints
---------------

The committed constraints (``constraints/LEVEL.MODE.sdc``) time each port
budget from the register whose clock arrival lies nearest the clock's mean
arrival. They ask the sign-off command's helper for that register, and an
integrator does not have the helper. ``flow/handoff_sdc.tcl`` therefore
reads the committed file on the routed layout at SS, keeps each answer of
the helper, and writes the hand-off SDC with the answers in a table
(``mean_arrival_pins``) in place of the helper. Its header names the
generator, the source file, the layout and the clock arrival at each
reference register. Clocks are propagated. The port delays use
``-reference_pin``, so the reading tool must support SDC 2.1.

``make views`` times the committed SDC and the hand-off SDC at SS in two
fresh sessions on the same layout and parasitics, and fails unless both
worst slacks agree. The record of that check on the layouts of T18 and P10
is ``runs/handoff-sdc.rst``. ``make views`` ran it again on P17 and T23
at commit 795f014, with the reports of P19 and of the top's timing run:
both SDCs of each level and mode gave the same worst setup and hold
slacks at SS (partition func +138.4 / +17.4 ps, scan +283.0 / +17.4 ps;
top func +74.1 / +23.2 ps, scan +443.1 / +23.2 ps). Sign-off times each corner in a session of
its own, and at TT and FF the helper can pick another register than at
SS. There a slack on a port path of ``core_clk`` may differ from the
sign-off report by the difference of the two registers' arrivals, at most
2.1 ps on the partition of P10 (release run), with the worst hold slack at
FF unchanged. That difference was not measured again on P17.

2.3 Timing views
----------------

Each Liberty view is written by the router's timing model command in a
session with one corner loaded, because with several corners the fast
view takes the slow clock-to-output and hides hold misses at the next
level. Views are written for ``func`` and ``scan``, whose case analysis
changes the arcs, at SS, TT and FF. They are written from the hand-off SDC
with ``::sdc_no_drivers`` set, which drops ``set_driving_cell`` from every
input, because a driving cell on a clock port is counted into every arc.
The extracted wires come from the sign-off run's SPEF of that corner. The
top's views take the partition views that the top was signed off with.

ASAP7's clock gate (ICGx) carries a ``when`` condition on its gated clock
arc that passes no edge when ``ENA`` or ``SE`` is held at 1, which leaves
every gated register of ``scan`` mode untimed. Sign-off times through the
gate, and the views are written from run-time copies of the sequential
libraries without that condition. The timing model leaves out exceptions
given with ``-through`` or ``-to``, as the router warns when it writes
one, so it can be tighter than the block on the paths that such
exceptions relax.

2.4 Parasitics
--------------

The SPEF files are those of the level's sign-off run. ASAP7 has one set of
RC rules, so the SS, TT and FF files are the same extraction and differ
only in name. The hierarchy divider is ``/``.

2.5 GDS
-------

The GDS of each level is the flow's final GDS, merged with the standard
cells, and the top's holds the partition's merged layout eight times. The
kit gives the register files (``fakeregfile_128x64``, 16 copies, and
``fakeregfile_64x64``, 2 copies) as LEF and a typical Liberty only. They
stand in the top's GDS as empty cells under those names, which the chip's
GDS must replace with the memories' own layout. ``LEVEL.gds.txt`` lists the
check that ``make views`` runs on each GDS: one top cell, geometry in every
cell but the black boxes, and eight copies of ``swc_port`` in the top.

3. Outline and pins
===================

3.1 Outline
-----------

The outlines are fixed since the RTL freeze and are listed below. Both
sides of each are whole sites (0.054 um) and rows (0.270 um).

==========  ======================  =======================================
Level       Outline                 Basis (plan, section 5.3)
==========  ======================  =======================================
swc_top     707.184 x 244.080 um    corridor, four partitions, three
                                    channels and edge margin across; two
                                    SerDes bands, two partitions and the
                                    centre strip up
swc_port    168.480 x 70.200 um     6,558 um2 of cells at 58% utilization
==========  ======================  =======================================

3.2 Pin sides and layers
------------------------

The pins of both levels, as the hand-off abstracts of T23 and P17 place
them, are listed below. Distances run along the edge from the lower or left end, in
um.

=================================  ===========  =====  ====================
Pins                               Edge         Layer  Span along the edge
=================================  ===========  =====  ====================
swc_top ``core_clk``               bottom       M5     2.0
swc_top ``p0_*`` to ``p3_*``       bottom       M5     13.5 to 674.9
swc_top ``p4_*`` to ``p7_*``       top          M5     13.5 to 674.9
swc_top ``apb_*``                  left         M4     76.1 to 149.8
swc_top ``core_rst_n``,            right        M4     76.1 to 158.9
``scan_*``, ``test_mode``
swc_top ``VDD``, ``VSS``           whole area   M9     straps, section 6
swc_port lane, tx and their        bottom       M5     9.2 to 140.5
resets (outer edge)
swc_port ``core_clk``              top          M5     84.25
swc_port core side, ``cfg_*``,     top          M5     18.6 to 158.9
``core_rst_n``, scan (inner edge)
swc_port ``VDD``, ``VSS``          whole area   M6     straps
=================================  ===========  =====  ====================

Each SerDes pin of the top lies on the die edge under its partition pin,
so a quad's pins stay within its partition's 168.48 um. The top's SerDes
pins are 0.024 x 0.132 um. Every SerDes port has its own buffer in the
4.32 um band between the die edge and the partition.

3.3 Partition copies
--------------------

The partition and the SRAMs are placed in the top as listed below (T23,
from swc_top.placement.txt). The origin is the lower-left corner of the
placed outline, as in DEF.

==========  =======  ========  ======  ===================================
Instance    x (um)   y (um)    Orient  Faces
==========  =======  ========  ======  ===================================
u_port0     4.320    4.320     R0      bottom edge, first column
u_port1     181.008  4.320     R0      bottom edge, second column
u_port2     357.696  4.320     R0      bottom edge, third column
u_port3     534.384  4.320     R0      bottom edge, fourth column
u_port4     4.320    169.560   MX      top edge, first column
u_port5     181.008  169.560   MX      top edge, second column
u_port6     357.696  169.560   MX      top edge, third column
u_port7     534.384  169.560   MX      top edge, fourth column
==========  =======  ========  ======  ===================================

The 16 data macros stand in one row at y = 105.264 um from x = 225.504 to
481.304 um, each bank's pair mirrored (MY and R0) about its channel. The
link and descriptor macros stand at y = 108.048 um, x = 487.248 and
501.648 um, in R0.

4. Clocks
=========

The clock entries and their insertion delays are listed below. The core
clock's figures run from the corner pin to every flip-flop and SRAM clock
pin of both levels, and the lane figures from each partition's lane or
transmit clock pin to its flops. The limits are those of the
specification.

===========  ====================  =========  ======================  ============  ========================
Clock        Entry                 Frequency  Insertion SS / TT / FF  Skew at SS    Run
===========  ====================  =========  ======================  ============  ========================
core_clk     top, lower-left       800 MHz    599.9 / 479.7 / 415.1   134.4 ps      check_clock_tree on T23
             corner (x = 2.0)                 ps (600 limit)          (100 limit;
                                                                      105.6 at TT,
                                                                      90.3 at FF)
rx_clk<l>,   each partition's      153.9 MHz  155.2 / 116.5 / 95.4   9.9 ps        check_clock_tree on T23
tx_clk       outer edge                       ps (350 limit)          (80 limit)
apb_pclk     top, left edge        100 MHz    144.0 ps at SS, TT and  6.2 ps        T23, the flow's
                                              FF not run                            extraction of the top
===========  ====================  =========  ======================  ============  ========================

Inside the partition, the core clock reaches the registers behind the
core-side pins 150.3 ps after the partition's clock pin at SS, 115.0 ps at
TT and 96.0 ps at FF, the mean over 162 registers (views of the P17
layout). The top clocks the boundary registers facing each partition from
a tap beside the partition's clock pin buffer, set so that both sides of
each pin arrive together. The worst of 2,184 pin pairs is 21.1 ps apart at
SS and 19.9 ps at TT and FF (check_clock_tree on T23), against the 20 ps
of the specification. The trunk
from the corner pin runs on M6 and M7, 0.16 um wide at twice the usual
spacing.

The chip must drive ``core_clk`` at the corner pin. The lane and transmit
clocks are asynchronous to the core and to each other, and only Gray
pointers and synchronizers cross between them. Receive data is timed
against its lane clock at the pin with a clock-to-out of 0.3 to 2.9 ns.
Transmit data is timed against the port's tx clock at the pin with 2.6 ns
setup and 0.2 ns hold. APB inputs and outputs are timed against
``apb_pclk`` with an external delay of at most 5.0 ns and at least 0, so a
master may change its outputs at the clock edge and the receiving register's
hold is taken as 0. A scan chain's ports are timed against the chain's clock
with at most 20% of its period and at least 0. The APB clock reaches its 96
registers 138 to 144 ps after the ``apb_pclk`` pin at SS (run T23, the
layout flow's extraction of the top).

5. Resets
=========

Every clock domain has its own active-low reset pin, synchronized inside
the block by two stages in its own domain. The resets are listed below,
with the minimum widths of the interface specification (section 2).

================  ===============  ===========================  =============================
Reset             Domain           Pin                          Minimum asserted width
================  ===============  ===========================  =============================
core_rst_n        core_clk         top, right edge, M4          32 core_clk cycles
                                                                (4 apb_pclk cycles)
p<n>_rx_rst_n<l>  p<n>_rx_clk<l>   top or bottom edge, M5,      4 rx_clk cycles
                                   beside its lane
p<n>_tx_rst_n     p<n>_tx_clk      top or bottom edge, M5,      4 tx_clk cycles
                                   beside the tx clock
apb_presetn       apb_pclk         top, left edge, M4           4 apb_pclk cycles
================  ===============  ===========================  =============================

The resets may be asserted and released in any order, and each may be
asserted alone while the others run, with the effects given in the
interface specification (section 9). The clock of a domain must run while
its reset is asserted. Assertion may be asynchronous. Release is
synchronized, so the block needs no timed relation between a reset and its
clock at the pin. The bench asserts each reset alone in mid-traffic (run
``test=resets``).

6. Power
========

The block has one supply, ``VDD`` and ``VSS``, always on. The partitions
carry M1 rails and M5 and M6 straps, with their supply pins on M6. The top
adds M7 straps over all, M8 and M9 straps of 1.6 um with one of each rail
every 12.5 um over the whole die, and macro grids over the SRAMs. The chip
feeds the block through supply bumps on M9, listed below as sign-off fed
them (``signoff/swc_top.toml``, from ``scripts/power_sources.py``). Each
16 um pad covers two M9 straps of its rail.

======  ======================  ====================  ========
Rail    Pad centres x (um)      Pad centres y (um)    Pads
======  ======================  ====================  ========
VDD     13.85 + 50 i, i = 0-13  25, 75, 125, 175,     70
                                225
VSS     36.25 + 50 i, i = 0-13  50, 100, 150, 200     56
======  ======================  ====================  ========

The static IR drop is shared out between the levels, since their drops
add. The shares and the measured drops are listed below.

=======================  ======  ===========================  ===================
Level                    Share   Measured (VDD / VSS)         Run
=======================  ======  ===========================  ===================
swc_top                  2.0%    1.73% / 1.82%                T23, timing run at
                                                              6f86413
swc_port                 1.0%    0.25% / 0.22%                P19
sum                      3%      2.06%                        check_ir_sum on T23
                                                              and P19
=======================  ======  ===========================  ===================

The drops were computed with the block fed at these points alone.
Sign-off put the top's power at 137.5 mW (T23, timing run at 6f86413)
and the partition's at 11.1 mW (run P19), from the bench's workload.

7. Keep-outs and halos
======================

The block uses every routing layer up to M9 over its whole outline, and
its abstract blocks every layer it occupies. Chip-level wires must
therefore go around it. The keep-outs inside the block are listed below.

===============================  ==============  ===========================
Item                             Size            Use
===============================  ==============  ===========================
SerDes band, each long edge      4.32 um         SerDes port buffers
clock corridor, left edge        4.32 um         core clock trunk
channel between partitions       8.208 um        top wiring and buffers
partition core margin            1.080 um        partition edge to its rows
macro halo                       2.0 um          around every SRAM
partition routing                M2 to M6        the top crosses a partition
                                                 on M7 only
===============================  ==============  ===========================

8. Test
=======

8.1 Modes
---------

The block has two modes. In ``func`` both ``scan_en`` and ``test_mode``
are held at 0. In ``scan`` both are 1, every clock runs at 100 MHz from its
own pin, and every clock gate is held open. No capture mode is
constrained, and no test controller is inside the block. The tester drives
``scan_en``, ``test_mode``, every clock and every chain from the pins.

8.2 Scan chains
---------------

Each chain lies inside one clock domain and one partition, and every chain
has its own input and output pins on the top's right edge. The chains are
listed below. Port n's chain k is top chain 9 + 13 n + k.

==================  ================  =======================  ============
Top chains          Clock             Level                    Per level
==================  ================  =======================  ============
0 to 7              core_clk          swc_top                  8
8                   apb_pclk          swc_top                  1
9 + 13 n + 0 to 7   core_clk          swc_port, port n         8
9 + 13 n + 8 to 11  p<n>_rx_clk0..3   swc_port, port n         4
9 + 13 n + 12       p<n>_tx_clk       swc_port, port n         1
==================  ================  =======================  ============

The top has 113 chains and 112,315 flip-flops, and each partition 13
chains and 11,423 flip-flops. A shift through every chain passed
(check_scan_shift on T23 and P17). ASAP7's scan flip-flops have an
inverting output only, so each chain inverts at every flop, and a pattern
arrives at ``scan_out`` inverted when the chain holds an odd number of
flops. No chain ends on the first stage of a synchronizer.

9. Estimates
============

The register files have a typical Liberty only, which every corner uses
with 10% of derate on its delays. The figures that rest on it are listed
below, and are estimates.

===================================  ==================  ==========================
Figure                               Value               Run
===================================  ==================  ==========================
top setup slack, func, SS            +74.1 ps            T23, timing run
top hold slack, FF                   +2.0 ps             T23, timing run
core insertion to SRAM clock pins    within 599.9 ps     check_clock_tree on T23
                                     at SS
top Liberty views                    every corner        built by ``make views``
top power                            137.5 mW            T23, timing run
top IR drop                          1.73% / 1.82%       T23, with 1.2 mW per
                                                         128x64 macro and 0.8 mW
                                                         per 64x64
===================================  ==================  ==========================

10. Open items
==============

The items still open at hand-off are listed below.

====  ==========================================================================
Item  State
====  ==========================================================================
1     The top is not signed off. Its whole run T24 on T23's layout fails
      on the core clock's slew at TT (209.49 ps against 60 ps on 912 skid
      register clock pins) and on two stale record figures; its line rate
      is at least 95.3% against 99% (``signoff/pending``).
2     The core clock's skew is 134.4 ps against 100 ps at SS, and the
      boundary registers' 21.1 ps against 20 ps (``signoff/pending``). The
      read clock pins of banks 0 to 3 and the registers on trunk tap 5 are
      the latest sinks.
3     The partition's own bench alone catches 86.7% of its mutants (run
      P21) and the top's 60% of the top's control mutants (run T24), the
      latter below the bar that a release applies; the extra benches
      bring both over the sign-off bars (README).
4     The weaknesses that ``runs/weaknesses.rst`` lists stay open.
5     The hand-off GDS has had no DRC or LVS of its own. Sign-off checked the
      flow's GDS of each level (sampled DRC windows and LVS), and the GDS is
      copied from it unchanged.
6     The Liberty views have not been compared with flat timing across both
      levels; flat timing of the two netlists (check_flat_timing on T23 and
      P17) passes in both modes at SS and FF.
7     The hand-off SDC has been read only by the open timer. A reader
      without SDC 2.1 ``-reference_pin`` cannot use it as written.
====  ==========================================================================
