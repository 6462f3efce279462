.. ===========================================================================
.. route-1.rst
.. First global and detailed routing of the full design
.. ===========================================================================

==================================
gldpc_decoder Run route-1
==================================

1 Run
=====

``flow/global_route.tcl`` and ``flow/detail_route.tcl`` were run by hand
(6 threads) on the ``cts-1`` database, with a global-route adjustment of 0.25
on M2 to M7. Detailed routing was stopped in its second pass, so the run
gave no routed database, fill or GDS.

2 Global routing
================

Pin access took 7 min 35 s and global routing 6 min, with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              777117        359333           46.24%             0 /  0 /  0
    M3             1076295        468278           43.51%             0 /  0 /  0
    Total          4958345       1593618           32.14%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1115046 um

The incremental routes after each repair had no overflow either. With the
global-route parasitics setup fell from -17.7 ps to -293.8 ps and hold to
-184.6 ps (SS) and -168.1 ps (FF). The worst setup paths ended on the SRAM
wrappers' registers in the channels, whose wires reach out of the channels
past the macros. The slack by corner is given in the next table.

============  =================  ==================
Check         Routed             After repair
============  =================  ==================
SS setup      -293.8 ps (1,081)  -29.6 ps (13, TNS -0.11 ns)
SS hold       -184.6 ps          +5.2 ps
FF setup      +110.3 ps          +135.5 ps
FF hold       -168.1 ps          +4.7 ps
cfg_clk       +156.0 / +26.1     +144.3 / +25.5 ps (SS setup / hold)
============  =================  ==================

``repair_design`` mended 376 slew and 2 capacitance violations with 637
buffers; setup repair resized 921 cells, and hold repair added 1,003
buffers. Design area was 23,686 um2 (60%), and ``check_antennas`` found no
violation (the kit's LEF has no antenna rules). The stage took 51 min and
4.0 GB, most of it in repair on global-route parasitics.

3 Detailed routing
==================

The first pass took 50 min and ended with 47,330 markers, 28,000 of them on
M2, at a peak of 32 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   2789      0    718      0    383
    Metal Spacing      144   1182      0   2750      0    717
    Recheck             34   5845      0   3790      0   1137
    Short                0   4806    190   1551     34    777
    eolKeepOut           0  13602      0   2460      0   1911

The second pass had done 10% after 8 min, so detailed routing would have
run two hours or more, past the time left for this work. It was stopped.
M2 carries the followpin rails as well as most pin access, so global routing
now takes half of M2's tracks (``M2_ROUTING_ADJUSTMENT`` = 0.5) and leaves
0.25 on M3 to M7. That setting has not been run yet.

4 Not run
=========

Detailed routing to the end, fill, the GDS and the ECO stage were not run on
this design, and sign-off was not run on a routed layout. The fill and GDS
scripts were tried on the global-routed database only: fill placed 497,438
filler cells, and the stream kept the DEF's via cells with both SRAM types
as empty black boxes.
