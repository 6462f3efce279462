.. ===========================================================================
.. eco-2.rst
.. ECO on route-3's database, whole design routed again from the guides
.. ===========================================================================

==================================
gldpc_decoder Run Record eco-2
==================================

1 Run
=====

``make eco NUM_CORES=12`` ran ``flow/eco.tcl`` and then ``flow/eco_route.tcl``
on the routed database of run route-3 (commit f0b0f9c). The repair session
took about 9 minutes; the routing session started at 19:01 and wrote
``5_2_eco.odb`` at 20:19.

2 Changes before repair
=======================

Besides the move of the two read-capture gates (run hold-1), the session
moved the flops that lay 50 um or more from their clock driver behind a
BUFx4f of their own, placed at their centroid::

    eco: 7 far clock loads of clknet_4_13__leaf_u_post_bank_0.capture_clk moved behind eco_clock_buffer_4_19505 at 46.733 7.391
    eco: 3 far clock loads of clknet_4_9__leaf_u_post_bank_1.capture_clk moved behind eco_clock_buffer_5_19506 at 47.323 73.946
    eco: 1 far clock loads of clknet_2_3_0_u_llr_table.u_sram.request_clk moved behind eco_clock_buffer_2_19503 at 18.403 134.859

Ten nets and 28 flops were split so. These flops were the 19 clock pins over
the 60 ps slew limit at TT in run signoff-1 (up to 127.9 ps), and nine more
at the same distance.

3 Repair
========

The extracted figures before repair equal those of run eco-1 (setup -47.4 ps
on 128 endpoints at SS, hold -62.0 ps at SS and -67.2 ps at FF). The tool's
lines were::

    [INFO RSZ-0034] Found 137 slew violations.
    [INFO RSZ-0038] Inserted 79 buffers in 137 nets.
        final |  0 |  107 |  0 |  1 |  0 |  +0.0% |  0.002 | -1936.3 |  0.0 |  0 | u_router.cut_fifo\[164\]$_DFFE_PP_/D
        final |  0 |   43 |  0 |  +0.7% | -11.979 | -44.637 | u_soft_input.raw_tag[6]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 43 hold buffers.
    eco: 4830 nets to route again

The hold line counts 43 buffers, but the database holds 1,734 HB delay cells
(``hold19591`` onwards), and route-3's held none; their area matches the
+0.7%.

4 Detailed routing
==================

``eco_route.tcl`` found 5,087 nets without wires, removed the wires of the
other 90,222 and routed the whole design from the guides::

    [INFO DRT-0199]   Number of violations = 47021.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:01:09, elapsed time = 01:12:51, memory = 32655.80 (MB), peak = 37992.20 (MB)

The markers went 47,021, 10,794, 9,231, 729, 166, 32, 22, 22 and 0 in nine
iterations, as in route-3. Wire grew from 896,712 to 909,675 um, vias from
1,195,002 to 1,201,640.

5 Result
========

The session's own extraction and timing (func mode) were:

=============  ==========  ==========  ==========  ==========
Clock          SS setup    SS hold     FF setup    FF hold
=============  ==========  ==========  ==========  ==========
core_clk       -817.4 ps   -60.4 ps    +44.1 ps    -52.9 ps
(failing)      308         2           0           200
cfg_clk        +522.3 ps   +27.9 ps    +620.5 ps   +7.3 ps
=============  ==========  ==========  ==========  ==========

Hold improved and setup broke. The worst path runs from
``u_post_bank_2.rdata[42]`` through ``hold19691`` (HB4xp67), which drives
47.3 fF at 1,093.6 ps of slew and takes 638.6 ps::

     3   23.0  291.3  177.7  615.4 ^ u_post_bank_2.rdata[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   47.3 1093.6  638.6 1254.0 ^ hold19691/Y (HB4xp67_ASAP7_75t_R)
                            -817.4   slack (VIOLATED)

The cause is in the repair session: it read the extracted SPEF but had never
set a source of parasitic estimates, so the nets that repair made or changed
were timed by wire-load models (three ``EST-0027`` warnings), and hold repair
put delay cells at the head of long nets as if their wires cost nothing. In
a trial session on this database, ``estimate_parasitics -placement`` ahead of
``read_spef`` gave a buffer inserted on that net an estimated load of
22.9 fF, and no EST-0027.

6 Follow-up
===========

A second repair round, ``flow/eco_fix.tcl`` (``make eco-fix``), sets the
estimate source before it reads the SPEF. Its runs are recorded in
``eco-fix-1.rst``. ``flow/eco.tcl`` got the same fix after both rounds had
run, and has not run with it.
