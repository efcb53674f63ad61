.. ==========================================================================
.. integration.rst
.. Hand-off notes for chip integration
.. ==========================================================================

============================
Switch core integration notes
============================

1. Deliverables
===============

The block is handed over as the views listed below. Every view is built by
``make views`` from the repository and the installed tools. None of them is
committed.

========================================  ==================================
View                                      Path under build/
========================================  ==================================
GDS of the top with the partitions        swc_top/final.gds
GDS of the partition                      swc_port/final.gds
LEF abstract of the top                   swc_top/swc_top.lef
LEF abstract of the partition             swc_port/swc_port.lef
Liberty of the partition, per corner      swc_port/swc_port_<corner>.lib
Final netlists                            swc_*/final.v
Parasitics, per corner                    swc_*/final_<corner>.spef
Constraints, per mode                     constraints/swc_*.<mode>.sdc
Timing reports                            swc_*/reports/
========================================  ==================================

2. Placement in the chip
========================

The core clock pin ``core_clk`` is on the lower-left corner, where the
chip PLL sits. Each port's lane pins face its SerDes quad on the long edges
(ports 0 to 3 along the bottom edge, left to right, and ports 4 to 7 along
the top edge). The APB3 pins are on the left short edge.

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
numbering is given in the interface specification (section 4).

5. Resets
=========

Each clock domain has its own active-low reset pin, which the block
synchronizes. Resets may be asserted asynchronously, and the clock of the
domain must run while its reset is asserted for the minimum width given in
the interface specification (section 2).
