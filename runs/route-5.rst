.. ===========================================================================
.. route-5.rst
.. Fifth pass, from synthesis to the hand-off views
.. ===========================================================================

=====================================================================
gldpc_decoder Run Record eco-5, names-4, cts-5, grt-8, route-5, eco-6
=====================================================================

1 Runs
======

eco-5 is a trial of the ECO's new global routing on route-4's database
(``runs/route-4.rst``). names-4 to eco-6 are the committed flow from
synthesis on, in a build folder of its own: ``make grt`` at 8 threads,
``make route`` and the later stages at 12.

2 ECO with a full global route (eco-5)
======================================

The incremental global route after the ECO's repair had not ended in runs
eco-3 and eco-4. ``flow/eco.tcl`` now only destroys the changed nets'
wires, and ``flow/eco_route.tcl`` destroys the rest and routes the whole
design again, globally with the adjustments of ``flow/global_route.tcl``,
then in detail. eco-5 ran the committed ``flow/eco.tcl`` on route-4's
database at 6 threads (with eco-4's extraction as SPEF_SS and SPEF_FF), and
``flow/eco_route.tcl`` with ECO_GLOBAL_ONLY set, which stops after global
routing and times the result on its estimates.

The repair took 11 minutes and gave eco-4's figures (4,023 hold endpoints
in round 1, 11,229 changed nets). The global route then took 1 min 18 s::

    Total          4969486       1511614           30.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1067489 um
    [INFO GRT-0303] Global routing runtime = 00:01:18

=========================  ==========  ==========  ==========  ==========
core_clk, func             SS setup    SS hold     FF setup    FF hold
=========================  ==========  ==========  ==========  ==========
Round 2, legalized         -17.1 ps    +11.6 ps    +136.7 ps   +8.0 ps
Global route, estimated    -76.2 ps    -20.1 ps    +152.9 ps   -14.0 ps
(failing)                  83          16          0           46
=========================  ==========  ==========  ==========  ==========

The hold misses after the new global route are scan links into SI pins
but for 1 at SS and 7 at FF (the worst at FF
``u_post_bank_0.wdata_q[6]`` to ``u_post_bank_0.rdata[93]/SI``). The
margin of 8 ps leaves many links just above it: at FF 7,397 SI pins and
2,269 other endpoints had less than 20 ps of hold slack after the new
global route, 818 SI pins less than 10 ps. Routing every net again moves
them all, so some fall below zero. This run wrote no routed database.

3 Synthesis, tree and global route (names-4, cts-5, grt-8)
==========================================================

The committed synthesis keeps the loader's 24 source-select flops and the
handshake's request flop (``runs/names-1.rst`` section 6). Its netlist has
81,759 cells, with ``u_cdc.request`` and all 24 ``u_loader.source_select``
flops. The floorplan's effective utilization is 53.2%, placement 57%. Scan
stitched nine chains (eight of 1,970 or 1,971 flops on core_clk, one of
168 on cfg_clk).

=======================  ==========  ==========  ==========  ==========
core_clk, func           SS setup    SS hold     FF setup    FF hold
=======================  ==========  ==========  ==========  ==========
Tree, before repair      -216.6 ps   -113.7 ps   +149.9 ps   -89.3 ps
cts-5, repaired          -35.4 ps    +0.9 ps     +150.7 ps   -1.4 ps
grt-8, routed            -105.3 ps   -56.7 ps    +163.0 ps   -41.4 ps
grt-8, repaired          -20.8 ps    -78.8 ps    +166.3 ps   -66.3 ps
(failing)                136         12          0           191
=======================  ==========  ==========  ==========  ==========

The worst endpoint before the tree's repair was the enable of the state
clock gate (``u_clock_reset.u_state_gate.u_icg/ENA``). Global routing had
no overflow (1 min 24 s); hold is left to the ECO. Design area 23,735 um2,
60% utilization.

4 Detailed routing (route-5)
============================

``flow/detail_route.tcl`` routed grt-8's database at 12 threads::

    [INFO DRT-0267] cpu time = 13:58:34, elapsed time = 01:18:51, memory = 30710.56 (MB), peak = 37133.67 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Design area 23735 um^2 60% utilization.

The markers fell from 47,796 after iteration 0 to 10,325, 9,394, 608, 95,
12, 6, 6 and 0. The wires total 895,531 um, none on M8 or M9.

5 ECO (eco-6)
=============

The committed ``flow/eco.tcl`` ran on route-5's database at 12 threads.
The port registers' clocks went from 48.9 ps off their mean at SS to
32.2 ps in three rounds (22 buffers), and 24 clock nets got a buffer for
their far flops::

    eco: port clocks before: 143 port registers, mean 500.1 ps, 451.2 to 545.8 ps, worst 48.9 ps off the mean
    eco: port clocks round 3, 1 nets delayed: 143 port registers, mean 513.6 ps, 500.3 to 545.8 ps, worst 32.2 ps off the mean

=========================  ==========  ==========  ==========  ==========
core_clk, func             SS setup    SS hold     FF setup    FF hold
=========================  ==========  ==========  ==========  ==========
route-5, extracted         -52.8 ps    -38.3 ps    +147.4 ps   -25.8 ps
Round 1, legalized         -205.9 ps   +10.7 ps    +45.2 ps    +8.0 ps
Round 2, legalized         -338.3 ps   +10.7 ps    -82.2 ps    +8.0 ps
Global route, estimated    -196.7 ps   -19.1 ps    +122.9 ps   -17.1 ps
(failing)                  207         4           0           82
=========================  ==========  ==========  ==========  ==========

Unlike eco-4 and eco-5 on route-4, setup fell apart in the repair
session: legalization moved cells up to 83.2 um in round 1 and 79.9 um in
round 2 (``max displacement``), and 10,052 nets lost their wires. The
global route of the whole design (2 min 25 s, no overflow) was then timed
on its own estimates in a session of its own (ECO_GLOBAL_ONLY): -196.7 ps
at SS. The worst path there::

    _082429_/Y (OAI21x1_ASAP7_75t_R)    fanout 1  36.8 fF  601.1 ps slew  214.2 ps
    wire18445/A (BUFx3_ASAP7_75t_R)                                      133.7 ps of wire

``_082429_`` at x = 234.6 um drives ``state_wdata[23]`` to
``u_state_bank_0.wdata_q[23]`` at x = 164.6 um. Repair put three wire
buffers (``wire18443`` to ``wire18445``) on that net, and they stand
within 5 um of the flop, so the OAI21x1 alone drives the 70 um. It is the
same kind of net as eco-fix-1's ``state_wdata[195]``. Whether repair or
legalization left them there was not found in this pass. The detailed
routing of this database ran on; its figures are in section 8.

6 Vt swaps on route-5 (eco-vt-2)
================================

As in eco-vt-1, ``flow/eco_vt.tcl`` ran on route-5's database itself, in a
build folder of its own (``make handoff ... ECO_VT_INPUT=.../5_route.odb``,
3 threads), since the ECO had not given a usable database::

    0*    |  0 |   0 |  0 |  0 |  0 |  +0.0% | -53.489 | -3299.3 | -4018.2 | 308 | u_router.cut_fifo\[190\]$_DFFE_PP_/D
    final |  0 | 167 |  0 |  0 |  0 |  +0.0% |   0.015 | -1933.3 |     0.0 |   0 | u_loader.ld_wdata\[425\]$_DFFE_PP_/D

167 SLVT swaps took SS setup from -53.5 to +0.0 ps. Hold stays at
-109.7 ps (SS, 17 endpoints) and -74.3 ps (FF, 401) on this extraction.
The layout has 92,484 placed cells, 60.0% utilization, 893,483 um of wire.

7 Sign-off (signoff-6)
======================

``signoff run signoff/gldpc_decoder.toml -j 4 --record`` on eco-vt-2's
build folder took 61 minutes beside the ECO's detailed routing. Its last
line, with the check lines in ``runs/excerpts/signoff-6_verdict.txt``::

    SIGNOFF FAIL gldpc_decoder (not signed off): 23 passed; failed: crossings; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``crossings`` failed only on its pending row, which covered nothing: the
request synchronizer now has its own source flop. The open checks:

- slack: setup met at every corner in both modes (SS +0.015 ns); hold
  -98.2 / -82.6 / -73.9 ps (SS / TT / FF) on 13 / 69 / 400 endpoints, the
  worst ``scan_in[5]`` to ``u_state_bank_0.rdata[0]/SI``.
- clocks: port registers 110.0 ps from the mean at SS, 59 of 142 over;
  clock-pin slew 119.2 ps at TT on 3 pins.
- electrical: slew over 0.32 ns on 505 pins at SS (worst ``_133537_/A``,
  0.789 ns), 1 pin at 46.47 fF against 46.08 fF.
- rtl: ``11766 of 16087 registers' next states differ from the RTL``,
  with 154 RTL registers that have no partner (section 9).

Figures: power 73.471 mW, IR drop 9.8 mV (1.41%), 92,484 placed cells,
60.0% utilization, 893,483 um of wire, 0 DRC markers in the windows drawn.
``--record`` rewrote ``runs/signoff.csv``.

With the pending list updated from these figures (the crossings row
removed), signoff-7 repeated the whole run on the same layout at 3
threads, without ``--record``, in 82 minutes::

    SIGNOFF OPEN gldpc_decoder (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its failing items are signoff-6's, and its record check compared 22
figures with those signoff-6 wrote (``runs/excerpts/signoff-7_verdict.txt``).

The project's own scripts on this layout (a copy of ``make own-checks``'
commands for the build folder): SLVT share 6.6% of the logic cells (pass);
core_clk skew 465.8 ps at SS and 292.3 ps at FF (fail; 361.6 and 205.8 ps
on the tree database); idle against full-load standard-cell power 5.4%
(2.701 against 50.193 mW, pass); the four-state reset simulation on both
netlists and the scan shift through all 9 chains pass. The fixed-latency
simulation (``tests/latency/run.sh``) ended in its 900 s time-out, run
twice, with no line of output. eco-vt-1's netlist passed it again in
2 min 57 s beside the same runs, so the load is not the cause. The lane
registers that the simulation probes (``input_slot``, ``u_chase.step``)
are among those that the rtl check could not pair on this netlist
(section 9). The cause is not found.

9 The rtl check on names-4 (rtl-1, rtl-2, rtl-3)
=================================================

signoff-6's ``rtl`` check found::

    fail registers: 11766 of 16087 registers' next states differ from the RTL: u_cdc.cfg_done, u_cdc.cfg_response[0], ...
    note: 154 registers of the RTL have no partner: u_check_state.entry_load[2], u_check_state.entry_load[1], u_check_state.entry_load[0], u_router.line_in[0], u_router.q_group_address[6] and 149 more

``points.txt`` lists 642 registers that differ, 11,124 unmatched and 105
undecided. The registers without a partner stand under the same names in
the netlist (``only in the final netlist: u_check_state.entry_load[0]``).
names-3's trial netlist, which lacked only the keep on ``u_cdc.request``,
had proved 16,212 of 16,218. Each trial below ran ``signoff run --only
rtl`` (rtl-3: ``--only rtl,crossings``) at 2 to 4 threads on a build
folder whose ``6_final.odb`` is the floorplan database, so the synthesized
netlist stands for the final one.

======  ==========================================  =========================================
Run     Synthesis                                   rtl
======  ==========================================  =========================================
rtl-1   committed (names-4): keep on the request    11,764 of 16,085 differ, 157 no partner
rtl-2   without the keep on the request             every item passes
rtl-3   keeps the request and ``cfg_state``         every item passes
======  ==========================================  =========================================

So the back end is not the cause (``equiv`` passes on signoff-6 too), and
the keep on the request alone is. With it, ``u_cdc.cfg_state[0]`` folds into
``u_cdc.request``. Why one folded register breaks the matching of 11,000
others was not found. ``flow/map_arrays.tcl`` now keeps both registers;
rtl-3's netlist has ``u_cdc.cfg_state[0]``, ``u_cdc.cfg_state[1]`` and
``u_cdc.request``. Its ``crossings`` passed 9 of 10 items. The one miss is
``unlisted/shift`` (1,177 crossings), since a netlist before scan
stitching has no chains for the shift mode. rtl-3's synthesis has not been
placed or routed.

8 The ECO's routing (eco-6, continued)
======================================

``flow/eco_route.tcl`` routed eco-6's repaired database again, globally and
then in detail, at 10 threads beside sign-off runs::

    [INFO DRT-0267] cpu time = 14:35:08, elapsed time = 01:39:34, memory = 28067.62 (MB), peak = 35560.91 (MB)
    Design area 24180 um^2 61% utilization.

The markers fell from 47,973 to 10,587, 9,384, 519, 68, 37, 4, 4 and 0. The
wires total 905,301 um. Its own extraction then gave:

=========================  ==========  ==========  ==========  ==========
core_clk, func             SS setup    SS hold     FF setup    FF hold
=========================  ==========  ==========  ==========  ==========
eco-6, routed              -250.3 ps   -35.0 ps    +96.0 ps    -22.3 ps
(failing)                  280         3           0           87
=========================  ==========  ==========  ==========  ==========

Hold is far better than on eco-vt-2 (-109.7 ps and -74.3 ps on the same
extraction), but setup is 250 ps short, too far for Vt swaps, so this
database went no further: no Vt swaps, GDS or sign-off were run on it.
The next ECO has to keep repair cells near the nets they serve (section 5)
before its hold and clock repair can be used.
