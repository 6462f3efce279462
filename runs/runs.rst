.. ===========================================================================
.. runs.rst
.. Table of flow runs
.. ===========================================================================

=====================
gldpc_decoder Runs
=====================

Every run of the flow is listed in the next table. Timing is at SS with the
``func`` constraints, 5% OCV, 25 ps uncertainty and 10% on the SRAM views,
with placement parasitics and ideal clocks. A dash marks a figure that the
stage does not produce.

=============  ==========  ==========  ========  ========  ===========  ========  =========  =====================
Run            Date        Stage       WNS (ps)  TNS (ns)  Hold (ps)    Overflow  DRC count  Area (um2)
=============  ==========  ==========  ========  ========  ===========  ========  =========  =====================
synth-trial    2026-12-24  synthesis   -         -         -            -         -          21,910 (95,459 cells)
place-1        2026-12-24  placement   -279.1    -40.4     +12.2        -         -          22,307 placed, 57%
place-2        2026-12-24  placement   -48.2     -1.63     -            -         -          22,285 placed, 57%
place-2 rerun  2026-12-24  placement   -48.2     -2.04     +12.2        0.099     -          22,380 placed, 57%
abc-area       2026-12-24  placement   -80.9     -2.69     -            0.100     -          22,412 placed, 57%
density-0.70   2026-12-24  placement   -113.1    -2.82     -            0.100     -          22,348 placed, 57%
exp1           2026-12-25  placement   +6.8      0         -            -         -          22,382 placed, 57%
place-3        2026-12-25  placement   +10.9     0         +12.7        -         -          22,424 placed, 57%
cts-1          2026-12-25  clock tree  -17.7     -0.45     -0.7 (FF)    -         -          older netlist
route-1        2026-12-25  routing     -29.6     -0.11     +4.7 (FF)    0         47,330     23,686, 60%
cts-2          2026-12-25  global rt.  -26.4     -0.23     +1.8 (FF)    0         -          23,744, 60%
cts-3          2026-12-25  clock tree  -30.6     -1.16     -7.6 (FF)    -         -          23,599, 60%
grt-3          2026-12-25  global rt.  -1,107.8  -379.5    -410.6       0         -          23,881, 61%
grt-4          2026-12-25  global rt.  -1,067.5  -231.2    -120.5       0         -          23,832, 60%
regrt          2026-12-25  global rt.  -622.1    -167.6    -161.7       0         -          23,832, 60%
grt-5          2026-12-25  global rt.  -40.7     -0.48     -131.6       0         -          23,668, 60%
route-2        2026-12-25  routing     -         -         -            -         9,681      cts-2 database
hold-1         2026-12-25  global rt.  -40.7     -0.57     +3.0 (FF)    -         -          23,760, 60%
route-3        2026-12-25  routing     -47.6     -1.17     -176.2       -         0          23,668, 60%
eco-1          2026-12-25  ECO         -47.4     -1.17     -62.0        -         -          no database
eco-2          2026-12-25  ECO         -817.4    -70.84    -52.9 (FF)   -         0          23,855, 61%
eco-fix-1      2026-12-25  ECO         -278.9    -6.36     -9.8 (FF)    -         0          23,913, 61%
signoff-3      2026-12-25  sign-off    -278.9    -6.36     -9.8 (FF)    -         28,960     eco-fix-1 database
names-1        2026-12-25  placement   -27.2     -0.15     +12.3        -         -          22,377 placed, 57%
names-2        2026-12-25  placement   +11.5     0         -            -         -          22,568 placed, 57%
cts-4          2026-12-25  clock tree  -17.9     -0.54     -14.2 (FF)   -         -          23,781, 60%
grt-6          2026-12-26  global rt.  -32.2     -0.27     -48.3 (FF)   0         -          23,795, 60%
route-4        2026-12-26  routing     -54.5     -4.02     -52.1 (FF)   -         0          23,795, 60%
eco-3          2026-12-26  ECO         -32.8     -0.36     -8.3 (FF)    -         -          no database
eco-4          2026-12-26  ECO         -17.1     -0.17     +8.0 (FF)    -         -          no database
eco-vt-1       2026-12-26  Vt swaps    -4.5      -0.01     -52.1 (FF)   -         0          23,795, 60%
names-3        2026-12-26  synthesis   -         -         -            -         -          20,806 (81,531 cells)
signoff-4      2026-12-26  sign-off    -4.5      -0.01     -52.1 (FF)   -         0          eco-vt-1 database
signoff-5      2026-12-26  sign-off    -4.5      -0.01     -52.1 (FF)   -         0          eco-vt-1 database
grt-7          2026-12-26  global rt.  -77.1     -0.21     -19.0 (FF)   0         -          23,759, 60%
eco-5          2026-12-26  ECO         -76.2     -2.11     -20.1 (SS)   0         -          no routed database
names-4        2026-12-26  synthesis   -         -         -            -         -          81,759 cells
cts-5          2026-12-26  clock tree  -35.4     -3.10     -1.4 (FF)    -         -          23,722, 60%
grt-8          2026-12-26  global rt.  -20.8     -0.71     -78.8 (SS)   0         -          23,735, 60%
route-5        2026-12-26  routing     -53.5     -4.02     -109.7 (SS)  -         0          23,735, 60%
eco-6          2026-12-26  ECO         -250.3    -10.44    -35.0 (SS)   0         0          24,180, 61%
eco-vt-2       2026-12-26  Vt swaps    +0.0      0         -109.7 (SS)  -         0          92,484 placed, 60%
signoff-6      2026-12-26  sign-off    +0.0      0         -98.2 (SS)   -         0          eco-vt-2 database
rtl-1          2026-12-26  rtl check   -         -         -            -         -          names-4 netlist
rtl-2          2026-12-26  rtl check   -         -         -            -         -          no request keep
rtl-3          2026-12-26  rtl check   -         -         -            -         -          both keeps
signoff-7      2026-12-26  sign-off    +0.0      0         -98.2 (SS)   -         0          eco-vt-2 database
cts-t1         2026-12-26  clock tree  -206.5    -65.89    -1.5 (FF)    -         -          23,366, 59%
cts-t2         2026-12-26  clock tree  -172.7    -41.63    -14.8 (FF)   -         -          23,391, 59%
cts-t3         2026-12-26  clock tree  -115.2    -11.12    -7.7 (FF)    -         -          23,333, 59%
vt-t1          2026-12-26  Vt swaps    +0.0      0         -93.1 (SS)   -         -          route-5 database
names-5        2026-12-26  synthesis   -         -         -            -         -          81,179 cells
cts-6          2026-12-26  clock tree  -116.6    -5.79     +3.2 (FF)    -         -          23,291, 59%
grt-9          2026-12-26  global rt.  -117.6    -14.87    +5.6 (FF)    0         -          23,487, 60%
route-6        2026-12-26  routing     -148.5    -21.87    -3.3 (FF)    -         0          23,487, 60%
eco-vt-3       2026-12-26  Vt swaps    -31.7     -1.03     +0.2 (FF)    -         0          23,487, 60%
signoff-8      2026-12-26  sign-off    -44.8     -1.44     met          -         0          eco-vt-3 database
signoff-9      2026-12-26  sign-off    -44.8     -1.44     met          -         0          eco-vt-3 database
eco-7 inc.     2026-12-26  ECO         -106.8    -9.94     +0.8 (FF)    -         -          stopped in routing
eco-7          2026-12-26  ECO         -161.7    -24.71    -34.8 (SS)   0         0          23,638, 60%
cts-t4         2026-12-26  clock tree  -93.9     -4.75     +0.0 (FF)    -         -          23,289, 59%
eco-vt-4       2026-12-26  Vt swaps    -26.5     -0.50     -34.8 (SS)   -         0          23,638, 60%
signoff-10     2026-12-26  sign-off    -26.5     -0.51     -34.8 (SS)   -         0          eco-vt-4 database
signoff-11     2026-12-26  sign-off    -26.5     -0.51     -34.8 (SS)   -         0          eco-vt-4 database
fix-t1         2026-12-27  ECO         -223.2    -7.53     +10.1 (SS)   -         -          no database
fix-t2         2026-12-27  ECO         -21.5     -0.28     +10.2 (SS)   -         -          no database
fix-t3         2026-12-27  ECO         -21.5     -0.28     +10.2 (SS)   -         -          stopped in routing
fix-t4         2026-12-27  ECO         -21.5     -0.28     +10.2 (SS)   -         -          placed database
eco-fix-2      2026-12-27  ECO         -21.5     -0.28     +10.2 (SS)   -         -          routing stopped
pa1            2026-12-27  ECO         -         -         -            -         -          routing stopped
eco-fix-3      2026-12-27  ECO         -86.6     -3.50     -3.7 (FF)    -         0          23,726, 60%
eco-vt-5       2026-12-27  Vt swaps    -32.8     -0.16     +0.1 (FF)    -         0          23,726, 60%
signoff-12     2026-12-27  sign-off    -32.8     -0.18     met          -         0          eco-vt-5 database
eco-vt-6       2026-12-27  Vt swaps    -16.0     -0.11     +0.1 (FF)    -         0          23,726, 60%
signoff-13     2026-12-27  sign-off    -16.0     -0.15     met          -         0          eco-vt-6 database
next-1         2026-12-27  global rt.  -105.6    -5.51     +7.7 (FF)    0         -          23,488, 60%
cvt-t1         2026-12-27  clock Vt    -2.5      -0.003    +0.1 (FF)    -         0          eco-vt-6 database
eco-fix-4      2026-12-27  ECO         -116.8    -2.38     +4.9 (FF)    -         0          23,804, 60%
eco-vt-7       2026-12-27  Vt swaps    -6.5      -0.02     +4.9 (FF)    -         0          23,804, 60%
clock-vt-1     2026-12-27  clock Vt    -2.5      -0.003    +0.1 (FF)    -         0          eco-vt-6 database
signoff-14     2026-12-27  sign-off    -16.8     -0.11     met          -         0          clock-vt-1 database
clock-vt-2     2026-12-27  clock Vt    -15.9     -0.05     +4.6 (FF)    -         0          23,804, 60%
signoff-15     2026-12-27  sign-off    -16.2     -0.05     met          -         0          clock-vt-2 database
final-vt-1     2026-12-27  Vt swaps    +1.2      0         +4.6 (FF)    -         0          23,804, 60%
signoff-16     2026-12-27  sign-off    -0.8      -0.002    met          -         0          final-vt-1 database
final-vt-2     2026-12-27  Vt swaps    +3.2      0         +4.6 (FF)    -         0          23,804, 60%
signoff-17     2026-12-27  sign-off    +1.6      0         met          -         0          final-vt-2 database
signoff-18     2026-12-27  sign-off    +1.6      0         met          -         -          slack only, final-vt-2
signoff-19     2026-12-27  sign-off    +1.6      0         met          -         0          final-vt-2 database
eco-slew-t1    2026-12-27  slew ECO    -         -         -            -         -          route stopped, DRT-1231
port-vt-t1     2026-12-27  clock Vt    -11.6     -0.13     +4.6 (FF)    -         0          final-vt-2 database
port-fvt-t1    2026-12-27  Vt swaps    +3.1      0         +4.6 (FF)    -         0          23,804, 60%
signoff-20     2026-12-27  sign-off    +1.3      0         met          -         -          slack, clocks; port-vt-t1
eco-slew-1     2026-12-27  slew ECO    +3.5      0         +4.6 (FF)    -         -          route stopped, DRT-1231
signoff-21     2026-12-27  sign-off    +1.3      0         met          -         0          port-vt-t1 database
eco-slew-t2    2026-12-27  slew ECO    -         -         -            -         0          report stop, no database
eco-slew-2     2026-12-27  slew ECO    +0.7      0         +3.5 (FF)    -         0          23,805, 60%
slew-fvt-1     2026-12-27  Vt swaps    +3.6      0         +3.5 (FF)    -         0          23,805, 60%
signoff-22     2026-12-27  sign-off    -         -         -            -         0          stopped, full disk
signoff-23     2026-12-27  sign-off    +3.4      0         met          -         0          slew-fvt-1, PASS
rebuild-1      2026-12-28  global rt.  -117.6    -14.87    +5.6 (FF)    0         -          23,487, 60%
rebuild-2      2026-12-28  routing     -147.2    -22.71    -3.3 (FF)    -         0          23,487, 60%
=============  ==========  ==========  ========  ========  ===========  ========  =========  =====================

Records: ``first_synthesis.rst`` (synth-trial), ``place-1.rst`` (place-1 and place-2),
``place-fences.rst`` (the placement method) and ``place-settings.rst`` (abc-area,
density-0.70), ``place-3.rst`` (exp1, place-3),
``scan-1.rst``, ``cts-1.rst`` and ``route-1.rst`` (the back-end stages on an older
netlist; route-1's count is detailed routing's markers after its first pass,
where it was stopped), ``cts-2.rst`` (scan, tree and global route on the
netlist of place-3), ``signoff-cts-2.rst`` (netlist sign-off checks on the
cts-2 database), ``scan-2.rst`` (stitching with gated scan outputs), ``grt-3.rst`` (cts-3 and grt-3:
the tree on the committed scan stage, and global routing with M2 at half
capacity, which was abandoned), ``grt-4.rst`` (grt-4 with the stock M2
setting, regrt, a full reroute of its repaired database, and grt-5, global
route without hold repair), ``route-2.rst`` (detailed routing of cts-2's
global-route database, stopped after its first three iterations), ``hold-1.rst``
(hold trials on grt-5's database; the row gives its repair with the delay
cells, which wrote no database), ``route-3.rst`` (detailed routing of the
committed flow; its timing figures are sign-off's, run signoff-1, SS hold
included), ``eco-1.rst`` (the first ECO, whose detailed routing crashed; the
row gives its extracted figures before repair) and ``signoff-1.rst`` (the
first whole sign-off run, on route-3's layout, and its repeat signoff-2),
``eco-2.rst`` (the ECO, routed again from the guides; its setup broke on
delay cells timed by wire-load models), ``eco-fix-1.rst`` (the second
repair round), ``signoff-3.rst`` (the whole sign-off run on eco-fix-1's
layout, which wrote ``runs/signoff.csv``) and ``names-1.rst`` (names-1 and
names-2: synthesis that keeps the RTL's register names, in a build folder
of its own). ``route-4.rst`` (cts-4 and grt-6, the committed flow's tree and global
route on that synthesis, route-4, the ECO eco-3, stopped in incremental
global routing, whose row gives its estimates after the second repair
round, eco-vt-1, Vt swaps on route-4's database, and eco-4, the ECO with an 8 ps hold margin, also stopped in incremental global routing), ``names-1.rst``
section 6 (names-3, a synthesis trial that keeps the loader's source
selects) and ``signoff-4.rst`` (signoff-4 and signoff-5, the whole sign-off runs on
eco-vt-1's layout before and after the pending list was updated). grt-7 is the scan stage, tree and global route of names-3's netlist
in a build folder of its own at 3 threads (no record): after the tree SS
setup was -0.3 ps with hold met at both corners, and it left FF hold at
-19.0 ps on 304 endpoints to the ECO. Its synthesis predates the keep on
``u_cdc.request``, so the committed flow's next pass starts again from
synthesis. ``route-5.rst`` covers eco-5 (the ECO's full global route, tried on
route-4's database; its row gives the global-route estimates), names-4 to
route-5 (the committed flow from synthesis), eco-6 (the ECO on route-5,
whose row gives its routed figures), eco-vt-2 (Vt swaps on
route-5's database), signoff-6 and signoff-7 (the whole sign-off runs on
eco-vt-2's layout) and rtl-1 to rtl-3 (the rtl check on three syntheses).
``route-6.rst`` covers cts-t1 to cts-t3 (trials of the tree stage with the
chains ordered by clock leaf, on route-5's scan database), vt-t1 (hold by
Vt swaps, tried on route-5's layout), names-5 to route-6 (the committed
flow from synthesis), eco-vt-3 (Vt swaps with hold on route-6's database)
and signoff-8 and signoff-9 (the whole sign-off runs on eco-vt-3's
layout). ``route-7.rst`` covers eco-7 (the ECO on route-6's database, with
the port registers pulled to the mean; the row "eco-7 inc." gives the
estimates of its attempt with incremental routing, which was stopped in
detailed routing, and the row eco-7 its routed figures), cts-t4 (a trial
of the tree stage with the same pull, on route-6's scan database),
eco-vt-4 (Vt swaps on eco-7's database) and signoff-10 and signoff-11
(the whole sign-off runs on eco-vt-4's layout). ``route-8.rst`` covers
fix-t1 to fix-t4 (trials of ``flow/eco_fix.tcl``, the repair on the routed
database with only the changed nets routed again, on a copy of eco-vt-4's
database), eco-fix-2 (that stage in eco-vt-4's build folder) and pa1 (its
routing with the pin access of every instance first); their rows
give the repair session's figures, on routed parasitics for the unchanged
nets and estimates for the changed ones. ``route-9.rst`` covers eco-fix-3 (eco_fix.tcl's repair again, then the
whole detailed route from the guides; its row gives the routed figures),
eco-vt-5 (Vt swaps on its database), signoff-12 (the whole sign-off run on
eco-vt-5's layout), eco-vt-6 (the same swaps with a cell that crossed
families kept in its own family), signoff-13 (the whole sign-off run on
eco-vt-6's layout) and next-1 (a trial of the tree stage and global route
with the port-register pull and a fence rule, on eco-vt-4's scan
database; its row gives the global route's repaired estimates).
``route-10.rst`` covers cvt-t1 (one round of the clock-tree Vt swaps,
``flow/clock_vt.tcl``, tried on eco-vt-6's database), eco-fix-4 (eco_fix.tcl's
second round on eco-vt-6's database and the whole detailed route after it;
its row gives the routed figures), eco-vt-7 (Vt swaps on its database),
clock-vt-1 (the clock-tree swaps with SS and FF only, on eco-vt-6's database,
in a build folder of its own), signoff-14 (the whole sign-off run on
clock-vt-1's layout), clock-vt-2 (the clock-tree swaps with a TT corner on
eco-vt-7's database), signoff-15 (the whole sign-off run on its layout),
final-vt-1 (Vt swaps in a session with SS, TT and FF on clock-vt-2's
database), signoff-16 (the whole sign-off run on its layout), final-vt-2
(the same stage with a 3 ps setup margin, in a build folder of its own),
signoff-17 (the whole sign-off run on its layout) and signoff-18 (its slack
check alone, with the pending row for slack removed).
``route-11.rst`` covers signoff-19 (the whole sign-off run on final-vt-2's
layout with that row removed), eco-slew-t1 (a trial of the slew repair with
only the changed nets routed again, ``flow/eco_slew.tcl``, on final-vt-2's
database; its route stopped), port-vt-t1 (the clock-tree Vt swaps with a
15 ps setup allowance on final-vt-2's database, in a build folder of its
own) and port-fvt-t1 (Vt swaps on the data paths after them, with three
corners and a 3 ps margin), signoff-20 (slack and clocks alone on
port-fvt-t1's layout), eco-slew-1 (``make eco-slew`` on final-vt-2's
database; its row gives the repair's estimates, and its route was stopped
unfinished) and signoff-21 (the whole sign-off run on port-fvt-t1's
layout, called port-vt-t1's layout in the README and ``signoff/pending``).
It also covers eco-slew-t2 (the slew repair with every net's guides made
in the route step, on port-fvt-t1's database; its router ended with no
marker and the step then stopped on writing the marker report),
eco-slew-2 (the same route step again; its row gives the routed figures),
slew-fvt-1 (Vt swaps on its database), signoff-22 (the whole sign-off run
on slew-fvt-1's layout, stopped in its ir check on a full disk) and
signoff-23 (the whole run again: SIGNOFF PASS).
``rebuild-1.rst`` covers rebuild-1 (the committed flow from an empty build
folder to the global route, with cts-6's and grt-9's figures) and
rebuild-2 (its detailed route at eight threads; timing of the flow's
extraction).
``latency-1.rst`` covers latency-1, simulations of the RTL for the
register-port latencies, decode delays and clock ratios. It is not a flow
run and has no row.
``latency-2.rst`` covers latency-2, simulations of the RTL for the register
latency after the end of a reset and for table commits that a cfg reset
meets at the cfg side. It is not a flow run and has no row either.
The timing of port-vt-t1, port-fvt-t1, eco-slew-1, eco-slew-2 and
slew-fvt-1 is that of their sessions, with SS, TT and FF on the flow's
extraction.
The timing of cvt-t1, eco-vt-7 and clock-vt-1 is that of their sessions, on
the flow's extraction with SS and FF; that of clock-vt-2, final-vt-1 and final-vt-2 has a TT corner too,
which changes the input delays' reference register (``runs/route-10.rst``,
section 4).
Eco-7's, eco-vt-4's, eco-fix-3's, eco-vt-5's and eco-vt-6's timing is that of the flow's
extraction. Route-6's and eco-vt-3's timing is that of ``flow/eco_vt.tcl``'s
extraction, signoff-8's that of sign-off.
Route-4's, route-5's, eco-vt-1's and eco-vt-2's timing is that of
``flow/eco_vt.tcl``'s extraction. From cts-1 on, timing has propagated clocks and hold is
given at FF.
