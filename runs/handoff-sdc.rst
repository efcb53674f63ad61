.. ==========================================================================
.. handoff-sdc.rst
.. Stand-alone hand-off SDC against the committed SDC
.. ==========================================================================

===============================================
Hand-off SDC: reference registers resolved
===============================================

1. Cause
========

The committed mode constraints source the sign-off command's helper
(``/opt/signoff/sdc.tcl``) and take each port budget from the register
nearest the clock's mean arrival (``at_mean_arrival``). An integrator has
no helper, so the constraints that ``make views`` copied until now could
not be read outside this project. ``flow/handoff_sdc.tcl`` now reads the
committed file on the routed layout, keeps the helper's answer for each
clock, and writes a hand-off SDC that carries the answers in a table in
place of the helper. ``make views`` then times the committed and the
hand-off SDC in two fresh sessions of the open timer and fails unless the
worst slacks agree.

The check ran on the layouts of run T18 (top) and P10 (partition), built
at commit cca453f, with the parasitics of the top's sign-off run T18 and
of the partition's release run at commit 0687ca2, whose timing equals run
P11's. Sign-off's settings were applied in both sessions (propagated
clocks, on-chip variation, recovery, removal and gated clock checks, and
the clock gates' ``when`` condition removed from the sequential Liberty).

2. First attempt
================

The first generator loaded SS, TT and FF in one session, as one SDC per
mode must serve every corner. With three corners the helper picks the
register nearest the mean at all of them, which is not the register that
sign-off's one-corner sessions pick. On the partition in func mode it gave:

::

   SS  setup   160.325 hold    28.672
   TT  setup   235.679 hold    13.178
   FF  setup   261.736 hold     4.575

against sign-off's hold of 28.960 ps at SS and setup of 262.490 ps at FF.
At the top the register files' single typical Liberty can be read for one
corner only in such a session (STA-1140, library already exists), and the
session was stopped by the machine's memory limit. The generator therefore
resolves the helper at SS, the corner of setup sign-off, with one corner
loaded as sign-off does.

3. Result at SS
===============

Each hand-off SDC gives the same worst slacks at SS as the committed SDC
in the same session, and both equal sign-off's, as listed below (ps). The
committed SDCs are those of commit ed22817, which measures fewer clocks
and keeps the timing.

==========  =====  ======  ==========  ============  ============  ==============
Level       Mode   Check   Sign-off    Committed     Hand-off      Sign-off run
==========  =====  ======  ==========  ============  ============  ==============
swc_port    func   setup   +160.325    +160.325      +160.325      release run
swc_port    func   hold    +28.960     +28.960       +28.960       release run
swc_port    scan   setup   +232.434    +232.434      +232.434      release run
swc_port    scan   hold    +28.960     +28.960       +28.960       release run
swc_top     func   setup   +55.839     +55.839       +55.839       T18
swc_top     func   hold    +26.997     +26.997       +26.997       T18
swc_top     scan   setup   +452.006    +452.006      +452.006      T18
swc_top     scan   hold    +26.997     +26.997       +26.997       T18
==========  =====  ======  ==========  ============  ============  ==============

The lines that ``make views`` printed for the two top modes were:

::

   SS  setup    55.839 hold    26.997   SS  setup    55.839 hold    26.997
   SS  setup   452.006 hold    26.997   SS  setup   452.006 hold    26.997

The partition's reference register for ``core_clk`` is
``u_egress.entry_cells[31][31]$_DFFE_PP_/CLK``, as in sign-off's own SS
session, 167.7 ps behind the clock pin. The top's lane and transmit clocks
reach no register of the top and are timed from their ports, as in the
committed SDC.

4. Other corners
================

Sign-off picks the reference register again at TT and FF, and the hand-off
SDC keeps the SS pick. The partition's hand-off SDC was timed at TT and FF
in one-corner sessions against sign-off's figures, as listed below. It was
the SDC made from the constraints before ed22817, with the same reference
registers as the later one.

==========  =====  ======  =============  =============  ==============
Mode        Check  Corner  Sign-off (ps)  Hand-off SDC   Difference
==========  =====  ======  =============  =============  ==============
func        setup  TT      +235.583       +236.191       +0.608
func        hold   TT      +13.274        +14.804        +1.530
func        setup  FF      +262.490       +260.470       -2.020
func        hold   FF      +4.575         +4.575         0
scan        setup  TT      +494.916       +494.916       0
scan        hold   TT      +13.274        +14.804        +1.530
scan        setup  FF      +641.962       +641.962       0
scan        hold   FF      +4.575         +4.575         0
==========  =====  ======  =============  =============  ==============

The differences lie on port paths of ``core_clk``, whose budget counts from
the reference register. They are within 2.1 ps, and the worst hold slack,
at FF, is unchanged.

5. Not checked
==============

The top's hand-off SDC was not timed at TT or FF. Neither SDC has been
read by a timer other than OpenROAD's, and ``-reference_pin`` needs one
that reads SDC 2.1. The layouts will be built again from the revised RTL,
and ``make views`` repeats the check at SS on them.
