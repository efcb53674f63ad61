.. ==========================================================================
.. model-cases.rst
.. Queue model cases Q3 to Q10 as switch core tests
.. ==========================================================================

=====================================
Queue model cases on the switch core
=====================================

1. Tests
========

The counterexamples Q3 to Q10 of the queue pipeline model (Protocol
models, section 4) are directed tests of the switch core unit testbench
``tests/unit/swc_queue_cases_tb.sv``. It instantiates ``swc_switch_core``
alone and drives the partition-facing ``ing_``, ``adm_``, ``egr_`` and
``ret_`` ports, so that it can also send a word past a header's SIZE. Its
checks are made on what those ports show: every delivered word and its
cell, the length and bad flag at each end, the admission codes, the
ingress credits and FREE (``st_free_cells``). Three internal signals are
read for other purposes. The slot count is compared with the bench's
cycle count once after reset, and two counters report whether Q3's
same-cycle dequeue and enqueue and Q7's queued link writes occurred. Q3
and Q7 fail if their counter stays below what the case needs. What each
test sets up is listed in Protocol models, section 4.1.

``tests/unit/run_core.sh`` builds the bench with the other two switch core
benches and runs ``+test=q3`` to ``+test=q10``, so ``make unit`` runs them.
The RTL is that of commit b666835, the latest change to ``rtl/``, built in
Verilator as the script builds it.

2. Results on the committed RTL
===============================

The script was run whole (``BUILD_DIR=build/qcases/core``), with exit
status 0. The latency bench and the 15 runs of the switch core bench pass
as before. The results of the new tests are listed below.

=====  ======  ========  =======  =============================================
Test   Result  Packets   Cycles   Figures
=====  ======  ========  =======  =============================================
q3     pass    192       5,507    same-cycle dequeue and enqueue reached in 3
                                  cycles over 96 trials
q4     pass    40        584      first cells 4 and 20 (group 4), first word
                                  at the egress in 14 cycles against 13
q5     pass    40        594      one free cell: cells 6 and 7, 14 and 7;
                                  two free: 22 and 30, 38 and 46
q6     pass    21        855      codes 0 1 and 0 0 1 at the limit, 0 0 with
                                  the watermark one lower, at FREE 256 and
                                  240
q7     pass    1,728     12,834   link writes waiting for up to 7 cycles in
                                  a row
q8     pass    21        1,869
q9     pass    12        552      FREE 256 and 16 credits at every port
                                  after each packet
q10    pass    7         610
=====  ======  ========  =======  =============================================

No test failed on the committed RTL, so no case is left as a miss.

3. Hand-broken copies of the RTL
================================

Each rule of Protocol models, section 3.1, was removed from a copy of
the RTL under ``build/qcases/<case>/rtl``, and the bench was built on each
copy and run with all eight tests. The edits are listed below.

====  ==================  ====================================================
Copy  Rule removed        Edit
====  ==================  ====================================================
q3    SAME_CYCLE_BYPASS   queue manager: an enqueue tests only the registered
                          ``queue_valid``, not the same cycle's dequeue
q4    SLOT_WAIT           free map: a port whose slot group is empty takes
                          the summary cell of the next group in the same
                          cycle
q5    JUST_TAKEN          free map: the summary stays the lowest free cell of
                          the lagged map after a take
q6    ADMIT_TOGETHER      admission: the need of a first word leaves out the
                          bounds of lower ports' first words
q7    HANDOFF_HELD        writer: ``hand_over`` is ``!ending`` alone, so the
                          end is handed over, and the hand-off withdrawn,
                          while the last link write still waits
q8    LINK_FALLBACK       reader: no link read while it follows a live
                          packet
q9    RESERVATION_GUARD   skid entry keeps every word of an accepted packet,
                          and the writer's ``last_room`` is 0
====  ==================  ====================================================

The outcome of every test on every copy is listed below. FAIL means the
bench reported errors.

====  ====  ====  ====  ====  ====  ====  ====  ====
Copy  q3    q4    q5    q6    q7    q8    q9    q10
====  ====  ====  ====  ====  ====  ====  ====  ====
q3    FAIL  pass  pass  pass  pass  pass  pass  pass
q4    pass  FAIL  FAIL  pass  pass  pass  pass  pass
q5    pass  pass  FAIL  pass  FAIL  pass  pass  pass
q6    pass  pass  pass  FAIL  pass  pass  pass  pass
q7    pass  pass  pass  pass  FAIL  pass  pass  pass
q8    pass  pass  pass  pass  FAIL  FAIL  pass  pass
q9    pass  pass  pass  pass  pass  pass  FAIL  FAIL
====  ====  ====  ====  ====  ====  ====  ====  ====

Every test catches its own rule. The first error lines of each are:

.. code-block:: text

   q3  BENCH FAIL cycle 4136: packet 7 from port 6 to output 4 accepted and not delivered
   q4  BENCH FAIL cycle 322: output 4 word 0 of packet 33 is 0200210100350b61, sent 021421000012ec72
   q5  BENCH FAIL cycle 323: output 5 packet 33 ends with 1 words, length 1, bad 0; expected 9, bad 0
   q6  BENCH FAIL cycle 37: packet 1 from port 5 admitted with code 0, expected 1
   q7  BENCH FAIL cycle 47: output 5 word 8 of packet 4 is 041404000012949d, sent 0400040800078c15
   q8  BENCH FAIL cycle 4408: packet 4 from port 1 to output 6 accepted and not delivered
   q9  BENCH FAIL cycle 36: output 2 packet 0 ends with 9 words, length 9, bad 0; expected 8, bad 1
   q9  BENCH FAIL cycle 117: Q9 size 8: FREE is 264 after every cell returned

Without SLOT_WAIT the first word is written to its slot's bank in the row
of a cell of the next group, so the reader gets that bank's old contents.
Without HANDOFF_HELD the reader at the writer's heels already fails in the
first trial, because it learns the length from the end and reads the link
RAM before the write lands. Without the guard a SIZE 8 packet keeps its
ninth word in a second cell and ends good, and the release of
``reserve - cells`` wraps to 7 cells, so FREE rises to 264.

4. Not checked
==============

No copy removes LENGTH_WRITTEN alone. The RTL carries ``ing_len`` no
further than the transport register, and the writer counts the length
from the words it writes, so no small edit restores the earlier rule. Test
q10 failed only on the copy without the guard. In copy q8 the 16-word
packet behind a stalled reader still passes, because that reader takes
the hand-off while it is in the first cell. The 24 and 35-word packets
and the busy reader catch the edit. The model itself was not run again
for this record.
