.. ===========================================================================
.. eco-fix-1.rst
.. Second repair round on the database of run eco-2
.. ===========================================================================

======================================
gldpc_decoder Run Record eco-fix-1
======================================

1 Runs
======

``make eco-fix NUM_CORES=12`` runs ``flow/eco_fix.tcl`` on ``5_2_eco.odb``
(run eco-2) and then routes the result. It took four attempts.

==========  ===================================================  ==============================
Attempt     Script state                                         End
==========  ===================================================  ==============================
1           removes the 1,734 HB cells of eco-2 first            stopped with GRT-0703
2           keeps them; repair_design, setup and hold repair     stopped with GRT-0703
3           setup repair with ``-skip_buffer_removal``           repaired; routing stopped
4           as 3, routed by ``eco_route.tcl``                    see section 4
==========  ===================================================  ==============================

2 Repair
========

Attempt 1 passed the delay cells to ``remove_buffers`` as one list
argument. The tool took it for one name it could not find (STA-0349) and
went on to remove buffers of its own choosing, and incremental global
routing stopped::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Attempt 2 left the cells in place. Setup repair stopped with the same error
at its first buffer removal (move sequence ``UnbufferMove VTSwapSpeed
SizeUpMove ...``). Attempt 3 forbade buffer removal and completed. With the
estimate source set ahead of the SPEF, the tool's lines were::

    [INFO RSZ-0034] Found 148 slew violations.
    [INFO RSZ-0038] Inserted 70 buffers in 148 nets.
    [INFO RSZ-0094] Found 225 endpoints with setup violations.
        final |  0 |  77 |  1 |  0 |  0 |  +0.0% |  0.024 | -1933.0 |  0.0 |  0 | u_loader.ld_wdata\[105\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 448 endpoints with hold violations.
        final |  1 |  218 |  0 |  +0.2% |  5.002 |  0.000 | u_soft_input.packed_beats[49]$_DFF_P_/SI
    eco fix: 2145 nets to route again

=============================  ==========  ==========  ==========  ==========
core_clk, func                 SS setup    SS hold     FF setup    FF hold
=============================  ==========  ==========  ==========  ==========
Extracted, before repair       -817.4 ps   -60.4 ps    +44.1 ps    -52.9 ps
(failing)                      308         2           0           200
Repaired, estimated            +0.0 ps     +8.8 ps     +168.2 ps   +5.0 ps
=============================  ==========  ==========  ==========  ==========

The repaired figures rest on extracted wires for unchanged nets and
placement estimates for the 2,145 changed ones.

3 Incremental routing
=====================

Attempt 3 then routed the 2,247 nets without wires in a session of its own,
with the other wires in place. In iteration 0 the router reported 1,725,305
violations at 30% and used 42 GB, so it was stopped. Routing a small change
against the existing wires does not serve on this database. The stage now
routes the repaired database like eco-2, with every signal wire removed and
the guides kept (``eco_route.tcl``), and the separate incremental script was
dropped.

4 Routing of attempt 4
======================

Not finished at the time of writing.
