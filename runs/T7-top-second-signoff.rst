.. ==========================================================================
.. T7-top-second-signoff.rst
.. Second whole sign-off run of the top
.. ==========================================================================

====================================
T7: second whole sign-off of swc_top
====================================

1. Run
======

Both levels were rebuilt from an empty build folder by the make flow at
commit 73b65f6, which holds the RTL fixes of run T6 (scan outputs wired to
the pins, the slot RAM write mask, the first assertion guards). The
partition gave SIGNOFF PASS with the figures of run P5. The top routed
with 0 markers (global route overflow 12,550 tracks before repair, setup
+50.1 ps and hold -0.8 ps in the router's estimate) and was signed off
whole. The run was stopped during the timing audit of the clocks, sdc,
constrained and exceptions checks, which had not ended after 70 minutes.

2. Results
==========

The verdict lines that the run reached are listed below.

::

   OPEN  size         88840 cells (at most 48000), buffers and ties aside
   PASS  placement, design, grid, bench (55 of 55), equiv, coverage, rtl,
         macros, power, lvs, routing, drc, slack (36 of 36), corners
   FAIL  structure    pending rows with nothing under them (scan outputs
                      now reach the pins, unread APB bits now allowed)
   OPEN  gatesim      0 of 22: swc_elastic_buffer.sv:271 wr_gray_step fails
                      from every random start
   FAIL  crossings    pending row with nothing under it
   ERROR ir           power.sources: ['M9', 5.0, 19.0] lies on no wire of VDD
   OPEN  mutants      21 of 30 caught (at least 26)
   FAIL  parasitics   4368 of 123170 loaded nets have no parasitics:
                      p0_rx_clk0, p0_rx_data0[0] ...
   FAIL  electrical   port_buffers: 4328 ports meet logic with no buffer

3. Causes and fixes
===================

The causes and the fixes made before run T10 are listed below.

============  ==========================================  =====================
Check         Cause                                       Fix
============  ==========================================  =====================
gatesim       a random start gave the reset               each check waits for
              synchronizers a run of ones and then a      eight cycles of its
              zero, after which the Gray-step check       reset (297e157); the
              compared arbitrary codes; the bench also    bench judges the
              judged transmit blocks before the           transmit lanes after
              transmit reset was released                 release (f3a57fb)
mutants       9 of 30 survived: route entries written     route table, unlisted
              by other addresses, the default read        offsets, STAGE_MAX
              value, STAGE_MAX, APB wait states           and APB wait states
                                                          tested (d619e0a,
                                                          f26d538, fc22f61)
ir            the listed bumps had VDD and VSS on each    feed points written
              other's M9 straps                           from the strap pitch
                                                          (38aea44)
parasitics,   every SerDes port sat on its partition's    4.32 um band between
electrical    pin at the die edge, so its net had no      die edge and
              wire and no buffer                          partitions, one
                                                          buffer per port in it
                                                          (498052c)
structure,    fixed before the run                        rows removed
crossings
============  ==========================================  =====================

4. Layout runs that followed
============================

Run T8 put the partitions 4.32 um in from each long edge and buffered every
switching SerDes port in the band. The router left 49 markers, all
end-of-line and spacing rules on M4 and M5 at the top die edge, between
neighbouring port pins. The M4 tracks end 0.036 um below the top edge and
0.012 um above the bottom one, so the 0.084 um pins held one whole track
at the top edge. Run T9 made the pins 0.132 um long and routed with 0
markers, but hold missed by 19.4 ps in the router's estimate at the
register files' data pins and in the reader's word pipeline, where the
repair after the tree had not looked. Run T10 repairs hold once more on
the global-route estimate (3,809 hold buffers on 164 endpoints) and routes
with 0 markers, setup +28.7 ps and hold +7.3 ps.

=====  ==========================  ========  =======  ======  ========
Run    Change                      Overflow  Setup    Hold    Markers
=====  ==========================  ========  =======  ======  ========
T7     rebuilt at 73b65f6          12,550    +50.1    -0.8    0
T8     SerDes band, port buffers   972       +57.4    -0.7    49
T9     pins of 0.132 um            1,209     +28.7    -19.4   0
T10    hold repair at global       1,209     +28.7    +7.3    0
       route
=====  ==========================  ========  =======  ======  ========

Setup and hold are the router's estimate after repair at global route, in
ps. Overflow is in tracks before that repair.
