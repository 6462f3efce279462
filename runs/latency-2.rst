.. ===========================================================================
.. latency-2.rst
.. Register latency after a reset's end, and table commits met by a cfg reset
.. ===========================================================================

==========================================
gldpc_decoder Reset Latency Run Record
==========================================

1 Method
========

Run latency-2 measured, on the RTL, how long an access that needs the core
side takes after a cfg reset, a core reset or both, and what a table commit
leaves in the table when a cfg reset meets it while it still waits at the
cfg side. ``runs/scripts/latency-2.sh`` builds a copy of the top-level
testbench patched with ``runs/scripts/latency-1.patch`` and then
``runs/scripts/latency-2.patch`` (``runs/scripts/measure_build.sh``), runs
the simulations and writes the figures with
``runs/scripts/latency-2_figures.py``::

    bash runs/scripts/latency-2.sh

The run took 8 min 28 s with four simulations at a time, beside a detailed
route at 8 threads. Its outputs are ``build/latency-2/results.txt`` and
``build/latency-2/figures.txt``; all 12 simulations passed.

Test ``reset_latency`` ran 12,000 rounds a seed, four seeds, at the rated
clocks (core_clk 0.833 ns, cfg_clk 4.0 ns). A round is one of six cases:

* a cfg reset;
* a core reset with nothing in flight;
* a core reset with an access that waits through it, raised up to 8 cycles
  before the reset pin falls or up to 4 cycles into the reset;
* a cfg reset, then a core reset falling 0 to 10 cycles after its end,
  with an access raised between them in half of the rounds;
* both resets together, ending in either order up to 10 cycles apart, with
  an access raised in the core reset's last cycles when the cfg reset ends
  first;
* two core resets, the second falling 0 to 15 cycles after the first ends,
  with an access raised between them in half of the rounds.

Each round then raises an access 1 to 40 cycles after the reference reset's
end (the later end where there are two), and a second one back to back or
up to 30 cycles after the first's raise. The kinds are drawn from STATUS,
DECODED, FAILED, TABLE_READ_LOW, TABLE_READ_HIGH, TABLE_COMMIT, a write of
LIMIT and cfg-side registers. Reset pins change at least 40 ps from every
clock edge, and each seed saw all 833 ps offsets between the cfg_clk
edge that samples the access and the last core_clk edge.

Cycles count cfg_clk edges from the rise of the reset pin: edge 1 is the
first edge after it. An access is raised at edge d and acknowledged at edge
d plus its latency, the latency counted as in run latency-1 (a cfg-side
register answers with latency 1). An access with d of 0 or less was raised
before the reset ended and waited through it.

2 Latency after a reset's end
=============================

The figures of the four seeds are given in the next table. M is the latest
raise whose latency exceeded the idle latency of run latency-1 (6 cycles
for STATUS, DECODED, FAILED and LIMIT, 7 for the table registers). N is the
latest acknowledge of an access raised before the end or up to M cycles
after it.

=============================  ===========  ============  ===  ===  ==========
Case                           Accesses     Waiting       M    N    Raised
                               needing the  through a                after 16
                               core         reset
=============================  ===========  ============  ===  ===  ==========
cfg reset                      14,048       0             9    17   10,963
core reset                     14,037       0             8    16   10,677
core reset, access waiting     15,031       4,756         16   24   4,265
cfg reset, then core reset     18,092       4,036         15   24   11,766
both resets                    15,547       1,593         9    17   10,954
two core resets                17,955       3,272         15   24   11,412
all                            94,710       13,657        16   24   60,037
=============================  ===========  ============  ===  ===  ==========

None of the 60,037 accesses raised 17 or more cycles after the end took
longer than at idle, and none raised earlier was acknowledged after edge
24. The 10,864 cfg-side accesses answered with latency 1, or 2 when raised
at the first edge after a cfg reset's end. Accesses that waited through a
core reset were acknowledged by edge 22.

The ordering is that of ``reg_block``. The crossing first finishes the
transfer that a core reset withdrew, an access or a LIMIT transfer. The cfg
side then sends LIMIT, since it marks its settings due while it sees the
core reset. Only then does it pass a waiting access. The longest chain is
three transfers: a LIMIT transfer from a cfg reset withdrawn by a core
reset, LIMIT again, then the access (edge 22). An access raised just after
an access that waited through a core reset meets the LIMIT transfer that
follows it (edge 24)::

    core reset, access waiting, next access COMMIT: raised at d=13, latency 11, reg_ack edge 24
    two core resets, first access READ_LOW: raised at d=12, latency 12, reg_ack edge 24

The Interface Specification, section 3.1, gives these figures as the bound:
an access that waited through a core reset or was raised within 16 cfg_clk
cycles of a reset's end is acknowledged up to 24 cycles after that end.
``latency-2_figures.py`` checks every access against that bound and the
idle latency after it, and fails on an access that breaks either.

3 Table commit still waiting at the cfg side
============================================

Test ``commit_wait`` writes table 18 with a ``TABLE_COMMIT`` that a cfg
reset meets before the cfg side has passed it to the crossing. The
requester is reset with the block, so ``reg_req`` falls at the first edge
of the cfg reset. The table is read back 40 cycles later.

* Case 1: ``core_rst_n`` falls, the commit is raised 3 cycles later and
  waits; ``cfg_rst_n`` falls 1 to 4 cycles after the raise, and
  ``core_rst_n`` rises 1 to 11 cycles after the raise's next edge and after
  its own minimum length.
* Case 2: the commit is raised in the cycle after ``cfg_rst_n`` rises and
  waits behind the LIMIT transfer; ``cfg_rst_n`` falls again 2 to 5 cycles
  after the raise. ``TABLE_LOW`` is 0 after the first reset, so the new word
  has entries 0 to 5 at 0.
* Case 3: the commit follows a read of STATUS back to back; ``cfg_rst_n``
  falls 1 to 5 cycles after the read's ``reg_ack``.

Each case ran 48 times at the rated clocks with two seeds, and 48 times at
six ratios that put cfg_clk at 1.05, 1.07, 1.09, 1.11, 1.13 and 1.14 core_clk
periods of 0.833 ns (the testbench keeps cfg_clk at 4.0 ns and sets
core_clk to 3.1733 to 2.9228 ns). No commit was acknowledged. The outcomes
are given in the next table.

=======================  ===============  ==========  ==========
Series                   Case             Old word    New word
=======================  ===============  ==========  ==========
rated clocks, 2 seeds    1                96          0
rated clocks, 2 seeds    2                96          0
rated clocks, 2 seeds    3                0           96
six ratios               1                288         0
six ratios               2                288         0
six ratios               3                81          207
=======================  ===============  ==========  ==========

At the six ratios case 3 kept the old word when the reset fell in the first
cycle after the read's acknowledge (53 of 53), in 28 of 84 tries in the
second, and never later. The crossing was then still returning to idle from
the read, so the commit had not been passed. No table held a word that was
neither the old nor the new one, so the Interface Specification, section 4,
says that the table keeps its whole old word or takes the whole new one.

4 Checks of the figures script
==============================

``latency-2_figures.py`` was run on copies of the first seed's logs with
one bad line each. It failed on all four:

* an RL line with a raise edge of ``x`` (unparsed line);
* an access raised at d = 40 with latency 9 (slower than idle after 16);
* an access raised at d = 12 with its acknowledge at edge 26 (over 24);
* a CW line with the outcome ``neither``, and a folder with no CW lines.

5 Not checked
=============

The phases are sampled, not exhaustive, and the bound of 16 and 24 cycles
holds at the rated clocks only. At other clock ratios the idle latency
itself differs. Table accesses met no header in this run, and each header
adds one core_clk cycle (run latency-1). A core reset longer than the
sampled range (minimum plus up to 40 ns) or more than two resets in a row
were not run; by the ordering of section 2 they do not add a transfer.
