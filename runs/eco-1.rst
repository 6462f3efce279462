.. ===========================================================================
.. eco-1.rst
.. First ECO on the routed database of run route-3
.. ===========================================================================

==================================
gldpc_decoder Run Record eco-1
==================================

1 Run
=====

``make eco`` ran ``flow/eco.tcl`` at 8 threads on the routed database of
run route-3 (commit 05b9e1f of the script: repair, legalization, incremental
global routing and detailed routing in one session). It started at 15:17
and crashed in detailed routing at about 16:05, so it wrote no database.

2 Figures before repair
=======================

The script moved the read-capture gates of state banks 0 and 1 onto their
macro gate's clock net (run hold-1) and removed the wires of the two clock
nets concerned, then extracted the layout (OpenRCX, the kit's rules) and
timed it in func mode (the tool's ``report_corner_slack`` lines).

=============  ==========  ==========  ==========  ==========
Clock          SS setup    SS hold     FF setup    FF hold
=============  ==========  ==========  ==========  ==========
core_clk       -47.4 ps    -62.0 ps    +168.3 ps   -67.2 ps
(failing)      128         53          0           577
cfg_clk        +515.6 ps   +27.5 ps    +614.1 ps   +7.7 ps
=============  ==========  ==========  ==========  ==========

The two moved clock nets had no wires in that extraction.

3 Repair
========

The tool's lines were::

    [INFO RSZ-0034] Found 137 slew violations.
    [INFO RSZ-0038] Inserted 79 buffers in 137 nets.
    [INFO RSZ-0094] Found 117 endpoints with setup violations.
        final |  0 |  114 |  0 |  1 |  0 |  +0.0% |  0.018 | -1936.3 |  0.0 |  0 | u_router.cut_fifo\[170\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 1632 endpoints with hold violations.
        final |  0 |  55 |  0 |  +0.7% | -12.115 | -44.944 | u_soft_input.raw_tag[6]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: 140 buffers joined the channel fences
    eco: 89649 cells held in place
    eco: 4831 nets to route again

Repair timed the nets that it made or changed without parasitics
(``EST-0027 no estimated parasitics. Using wire load models.``), so its
end figures are not those of the routed result.

4 Detailed routing
==================

The router assigned tracks for every net's guides again (470,376 vertical
wires in track assignment, against 462,662 in route-3) with the other nets'
wires still in place. The session grew to 45 GB; a 16 GB swap file was added
while it ran, and no memory was refused. In iteration 0 it printed 3,841
``Error: checkConnectivity break, net ...`` lines and then stopped::

    Segmentation fault      INPUT_ODB=build/gldpc_decoder/5_route.odb OUTPUT_ODB=build/gldpc_decoder/5_2_eco.odb openroad ... flow/eco.tcl
    make: *** [Makefile:203: build/gldpc_decoder/5_2_eco.odb] Error 139

5 Change
========

The ECO is split in two sessions: ``eco.tcl`` repairs, legalizes and routes
globally, and writes ``5_2_eco_placed.odb``; ``eco_route.tcl`` removes every
signal wire, keeps the guides and routes the whole design again in a session
of its own, then extracts and times it. The second part has not yet run. It
is expected to take about as long as route-3 (1 h 53 min), which left no
time in this session for a second whole sign-off run, so the sign-off run of
this session judged route-3's database without an ECO.
