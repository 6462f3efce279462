.. ===========================================================================
.. grt-3.rst
.. Tree and global route with M2 at half capacity
.. ===========================================================================

==================================
gldpc_decoder Run cts-3 and grt-3
==================================

1 Run
=====

``make gds`` was run at 8 threads from the placed database of run place-3,
with the committed scan stage (scan outputs gated by ``test_mode``) and the
global-route setting that took half of M2's tracks
(``M2_ROUTING_ADJUSTMENT`` 0.5, the other layers 0.25). The setting was meant
to relieve M2, where 28,000 of route-1's 47,330 first-pass markers lay. The
run was stopped as detailed routing began, because the repaired global-route
database was far worse than the one it started from.

2 Figures
=========

The slack after each step is given in the next table (func, propagated
clocks, placement parasitics up to the tree and global-route parasitics
after it).

============================  ==========  ==========  ==========  ==========
Step                          SS setup    SS hold     FF setup    FF hold
============================  ==========  ==========  ==========  ==========
Tree built (cts-3)            -215.5 ps   -131.4 ps   +105.9 ps   -101.5 ps
Tree, after repair (cts-3)    -30.6 ps    +2.4 ps     +112.9 ps   -7.6 ps
Global route (grt-3)          -174.9 ps   -160.0 ps   +86.1 ps    -128.6 ps
Global route, after repair    -1,107.8 ps -410.6 ps   -583.3 ps   -350.3 ps
============================  ==========  ==========  ==========  ==========

Global routing had no overflow, with 32.95% of the resources used (30.53%
in cts-2 with the stock adjustment). Hold repair at global route found
1,746 endpoints and added 2,839 buffers (1,189 in cts-2), and the
legalization after it moved cells 28,319 um in total (1,728 um in cts-2).

3 Cause
=======

The worst path after repair runs from a state bank's read register into
check_state. Its clock and data nets had become long routes inside the
macro channel of banks 0 and 1::

     3   85.5   60.0  246.3  564.7 ^ clkbuf_leaf_9_core_clk/Y (BUFx8_ASAP7_75t_L)
     1    2.7   47.0  477.4 1042.1 ^ u_state_bank_1.u_capture_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
     2   80.0 1045.3  219.8 1348.6 ^ u_state_bank_1.rdata[69]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.7  256.3  771.5 2120.1 v _078884_/Y (INVx1_ASAP7_75t_R)
    -1107.8   slack (VIOLATED)

The leaf buffer and the two capture gates it drives are 45 um apart and
did not move, yet the net carries 85.5 fF, about ten times its length in
wire. The first diagnosis blamed the M2 setting, since the detours showed
before repair (hold -160 ps against -38 ps in cts-2). Run grt-4 repeated the
stage with the stock setting and failed the same way after repair
(``grt-4.rst``), so the M2 setting is not the cause; the incremental reroute
after hold repair is.

4 Fix
=====

M2 keeps the stock adjustment of 0.25 (``M2_ROUTING_ADJUSTMENT`` stays
settable), since half capacity gave no gain at global route. The fix of the
reroute is described in ``grt-4.rst``.
