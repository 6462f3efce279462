.. ===========================================================================
.. hold-1.rst
.. Hold trials on the global-route database of run grt-5
.. ===========================================================================

==================================
gldpc_decoder Run Record hold-1
==================================

1 Run
=====

The ECO stage repairs hold on the routed database (flow/eco.tcl). Before the
first detailed routing of the committed flow ended, four sessions of
analysis read the global-route database of run grt-5
(``build/gldpc_decoder/5_1_grt.odb``, as ``make grt`` rebuilds it) with
global-route parasitics, func mode and both corners, and wrote no database.
The scripts are in ``runs/scripts/``:

* ``hold_trial.tcl``: the failing endpoints by name, then
  ``repair_timing -hold -hold_margin 3`` with buffers only (HB=0) or with
  the kit's delay cells freed (HB=1), and the cells that it added.
* ``hold_macro.tcl``: the worst slack into and out of each SRAM macro.
* ``hold_down.tcl``: the slack of the paths that start at the read-data
  registers of state banks 0 and 1.
* ``hold_retap.tcl``: those banks' read-capture clock gates moved onto the
  clock net of their macro gate.

2 Failing endpoints
===================

890 endpoints fail hold at one corner or both (RSZ-0046): 298 at SS
(worst -131.6 ps) and 658 at FF (worst -102.0 ps). The largest groups are
given in the next table.

==============================================  =======  =======
Endpoint (D unless SI is named)                 SS       FF
==============================================  =======  =======
``u_state_bank_0.rdata[*]``                     128      128
``u_state_bank_1.rdata[*]``                     128      128
``u_router.g_stage[*].g_half[*].word[*]``       4        62
same, SI                                        10       54
``u_router.save_words[*]``, SI                  19       49
``u_llr_table.u_sram.u_macro/wd_in[*]``         -        46
``u_state_bank_2.wdata_q[*]``                   -        21
``u_post_bank_3.rdata[*]``, SI                  2        16
==============================================  =======  =======

3 Cause at the state banks' read data
=====================================

The worst SS hold path of bank 0 is given here with the tool's lines
(``hold_retap.tcl`` prints it; the clock lines in between are left out)::

     1   26.3  204.1  115.3  385.8 ^ u_state_bank_0.u_macro_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
               153.4    5.1  390.9 ^ u_state_bank_0.u_macro/clk (fakeram_256x128)
     1    3.3    8.2  196.2  587.1 v u_state_bank_0.u_macro/rd_out[1] (fakeram_256x128)
     ...
     2   62.2   42.4   38.4  318.3 ^ delaybuf_29_core_clk/Y (BUFx12f_ASAP7_75t_L)
     3   28.3   64.5  199.6  517.9 ^ clkbuf_leaf_9_core_clk/Y (BUFx8_ASAP7_75t_L)
     1    3.1   30.0   81.8  599.7 ^ u_state_bank_0.u_capture_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
     ...
                12.3    1.2  681.4 ^ u_state_bank_0.rdata[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -73.2   slack (VIOLATED)

The macro's clock arrives at 390.9 ps and the read-data registers' clock
at 681.4 ps. The leaf buffer ahead of the capture gates takes 199.6 ps, most
of it in the 62.2 fF wire at its input, and the capture gate and its three
tree levels add 161.8 ps more. The same path has 724.4 ps of setup slack.

The macros' worst slack is given in the next table (ps).

==============================  ======  ========  =======  =========  ========
Macro                           Corner  In setup  In hold  Out setup  Out hold
==============================  ======  ========  =======  =========  ========
``u_state_bank_0.u_macro``      SS      133.1     51.7     713.3      -73.7
``u_state_bank_0.u_macro``      FF      367.1     26.0     710.5      -24.2
``u_state_bank_1.u_macro``      SS      69.2      44.0     720.8      -75.2
``u_state_bank_1.u_macro``      FF      320.4     18.5     712.3      -26.0
``u_state_bank_2.u_macro``      FF      567.0     4.8      566.3      110.5
``u_llr_table.u_sram.u_macro``  FF      563.4     -13.3    557.4      160.9
==============================  ======  ========  =======  =========  ========

A later macro clock cannot mend banks 0 and 1: at FF their inputs have
18.5 and 26.0 ps of hold slack against 24.2 and 26.0 ps missing at their
outputs. An earlier capture clock can. The paths that start at those
registers have at least 200 ps of hold slack at SS and FF, apart from the
scan links among the two banks' read registers, which move together
(``hold_down.tcl``): at SS one scan link to ``u_state_bank_0.wdata_q`` has
200.9 ps, and at FF the 405 paths into ``u_check_state.g_entry[*].word[*]``
have 203.9 ps or more.

4 Trials
========

The results are given in the next table.

============================  ========  ==========  ==========  ==========
Trial                         Cells     SS setup    SS hold     FF hold
============================  ========  ==========  ==========  ==========
As routed (grt-5)             -         -40.7 ps    -131.6 ps   -102.0 ps
Hold repair, BUFx2 only       1,699     -40.7 ps    +3.1 ps     +3.0 ps
Hold repair, HB cells freed   910       -40.7 ps    +3.4 ps     +3.0 ps
Capture gates moved           0         -40.7 ps    -20.7 ps    -60.3 ps
============================  ========  ==========  ==========  ==========

* With the delay cells, 907 of the 910 cells were HB4xp67; the area was
  23,760 um2 against 23,792 um2. Setup failed on 45 endpoints (TNS
  -565.2 ps) against 64 (TNS -767.2 ps) with buffers only.
* Moving the two capture gates left 42 endpoints failing at SS and 400 at
  FF. Its two nets were not routed again in that session, so the wire from
  the macro gates' leaf to the capture gates (about 63 um apart) is not in
  those figures.
* A session that moved the gates after the parasitics had been estimated
  stopped in ``repair_timing`` with ``[ERROR EST-0104] inconsistent
  parasitics state``. The edit has to come before the first estimate or
  extraction.

5 Decision
==========

The ECO stage frees HB1xp67 to HB4xp67 for hold repair, with a hold margin
of 5 ps. Moving the capture gates is a change to the clock-tree stage: it
would rerun the tree, global routing and detailed routing, about four hours,
and is left open.
