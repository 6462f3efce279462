.. ===========================================================================
.. rebuild-1.rst
.. Committed flow rebuilt to global route and detailed route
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

3 Detailed route (rebuild-2)
============================

Run rebuild-2 took rebuild-1's global route on through ``make route`` in
the next session, at eight threads (``NUM_CORES=8``), in the same build
folder. make found every earlier stamp unchanged and ran the detailed route
alone::

    [INFO DRT-0267] cpu time = 17:49:13, elapsed time = 02:24:30, memory = 32013.70 (MB), peak = 35604.34 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Design area 23487 um^2 60% utilization.

The markers fell from 38,501 after iteration 0 to 11,575, 10,154, 899, 185,
52, 15, 13, 12, 12, 1, 1 and 0. route-6 routed the same global route at 12
threads, so the wires differ a little. The routed timing was read with the
first step of ``flow/eco_vt.tcl`` (``make eco-vt`` in a build folder of its
own with ``ECO_VT_INPUT`` set to this database, 4 threads), with the flow's
extraction, as for route-6. That session was stopped after this report::

    eco_vt: routed: ss setup core_clk WNS   -147.2 ps  TNS   -22709.2 ps  502 failing
    eco_vt: routed: ss hold core_clk WNS      9.3 ps  TNS        0.0 ps  0 failing
    eco_vt: routed: ff hold core_clk WNS     -3.3 ps  TNS       -7.9 ps  6 failing

The figures are compared in the next table.

===================  ================  ================
Figure               route-6           rebuild-2
===================  ================  ================
Threads              12                8
Elapsed time         1 h 33 min        2 h 25 min
Markers, iter. 0     49,883            38,501
Iterations to 0      9                 13
Wire                 928,414 um        928,234 um
Setup WNS (SS)       -148.5 ps         -147.2 ps
Failing endpoints    518               502
Hold (SS, FF)        +9.4, -3.3 ps     +9.3, -3.3 ps
DRC, antennas        0, 0              0, 0
===================  ================  ================

4 Not run
=========

The stages after the detailed route (the ECO rounds, the Vt stages, the
slew repair, fill, GDS and hand-off) were not run again. They take about
eight hours with their three detailed routes, which did not fit in the
session. The project's own checks on the final layout were therefore not
run either. This route differs from route-6's, so the later stages would
not give slew-fvt-1's layout exactly. That needs the detailed route at 12
threads, as route-6 ran, where the Makefile's default is 8.
