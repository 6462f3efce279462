.. ===========================================================================
.. route-3.rst
.. Detailed routing of the committed flow
.. ===========================================================================

==================================
gldpc_decoder Run route-3
==================================

1 Run
=====

``make route`` ran ``flow/detail_route.tcl`` at 8 threads, alone on the
machine, on the global-route database of run grt-5 (as ``make grt`` rebuilt
it). It started at 13:12 and wrote ``5_route.odb`` at 15:10.

2 Figures
=========

The router's markers after each iteration are given in the next table (the
tool's DRT-0199 and DRT-0267 lines).

==========  ===========  ===========  ============
Iteration   Markers      Elapsed      Peak memory
==========  ===========  ===========  ============
0           47,410       30.4 min     31.8 GB
1           11,085       34.9 min     34.8 GB
2           9,935        26.9 min     34.8 GB
3           707          16.0 min     34.8 GB
4           119          2.7 min      34.8 GB
5           20           0.9 min      34.8 GB
6           5            0.3 min      34.8 GB
7           5            0.3 min      34.8 GB
8           0            0.9 min      34.8 GB
==========  ===========  ===========  ============

The whole step took 1 h 53 min::

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 896712 um.
    Total number of vias = 1195002.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Design area 23668 um^2 60% utilization.

The wire by layer was M2 163,230 um, M3 274,417 um, M4 198,210 um, M5
115,284 um, M6 102,195 um and M7 43,374 um, and none on M1, M8 or M9 (the
tool's "Total wire length on LAYER" lines). The vias by their lower layer
were 294,937 from M1, 632,735 from M2, 182,117 from M3, 52,981 from M4,
25,451 from M5 and 6,781 from M6. M8 and M9 carry only the supply mesh.

3 Conclusion
============

The trial route-2 on cts-2's database had been stopped after iteration 2
with 9,681 markers. Here the third iteration cut the markers to 707 and the
router reached none after iteration 8, so the stock M2 setting routes. At
8 threads detailed routing of this design takes about two hours and 35 GB.
