.. ==========================================================================
.. signoff-audit-time.rst
.. Run time of the top's timing audit
.. ==========================================================================

================================
Timing audit of the top: 5 hours
================================

1. Run
======

The whole sign-off of the top at commit cca453f (run T18) took 6 hours 12
minutes. Its timing checks (clocks, sdc, constrained and exceptions) ended
after 22,140 s, and most of that was the audit of each mode, which reads
the SDC with its path exceptions held back and then times the design piece
by piece. The files of the func mode at SS show its phases:

::

   10:39  sta.log.cmd      10:55  effective.sdc     SDC read, 16 min
   11:10  audit.log.cmd    11:28  audit.sdc         SDC read, 18 min
   11:28  audit.sdc        16:26  audit.tsv ends    census, 4 h 58 min

The audit's output of that run holds these rows, one per item found:

============================  ======  =====================================
Kind                          Rows    What each row is
============================  ======  =====================================
timed                         48,701  an endpoint of the last full search
data_pin                      41,628  a register data pin
sdc                           13,748  a line of the SDC as the timer holds it
before-port, after-port       4,596   a setup path of a port, before and
                              4,638   after the exceptions are applied
before-hold, after-hold       4,596   a hold path of a port
port_register                 2,397   a register on a port path
start, pair                   82, 88  paths between two clocks
============================  ======  =====================================

That run's output folder was emptied by a later run, so the rates below
were measured in timer sessions of our own on the same layout. Its
``final.odb`` and ``SS.spef`` were exported again from build/swc_top by
``signoff run signoff/swc_top.toml --only timing --out build/audit-probe``,
which was stopped once they were written. Each session read the committed
func SDC and timed the searches that the audit makes for each kind of
item, on a machine at a load of 40 to 70.

2. Cause
========

The census searches the whole design once from every input port and once
for every ordered pair of the 42 clocks, before and after the exceptions
are applied. The top has 2,352 inputs that are not clocks, so one mode
makes 4,704 port searches and 3,528 clock-pair searches. The table below
gives the measured cost of each kind.

==========================  ========  ==========  ==========  ===========
Item                        Searches  Without     With        Share of
                            per mode  exceptions  exceptions  the census
==========================  ========  ==========  ==========  ===========
Input port (rx_data)        4,704     1.85 s      2.20 s      about 60%
Input port (scan_in)        included  2.11 s      1.94 s
Output port (tx_data)       4,582     < 0.01 s    < 0.01 s    none
Clock pair (first 10 x 10)  3,528     1.71 s      1.77 s      about 40%
Registers inside core_clk   4         not timed   29 s        below 1%
==========================  ========  ==========  ==========  ===========

The search inside core_clk was timed without parasitics. A search from
one lane input, whose paths end at the next partition pin,
costs as much as a search from a scan input. Six stack samples taken
during the port searches all stood in the timer's visit of every endpoint
of the design (``PathGroups::makeGroupPathEnds``), so each search costs a
walk over the top's 48,701 endpoints whatever the port reaches. The
exceptions add about 19% to the searches after them. Neither count nor
cost follows from the port delays, drivers or loads of the SDC: the
number of searches is the number of input bits and clocks of the top, and
the cost of each is that of one endpoint walk. About 94% of T18's audit
(all but the 18 min of its SDC read) therefore lies in the sign-off
command itself.

The SDC read is the part that the constraints decide. Each call of
at_mean_arrival walks every register of the top, and both top SDCs called
it for all 42 clocks, although the 40 lane and transmit clocks reach only
partition pins at this level and got the clock alone. The partition's SDCs
called it 13 times (func) and 18 times (scan), with port delays set
between the calls, for six clocks.

3. Change
=========

Commit ed22817 measures only core_clk and apb_pclk at the top and enters
the lane and transmit clocks as ``-clock`` with their names. The partition
measures each of its six clocks once, after drivers and loads and ahead of
its port budgets, in a cache of the kind the top already used. The clocks,
budgets and exceptions are unchanged. In every case ``write_sdc`` gives
the same file before and after, and the top's worst slacks at SS are
unchanged:

=================  ===============  ===============
Mode               Setup            Hold
=================  ===============  ===============
func, before       55.84 ps         27.00 ps
func, after        55.84 ps         27.00 ps
scan, before       452.01 ps        27.00 ps
scan, after        452.01 ps        27.00 ps
=================  ===============  ===============

These match T18's figures setup_slack_func_SS_ns = 0.055839 and
setup_slack_scan_SS_ns = 0.452006. The time to read the SDC changed as
follows (the top with its SS parasitics, the partition on the layout of
its release run without parasitics):

======================  ========  =======
SDC                     Before    After
======================  ========  =======
swc_top.func.sdc        370 s     140 s
swc_top.scan.sdc        437 s     190 s
swc_port.func.sdc       74 s      43 s
swc_port.scan.sdc       58 s      40 s
======================  ========  =======

The top's remaining read time is the first full timing of the design,
which the first measurement starts.

4. Result
=========

T18 spent 16 min reading the SDC in each timing session and 18 min in the
audit. With the same share saved (62% for func, 57% for scan) both reads
shrink by about 10 min, so the timing checks of the top end about 20
minutes sooner and the whole sign-off would take about 5 h 50 min in
place of 6 h 12 min. The census itself is unchanged. The table below sums
this up.

==========================  ===============  =====================
Phase, func at SS           T18              After the change
==========================  ===============  =====================
SDC read, timing session    16 min           about 6 min (estimate)
SDC read, audit             18 min           about 7 min (estimate)
Census                      4 h 58 min       unchanged
==========================  ===============  =====================

In CI, whose early run of the top reads the same SDC, the audit's read
fell from 2.5 min (run at c1346f0) to 1.4 min (``runs/ci-time.rst``).

A sign-off run of the timing group on build/swc_top after the change
(``--only timing``) failed and gave no figure. The partition's views in
build/swc_port had been rebuilt from the revised RTL shortly before, so
the T18 top no longer matched its block and the extracted SPEF could not
be read::

   ERROR corners      5 of 6 items passed, 310 s
         [ERROR STA-1670] .../parasitics/SS.spef line 1690695, syntax error

5. Open
=======

The census stays at about 4.5 to 5 hours a mode on this machine, and the
top's patience of 6 (a time-out of 6 hours for the audit) is kept for it.
It could only shrink in the sign-off command, for example by tracing the
bits of a bus together as its early run does, or by one search per clock
in place of one per pair. The whole audit after the change was not timed
to its end.
