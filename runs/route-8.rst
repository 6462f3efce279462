.. ===========================================================================
.. route-8.rst
.. Eighth pass: a small repair on the routed database, routed incrementally
.. ===========================================================================

==========================================================================
gldpc_decoder Run Record fix-t1 to fix-t4, eco-fix-2, pa1
==========================================================================

1 Runs
======

eco-vt-4's layout (``runs/route-7.rst``) missed hold at SS and FF, slew on
107 pins at SS and clock-pin slew on 2 pins at TT (signoff-11). The ECO
had repaired hold and slew on route-6's parasitics and then routed every
net again, so the repair aimed at wires that the new routing did not keep.
This pass adds a stage after the Vt ECO, ``flow/eco_fix.tcl`` (``make
eco-fix``), that repairs on the routed parasitics and routes only the nets
that it changes, with every other wire in place.

fix-t1 to fix-t4 are trials of that stage's scripts on a copy of eco-vt-4's
database, in a scratch folder at 8 threads (6 for fix-t4), read with
sign-off's SPEF of signoff-11 (fix-t1 to fix-t3) or the flow's extraction
(fix-t4). eco-fix-2 is the committed stage in eco-vt-4's build folder
(``make handoff ... -o .../5_route.odb -o .../5_2_eco.odb``, 12 threads),
and pa1 a trial of its routing alone, on eco-fix-2's repaired database
(section 4). No sign-off run was made in this pass.

2 Trials (fix-t1 to fix-t4)
===========================

fix-t1 repaired slew (10% margin), then setup (``repair_timing -setup``,
5 ps margin, sizing and buffers) and hold (10 ps margin). Setup repair went
the wrong way::

    [INFO RSZ-0051] Resized 584 instances: 101 up, 0 up match, 0 down, 483 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    fix: repaired: ss setup core_clk WNS   -223.2 ps  TNS    -7534.7 ps  98 failing

Each net that it touches loses its routed parasitics for a placement
estimate at 1.5 times the platform's wire values, which the ECO uses for
its new nets; on long routed nets that estimate is far from the wire.
Setup is therefore left to the Vt swaps, which keep every wire. The
legalization that followed, with every unchanged cell held (LOCKED), found
no place within 40 um for six of the new cells (``DPL-0036``).

fix-t2 left setup repair out. Slew repair found 61 violations (18 cells
resized, 56 buffers in 59 nets), hold repair 868 endpoints within its
margin, and setup at SS went from -26.5 ps to -21.5 ps on the slew repair
alone. The legalizer still found no place within 60 um for one hold cell
(``hold16050``) with every old cell held.

fix-t3 let old cells within 4 um of a new or resized cell move, unless they
are on a clock net: 24,452 cells were free, 106 moved more than 10 um (hold
cells up to 48.8 um), and 3,615 nets lost their wires. The incremental
global route took 45 s. Detailed routing in a session of its own, with
every other wire in place, ran its first iteration with no violation up to
20% of the die and then stopped::

    [ERROR DRT-1231] Pin u_check_state.g_current\[1\].value\[93\]$_DFF_P_/SE does not have access point

That pin's net had not changed. The route step now catches the error,
removes the wires of that pin's net and calls the router again in the same
session, as ``signoff help closing`` describes for an ECO on a routed
block. The second attempt passed that point (3,899 violations at 50% of
its first iteration, 33 GB) and was stopped to make way for eco-fix-2.

fix-t4 ran the stage as committed at that point, with the port-register
pull and the clock-driver upsizing. ``replace_cell`` after the pull's
database edits stopped with ``[ERROR EST-0104] inconsistent parasitics
state``; the upsizing is now a ``swapMaster`` in the database, made before
the pull and again on the pull's new nets, after which the changed nets
are estimated and the SPEF is read again. fix-t4's repair step is the one
that eco-fix-2 ran.

3 Repair (eco-fix-2)
====================

``make eco-fix`` extracted eco-vt-4's database (the flow's extraction gave
sign-off's slack: -26.5 ps setup and -34.8 ps hold at SS, -28.6 ps hold at
FF) and repaired it in a second session::

    eco_fix: u_corr_output.corr_data[29]$_DFFE_PP_/CLK at 112.723015 ps: eco_port_pull_buffer_1_ from BUFx4f_ASAP7_75t_L to BUFx8_ASAP7_75t_L
    eco_fix: u_router.g_stage[17].g_half[1].u_word_gate.u_icg/CLK at 88.010277 ps: clkbuf_leaf_6_router_clk from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    eco_fix: routed: core_clk port registers at ss: worst 67.8 ps from the mean of 438.3 ps (u_llr_table.u_sram.rdata[32]$_DFF_P_/CLK), 37 of 143 over 41.65 ps
    eco_fix: 12 buffers added, 12 clock buffers left without loads removed
    eco_fix: port clocks pulled: core_clk port registers at ss: worst 68.0 ps from the mean of 438.1 ps (u_llr_table.u_sram.rdata[32]$_DFF_P_/CLK), 24 of 143 over 41.65 ps
    [INFO RSZ-0034] Found 61 slew violations.
    [INFO RSZ-0038] Inserted 56 buffers in 59 nets.
    [INFO RSZ-0046] Found 915 endpoints with hold violations.

The pull moved the two registers behind ``eco_port_pull_buffer_1_`` (the
two clock pins over sign-off's limit at TT) to a leaf of the output clock
gate and removed that buffer. It found no earlier net within 90 um for the
worst of them: the head of chain 0 (``u_llr_table.u_sram.rdata[32]``) and
one other register each hang alone on a pull net of eco-7 at 506 ps, and
two groups of corr_data registers (10 and 12) stay at 497 to 498 ps, so the
port-register skew on the estimates is unchanged at 68.0 ps, with 24
registers over instead of 37. Against the database before it, the repaired
one has 783 new hold cells, 56 wire and 3 load buffers of the slew repair
and 12 pull buffers, and 19 cells of another size. On the session's
parasitics (routed for unchanged nets, estimates for the rest):

===============================  ==========  ==========  ==========
core_clk, func                   SS setup    SS hold     FF hold
===============================  ==========  ==========  ==========
eco-vt-4, extracted              -26.5 ps    -34.8 ps    -28.6 ps
(failing)                        35          36          25
Repaired (slew, hold)            -21.5 ps    +10.2 ps    +10.0 ps
(failing)                        30          0           0
===============================  ==========  ==========  ==========

Legalization held 86,683 unchanged cells; 24,481 cells within 4 um of a
new or resized one were free to move, and 106 cells moved more than 10 um,
the farthest five of them hold cells (39.1 to 48.8 um). 3,682 nets lost
their wires.

The committed repair step then also removes the wires of the signal nets
of every old cell beside a changed one (within 0.3 um on its row, or on the
rows above and below), 6,182 nets more, so that 9,894 nets went to the
router without wires; the incremental global route took 21 s.

4 Routing (eco-fix-2)
=====================

In the route step's first try (before the neighbouring cells' nets were
added), the router stopped three times on pins of untouched nets::

    [ERROR DRT-1231] Pin u_check_state.g_current\[1\].value\[93\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_cdc.cfg_response\[16\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_router.g_stage\[17\].g_half\[0\].word\[23\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_router.g_stage\[17\].g_half\[1\].word\[44\]$_DFF_P_/D does not have access point

the first at 20% of the first iteration, the second at 80%, and the last
two in the third iteration of the third attempt, an hour and a quarter in.
Each call of the router in the same session went on from its own state but
counted its iterations from 0 again, and the first iteration covers the
whole die: 21,438 violations after it in the third attempt. No cell had
changed within 3 um of any of the four pins (a comparison of the two
databases), and each has its preferred access points stored; the cause is
not known. That try was stopped, the loop now takes every pin that a stop
names, and the step was run again with the neighbouring cells' nets added.
The second try stopped on ``u_cdc.cfg_response[16]/SE`` again, at 80% of
its first iteration. Its second attempt had 51,090 violations after its
first iteration (at 33 GB) and 23,743 after its second, and then stopped
in its third on ``u_router.g_stage[17].g_half[1].word[44]/D`` again, an
hour and a half into the step::

    [ERROR DRT-1231] Pin u_router.g_stage\[17\].g_half\[1\].word\[44\]$_DFF_P_/D does not have access point
    eco_fix: attempt 2: u_router.g_stage\[17\].g_half\[1\].word\[44\]$_DFF_P_/D has no access point, the wires of u_router.merged_words\[172\] go

The third attempt would have swept the whole die again from its first
iteration, and the run was stopped there, at 05:05, so that this pass
could land. The second try's two stops fell on two of the first try's four
pins, in the same order, which suggests that the set is fixed for this
database. A trial at the end of the session (pa1, 6 threads, on the same
repaired database) ran ``pin_access`` for every instance (414 s) before
the router, and stopped at the same point on the same pin::

    [ERROR DRT-1231] Pin u_cdc.cfg_response\[16\]$_DFFE_PP_/SE does not have access point

so new access points do not cure it. Removing the nets of all four named
pins before the router starts is the next thing to try.

5 State of this record
======================

eco-fix-2's detailed routing was stopped unfinished (section 4), so it
gives no routed figures, and the final stage still takes the Vt ECO's
database (``FINAL_INPUT``); ``make eco-fix`` and ``make final
FINAL_INPUT=<build>/5_6_eco_fix.odb`` take the new stage's. The sign-off
figures in the README and ``signoff/pending`` remain those of eco-vt-4's
layout (signoff-10 and signoff-11).

6 Weaknesses seen
=================

- The incremental detailed route is not small: each call of the router
  sweeps the whole die in its first iteration, and the violations it
  counts (21,438 and 51,090) are of the order of a whole route's (50,015
  in eco-7). It took longer than an hour in both tries, against 87 minutes
  for eco-7's whole route.
- Legalization with the old cells held still moved hold cells up to
  48.8 um, beyond the reach that the hold repair assumed.
- The port-register pull finds no earlier net for the head of chain 0 and
  two corr_data groups, so port-register skew stays at about 68 ps at SS.
- Setup is not repaired by this stage; a sizing repair on the routed
  parasitics made it worse (fix-t1).
