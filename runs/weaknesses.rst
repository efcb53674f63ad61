.. ==========================================================================
.. weaknesses.rst
.. Known weaknesses of the design, bench and flow
.. ==========================================================================

================
Known weaknesses
================

The weaknesses below were found by the benches, the checks or by reading,
and are not yet answered by a test or a change. Each names the record
that holds its figures.

1. Design
=========

The weaknesses of the design are listed below.

==================  ======================================================
Area                Weakness
==================  ======================================================
Line rate           The workload reaches 88.7% of line rate at the derived
                    partner delay of 115 ns against the goal of 99% (91.3%
                    in another build of the bench, 89.7% and 90.0% at
                    120 ns). All its retries are for buffer room. A cell is
                    held 229 cycles on average against the 189 of the
                    buffer budget, and 47 of them pass between its
                    allocation and its first read, behind its output's
                    backlog, which the budget has no term for. Readers
                    lose 12% of their busy cycles to read bank conflicts
                    and 14% to egress credits (``runs/rtl-changes.rst``,
                    section 6; the plan, section 3.9).
First-word latency  13 cycles in every lane against the limit of 13, and
                    the admission result 6 cycles against its bound of 6,
                    so neither has margin. The plan's latency table now
                    counts the macro's own read edge, which it left out
                    before.
SRAM timing         The register-file macros have typical-only Liberty, so
                    every figure that involves them is an estimate.
==================  ======================================================

2. Bench
========

The weaknesses of the bench are listed below.

==================  ======================================================
Area                Weakness
==================  ======================================================
Route table         A full write and read of all 2,048 route entries does
                    not fit the bench's time budget, so only 8 entries of
                    each port are written. Every entry is looked up, but an
                    address-bit alias is caught only for entry 8n+2.
Transmit lanes      The link partner reads an unknown bit on a transmit
                    lane as 0, so an X at an output shows as a CRC or
                    header error, not as an X.
ppm run             It accepts packet-not-accepted answers once a skid has
                    risen above 11 words (SKID_MAX). On the first-pass RTL
                    it saw two at the default seed, with the cause not
                    proved. It was not examined again on the revised RTL.
Latency probe       Run test=latency reads partition pins inside the
                    design, so it stands outside the sign-off's bench
                    lists and is run by hand and by ``make sim``.
Mutants             The survivors of each draw and their answers are in
                    ``runs/mutant-survivors.rst``. Survivors 101 (T101)
                    and T7 of the top are not caught. Their test, run
                    test=chain, fails on the committed RTL (below), so it
                    stands outside the bench lists.
Packet chaining     Run test=chain fails on the committed RTL. A packet
                    that its source saw accepted 20 ns before the last
                    word of the packet ahead of it reached the output
                    should follow that packet with no idle block
                    (specification, section 3.5). In 4 to 8 of about 17
                    such starts an output, it follows an end-of-packet
                    and a column's gap instead. This is a likely part of
                    the line-rate shortfall.
==================  ======================================================

3. Flow and run time
====================

The weaknesses of the flow and of the run times are listed below.

==================  ======================================================
Area                Weakness
==================  ======================================================
Top sign-off time   The top's timing audit takes about 5 hours a mode.
                    About 94% of it is the sign-off command's own census,
                    one search a design input bit and one a clock pair,
                    each a walk over every endpoint, so no constraint of
                    the project causes it. With the layouts, ``make
                    signoff`` is estimated at about 6.5 hours and has not
                    yet been timed from a clean checkout
                    (``runs/signoff-audit-time.rst``).
CI time             CI took 49 minutes 33 seconds at its last run against
                    the 20 minutes it aims at. It needs about 295 minutes
                    of processor time, 19.7 minutes of all 15 cores even
                    when packed perfectly (``runs/ci-time.rst``).
==================  ======================================================
