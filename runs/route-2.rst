.. ===========================================================================
.. route-2.rst
.. Detailed routing trial on the global-route database of cts-2
.. ===========================================================================

==================================
gldpc_decoder Run route-2
==================================

1 Run
=====

``flow/detail_route.tcl`` was run at 8 threads on the repaired global-route
database of run cts-2 (stock layer adjustments, scan stage from before the
gated scan outputs), to learn how detailed routing of this design converges
and what it costs. That database is not the product's, and it was
stopped during its fourth iteration, at the end of the working session, so
it wrote no database.

2 Figures
=========

The router's markers after each iteration are given in the next table.

==========  ===========  ===========  ============
Iteration   Markers      Elapsed      Peak memory
==========  ===========  ===========  ============
0           47,358       29.7 min     32.3 GB
1           11,288       39.9 min     35.7 GB
2           9,681        32.4 min     35.7 GB
==========  ===========  ===========  ============

After iteration 1, the markers by layer were led by M2 (3,330 end-of-line
keep-outs, 790 end-of-line, 643 shorts) and M3 (1,319 spacing). The routed
wire was 890,896 um, 166,872 um of it on M2.

3 Conclusion
============

The markers fell by a factor of four in the first iteration and by 14% in
the second, so convergence on the stock M2 setting is not yet shown. At about 30 to 40 minutes an early iteration, detailed
routing of this design takes some hours at 8 threads, and at 36 GB it must
run alone on this machine.
