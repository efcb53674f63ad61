.. ==========================================================================
.. rtl-changes.rst
.. RTL changes after the freeze
.. ==========================================================================

=========================
RTL changes after freeze
=========================

The RTL was frozen at commit 3863242. Each later change is listed below
with the report or failing test that asked for it.

=======  ==================================  ===================================
Commit   Change                              Reason
=======  ==================================  ===================================
73b65f6  slot RAM write mask decoded by      Top sign-off, mutants: with no
         comparing the slot's lane, in       mutant on, every packet of the
         place of a variable part-select     workload ended with a bad CRC on
         on the left side                    the RTL as Yosys reads it (run T6)
73b65f6  pointer and counter assertions      Top sign-off, gatesim: the
         start once their reset has been     Gray-step assertion of the lane
         seen                                elastic buffer fired before reset
                                             from every random start (run T6)
73b65f6  staging FIFO credit vector          Synthesis lint: the vector was
         declared before its first use       used ahead of its declaration
297e157  assertions wait for eight cycles    Top gatesim run from random
         of their own reset                  starts (run T7): a single cycle
                                             of reset from a random
                                             synchronizer state let the check
                                             compare arbitrary codes
=======  ==================================  ===================================

1. Slot RAM write mask
======================

The mutation check reads the RTL through Yosys and simulates the result.
Yosys writes ``wr_mask[16 * wr_slot[1:0] +: 16] = 16'hFFFF`` as a
part-select of a 16-bit constant from a negative offset, and the simulator
evaluates such a select as if the offset were zero. Only lane 0 of each
64-bit row was then written, so every link and descriptor word of lanes 1
to 3 read back wrong. The same effect was reproduced with a small module
of one such select. The mask is now decoded with one compare per lane.
The logic is the same, and the equivalence check of the top's sign-off
(run T7) proved the synthesized netlist equal to this RTL.

2. Assertion guards
===================

The assertions of the elastic buffer, the transmit FIFO, the egress
controller and the partition's configuration answer are disabled while
their reset is asserted. From a random power-up state the reset
synchronizers can give a run of ones and then a zero before the bench's
reset has reached them, after which the Gray-step check compared
arbitrary codes. Each check now starts once its own reset has been held
for eight consecutive cycles. The flags load nothing but the checks, and
synthesis removes them.

None of these changes alters what the design does at its ports.
