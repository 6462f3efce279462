.. ===========================================================================
.. cts-1.rst
.. First clock tree of the full design
.. ===========================================================================

==================================
gldpc_decoder Run cts-1
==================================

1 Run
=====

``flow/cts.tcl`` was run by hand (6 threads) on the ``scan-1`` database, with
the SS and FF views loaded as two corners and the ``func`` constraints. It
took 16 min and 2.4 GB. Clock wires were estimated with the M5 values.

2 Tree
======

The first tree was built with the stock settings. The tree builder took each
SRAM clock gate (its pin unhooked) as a sink without insertion delay, so the
eight SRAMs were clocked from 234 to 492 ps at SS while the registers ran
from 387 to 488 ps. It also added 1,458 dummy loads (up to CKINVDCx11),
which ``-dont_use_dummy_load`` removed.

``flow/balance.tcl`` then moved 29 clock gates of the core_clk root tree to
the tree net that brings their registers, or their SRAM, nearest the mean
arrival. A net takes at most two moved gates. A first version without that
limit put twelve router word gates on one net and pushed them 45 ps late,
and moving the word gates inside the router tree overshot by a buffer level,
so that pass was left out. The arrivals are given in the next table.

===================  ====================  ====================
Arrival (ps)         SS                    FF
===================  ====================  ====================
Registers, stock     387.4 to 488.0        223.3 to 303.9
SRAMs, stock         234.4 to 492.2        128.4 to 280.7
Registers, balanced  393.0 to 482.5 (89.5) 224.7 to 301.3 (76.5)
SRAMs, balanced      411.7 to 441.1        233.9 to 254.4
cfg_clk registers    137.7 to 154.4        91.9 to 106.2
===================  ====================  ====================

The core_clk spread stays over the 80 ps target at SS. What is left are the
early router word groups (about 400 ps) and the late wrapper request groups
(about 480 ps).

3 Repair
========

The tree left setup at -356.9 ps on ``u_clock_reset.u_state_gate.u_icg/ENA``
(the gate clocks two gate levels above its registers) and hold at -138.7 ps
(SS) and -98.3 ps (FF). A first repair spent its passes on scan paths, whose
worst was ``u_cdc.request_word[3]/SI`` at -76 ps: with the scan enable freed
for hold repair, shift paths are timed at 833 ps. They shift at 10 ns, so
their setup is now a false path in the flow's sessions only. The slack by
corner is given in the next table.

============  =================  ==================
Check         After the tree     After repair
============  =================  ==================
SS setup      -356.9 ps          -17.7 ps (85, TNS -0.45 ns)
SS hold       -138.7 ps          0.0 ps
FF setup      +121.8 ps          +143.2 ps
FF hold       -98.3 ps           -0.7 ps (3 endpoints)
cfg_clk       +163.0 / +25.0     +164.1 / +24.6 ps (SS setup / hold)
============  =================  ==================

Repair resized 1,534 cells and added 13 buffers for setup and 7,829 hold
buffers (2.5% of the area); design area went to 23,492 um2, 60%.

4 Closed placement
==================

Scan and tree were then run on the closed placement of ``place-2`` (placed
WNS +10.9 ps; -29.9 ps after stitching, 15,575 and 170 flops in chains of
1,946 to 1,947 and 170). The stage took 18 min and 2.3 GB. Its figures, from
``flow/corner_report.tcl`` with each mode's own constraints, are given in the
next table.

==================  ====================  ====================
Figure              SS                    FF
==================  ====================  ====================
Spread, tree only   399.7 to 532.3 (132.5) 239.5 to 331.6 (92.0)
Spread, repaired    369.6 to 582.5 (212.9) 231.8 to 367.6 (135.8)
SRAMs, repaired     400.3 to 449.0        233.4 to 263.3
func setup          -108.0 ps (65)        +134.4 ps
func hold           -5.8 ps (3)           -12.4 ps (59)
shift setup / hold  +6,617.6 / +2.4 ps    +6,719.2 / -7.6 ps (32)
==================  ====================  ====================

Setup repair alone had reached -32.9 ps; hold repair (8,502 buffers) and the
last legalization, which moved 318 buffers into the channel fences, left
-108 ps and more than doubled the register spread. The cause was not found
in the time of this run.

5 Not checked
=============

The router word groups were not balanced inside the router tree, and the
clock slew at the typical corner was not measured.
