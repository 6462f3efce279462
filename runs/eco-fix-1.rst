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

``eco_route.tcl`` found 2,247 nets without wires, removed the wires of the
other 93,593 and routed the whole design from the guides, with a CI run
beside it::

    [INFO DRT-0199]   Number of violations = 48236.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:03:14, elapsed time = 01:07:45, memory = 32801.89 (MB), peak = 37747.25 (MB)
    Design area 23913 um^2 61% utilization.

The markers went 48,236, 10,405, 9,391, 610, 77, 8, 7, 4, 4, then 0 in the
stubborn-tile iterations. The session's own extraction and timing:

=============================  ==========  ==========  ==========  ==========
core_clk, func                 SS setup    SS hold     FF setup    FF hold
=============================  ==========  ==========  ==========  ==========
Repaired, estimated            +0.0 ps     +8.8 ps     +168.2 ps   +5.0 ps
Routed and extracted           -278.9 ps   +7.1 ps     +147.9 ps   -9.8 ps
(failing)                      124         0           0           6
=============================  ==========  ==========  ==========  ==========

5 Diagnosis
===========

Hold held up through routing; setup did not. The worst path ends at
``u_state_bank_1.wdata_q[67]``: an OAI21x1 (``_080838_``) drives 48.4 fF
of wire at 784.6 ps of slew into a chain of wire buffers, the same kind of
net as the one capacitance miss of run signoff-1 (``_081302_``, 46.8 fF).
Every net was routed afresh, so each net's wire differs from the one that
repair saw, and long nets behind weak gates moved most. A repair round can
only aim at wires that the next routing keeps, which a whole reroute does
not promise. The next pass must meet setup with margin before detailed
routing, so that the ECO is small enough to route incrementally in the
repair session itself, which ``signoff help closing`` reports for a few dozen
hold buffers.

The database of this run also lacks the router's patch shapes:
``eco_route.tcl`` extracted before it wrote the database, and extraction
drops them (run signoff-3). The same holds for eco-2's database.
