.. ===========================================================================
.. route-9.rst
.. Ninth pass: the repair on the routed database, routed in detail from the
.. global router's guides, Vt swaps again (twice), and a tree-stage trial
.. ===========================================================================

======================================================================================
gldpc_decoder Run Record eco-fix-3, eco-vt-5, signoff-12, eco-vt-6, signoff-13, next-1
======================================================================================

1 Runs
======

eco-fix-2's detailed routing, which kept every untouched wire, stopped on
DRT-1231 in each try (``runs/route-8.rst``). This pass reads what raises
that error (section 2), and routes the repaired database in detail from
the global router's guides with every signal wire removed
(``flow/eco_fix_route.tcl``, run eco-fix-3). The new routing cost setup,
so Vt swaps follow once more (``make eco-fix-vt``, the same
``flow/eco_vt.tcl``, run eco-vt-5), and the final stage, GDS, hand-off
views and a whole sign-off run (signoff-12) take that database. Three of
those swaps crossed cell families and were taken back at a cost of setup;
the Vt stage after eco-fix now gives such a cell its own family's master at
the new Vt (``ECO_VT_SAME_FAMILY``), and run eco-vt-6 with a whole sign-off
run on it (signoff-13) followed (section 5).

All of these ran in eco-vt-4's build folder at 12 threads:
``make build/passh/5_6_eco_fix.odb``, then ``make eco-fix-vt`` and ``make
handoff``, each with ``-o`` for the routed, ECO and first Vt databases
(``5_route.odb``, ``5_2_eco.odb``, ``5_4_eco_vt.odb``), whose stamps changed
with later edits of ``flow/eco_common.tcl``. eco_fix.tcl's repair ran again
in full, since its file changed (the route step moved to its own file), and
printed the figures of eco-fix-2 line for line. The comments of
``flow/eco_fix_route.tcl`` were completed with this record's figures after
the run; its commands are those that ran.

next-1 is a trial of the tree stage and global route for the next pass
(section 5), in a scratch folder at 3 threads beside the others.

2 What stops the router (DRT-1231)
==================================

The router's source raises DRT-1231 in ``initNet_term_helper``
(``FlexDR_init.cpp``): for each pin of a net in a routing box it keeps
only the access points that lie inside that box, and stops when none is
left. In the incremental mode (the first iteration, with other wires in
place) a net that already has wires is not set up from its guides but
from its old wires, and its pins are those that its wire ends in the box
touch.

Three probes on eco-fix-2's repaired database (``5_6_eco_fix_placed.odb``)
were run:

- After ``pin_access`` for every instance, every pin of a signal net had a
  preferred access point (266,338 pins of nets with wires), and 1 pin's
  preferred access point differed from the stored one
  (``_080184_/B``). The four pins that the router named each have one
  access point.
- None of the four instances shares an abutting row group (the unit in
  which the pin-access step picks access patterns) with a new, moved or
  resized cell: the four groups hold 1 or 2 cells, none changed.
- Geometry: the global router's cells are 570 dbu square, so with the
  router's first-iteration box of 7 cells the box edges fall on multiples
  of 3,990 dbu. ``u_cdc.cfg_response[16]/SE`` spans x = 71,815 to 72,854
  across the edge at 71,820, with its one access point at x = 71,829,
  inside the box to the right; a wire end on the part left of the edge
  would leave the left box's pin with no access point. The other three
  pins lie wholly inside one box each, so the geometry explains one stop
  of four; the rest is not known.

The net of ``u_check_state.g_current[1].value[93]/SE``, the first try's
first stop, had no wire in the second try (its cell stood beside a changed
one), and the second try did not stop there.

With every signal wire removed, no net has old wires, so no pin is found
from a wire end and the incremental mode has nothing to set up. The guides
stay in the database for every net (91,125 signal nets of two or more
pins, none without guides: the repaired nets' from the incremental global
route, the others' from eco-7's global route).

3 Detailed route (eco-fix-3)
============================

eco_fix.tcl's repair was that of eco-fix-2 (``runs/route-8.rst``, section
3): 783 hold cells, 56 wire and 3 load buffers, 12 pull buffers, 19 cells
of another size, 9,894 nets without wires. ``flow/eco_fix_route.tcl`` then
removed the wires of 81,231 more nets and routed::

    eco_fix_route: 9894 nets without wires
    eco_fix_route: wires of 81231 more nets destroyed
    [INFO DRT-0267] cpu time = 19:19:23, elapsed time = 01:49:56, memory = 33095.64 (MB), peak = 38972.50 (MB)
    eco_fix_route: detailed route in 6829 s
    [INFO ANT-0002] Found 0 net violations.
    Design area 23726 um^2 60% utilization.

The markers went from 50,174 after the first iteration to 11,790, 10,214,
665, 91, 26, 20, 13, 13 and 0; 936,286 um of wire (eco-7: 50,015 to 0,
931,535 um, 1 h 27 min). With next-1 on three more cores the first two
iterations took 25.7 and 30.8 minutes, against 19.1 and 25.4 in eco-7.

On the flow's extraction, against the repair's parasitics (routed for the
unchanged nets, estimates for the changed ones):

===============================  ==========  ==========  ==========
core_clk, func                   SS setup    SS hold     FF hold
===============================  ==========  ==========  ==========
eco-vt-4, extracted              -26.5 ps    -34.8 ps    -28.6 ps
(failing)                        35          36          25
Repaired, on those parasitics    -21.5 ps    +10.2 ps    +10.0 ps
Routed in detail (eco-fix-3)     -86.6 ps    +1.5 ps     -3.7 ps
(failing)                        199         0           2
Vt swaps (eco-vt-5)              -32.8 ps    +1.5 ps     +0.1 ps
(failing)                        18          0           0
===============================  ==========  ==========  ==========

The whole detailed route took 8.7 ps of the repair's 10 ps hold margin at
SS and 13.7 ps at FF; setup lost 65 ps, since the Vt swaps of eco-vt-4 had
been made for the old wires.

eco-vt-5 swapped setup from -86.6 ps to -16.0 ps, and two hold endpoints
at FF (2 swaps to RVT). Three of its setup swaps turned eco-fix's hold
cells (``HB4xp67_ASAP7_75t_R``) into ``BUFx4_ASAP7_75t_SL``, a cell of
another footprint; taken back (``hold15310``, ``hold15355``,
``hold15929``), they left setup at -32.8 ps on 18 endpoints. 170 swaps
in all.

4 Sign-off (signoff-12)
=======================

The final stage, GDS and hand-off views took eco-vt-5's database (``make
handoff``, about 10 minutes), and ``signoff run`` judged it whole at 12
threads in 46 minutes (``runs/excerpts/signoff-12_verdict.txt``)::

    SIGNOFF OPEN gldpc_decoder (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ======================  ======================
Sign-off                               signoff-11 (eco-vt-4)   signoff-12 (eco-vt-5)
=====================================  ======================  ======================
Setup at SS, func                      -26.5 ps, 39 endpoints  -32.8 ps, 22 endpoints
corr_valid output at SS                -0.7 ps                 -2.6 ps
Hold at SS / TT / FF                   -34.8 / -7.9 / -28.6    +1.5 / +12.6 / +0.1 ps
Port registers from the mean, SS       67.4 ps, 30 over        71.0 ps, 24 over
Clock-pin slew at TT                   91.4 ps on 2 pins       50.2 ps, met
Slew over 0.32 ns at SS                107 pins, 0.532 ns      43 pins, 0.600 ns
Logic cells placed                     89,259                  90,098
Wire                                   931,536 um              936,287 um
Power (TT, workload)                   73.867 mW               74.029 mW
IR drop, VDD / VSS                     1.20 / 1.24%            1.20 / 1.24%
=====================================  ======================  ======================

Hold is met in both modes at every corner, with little to spare: the worst
at FF is a scan link (``u_router.line[6][21]`` to
``u_llr_table.pipe_snap[0]/SI``, +0.087 ps), at SS post bank 0's macro
output ``rd_out[30]`` into its read-capture register (+1.5 ps). The worst
setup path is now the core reset synchronizer's last stage into the state
clock gate's enable (``u_clock_reset.u_core_reset.stage[1]`` to
``u_clock_reset.u_state_gate.u_icg/ENA``), and the same register drives the
``corr_valid`` miss. The worst slew pins are ``_090450_/A`` (0.600 ns) and
``hold10561/A`` (0.586 ns), on nets that the whole detailed route changed
after eco_fix.tcl's slew repair. The other checks pass as in signoff-11
(DRC on 85 of 425 windows, LVS, routing rules, equivalence, rtl, gate
simulation, mutants 28 of 30 and 18 of 20, coverage, power, IR).

The project's own checks on eco-vt-5's layout (the commands of ``make
own-checks``): the SLVT share is 8.7% of the logic cells, idle
standard-cell power 5.2% of full load (2.647 against 50.695 mW), the
four-state reset simulation passes on both netlists, the scan shift through
all 9 chains and the fixed-latency simulation pass; core_clk skew is
522.4 ps at SS and 344.5 ps at FF over every sink (fail; flops alone 431.7
to 684.5 ps at SS), on a tree that this pass did not change.

5 Vt swaps within the family (eco-vt-6, signoff-13)
===================================================

A trial on eco-fix-3's database in a scratch folder (vt-hb1, 8 threads)
allowed the delay cells' own Vt variants in the Vt stage: nothing changed
(170 swaps, -32.8 ps), since a cell that is taken back is also held
(``set_dont_touch``). A second trial (vt-hb2), with that change kept, gave
a cell whose swap crossed families its own family's master at the new Vt,
and met the figures that the swaps had reached before the take-back
(-16.0 ps, 168 swaps). The committed change is the second alone, set by ``make eco-fix-vt`` only (``ECO_VT_SAME_FAMILY = 1``),
so that the first Vt stage (eco-vt-4) is as before::

    eco_vt: hold15310 went from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, now HB4xp67_ASAP7_75t_SL
    eco_vt: hold15355 went from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, now HB4xp67_ASAP7_75t_SL
    eco_vt: 2 swaps to another cell family taken back
    eco_vt: taken back, round 1: ss setup core_clk WNS    -16.0 ps  TNS     -110.3 ps  16 failing
    eco_vt: 168 Vt swaps written to build/passh/eco_fix_vt_swaps.txt

(the line "taken back" counts these cells too). Hold stayed at +1.5 ps at SS
and +0.1 ps at FF on the flow's extraction. ``hold15310`` is the hold cell
on the worst setup path of signoff-12 (section 4).

``make handoff`` and a whole ``signoff run`` at 10 threads (50 minutes,
beside a CI rehearsal and the project's own checks) followed
(``runs/excerpts/signoff-13_verdict.txt``)::

    SIGNOFF OPEN gldpc_decoder (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS in ``func`` is -16.0 ps on 21 endpoints (0.146 ns in all),
the worst post bank 0's read-capture register ``rdata[113]`` to
``u_router.cut_fifo[161]``; the ``corr_valid`` output now meets (+48.8 ps).
Every other figure is that of signoff-12: hold +1.5 ps at SS, +12.6 ps at
TT and +0.087 ps at FF, port registers 71.0 ps from the mean at SS, slew
over 0.32 ns on 43 pins at SS, power 74.029 mW, IR drop 1.20% and 1.24%.
The project's own checks on eco-vt-6's layout gave the figures of section
4 (core_clk skew 522.4 ps at SS and 344.5 ps at FF, fail; the rest pass).
eco-vt-6 is the layout of the README and ``signoff/pending``.

6 Tree-stage trial (next-1)
===========================

next-1 ran the tree stage and global route on eco-vt-4's scan database
(``3_scan.odb``) with two changes for the next pass, in a scratch copy of
the flow at 3 threads:

- The pull of cts-t4 in place of ``balance_port_clocks`` (``runs/route-7.rst``,
  section 4).
- ``join_channel_fences`` also puts a buffer into its driver's fence when it
  stands inside that fence or over an SRAM. The first version (inside the
  fence only) changed nothing: the read-data repeaters of post bank 2
  (``wire10354`` and three others, driven by ``u_post_bank_2.rdata[2]``,
  ``[24]``, ``[41]`` and ``[33]`` in ``post_channel_23``) stood over the
  SRAMs beside the channel, and legalization still carried them 64.8 to
  73.1 um along the macro row to x = 15.7 to 21.8 um.

With the second version::

    cts: 85 buffers joined the channel fences
    cts: repair legalized: 258 cells moved more than 10 um
    cts: repair legalized: 64.7 um wire10298 (BUFx16f_ASAP7_75t_R)
    cts: repaired: ss setup core_clk WNS    -93.9 ps  TNS    -2613.0 ps  66 failing
    grt: repaired: ss setup core_clk WNS   -105.6 ps  TNS    -5512.2 ps  247 failing
    grt: repaired: ss hold core_clk WNS     13.7 ps  TNS        0.0 ps  0 failing
    grt: repaired: ff hold core_clk WNS      7.7 ps  TNS        0.0 ps  0 failing

=====================================  ==========  ==========  ==========  ==========
core_clk, func, estimates              SS setup    TNS         (failing)   SS / FF hold
=====================================  ==========  ==========  ==========  ==========
cts-6, the committed tree stage        -116.6 ps   -5.79 ns    142         met
cts-t4, the pull                       -93.9 ps    -4.75 ns    147         +8.0 / 0.0 ps
next-1, the pull and the fence rule    -93.9 ps    -2.61 ns    66          +8.0 / +1.5 ps
grt-9, the committed global route      -117.6 ps   -14.87 ns   353         +8.6 / +5.6 ps
next-1, global route                   -105.6 ps   -5.51 ns    247         +13.7 / +7.7 ps
=====================================  ==========  ==========  ==========  ==========

Global routing had no overflow; 23,488 um2 (60%) after its repair, as
grt-9. The farthest moves left are repeaters whose driver is not fenced
(``wire10298``, driven by another repeater, 64.7 um). The committed flow
is unchanged by this trial, so that this pass's layout rebuilds from the
committed files; both changes wait for the next pass from the tree stage.

7 Weaknesses seen
=================

- A whole detailed route after the repair takes up to 13.7 ps of hold
  and 65 ps of setup that the repair did not see; the hold margin of the
  repair (10 ps) is about what it takes.
- The Vt swaps can turn a hold cell into a buffer of another footprint;
  taking those back cost setup (-16.0 ps to -32.8 ps in eco-vt-5), and the
  first Vt stage still takes them back that way.
- The cause of three of the four DRT-1231 stops is not known (section 2).
