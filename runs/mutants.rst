.. ===========================================================================
.. mutants.rst
.. Mutant survivors of the testbench
.. ===========================================================================

==================================
gldpc_decoder Mutant Survivors
==================================

1 First round
=============

``signoff run signoff/gldpc_decoder.toml --only bench,mutants`` with the
default draw caught 26 of 30 mutants over all modules (4 more were proved
equivalent) and 17 of 20 in control logic, which meets both bars. The first
run of the draw caught 25 of 30. One survivor, the test-mode bypass of the
cfg reset synchronizer, showed that no run used ``test_mode``; the
``first_cycle`` run now resets each domain through the bypass and checks the
result, and catches it.

2 Second round
===============

On the RTL of run place-3 the same seven mutants survived (four of them
renumbered: 6, 93, 101 and 109 are now 7, 94, 102 and 110). The testbench
then gained three checks, each seen to fail under its mutant:

- ``first_cycle``: ``corr_first`` and ``corr_last`` stay low after a
  functional core reset, power-up included (catches 18).
- ``chase``: the ``slot_zero`` vector set, decoded at LIMIT 1, gives slot 0 of
  every Hamming row the weakest LLR, so the candidate that flips slot 0 alone
  has a zero syndrome (catches 27).
- every run with register accesses: ``reg_rdata`` changes only in a cycle
  with ``reg_ack`` (catches 94).

``signoff run --only bench,mutants`` (default draw, 3 jobs) then caught 28 of
30 over all modules and 18 of 20 in control logic. The four that survive are
given in the next table with the reason read from the RTL. A scratch probe
backed the reasons for 15 and 102 (it never fired in the twelve runs); it is
not part of the testbench.

=======  ====================================================  ===============================================
Mutant   Place and change                                      Why no legal input reaches it
=======  ====================================================  ===============================================
7        ``reg_block.sv``, ``!access_pending`` stuck at 1      the requester holds its fields until
                                                               ``reg_ack`` (Interface Specification, 3.1), so
                                                               the crossing is never idle while an access is
                                                               pending; a scratch test that breaks the hold
                                                               rule shows the difference
15       ``lane_tracker.sv:96``, lane 3 posterior parity       the held parity matters only when a row's
         stuck at 0                                            slots are interrupted, which only a stall does,
                                                               and the chosen code package has none
102      ``scheduler.sv``, bit 1 of the output hold count      the hold keeps the output clock on after the
                                                               frame is free, while the output unit is idle;
                                                               the mutant shortens it from 15 to about 8 cycles
110      ``scheduler.sv``, reset value of ``late_change``      overwritten when the slot counters enter
                                                               layer 8, before the flag is read at the end of
                                                               every iteration
=======  ====================================================  ===============================================

Mutant 15 would be reachable with a code package that stalls. The top-level
testbench runs only the chosen package, and the decode-core stress test,
which stalls, uses behavioural lanes, so the stall path of the real lanes is
not exercised by any test.
