.. ===========================================================================
.. place-1.rst
.. First placement of the full design
.. ===========================================================================

==================================
gldpc_decoder Run place-1
==================================

1 Run
=====

The full design was taken through synthesis, floorplan, power grid, global
and detailed placement by ``make place`` (8 threads), then timed in both
modes by ``make timing``. The RTL is that of the testbench run in which all
twelve cases pass.

2 Figures
=========

The figures of the run are given in the next table.

==========================================  ======================================
Figure                                      Value
==========================================  ======================================
Synthesized cells, macros included          80,860 (15,629 flops)
SLVT / LVT / RVT share of cells             9.9% / 20.4% / 69.7%
Core                                        243.22 x 162.00 um
Utilization at the floorplan                53.0%
Macro row                                   199.4 um, 41.8 um free at the east end
Tap cells                                   1,434
Placed cells, taps included                 81,720
Placed design area, utilization             22,307 um2, 57%
core_clk setup, func                        WNS -279.1 ps, TNS -40.4 ns, 341 of 16,543 endpoints
cfg_clk setup, func                         +1,351.7 ps
Crossing bounds (max_delay), func           +340.2 ps
Hold at SS, both clocks                     +12.2 ps (core_clk), +49.3 ps (cfg_clk)
Shift mode, max_delay                       -1,327.1 ps on one endpoint
==========================================  ======================================

``signoff run --early`` on ``3_place.odb`` ended in SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passed. Its first attempt
failed ``sdc`` because the configuration gave no driver or load for the ports
and no budgets for the ports in ``shift``; those entries were added.

3 Worst paths
=============

The tool's summary of the worst core_clk endpoints begins::

    -279.1   u_router       top                16  u_router.cut_fifo[188]$_DFFE_PP_/D -> core_clk
    -272.7   u_router       top                16  u_router.cut_fifo[124]$_DFFE_PP_/D -> core_clk

The worst path (``excerpts/place-1_worst_path.txt``) starts at the read
register of posterior bank 3, which sits in its macro channel, and spends
about 300 ps in four buffers of the wire up to the router before the ten
levels of the window cut::

      0.0    0.0 ^ u_post_bank_3.rdata[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    140.5  140.5 ^ u_post_bank_3.rdata[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    161.8  435.8 ^ wire9996/Y (BUFx16f_ASAP7_75t_R)
    111.8 1067.3 v _107333_/Y (OA21x2_ASAP7_75t_R)
          -279.1   slack (VIOLATED)

Each bank word feeds the cut of four lanes and the delay line, so the read
register drives a long, loaded net. The fix is a landing register in the
router ahead of the cut, which costs one cycle of the read-to-write distance
and keeps ``D`` odd only if the delay line gives up one stage.

The shift-mode miss is the test-mode reset bypass: in ``shift`` the reset pin
drives every reset of its domain through the bypass, and the constraints
bound that net to one core_clk period. Either the reset is held by case
analysis in ``shift`` or the bound follows the 10 ns shift period; neither
was changed in this run.

4 Second placement (place-2)
============================

The placement stage was then given ``repair_timing -repair_tns 20`` after the
first legalization, a second legalization with the same 100 um displacement
bound (without it the clean-checkout run stopped with ``DPL-0036`` on two
rebuffer cells), and free scan and test nets during ``repair_design``. Its
log ends with::

    Design area 22285 um^2 57% utilization.
    worst slack max -48.19
    tns max -1633.86

That is 6 ps short of the -42 ps bar. The placement script was edited once
more after that run, and the check scripts passed on that database. The
committed script, run again on the global placement of a clean checkout,
ended with::

    Design area 22380 um^2 57% utilization.
    worst slack max -48.19
    tns max -2042.61

Both modes were not timed again with ``make timing``.

5 Not run
=========

Fast-corner timing, the clock tree, scan stitching, routing and everything
after it were not run.
