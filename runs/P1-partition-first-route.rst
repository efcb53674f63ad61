.. ==========================================================================
.. P1-partition-first-route.rst
.. First routed partition and its sign-off misses
.. ==========================================================================

=================================
P1 to P4: first routed partition
=================================

1. Run P1
=========

The partition was laid out on the outline derived from the first
synthesis (33,774 cells, 5,681 um2, 6,558 um2 after the scan swap and
taps, 58% of a 168.48 x 70.20 um die). It routed with no router violation
and passed the sign-off placement, grid, routing and clocks checks. Two
checks failed.

::

   FAIL  slack   output_hold/scan/FF: -0.0555 ns, u_tx_fifo.lane_output[1][37] to
                 tx_data1[37]; 268 of 423 endpoints miss
   FAIL  electrical  port_buffers: 374 ports meet logic with no buffer

Shift mode times transmit hold from the mean clock arrival, which comes
after the clock pin, while the flow repaired hold against the pin. Ports
had no buffer because the flow never called for one.

2. Fix
======

The flow SDC now sets the transmit minimum output delay against the mean
arrival, and the placement stage buffers every port after the scan
stitch. Run P3 also found that 105 pin registers behind a reset gate had
been missed by the pin register finder and left outside the pin band.

3. Result
=========

The results before and after are listed below.

=====================  ==================  ==================
Figure                 P1                  P4
=====================  ==================  ==================
setup slack, func SS   +171 ps             +92.5 ps
hold slack, FF         -55.5 ps            +4.6 ps
ports without buffer   374                 0
core clock skew        14.0 ps             14.6 ps
core clock latency     190 ps              164.6 ps
cell area              7,029.8 um2         7,147.3 um2
=====================  ==================  ==================

The sign-off DRC, LVS, power and IR checks were not run on P4, and its
netlist was not proved against the RTL.
