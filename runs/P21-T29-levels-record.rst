.. ==========================================================================
.. P21-T29-levels-record.rst
.. The partition's whole run on a clean build, the top's check of levels
.. and the top's record
.. ==========================================================================

=================================================================
P21 and T29: the partition's whole run, levels and the top record
=================================================================

1. Runs
=======

Both levels were laid out from a clean checkout (an empty build folder)
at commit e95653c: ``make port-final port-views``, then
``make top-final``, each with four threads. The layout inputs of
e95653c differ from those of 39249da (T28) only in the GDS writer,
which no longer writes time stamps; the top's routed DEF is T28's, as
its slack and cell area below show.

=====  ========  ===========================================  ===================
Run    Level     Command                                      Result
=====  ========  ===========================================  ===================
P21    swc_port  ``signoff run -j 6 signoff/swc_port.toml``   SIGNOFF PASS, 28
                 (default folder ``build/signoff/swc_port``)  checks, record 19
                                                              of 19, 97 min
T29    swc_top   ``signoff run -j 4 signoff/swc_top.toml      4 checks pass;
                 --only placement,corners,parasitics,slack    record renewed
                 --record --out build/signoff/swc_top-rec``   (6 figures), 24 min
T29    swc_top   ``signoff run signoff/swc_top.toml --only    levels 1 of 1
                 levels --out build/signoff/swc_top-levels``  passes, 33 s
=====  ========  ===========================================  ===================

The partition's run and the top's record run went side by side; the
check of levels ran after P21 had ended.

2. Partition: P21
=================

P21 gives P20's figures: setup +138.4 ps (func, SS), hold +4.4 ps at
FF, 33,994 cells, 7,333.1 um2 of cells, wire length 232,470 um,
11.136 mW, line rate 96.8% in the sign-off bench (94.2% at 120 ns),
coverage 96.4% of lines and 94.8% of branches by the own bench alone.
The mutant check, the first on the bench with runs test=link and
test=recovery in their present form, catches 26 of 30 and 20 of 20, and
the own bench alone 86.7% and 100% (P20: 83.3% and 100%). Survivors are
1, 17, 21 and 29, as in P20. The excerpt is ``runs/swc_port.signoff.txt``.

3. Top: T29
===========

The partial run with ``--record`` renewed six figures of the top in
``runs/signoff.csv``:

================  ==============  ==============
Figure            Recorded before  Recorded now
================  ==============  ==============
cell_area_um2     16,500.1        16,081.5
setup_slack_ns    0.074114        0.033993
hold_slack_ns     0.001968        0.001618
die_area_um2      172,609         172,609
core_area_um2     172,609         172,609
period_ns         1.25            1.25
================  ==============  ==============

The run's own check of the record printed two failures that belong to
the partial run, not the design: with power and bench not run, nothing
fails under the pending rows ``swc_top:record:power_mw`` and
``swc_top:record:measured``, and the check asks for their removal. Both
rows stay: a whole run counts each partition's own power into the top's
(``runs/P20-T24-signoff.rst``, section 3), and ``bench_stage_max`` stays
recorded until a bench run renews the record.

The check of levels passes on the partition's GDS: P21 judged the same
file (MD5 cc1534ad...) that the top's configuration names.

4. Builds
=========

- In a second, empty build folder at 7fac1ae, ``make port-final
  port-views`` and then ``make top-final`` in a make of its own: the
  second make laid out no stage of the partition, the partition's GDS
  and Liberty kept their MD5 sums, and the top's DEF and GDS equal those
  of the build above.
- ``make -B port-final port-views`` in another folder gave the same
  partition GDS, MD5 for MD5.

5. Not run
==========

- No whole run of the top was made at e95653c or later: it takes about
  6.5 hours, which did not fit here. The pending rows of the top's clock
  slew at TT, its power in the record and ``bench_stage_max`` stay until
  one is made with ``--record``.
- ``make signoff`` was not run end to end; its parts were, as above.
