.. ===========================================================================
.. route-6.rst
.. Sixth pass: scan chains ordered by clock leaf, hold before routing
.. ===========================================================================

==========================================================================
gldpc_decoder Run Record cts-t1 to cts-t3, vt-t1, cts-6, grt-9, route-6
==========================================================================

1 Runs
======

cts-t1 to cts-t3 are trials of the clock-tree stage on route-5's scan
database (``runs/route-5.rst``, build folder of names-4), at 6 threads,
each with a copy of the flow as it then stood. vt-t1 is a trial of the Vt
ECO's new hold step on route-5's routed database. cts-6 to route-6 are the
committed flow on the committed synthesis (names-5) in a build folder of its
own, at 8 threads up to global routing.

2 Scan chains ordered by clock leaf (cts-t1)
============================================

After route-5's tree, 5,638 endpoints missed hold at SS or FF and the
tree stage's hold repair inserted 8,468 buffers (cts-5)::

    cts: tree: ss hold core_clk WNS   -113.7 ps  TNS   -39406.4 ps  1266 failing
    cts: tree: ff hold core_clk WNS    -89.3 ps  TNS   -45445.8 ps  3202 failing
    [INFO RSZ-0032] Inserted 8468 hold buffers.

Most of them were SI pins: ``flow/scan.tcl`` stitches each chain before the
tree exists, in bands of 3 um across its stripe, so most links joined
flops on different leaves of the tree. ``flow/scan_order.tcl`` now orders
each chain again once the tree is built (``flow/cts.tcl``): the flops of
one clock net follow one another, the leaves follow the mean of their
flops' old positions, and each end is the flop within 15 um of the old end
whose clock arrival at SS lies nearest the registers' mean. Links that
cross leaves fell from about 1,500 to about 280 a chain::

    scan_order: chain 0, 1970 flops, 271 leaves, links across leaves 1619 before and 271 after, ...
    scan_order: 25 scan link buffers removed

=========================  ==============  ==============  ==============
Tree, before repair        cts-5           cts-t1          cts-6
=========================  ==============  ==============  ==============
SS hold, failing           1,266           279             305
FF hold, failing           3,202           935             845
FF hold TNS                -45.4 ns        -11.2 ns        -10.8 ns
Hold buffers inserted      8,468           2,947           2,407
=========================  ==============  ==============  ==============

The same stage now also splits far clock loads and balances the port
registers' clocks (``flow/balance.tcl``, the procedures that the ECO used
on the routed database), so that their buffers are placed and routed with
the rest.

3 Setup after the tree's repair (cts-t1 to cts-t3, cts-6)
=========================================================

cts-t1 met hold but ended at -206.5 ps of setup at SS, against -35.4 ps in
cts-5. Its worst path started at post bank 3's read-capture registers,
clocked 90 ps after the mean: the tree's root buffer below
``u_post_bank_3.u_capture_gate`` stood 80 um from the gate, at the far end
of the channel, and the gate's ICGx2 drove that wire with 141 ps of slew.
``flow/cts.tcl`` now gives a clock gate whose output reaches a pin more
than 30 um away a BUFx12f of its own beside it. (cts-t2 measured the
distance to the SRAMs' origins rather than their clock pins and buffered
all eight macro gates; cts-t3 measured to the pins.)

cts-t3 reported setup between the hold repair and its legalization::

    cts: hold repaired, not legalized: ss setup core_clk WNS    -17.3 ps  TNS    -1151.1 ps  158 failing
    cts: repaired: ss setup core_clk WNS   -115.2 ps  TNS   -11115.6 ps  364 failing

That legalization moved cells up to 86.8 um (``max displacement``) in a
channel fence that the hold buffers had filled. Afterwards the root buffer
of post bank 2's read-capture tree stood 77 um from its gate, at the far
end of the channel, and the worst path started below it.
The changes that followed, each tried in an attempt of cts-6 on this
pass's own scan database:

- Attempt 1 ended without a database: the script was edited while it ran
  (OpenROAD reads its top-level script as it goes), and the session stopped
  on ``invalid command name "B)"`` after its last report (setup -155.3 ps).
- Attempt 2 ended at -97.1 ps after repair. Its global route was stopped by
  hand to take up the next change.
- Once the tree is legalized, its buffers and gates are FIRM
  (``fix_clock_cells``), which the legalizer treats as fixed. Attempt 3
  added this and reported what legalization moved: after the tree, 925
  cells moved more than 10 um, the farthest of them buffers that
  ``join_channel_fences`` had carried into their fences (scan_in_5's input
  buffer 148 um, placement repeaters 116 um), and setup TNS at SS went from
  -52.6 ns to -134.3 ns. It was stopped there.
- A buffer other than a clock buffer now joins a channel fence only when it
  stands within 2 um of it (``flow/corners.tcl``). In attempt 4, 421 cells
  moved more than 10 um after the tree, the farthest of them tree buffers
  (83.4 um), and TNS went from -52.6 ns to -92.5 ns. Attempt 4 then stopped
  at ``check_placement`` (DPL-0033) on three port-clock buffers that had
  joined a fence after being fixed outside it.
- A fixed cell joins no fence (attempt 5, cts-6 below).

cts-6, the attempt whose database went on::

    cts: tree: ss setup core_clk WNS   -306.5 ps  TNS   -52617.7 ps  1463 failing
    cts: repaired: ss setup core_clk WNS   -116.6 ps  TNS    -5787.4 ps  142 failing
    cts: repaired: ss hold core_clk WNS      8.0 ps  TNS        0.0 ps  0 failing
    cts: repaired: ff hold core_clk WNS      3.2 ps  TNS        0.0 ps  0 failing

Design area 23,291 um2, 59% utilization. The worst setup path runs from
``u_post_bank_3.rdata[35]`` to ``u_router.cut_fifo[27]``: the register's
read data reaches seven loads across the core through two wire buffers, a
BUFx16f of them driving 39.4 fF in 120.6 ps.

4 Hold by Vt swaps (vt-t1)
==========================

``flow/eco_vt.tcl`` swaps cells on the routed database between LVT, RVT
and SLVT only, which leaves every pin and wire in place. It now also
repairs hold that way: each cell on a path that misses hold, the launching
flop included, goes to RVT where its output keeps at least 20 ps of setup
slack, most slack first, and a swap that leaves under 5 ps or gains no hold
is taken back. Setup is then repaired by swaps once more. On route-5's
layout, with signoff-6's extraction:

=========================  ==========  ==========  ==========  ==========
core_clk, func             SS setup    SS hold     FF hold     FF failing
=========================  ==========  ==========  ==========  ==========
route-5, extracted         -53.5 ps    -109.7 ps   -74.3 ps    401
Setup swaps                0.0 ps      -109.7 ps   -74.3 ps    401
Hold swaps (395)           -5.8 ps     -93.1 ps    -67.1 ps    100
Setup swaps again          0.0 ps      -93.1 ps    -67.1 ps    100
=========================  ==========  ==========  ==========  ==========

562 swaps in all. The first version of the step read its timing paths
after swapping and stopped on an assertion in OpenSTA (signal 6 in
``Properties::getProperty``): paths go stale once a cell changes, so each
round now takes the names first.

5 Global route (grt-9)
======================

``flow/global_route.tcl`` now repairs hold on the global route too, with
the kit's delay cells and a margin of 8 ps, after its slew and setup
repair. Global routing took 3 min 5 s, with no overflow, and 1,091,487 um
of wire (grt-8: 1 min 24 s, 1,035,674 um); the chains' links between
leaves account for part of the difference, which was not measured alone.

=========================  ==========  ==========  ==========  ==========
core_clk, func             SS setup    SS hold     FF setup    FF hold
=========================  ==========  ==========  ==========  ==========
cts-6, repaired            -116.6 ps   +8.0 ps     +166.6 ps   +3.2 ps
grt-9, routed              -332.5 ps   -19.0 ps    +139.7 ps   -52.4 ps
(failing)                  774         9           0           340
Setup repaired, rerouted   -117.6 ps   -39.2 ps    +174.1 ps   -58.1 ps
grt-9, hold repaired       -117.6 ps   +8.6 ps     +129.1 ps   +5.6 ps
(failing)                  353         0           0           0
=========================  ==========  ==========  ==========  ==========

The setup repair reached -11.1 ps on the estimates of the old routes; the
incremental route of the repaired nets gave -117.6 ps. The hold repair
took 16 minutes for 1,782 endpoints within the margin. Its message counts
17 inserted buffers, but the database gained 1,611 of the kit's delay
cells (HB1 to HB4; none in cts-6's database), counted by master. Design
area 23,487 um2, 60% utilization, 93,470 instances.

6 Detailed routing (route-6)
============================

``flow/detail_route.tcl`` routed grt-9's database at 12 threads::

    [INFO DRT-0267] cpu time = 16:44:23, elapsed time = 01:33:01, memory = 31738.35 (MB), peak = 36816.51 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Design area 23487 um^2 60% utilization.

The markers fell from 49,883 after iteration 0 to 11,916, 11,123, 990,
267, 116, 26, 26 and 0. The wires total 928,414 um (route-5: 895,531 um),
none on M8 or M9. Iterations 0 to 2 took 21, 28 and 21 minutes.

7 Vt swaps with hold (eco-vt-3)
===============================

The ECO (``flow/eco.tcl``) did not run on this pass: its detailed route
takes about 1 h 40 min, and hold had been repaired before routing. The Vt
ECO ran on route-6's database itself (``make eco-vt ...
ECO_VT_INPUT=build/.../5_route.odb``) at 14 threads, with its own
extraction:

===============================  ==========  ==========  ==========  ==========
core_clk, func                   SS setup    (failing)   SS hold     FF hold
===============================  ==========  ==========  ==========  ==========
route-6, extracted               -148.5 ps   518         +9.4 ps     -3.3 ps
Setup swaps                      -29.6 ps    49          +9.4 ps     -3.3 ps
Hold swaps (6)                   -29.6 ps    49          +9.4 ps     +0.2 ps
Other families taken back (2)    -91.6 ps    85          +9.4 ps     +0.2 ps
Setup swaps, round 2             -31.7 ps    72          +9.4 ps     +0.2 ps
===============================  ==========  ==========  ==========  ==========

Each swap that crossed families turned a delay cell of the grt-9 hold
repair (HB4xp67, RVT) into a BUFx4 (SLVT) of the same size; taken back,
it cost 62 ps. The first attempt of this run took two of them back after
its last setup round and ended at -91.6 ps; the step now repeats the round
with such cells held (one more was taken back in round 2). 636 swaps in
all. That attempt's apply step also stopped on the first escaped flop name
in the swap list, which it read as a Tcl list; it now splits the line on
its space. The apply step of this run was then run by hand with the fixed
script on the same swap list, and the later stages were made with
``-o`` on the routed and swapped databases, so that make did not redo the
stages whose scripts had changed since they ran only in comments, one
printed message and this fix.

8 Sign-off (signoff-8, signoff-9)
=================================

``signoff run signoff/gldpc_decoder.toml -j 7 --record`` on eco-vt-3's
build folder took 40 minutes, beside the project's own scripts and a
rehearsal of CI. Its last line, with the check lines in
``runs/excerpts/signoff-8_verdict.txt``::

    SIGNOFF FAIL gldpc_decoder (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` failed only on its pending row, which covered nothing: the check
passes on this pass's netlist, the first routed one from the synthesis
that keeps both handshake registers::

    fail pending/*: nothing fails under the pending row gldpc_decoder:rtl: remove the row
    note: not a full proof: 4 of 49292 compare points rest on 20000 random cycles (u_check_state.gather[124], ...)

The open checks:

- slack: hold met at SS, TT and FF in both modes; setup met but at SS in
  ``func``: -44.8 ps on 85 of 32,973 endpoints, the worst ``corr_ready``
  to ``u_corr_output.corr_data[11]``.
- clocks: port registers 142.1 ps from the mean at SS, 91 of 142 over
  (41.65 ps allowed), the worst ``u_post_bank_0.rdata[27]``, the head that
  ``flow/scan_order.tcl`` chose for chain 1 on the tree's estimates;
  clock-pin slew 83.7 ps at TT on 4 pins, the worst
  ``u_post_bank_2.rdata[26]/CLK``. The post banks' read-capture registers
  arrive latest after routing (``scripts/check_skew.tcl``: flops 433.1 to
  621.8 ps at SS, the latest ``u_post_bank_0.rdata[27]``).
- electrical: slew over 0.32 ns on 307 pins at SS (worst ``_078206_/A``,
  0.662 ns), 118 at TT and 190 at FF, among them clock-gate SE pins at up
  to 0.506 ns at FF; capacitance met.

Figures: power 73.389 mW, IR drop 8.4 mV on VDD (1.20%) and 8.7 mV on VSS
(1.24%) from ``ir/VDD.log`` and ``ir/VSS.log``, 928,415 um of wire,
0 DRC markers judged in the 85 windows drawn, routing rules, LVS, gate
simulation (24 of 24), mutants and coverage pass. ``--record`` rewrote
``runs/signoff.csv``.

With the pending list updated (the rtl row removed, the others given this
layout's figures), signoff-9 repeated the whole run on the same layout at
8 threads, also with ``--record``, in 37 minutes
(``runs/excerpts/signoff-9_verdict.txt``)::

    SIGNOFF OPEN gldpc_decoder (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its failing items and figures are signoff-8's, and its ``--record``
wrote the ``runs/signoff.csv`` that is committed; no run compared a
record against it yet.

The project's own scripts on this layout (``make own-checks``' commands for
the build folder): SLVT share 7.6% of the logic cells (pass); idle against
full-load standard-cell power 5.2% (2.604 against 50.074 mW, pass); the
four-state reset simulation on both netlists, the scan shift through all
9 chains in their new order and the fixed-latency simulation pass; core_clk
skew 455.8 ps at SS and 295.2 ps at FF (fail; 324.6 ps and 187.8 ps on the
tree database), whose earliest sink is the router's root clock gate.
