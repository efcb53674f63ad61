.. ==========================================================================
.. T6-top-first-signoff.rst
.. First whole sign-off run of the top
.. ==========================================================================

===================================
T6: first whole sign-off of swc_top
===================================

1. Run
======

The routed top of run T5 was signed off whole at commit 6b3521b, with the
signed-off partition as a hardened block. Two earlier starts stopped at
once, because the netlist reader refused cells named like nets
(``ram_clock_1``, then ``trunk_column0_1``). The clock script now names its
buffers apart from their nets, and ``flow/eco_names.tcl`` renamed the 51
such cells of the routed database in place, moving no cell or wire.

2. Results
==========

The verdict lines read before the session's end are listed below. Checks
not listed had not finished.

::

   FAIL  size       88671 cells (at most 48000), buffers and ties aside
   PASS  design, bench (55 of 55), placement, grid, coverage, equiv, rtl
   FAIL  structure  constant_output: 104 constant outputs ... scan_out[100] ...
                    unread_input: apb_paddr[0], apb_paddr[1], apb_penable
   ERROR mutants    with no mutant on, run test=workload of swc_tb does not
                    pass on the RTL as Yosys reads it ... bad CRC
   FAIL  gatesim    swc_elastic_buffer.sv:254: Assertion failed ...
                    u_u_port0.u_rx.g_lane[3].u_lane_rx.u_buffer.wr_gray_step
   FAIL  crossings  unlisted/func: 40 crossings with no [[crossing]] entry:
                    p0_rx_rst_n0 (asynchronous) to u_port0.rx_rst_n0 ...

3. Causes and what followed
===========================

The causes and the action taken are listed below.

=============  =========================================  ===================
Check          Cause                                      Action
=============  =========================================  ===================
size           staging FIFOs of 16 words on 8 ports with  open
               two read ports (25,893 cells), crossbar
               and queue registers
structure      the RTL tied every scan_out port low, so   RTL at 3863242
               the partitions' chains never reached the   wires them; not
               pins                                       laid out
structure      byte address bits and penable unread       listed with
                                                          reasons
gatesim        the partition's Gray-step assertions fire  open
               from a random start before the
               synchronized reset has acted
mutants        every packet ends with a bad CRC on the    open, cause not
               RTL as Yosys reads it; keeping the         found
               register-file models out changed nothing
crossings      reset pins pass raw to the partitions,     listed as scheme
               which synchronize them                     other
=============  =========================================  ===================

None of these fixes has been through a second whole run of the top.
