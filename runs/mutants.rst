.. ===========================================================================
.. mutants.rst
.. Mutant survivors of the testbench
.. ===========================================================================

==================================
gldpc_decoder Mutant Survivors
==================================

``signoff run signoff/gldpc_decoder.toml --only bench,mutants`` with the
default draw caught 26 of 30 mutants over all modules (4 more were proved
equivalent) and 17 of 20 in control logic, which meets both bars. The first
run of the draw caught 25 of 30. One survivor, the test-mode bypass of the
cfg reset synchronizer, showed that no run used ``test_mode``; the
``first_cycle`` run now resets each domain through the bypass and checks the
result, and catches it.

The survivors below still need better tests. None has been answered yet.

=======  =====================================================  ==========================================
Mutant   Place and change                                       Why no run sees it
=======  =====================================================  ==========================================
6        ``reg_block.sv:44``, ``!access_pending`` stuck at 1    a new access while one is pending is not
                                                                reached by the runs' access order
15       ``lane_tracker.sv:96``, lane 3 posterior parity        a wrong pass of one row of lane 3 changes
         stuck at 0                                             nothing unless every other row passes
18       ``clock_reset.sv:110``, reset removed from the output  the scheduler's enable is high during the
         gate enable                                            runs' resets
27       ``lane_chase.sv:124``, ``!empty`` stuck at 1           not analysed yet
93       ``reg_block.sv:150``, read data loaded on every        ``reg_rdata`` is checked only with
         transfer                                               ``reg_ack``
101      ``scheduler.sv:92``, bit 1 of the output hold reset    not analysed yet
109      ``scheduler.sv:440``, reset value of ``late_change``   not analysed yet
=======  =====================================================  ==========================================
