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
Line rate           The workload reaches at least 95.3% of line rate at
                    the derived partner delay of 115 ns against the goal
                    of 99% (95.3% to 96.7% over simulator seeds 1 to 5),
                    and at least 89.2% at 120 ns (89.2% to 94.9%). Its
                    retries are for buffer room. A writer that no longer
                    waits for its last link write runs its skid empty
                    more often, so more words miss their slot, and the
                    120 ns figure fell by up to 6 points with that mend
                    (the plan, section 3.9).
Skid waits          The queue manager takes one enqueue and one end per
                    cycle, so with short packets on every port a word
                    waits up to 25 cycles in its skid (33 in run
                    test=full), beyond the 11 of the credit budget.
                    Admission retries packets as a skid fills, so no
                    credit ran out in the bench.
First-word latency  13 cycles in every lane against the limit of 13, and
                    the admission result 6 cycles against its bound of 6,
                    so neither has margin. The plan's latency table now
                    counts the macro's own read edge, which it left out
                    before.
Cell allocation     The free map ranks requests afresh in every slot, so
                    a port whose groups are empty in its first slots can
                    lose the later ones to newer requests. In the
                    workload at a37b969 a first word waited 4 to 5 cycles
                    for a cell against the 3 of the credit budget, and an
                    ingress came down to one credit. With faster output
                    readers (commit 64fed65) a skid stall of 14 cycles
                    ended one packet with packet-not-accepted. A mend
                    (2c7fabc) was reverted with the reader changes by
                    39249da (``runs/line-rate.rst`` at d138258).
Lane resets         A lane reset takes the port's receive link down, and
                    the answers that arrive meanwhile are lost. In run
                    test=lanes (seed 1) port 0's egress then held 10
                    unanswered packets from the first lane reset (1.84
                    us) until its 4,095-cycle link time-out sent
                    link-request at 6.99 us. That request went out while
                    lane 3 of the port was in reset (6.73 to about 7.35
                    us), so its response was lost too, and the next
                    request followed at 12.11 us. From about 2.1 us the
                    egress had no packet from the top, every input was
                    answered packet-retry, and all outputs resumed by
                    12.2 us, so the whole switch waited out two
                    time-outs. The unanswered packets keep their cells
                    meanwhile; which admission test retried the inputs
                    was not read. The specification bounds only the
                    time-out itself; a link-request when the receive
                    link comes back up would end the wait sooner
                    (``runs/P15-T23-repairs.rst``, section 6).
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
                    ``runs/mutant-survivors.rst``.
Packet chaining     Run test=flow, one flow of 9- and 18-word packets at
                    full rate, ends 1 of about 1,011 queued packets with
                    end-of-packet at simulator seeds 1, 2 and 3. Its next
                    packet had 8 of its 9 start words in the egress
                    buffer: one word had missed its bank slot (7 cycles)
                    and the packet's end waited 3 cycles for its link
                    write. The run stands outside the bench lists.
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
