.. ===========================================================================
.. place-fences.rst
.. Channel fences, top grid and shift-mode checks of the placement flow
.. ===========================================================================

=======================================
gldpc_decoder Run Record place-fences
=======================================

1 Runs
======

The placement flow was brought up on the full design by ``make place`` and
``make ci-checks`` (8 threads). Three faults decided its present form: the
global placer diverged inside the channel fences, pdngen could not join the
M6 straps to the top mesh, and the shift-mode constraint check found the gated
registers untimed. Each is described below with the tool's lines, the cause
and the fix.

2 Placement with the channel fences
===================================

With the three channels as exclusive regions from the floorplan on, the
global placer converged the channels (12% filled) long before the rest of the
core and then stopped with ``GPL-0323`` at about 0.2 overflow. This was seen
during bring-up on a development netlist with the same floorplan, where the
detailed placer then could not move the cells left inside a fence out within
its default reach of 27 um (``DPL-0036``). On the full design, holding the
channel cells at fixed seed points during global placement (with the
channels blocked) diverged as well, since overlapping fixed cells leave bins
with no free area::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  402 overflow: 0.194 HPWL: 620775313

The stage now works in two steps. ``flow/global_place.tcl`` lifts the fences,
blocks each channel for every cell and runs timing-driven global placement,
which converges, then restores the fences. ``flow/place.tcl`` moves each
fenced cell to the mean of the pins that it connects to outside its channel
(SRAM pins included), clamped into the channel, before legalization. Repair
buffers and scan ties that serve one channel alone join its fence.

The full design's results before and after are given in the next table.

===========================  =====================  =====================
Figure                       Fixed channel seeds    Fences lifted
===========================  =====================  =====================
Final overflow               0.194 (reverted)       0.099 (iteration 429)
Detailed placement           stopped after 20 min   legal, in 2 min
===========================  =====================  =====================

Long-wire buffers from ``repair_design`` also land over the macro row, up to
87 um from a legal row, so both legalizations allow a displacement of 100 um.

3 Top grid
==========

The first grid, tried on the development floorplan, connected the M6 straps
to the M8 mesh. Both layers run east to west, so pdngen found no crossing and
stopped::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (225.5040, 151.2090) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

A connection from M6 straight to M9 and one from M5 to M8 failed alike, or
left the VDD straps without a via. Narrow M7 straps (0.544 um, 21.6 um pitch)
now stand under the M9 pins and carry M6 up through M8 to M9. Both supplies
then pass ``check_power_grid``::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The cut pitches of 0.078 um (V6) and 0.114 um (V8) are set but have not been
checked against the rule deck, since nothing here is routed or streamed yet.

4 Shift-mode constraint check
=============================

``flow/check_sdc.tcl`` failed in ``shift`` on the first placed database::

    Warning: There are 9416 unconstrained endpoints.
    FAIL shift check_setup: 9416 unconstrained endpoints

Most endpoints were registers behind clock gates (4,157 in the router, 1,649 in
the check-state unit). In ``shift`` the test_mode port holds every ICG's SE
pin at 1, and OpenSTA then passes no rising edge through the gate. The flow's
own sessions (``check_sdc.tcl``, ``report.tcl``) now set those SE pins to 0 by
case analysis after reading the SDC, which leaves the clock path intact since
the enable is not constant; the committed constraints are unchanged. The check
then passed with 80 gates released.

The same run showed the test-mode reset bypass failing its bound in ``shift``
(-1,327 ps), because the bound was one ``func`` period. The bound on the resets
and the crossings is now one core_clk period of the mode in use.

5 Not checked
=============

The M7 straps are an addition to the plan's grid and take about 5% of the M7
tracks. The scan_enable net was buffered by ``repair_design`` into a chain up
to 24 buffers deep, which the scan stage should rebuild as a tree.
