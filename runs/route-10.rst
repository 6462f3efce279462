.. ===========================================================================
.. route-10.rst
.. Tenth pass: a second repair round on the routed database, Vt swaps, and
.. Vt swaps in the clock tree
.. ===========================================================================

===========================================================================================================
gldpc_decoder Run Record cvt-t1, eco-fix-4, eco-vt-7, clock-vt-1 and 2, final-vt-1 and 2, signoff-14 to 18
===========================================================================================================

1 Runs
======

signoff-13 left three sign-off checks open on eco-vt-6's layout: slack
(-16.0 ps at SS), clocks (port registers 71.0 ps from the mean at SS) and
electrical (slew over 0.32 ns on 43 pins). This pass reads the cause of
each, repairs the routed layout once more (``make eco-fix-2``, eco_fix.tcl
with ``ECO_FIX_ROUND = 2``, run eco-fix-4), swaps Vt again (``make
eco-fix-2-vt``, run eco-vt-7), and adds a stage that swaps Vt in the clock
tree (``flow/clock_vt.tcl``, ``make clock-vt``, run clock-vt-2), which the
final stage now takes. The eco-fix chain is one Makefile macro, instantiated
for round 1 (the commands, logs and stamps' extra fields of eco-fix-3 and
eco-vt-6) and round 2.

eco-fix-4 to clock-vt-2 ran in eco-vt-6's build folder: the repair and
detailed route at 12 threads, the Vt stages at 6, ``make handoff`` at 8,
each with ``-o`` for the databases from the routed one to round 1's
(``5_route.odb``, ``5_2_eco.odb``, ``5_4_eco_vt.odb``,
``5_6_eco_fix_placed.odb``, ``5_6_eco_fix.odb``), whose stamps changed with
this pass's edits of ``flow/eco_fix.tcl``, ``flow/eco_fix_route.tcl`` and
``flow/port_clocks.tcl``; round 1's Vt database keeps its stamp. The repair
step of eco-fix-4's third try ran by hand with the make rule's command and
environment, on the SPEF that the rule's extraction step had written from
the same database in the first try (``ecofix2-repair.sh`` in the build
folder); make then took the route and later stages.

``make final-vt`` (run final-vt-1) followed in the same folder at 4
threads, with ``-o`` for the databases up to the clock-tree swaps' too.
``flow/eco_vt.tcl`` gained a setup margin (``ECO_VT_SETUP_MARGIN``, set by
``FINAL_VT_MARGIN``) after final-vt-1; with a margin of 0 its commands are
those that ran there. A comment of its three-corner branch was corrected
after final-vt-2 (the reference register can differ from sign-off's); its
commands are those that ran.

cvt-t1 (one round of the clock-tree swaps) and clock-vt-1 (the first
version of the stage, with SS and FF only) ran on eco-vt-6's database at 3
threads beside the route, clock-vt-1 in a build folder of its own
(``make clock-vt BUILD=build/r1 CLOCK_VT_INPUT=build/passh/5_8_eco_fix_vt.odb``),
whose final stage, hand-off views and sign-off run (signoff-14, 3 threads)
followed.

2 Causes read on eco-vt-6's layout
==================================

Slew (43 pins over 0.32 ns). 22 of them are SE pins of clock gates on one
net, ``net9968``: a BUFx16f (``wire9973``) drives 43 SE pins over 146 by
81 um, 0.458 ns at the far end. The net carries ``test_mode``, which
``func.sdc`` holds at 0. A repair_design session on that layout with the
routed parasitics found 21 violations, buffered 15 nets and left
``net9968`` with its 43 loads; with ``test_mode`` free and a margin of 20%
it found 99 and buffered 95 nets, ``net9968`` among them (7 loads left).
The worst pin (``_090450_/A``, 0.600 ns) is at the far end of ``net9861``,
a BUFx2 input buffer driving a 63 by 43 um net that also feeds the hold
cell ``hold10561``.

Setup (-16.0 ps). Post bank 0's read-capture registers take their clock at
0.660 ns at SS, the router registers that their data feeds at 0.389 ns. The
paths from the SRAM outputs into those registers had 430 ps or more of
setup slack at SS in every post bank, and post bank 0's hold into them was
+1.5 ps, so an earlier capture clock costs nothing that binds and gains
hold. The same registers are among the port registers farthest from the
mean (``rdata[27]``, +71.0 ps).

Hold margin. On the flow's extraction, 178 endpoints at FF had less than
10 ps and 1,715 less than 15 ps (560 of them scan inputs); at SS 25 and 33.

3 Second repair round (eco-fix-4)
=================================

Round 2 of eco_fix.tcl differs from round 1 in four points, each from
section 2: slew repair with ``test_mode`` free, a slew margin of 20% (10%
before), slew repaired again after hold repair, and a hold margin of 12 ps
(10 ps before; 15 ps would have taken the 1,715 endpoints above).

Two tries stopped before the route:

- The port-register pull named its new cells after the stage
  (``eco_fix_port_pull_buffer_0_``), a name that round 1 had taken:
  ``dbInst_create`` returned NULL and the session stopped on ``invalid
  command name "NULL"``. The pull now takes the round's tag (``eco_fix2``)
  and stops with a message where a name is in use.
- Legalization stopped on one new repeater::

      [INFO DPL-0035]  wire16766
      [ERROR DPL-0036] Detailed placement failed.

  A failed call keeps the cells it could not place where they were, so a
  second call within 150 um (60 um before) now follows a failure. It moved
  ``wire16766`` 86.5 um.

The third try::

    eco_fix2: 143 port registers of core_clk, 54 more than 15.0 ps after the mean of 438.2 ps at ss
    eco_fix2: 7 buffers added, 7 clock buffers left without loads removed
    eco_fix: port clocks pulled: core_clk port registers at ss: worst 71.1 ps from the mean of 438.1 ps (u_post_bank_0.rdata[27]$_DFF_P_/CLK), 24 of 143 over 41.65 ps
    [INFO RSZ-0034] Found 102 slew violations.
    [INFO RSZ-0039] Resized 21 instances.
    [INFO RSZ-0038] Inserted 98 buffers in 83 nets.
    [INFO RSZ-0046] Found 668 endpoints with hold violations.
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 8 nets.
    eco_fix: repaired: ss setup core_clk WNS    -21.9 ps  TNS     -117.1 ps  15 failing
    eco_fix: repaired: ss hold core_clk WNS     20.5 ps  TNS        0.0 ps  0 failing
    eco_fix: repaired: ff hold core_clk WNS     12.0 ps  TNS        0.0 ps  0 failing
    eco_fix: legalization within 60 um failed (DPL-0036), again within 150 um
    eco_fix: 3248 nets to route again
    eco_fix: 6439 nets of the cells beside them to route again

The pull moved seven groups of registers that round 1 had pulled (456.9 to
473.0 ps) to other nets and left the worst ones, which have no earlier net
of their domain within 90 um, where they were; the worst port register was
71.1 ps from the mean after it. The whole detailed route from the guides
(``flow/eco_fix_route.tcl``) then took 1 h 36 min at 12 threads (38.6 GB
peak) and ended with no violation: 937,126 um of wire, 1,220,983 vias,
23,804 um2 (60%). On the flow's extraction setup at SS was -116.8 ps on 78
endpoints (TNS -2.38 ns), almost all from post bank 3's ``rdata[81]`` to
the router's cut FIFO; hold +19.5 ps at SS and +4.9 ps at FF.

eco-vt-7 (``make eco-fix-2-vt``) took setup to -6.5 ps on 5 endpoints
with 34 swaps; hold stayed at +19.5 and +4.9 ps.

4 Vt swaps in the clock tree (cvt-t1, clock-vt-1, clock-vt-2)
=============================================================

``flow/clock_vt.tcl`` swaps clock buffers and clock gates between RVT, LVT
and SLVT, which keeps every pin and wire: the launching branch of a
failing setup path faster, the capturing branch slower, a late port
register's branch faster and an early one's slower. A swap stays where it
lowers a cost (setup WNS and TNS at SS and each corner's excess of the
worst port register over 38 ps) and keeps hold at SS and FF no worse than
the lower of its start and 3 ps, and the slew at the pins it drives within
60 ps. ``eco_vt.tcl``'s apply step makes the swaps.

cvt-t1, one round on eco-vt-6's database, kept 16 swaps in 468 s (63
tries): setup on the flow's extraction from -16.0 ps on 16 endpoints to
-2.5 ps on 1, hold at SS from +1.5 to +6.9 ps, the worst port register from
71.0 to 53.9 ps at SS and from 54.6 to 48.3 ps at FF. The first swaps were
post bank 0's capture tree (``clkbuf_4_11__f``, ``clkbuf_2_2_0`` and
``clkbuf_0_u_post_bank_0.capture_clk`` to SLVT, its clock gate to LVT).

clock-vt-1 (4 rounds) stopped at the start of its second round on a failing
set_max_delay path that ends at a buffer (``wire272 has no CLK pin``);
candidates now come from register-to-register paths only. Its rerun kept
17 swaps in 965 s. signoff-14 judged its layout (section 5) and found the
``corr_ready`` input paths at -16.8 ps, where the session had met them: the
SDC times the input ports from the register nearest the mean arrival over
the session's corners (``at_mean_arrival``), chosen when the SDC is read,
and sign-off chose ``u_router.g_stage[5].g_half[0].word[68]`` over SS, TT
and FF. The session had SS and FF only and read the SDC before the
parasitics. The stage now has a TT corner, reads the SPEF first, and leaves
the reference register's own branch alone.

clock-vt-2, the stage as committed, on eco-vt-7's database::

    clock_vt: before: setup at ss WNS -15.9 ps TNS -56.9 ps 12 failing; hold 4.91 ps; port registers 69.9 ps at ss, 59.2 ps at tt, 53.3 ps at ff from the mean; cost 394.2
    clock_vt: input delays of core_clk from u_router.g_stage[6].g_half[0].word[79]$_DFF_P_/CLK
    clock_vt: round 1, 9 of 43 swaps kept: setup at ss WNS -15.9 ps TNS -39.2 ps 8 failing; hold 4.60 ps; port registers 62.9 ps at ss, 55.3 ps at tt, 51.1 ps at ff from the mean; cost 323.9
    clock_vt: round 2, 3 of 25 swaps kept: setup at ss WNS -15.9 ps TNS -47.1 ps 7 failing; hold 4.60 ps; port registers 55.6 ps at ss, 50.9 ps at tt, 48.4 ps at ff from the mean; cost 274.4
    clock_vt: round 3, 0 of 22 swaps kept: setup at ss WNS -15.9 ps TNS -47.1 ps 7 failing; hold 4.60 ps; port registers 55.6 ps at ss, 50.9 ps at tt, 48.4 ps at ff from the mean; cost 274.4
    clock_vt: 12 swaps kept in 640 s

With the TT corner and the SDC read after the parasitics the same database
read -15.9 ps on 12 endpoints, against eco-vt-7's -6.5 ps on 5 (its session
has SS and FF only and reads the SDC first). The worst port registers left
are the ``corr_data`` registers (+55.6 ps at SS), whose branch is already
SLVT from the output clock gate down; a faster branch would cost the
``corr_ready`` input paths setup.

5 Sign-off
==========

signoff-14 judged clock-vt-1's layout (eco-vt-6 with 17 clock-tree swaps)
at 3 threads beside the route (``runs/excerpts/signoff-14_verdict.txt``),
and signoff-15 clock-vt-2's (``runs/excerpts/signoff-15_verdict.txt``), each
after ``make handoff`` in its build folder::

    SIGNOFF OPEN gldpc_decoder (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-15's setup miss lay on input paths: ``soft_data[25]`` to
``u_soft_input.beat_data[25]`` runs through 13 hold buffers (BUFx2), and
the register's clock comes from a port-register pull buffer. The other Vt
stages' sessions had met such paths (section 4). A last Vt stage therefore
follows the clock-tree swaps: ``flow/eco_vt.tcl`` with
``ECO_VT_THREE_CORNERS = 1`` (SS, TT and FF from
``flow/three_corners.tcl``, the SDC read after the SPEF), ``make final-vt``,
run final-vt-1::

    eco_vt: routed: ss setup core_clk WNS    -14.2 ps  TNS      -38.1 ps  5 failing
    eco_vt: setup swapped: ss setup core_clk WNS      1.2 ps  TNS        0.0 ps  0 failing
    eco_vt: hold swapped: ff hold core_clk WNS      4.6 ps  TNS        0.0 ps  0 failing
    eco_vt: 5 Vt swaps written to build/passh/final_vt_swaps.txt

(``_089150_`` and ``_090420_`` to SLVT, and three of the hold buffers on
``soft_data`` paths, ``hold12158``, ``hold12677`` and ``hold12684``, to
SLVT). ``make handoff`` and signoff-16 followed
(``runs/excerpts/signoff-16_verdict.txt``)::

    SIGNOFF OPEN gldpc_decoder (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.000761 ns (at least 0), corr_ready to u_corr_output.skid_q[15]$_DFFE_PP_/D; 3 of 32973 endpoints miss, by 0.001612 ns in all

==========================================  ==================  ==================  ==================  ==================  ==================
Sign-off                                    signoff-13          signoff-14          signoff-15          signoff-16          signoff-17
                                            (eco-vt-6)          (clock-vt-1)        (clock-vt-2)        (final-vt-1)        (final-vt-2)
==========================================  ==================  ==================  ==================  ==================  ==================
Setup at SS, func                           -16.0 ps, 21        -16.8 ps, 28        -16.2 ps, 8         -0.76 ps, 3         +1.6 ps, met
Hold at SS / TT / FF                        +1.5 / +12.6 /      +6.9 / +4.6 /       +19.5 / +16.5 /     +19.5 / +16.5 /     +19.5 / +16.5 /
                                            +0.087 ps           +0.1 ps             +4.6 ps             +4.6 ps             +4.6 ps
Port registers from the mean, SS / FF       71.0 / 54.6 ps      53.9 / 47.5 ps      55.6 / 48.5 ps      55.6 / 48.5 ps      55.6 / 48.5 ps
Slew over 0.32 ns at SS (worst)             43 pins (0.600 ns)  43 pins (0.600 ns)  64 pins (0.418 ns)  64 pins (0.418 ns)  64 pins (0.418 ns)
==========================================  ==================  ==================  ==================  ==================  ==================

Setup at SS on the last three endpoints, all ``corr_ready`` input paths,
missed by 0.76 ps in sign-off where the session of the last Vt stage read
+1.2 ps. The port-register figures are those of the clock-tree swaps
(55.6 ps at SS, 50.9 ps at TT and 48.5 ps at FF, the ``corr_data``
registers). 64 pins are over the slew limit at SS, the worst 0.418 ns at
``_103275_/B2``; 34 of them are SE pins of router flops at 0.321 to
0.336 ns, and some nets that signoff-13 listed are there again with their
old figures (``_085421_/A`` 0.367 ns against 0.372 ns), although the
repair session of eco-fix-4 left no slew violation on its parasitics.
Every other check passes as in signoff-13: DRC (258 rules, 0 markers),
LVS, routing rules, equivalence, ``rtl``, gate simulation, mutants 28 of 30
and 18 of 20, coverage, power 74.151 mW, IR drop 1.20% and 1.25%; 90,756
logic cells, 23,804 um2.

The last stage's session had met setup by 1.2 ps, and sign-off read
2 ps less on these paths. ``flow/eco_vt.tcl`` therefore takes a setup
margin (``ECO_VT_SETUP_MARGIN``), which ``make final-vt`` sets from
``FINAL_VT_MARGIN``, now 3 ps. Run final-vt-2 made the stage with that
margin on clock-vt-2's database, in a build folder of its own
(``make final-vt BUILD=build/r3 CLOCK_VT_ODB=build/passh/5_14_clock_vt.odb
FINAL_VT_MARGIN=3``, 4 threads; then ``make handoff`` there)::

    eco_vt: routed: ss setup core_clk WNS    -14.2 ps  TNS      -38.1 ps  5 failing
    eco_vt: setup swapped: ss setup core_clk WNS      3.2 ps  TNS        0.0 ps  0 failing
    eco_vt: hold swapped: ff hold core_clk WNS      4.6 ps  TNS        0.0 ps  0 failing
    eco_vt: 22 Vt swaps written to build/r3/final_vt_swaps.txt

signoff-17, the whole sign-off run on it (``runs/excerpts/signoff-17_verdict.txt``),
met every setup item: +1.6 ps at SS in ``func``, the worst a ``corr_ready``
path, +105.5 ps at TT, +154.0 ps at FF; hold +19.5, +16.5 and +4.6 ps. Its
slack check failed on the pending row alone::

    FAIL  slack        36 of 37 items passed, 1031 s
            fail pending/*: nothing fails under the pending row gldpc_decoder:slack: remove the row

The verdict::

    SIGNOFF FAIL gldpc_decoder (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other figure is that of signoff-16: port registers 55.6 ps (SS), 50.9
ps (TT) and 48.5 ps (FF) from the mean, slew over 0.32 ns on 64 pins at SS,
power 74.151 mW, IR drop 1.20% and 1.25%, DRC, LVS, routing rules,
equivalence, ``rtl``, gate simulation and mutants passing.

With the row removed, signoff-18 (``signoff run --only slack``, 4 threads,
beside signoff-17) judged slack on the same layout
(``runs/excerpts/signoff-18_verdict.txt``)::

    PASS  slack        36 of 36 items passed, 488 s
    SIGNOFF PARTIAL gldpc_decoder (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

final-vt-2 is the layout of the README and ``signoff/pending``; the
committed flow makes it with its defaults (``FINAL_VT_MARGIN = 3``).

The project's own checks on final-vt-1's layout (the commands of ``make
own-checks``): the SLVT share is 8.7% of the logic cells, idle
standard-cell power 5.2% of full load (2.643 against 50.806 mW), the
four-state reset simulation passes on both netlists, the scan shift through
all 9 chains and the fixed-latency simulation pass; core_clk skew is
485.7 ps at SS and 329.8 ps at FF over every sink (fail; flops alone 430.7
to 647.3 ps at SS).

On final-vt-2's layout the same commands gave the same figures (idle
power 2.644 against 50.807 mW). The scan shift simulation first failed
there on its input (``FAIL chain file .../r3/scan_chains.txt not found``:
the chain file lies in the folder of the scan stage), and passed on all 9
chains with that file linked into the folder.

6 Weaknesses seen
=================

- The flow's other sessions on the routed layout (eco_fix.tcl,
  eco_vt.tcl, the route's own report) read the SDC before the parasitics
  and have SS and FF only, so their input delays refer to another register
  than sign-off's: on eco-vt-7's database -6.5 ps against -15.9 ps with a
  TT corner. Their input paths are therefore repaired against other
  figures than sign-off's.
- The port-register pull of round 2 moved registers that round 1 had
  pulled and were within 41.65 ps already (the pull's tolerance is 15 ps),
  and changed nothing at the worst.
- A second whole detailed route took setup at SS from -21.9 ps on the
  repair's parasitics to -116.8 ps; the Vt swaps won it back with 34 swaps.
- The session's reference register for the input delays is not always
  sign-off's: clock-vt-2's session took
  ``u_router.g_stage[6].g_half[0].word[79]``, sign-off on that layout and on
  final-vt-2 ``u_router.g_stage[5].g_half[0].word[81]``.
- The last Vt stage's session still reads about 2 ps more setup on the
  ``corr_ready`` paths than sign-off; its 3 ps margin covers that, and
  setup meets by 1.6 ps.
- clock_vt.tcl measures the mean over all registers after each try (about
  10 s a try with three corners).
- ``duplicates`` reports clock_vt.tcl's writing of the swaps as the same
  lines as eco_vt.tcl's, and its reading of three corners' views as the
  same shape as corners.tcl's ``read_corner_views``.
