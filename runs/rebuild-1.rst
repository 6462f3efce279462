.. ===========================================================================
.. rebuild-1.rst
.. Committed flow rebuilt to global route on a new machine
.. ===========================================================================

==================================
gldpc_decoder Rebuild Run Record
==================================

1 Run
=====

Run rebuild-1 built the committed flow from an empty build folder on a new
machine, with the default eight threads, as far as the global route::

    make pdn
    make grt

The build folder of the earlier layouts was not on this machine, so nothing
was reused. Synthesis, floorplan and grid took 3.5 minutes. The rest of
``make grt`` took 81 min 46 s, of which 13 minutes went to global placement,
13 minutes to the clock tree and 50 minutes to the global route with its
repairs. ``flow/pdn.tcl`` differed from the earlier runs in one comment
word, so the grid was made again.

2 Figures
=========

The stage figures equal those of the runs that the committed stages last
made, as the next two tables show. Timing is that of the stages' own sessions
at SS, with hold at FF.

===================  ================  ================
Figure               cts-6             rebuild-1, tree
===================  ================  ================
Setup WNS            -116.6 ps         -116.6 ps
Setup TNS            -5.79 ns          -5.79 ns
Hold (FF)            +3.2 ps           +3.2 ps
Hold buffers         2,407             2,407
Area                 23,291 um2        23,291 um2
===================  ================  ================

===================  ================  ================
Figure               grt-9             rebuild-1, grt
===================  ================  ================
Setup WNS            -117.6 ps         -117.6 ps
Setup TNS            -14.87 ns         -14.87 ns
Failing endpoints    353               353
Hold (SS, FF)        +8.6, +5.6 ps     +8.6, +5.6 ps
Wire                 1,091,487 um      1,091,487 um
Overflow             0                 0
Area                 23,487 um2        23,487 um2
===================  ================  ================

The global route's log ends with::

    grt: repaired: ss setup core_clk WNS   -117.6 ps  TNS   -14865.2 ps  353 failing
    grt: repaired: ff hold core_clk WNS      5.6 ps  TNS        0.0 ps  0 failing
    [INFO GRT-0018] Total wirelength: 1091487 um

3 Not run
=========

The detailed route and every stage after it (the ECO rounds, the Vt stages,
the slew repair, fill, GDS and hand-off) were not run again. They take about
ten hours with their four detailed routes, which did not fit in the
session. The project's own checks on the final layout were therefore not
run either.
