.. ===========================================================================
.. signoff-1.rst
.. First whole sign-off run, on the routed layout of route-3
.. ===========================================================================

==================================
gldpc_decoder Run Record signoff-1
==================================

1 Run
=====

The ECO of run eco-1 wrote no database, so the final stage took route-3's
routed database as its input::

    make handoff FINAL_INPUT=build/gldpc_decoder/5_route.odb
    signoff run signoff/gldpc_decoder.toml -j 12
    make own-checks FINAL_INPUT=build/gldpc_decoder/5_route.odb

Fill, the GDS (179 MB, the SRAMs as black boxes) and the hand-off views took
six minutes. The sign-off run took 32 minutes.

2 Verdict
=========

The tool's last line was::

    SIGNOFF FAIL gldpc_decoder (not signed off): 23 passed; failed: rtl, slack, clocks, electrical, sdc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Its failures were these (the tool's lines, shortened where marked)::

    fail setup/func/SS: -0.047611 ns (at least 0), u_check_state.hamming_place[9]$_DFFE_PP_/QN to u_state_bank_0.wdata_q[48]$_DFF_P_/D; 127 of 32591 endpoints miss, by 1.165 ns in all
    fail hold/func/SS: -0.17624 ns (at least 0), scan_in[5] to u_state_bank_0.rdata[1]$_DFF_P_/SI; 304 of 32537 endpoints miss, by 8.763 ns in all
    fail hold/func/TT: -0.15906 ns (at least 0), ...; 423 of 32537 endpoints miss, by 4.491 ns in all
    fail hold/func/FF: -0.1415 ns (at least 0), ...; 561 of 32537 endpoints miss, by 6.361 ns in all
    (the same four in shift)
    fail port_skew/func/SS/core_clk: 0.17132 ns (at most 0.04165), u_state_bank_0.rdata[1]$_DFF_P_/CLK at 0.5886, mean 0.4173; 65 of 142 port registers over
    fail slew/func/TT: 127.9 ps (at most 60), u_post_bank_0.rdata[46]$_DFF_P_/CLK; 19 of 15745 pins over
    fail slew/func/SS: 401 pins over; worst _087778_/A 0.6898 ns (at most 0.32), wire19152/A 0.6824 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst _081302_/Y 46.82 fF (at most 46.08)
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 6 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.33] ns against the mean clock arrival at SS)
    fail registers: 11924 of 15240 registers' next states differ from the RTL: u_corr_output.corr_data[0], ... and 11919 more
    error run: runs/signoff.csv has no row for gldpc_decoder: run once with --record, and commit it

Passed: lock, size, structure, placement, bench, design, grid, coverage,
crossings, equiv, lvs, parasitics, corners, power, exceptions,
constrained, macros, drc (85 of 425 windows drawn; 50,526 markers in the 16
rules that stock blocks break too), gatesim (24 of 24), ir, mutants,
routing and goals.

The figures line gave, among others: die 41,170 um2, core 39,401 um2, cell
area 13,617 um2, wire 896,710 um, power 73.171 mW, 65,327 timed endpoints,
iteration time ratio 1.

3 Diagnosis
===========

* **slack, electrical.** These are the misses that the ECO was to mend; its
  own extraction gave -47.4 ps setup and 128 failing endpoints at SS (run
  eco-1), against -47.6 ps and 127 here.
* **clocks.** The worst port register is the head of scan chain 5, a
  read-data register of state bank 0 on the late read-capture tree (run
  hold-1).
* **sdc.** The scan ports had no ``[[timing.port]]`` entry. They are now
  listed with the SDC's budgets.
* **rtl.** The check found no partner for 1,119 registers of the RTL and
  867 of the final netlist. Synthesis maps small unpacked arrays as
  memories and names their bits by flat index
  (``u_lane_1.u_output.stage_value[0][10]`` in the netlist against
  ``stage_value[1][6]`` in the RTL read by the check). In its points file
  354 registers differ, 11,570 are unmatched and 105 undecided. ``equiv``,
  which compares the final netlist with the synthesized one, passed.
* **record.** No run had yet written ``runs/signoff.csv``.

4 Own scripts
=============

``make own-checks`` gave these results.

=====================  =======  ============================================
Script                 Result   Figures
=====================  =======  ============================================
check_skew.tcl         fail     510.0 ps (SS), 341.8 ps (FF) on the layout;
                                348.0 ps, 201.9 ps on the tree database
check_vt_share.tcl     pass     6.4% SLVT of 92,458 logic cells
check_power.py         fail     idle 2.677 mW against 49.854 mW (5.4%), but
                                84.5% of switching pins annotated (90%
                                needed)
reset simulation       pass     synthesized and final netlists
scan shift simulation  pass     9 chains, no bit lost or inverted
latency check          pass     1 cycle and at most 15 cycles
=====================  =======  ============================================

The pins that the power script's activity leaves out are on buffers that
the flow added (BUFx2, 24,694 pins) and on the flops' scan pins (SDFHx1,
15,364).

5 Second run (signoff-2)
========================

With the scan ports' budgets listed under ``[[timing.port]]`` and the other
misses in ``signoff/pending``, the whole run was repeated on the same layout
with ``-j 8 --record``; it took 37 minutes and wrote ``runs/signoff.csv``
(20 figures, as ``signoff run --record`` writes them). The tool's last line
was::

    SIGNOFF OPEN gldpc_decoder (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``sdc`` passed (21 of 21 items). The open items' figures equal those of the
first run.

6 Worst paths and their cause
=============================

* Setup, -47.6 ps at SS: ``u_check_state.hamming_place[9]`` to
  ``u_state_bank_0.wdata_q[48]``. The select fans out through two BUFx2
  stages (21 and 15 loads, 154 ps and 112 ps of slew), and the last gate,
  an OAI21x1 (``_081302_``), drives 46.8 fF of wire to the bank, 0.35 ns of
  slew: this is also the one capacitance miss. The buffer at the far end
  (``wire19152``) takes 266 ps.
* Hold, -176.2 ps at SS: ``scan_in[5]`` to ``u_state_bank_0.rdata[1]/SI``.
  The port's minimum input delay is 0, and the register, the head of scan
  chain 5, is a read-data register of state bank 0, clocked at 588.6 ps
  against a mean of 417.3 ps at the port registers; the same register is
  the worst port-register skew.

7 Own scripts on bad inputs
===========================

``make own-check-cases FINAL_INPUT=build/gldpc_decoder/5_route.odb`` ran
each own script on its planted bad inputs against route-3's layout. The
skew, Vt-share, reset, scan and latency cases failed as expected. The power
cases did not run: they use the dump of ``check-power``, which itself fails
on this layout (84.5% annotation), so the target ended with
``bad-input runs failed: check-power-cases``.
