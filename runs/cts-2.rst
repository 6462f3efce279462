.. ===========================================================================
.. cts-2.rst
.. Scan, clock tree and global route on the netlist of place-3
.. ===========================================================================

==================================
gldpc_decoder Run cts-2
==================================

1 Run
=====

``flow/scan.tcl``, ``flow/cts.tcl`` and ``flow/global_route.tcl`` as they
stood at 03:45 (the versions of runs scan-1 and cts-1) were run by hand at
6 threads on the placed database of run place-3, whose netlist carries the
last RTL changes. The global-route stage stopped at its last line with a Tcl
error (the script was being edited while it ran), so its repaired database
was not written. Its figures below are taken from the log.

2 Figures
=========

Scan stitching gave eight core_clk chains of 1,947 or 1,948 flops and one
cfg_clk chain of 170. The slack after each step is given in the next table
(func, propagated clocks, placement parasitics up to the tree and global-route
parasitics after it).

===========================  ==========  ==========  ==========  ==========
Step                         SS setup    SS hold     FF setup    FF hold
===========================  ==========  ==========  ==========  ==========
Tree built                   -215.5 ps   -131.4 ps   +105.9 ps   -101.5 ps
Tree, after repair           -108.0 ps   +2.4 ps     +112.9 ps   -7.6 ps
Global route                 -160.0 ps   -38.4 ps    +172.3 ps   -47.5 ps
Global route, after repair   -26.4 ps    +5.0 ps     +163.5 ps   +1.8 ps
===========================  ==========  ==========  ==========  ==========

After repair at global route 27 core_clk endpoints failed setup (TNS
-0.23 ns); cfg_clk was met at both corners. Hold repair added 8,502 buffers
after the tree and 1,189 more at global route. Global routing had no
overflow (30.5% of the M2 to M7 resources used, 1,060,758 um of wire), and
the design area grew from 22,424 um2 (57%) placed to 23,744 um2 (60%).

3 Cause of the misses
=====================

Two kinds of path lead after the tree. The worst, in lane 0's output stage
(``u_lane_0.u_output.excess_7``, -108 ps), loses 72 ps to skew between two
leaves of the lane's own gated tree, on a path of 860 ps of logic. The root
clock gates sit at the start of the tree (135 ps) while their enable
registers are clocked at the leaves (529 ps), so the enables lose about
400 ps, and the ICG's setup at SS is 101 ps::

    525.4 ^ u_clock_reset.u_core_reset.stage[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    867.4 ^ u_clock_reset.u_state_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
    965.3 ^ u_clock_reset.u_state_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
    -101.4   library setup time
    -28.6    slack (VIOLATED)

Repair closed most of both, but neither is fixed at its cause: the enable
registers of the root gates belong on an early branch of the tree, and the
lane trees need their leaves balanced.

4 Not run
=========

Detailed routing, fill and GDS were not run on this netlist.
