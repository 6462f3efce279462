.. ===========================================================================
.. signoff-3.rst
.. Whole sign-off run on the layout of run eco-fix-1
.. ===========================================================================

==================================
gldpc_decoder Run Record signoff-3
==================================

1 Run
=====

The final stage took the database of run eco-fix-1, the committed flow's
default::

    make final gds NUM_CORES=12
    signoff run signoff/gldpc_decoder.toml -j 8 --record
    make handoff NUM_CORES=4
    make own-checks NUM_CORES=3

The sign-off run took 39 minutes, with the hand-off views and the own
scripts beside it.

2 Verdict
=========

The tool's last line was::

    SIGNOFF FAIL gldpc_decoder (not signed off): 21 passed; failed: routing, drc, lvs; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its misses, shortened to their first figures::

    fail setup/func/SS: -0.27887 ns (at least 0), u_check_state.hamming_place[8]$_DFFE_PP_/QN to u_state_bank_1.wdata_q[67]$_DFF_P_/D; 124 of 32591 endpoints miss, by 6.356 ns in all
    fail hold/func/FF: -0.009754 ns (at least 0), u_post_bank_2.rdata[35]$_DFF_P_/QN to u_router.save_words[35]$_DFFE_PP_/D; 6 of 32537 endpoints miss, by 0.02837 ns in all
    fail port_skew/func/SS/core_clk: 0.096394 ns (at most 0.04165), u_post_bank_1.rdata[121]$_DFF_P_/CLK at 0.5111, mean 0.4147; 65 of 142 port registers over
    fail slew/func/TT: 89.718 ps (at most 60), u_state_bank_2.ce_q$_SDFF_PP0_/CLK; 1 of 15745 pins over
    fail slew/func/SS: 306 pins over; worst wire19557/A 1.023 ns (at most 0.32), wire21415/A 0.872 ns (at most 0.32)
    fail capacitance/func/SS: 5 pins over; worst u_state_bank_0.wdata_q[27]$_DFF_P_/QN 50.83 fF (at most 46.08), ...
    fail rules/Corner_Spacing/M3: 10100 in .../routing/violations.txt: _000004_ and _039845_ at 42.831 147.591 um, ...
    (Corner_Spacing on M2 to M7 16,147 in all, end-of-line rules 35)
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at 214.314 21.177 um, ...
    fail rule/V1.M2.EN.2: 24815 of 'enclosure of V1 by M2 on one side : 5nm' at (219.43, 151.62) in gldpc_decoder, ...; stock blocks have none
    fail registers: 11924 of 15240 registers' next states differ from the RTL: ...

3 Figures against signoff-2
===========================

The next table compares the open items with those of route-3's layout
without an ECO.

=====================================  ==========================  ==========================
Item                                   signoff-2 (route-3)         signoff-3 (eco-fix-1)
=====================================  ==========================  ==========================
Setup, SS                              -47.6 ps, 127 endpoints     -278.9 ps, 124 endpoints
Hold, SS / TT / FF                     -176.2 / -159.1 / -141.5    met / met / -9.8 ps (6)
Port-register skew, SS                 171.3 ps                    96.4 ps
Clock-pin slew, TT                     127.9 ps on 19 pins         89.7 ps on 1 pin
Slew over 0.32 ns, SS                  401 pins                    306 pins
Capacitance                            1 pin                       5 pins
Routing rules                          pass                        16,182 markers, no patch
DRC (85 of 425 windows)                pass                        28,960 markers
LVS                                    pass                        17 M2 shapes missing
rtl                                    11,924 of 15,240            11,924 of 15,240
=====================================  ==========================  ==========================

4 Diagnosis
===========

* **slack, electrical.** The repair of eco-fix-1 met setup on its
  estimates, and the whole reroute that followed changed the wires of long
  nets behind weak gates (run eco-fix-1, section 5). Hold at SS and TT is
  met; the read-capture gate move of the ECO removed the -176 ps misses.
* **clocks.** The split of far clock loads cleared 18 of the 19 slow clock
  pins. ``u_state_bank_2.ce_q`` lies 34 um from its trunk buffer, under the
  50 um that the ECO splits, and its slew rose from 57.6 to 89.7 ps with
  the new routing. Port-register skew halved.
* **routing, drc.** The routing check's note gives the cause: the
  database has no patch shapes. ``eco_route.tcl`` extracted the layout
  (``read_routed_parasitics``) before it wrote the database, and extraction
  drops the router's patches; ``detail_route.tcl``, which wrote route-3,
  writes first. The missing patches leave vias without their end caps and
  wires short of their corner spacing (V1.M2.EN.2, M2.S.6 and M3.S.6 in the
  deck, Corner_Spacing in the routing check). ``eco_route.tcl`` now writes
  the database before it extracts, and ``eco.tcl`` and ``eco_fix.tcl`` copy
  their input when they change nothing; the layout has not been built again
  with that change.
* **lvs.** KLayout's DEF reader joins a wire's M2 segments across two
  VIA23s when a 3 nm end segment with no extension follows, as in
  ``VIA23 ( 214320 * ) ( 214317 * 0 )``, and draws M2 along the M3 stretch.
  The stream printed one "Joining path" warning for each of these 20
  wires. A stream with ``joined_paths`` set gave the same 17 misses.
* **drc, location.** Most deck markers lie in one drawn window at about
  (222, 152) um, where 252 OA22x2 cells of the register block's read
  multiplexer crowd an area of 9 x 11 um, so the many short wires there
  lost many patches.
* **rtl.** The layout's netlist predates the synthesis change of runs
  names-1 and names-2, so the figures equal signoff-1's.

5 Own scripts
=============

``make own-checks`` gave these results.

=====================  =======  ============================================
Script                 Result   Figures
=====================  =======  ============================================
check_skew.tcl         fail     489.2 ps (SS), 301.5 ps (FF) on the layout,
                                flops alone 223.7 ps and 142.8 ps; 348.0 ps,
                                201.9 ps on the tree database
check_vt_share.tcl     pass     6.4% SLVT
check_power.py         pass     idle 2.695 mW against 50.263 mW (5.4%),
                                275,266 of 275,266 pins annotated, 55,158
                                pins that the simulated netlist lacks apart
reset simulation       pass     synthesized and final netlists
scan shift simulation  pass     9 chains, no bit lost or inverted
latency check          pass     1 cycle; 13 cycles over 40 rows
=====================  =======  ============================================
