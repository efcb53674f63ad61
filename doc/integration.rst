.. ==========================================================================
.. integration.rst
.. Hand-off notes for chip integration
.. ==========================================================================

=============================
Switch core integration notes
=============================

1. Deliverables
===============

The block is handed over as the views listed below. ``make views`` builds
every one of them from the repository and the installed tools into
build/handoff/, one folder a level. None of them is committed.

========================================  ==================================
View                                      File in build/handoff/LEVEL/
========================================  ==================================
GDS                                       LEVEL.gds (the top holds the
                                          eight partitions)
LEF abstract                              LEVEL.lef
Liberty of the partition, per corner      swc_port.slow.lib, .typical.lib,
                                          .fast.lib
Final netlist, without and with supplies  LEVEL.v, LEVEL_pg.v
Parasitics                                LEVEL.spef (one set of RC rules
                                          serves every corner)
Constraints, per mode                     LEVEL.func.sdc, LEVEL.scan.sdc
Timing reports, per mode and corner       timing/MODE/CORNER/\*.rpt
Sign-off report                           signoff.json
========================================  ==================================

The timing reports and the sign-off report are copied from the level's
last sign-off run in build/signoff/LEVEL/, so ``make views`` fails for a
level that has no such run. The partition's Liberty views are
written one corner in a session, from constraints without the driving
cell of the clock ports, with the routed partition's extracted wires.
Each view session also writes swc_port.CORNER.latency: the mean, least and
greatest clock latency from ``core_clk`` to the registers behind the
partition's core-side pins, and their count. Views built before run T13
carried pin loads alone and put those registers about 40 ps early at the
slow corner; they should not be used.

The top clocks each partition's boundary registers from a tap of its own
beside the partition's clock pin buffer. The tap's buffer chain is set
after the trees so that these registers arrive with the partition's pin
registers at the slow corner.

2. Placement in the chip
========================

The core clock pin ``core_clk`` is on the lower-left corner, where the
chip PLL sits. Each port's lane pins face its SerDes quad on the long edges
(ports 0 to 3 along the bottom edge, left to right, and ports 4 to 7 along
the top edge). Each lane pin lies under its partition pin, and every
switching SerDes port has its own buffer in a 4.32 um band between the die
edge and the partition. The APB3 pins are on the left short edge. The die
is 707.184 x 244.08 um.

3. Timing at the pins
=====================

Receive data is timed against its lane clock at the pin with a clock-to-out
of 0.3 to 2.9 ns. Transmit data is timed against the port's tx clock at the
pin with 2.6 ns setup and 0.2 ns hold. APB inputs and outputs carry 5.0 ns
of external delay against ``apb_pclk``. All other clocks are asynchronous to
one another, and only the Gray pointer and synchronizer paths cross between
them, bounded to 1.0 ns.

4. Modes
========

The block has two modes, ``func`` and ``scan``. In ``scan`` both ``scan_en``
and ``test_mode`` are 1 and every clock runs at 100 MHz from its own pin.
Each scan chain lies inside one clock domain and one partition. The chain
numbering is given in the interface specification (section 4). The scan
flip-flops of ASAP7 have only an inverting output, so every chain
inverts at each flop, and a pattern arrives at ``scan_out`` inverted
when the chain holds an odd number of flops.

5. Resets
=========

Each clock domain has its own active-low reset pin, which the block
synchronizes. Resets may be asserted asynchronously, and the clock of the
domain must run while its reset is asserted for the minimum width given in
the interface specification (section 2).
