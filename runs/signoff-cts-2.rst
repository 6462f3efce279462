.. ===========================================================================
.. signoff-cts-2.rst
.. Netlist sign-off checks on the clock-tree database of cts-2
.. ===========================================================================

=========================================
gldpc_decoder Run Record signoff-cts-2
=========================================

1 Run
=====

No routed database exists, so the sign-off checks that judge a netlist were
run with the clock-tree database of run cts-2 standing as the final layout
and the synthesized netlist of run place-3 as ``files.synth``::

    signoff run signoff/gldpc_decoder.toml -D build=FOLDER --only size,structure,crossings,gatesim -j 4

FOLDER held links to those two files. The scan chains are stitched in that
database and its hold buffers are in, so gatesim ran the twelve testbench
runs on both netlists.

2 Results
=========

The verdicts are given in the next table.

==========  =======  ==========================================================
Check       Verdict  Figures
==========  =======  ==========================================================
size        pass     74,851 logic cells (81,088 synthesized), at most 156,000
structure   fail     one unread input, ``reg_wdata[30]``
crossings   pass     87 crossings, every one under an entry (8 items)
gatesim     pass     24 of 24: every run from three random starts and all ones,
                     on both netlists (1,730 s)
==========  =======  ==========================================================

The tool's line for the one failure was::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[30]

No register has a bit 30 (Interface Specification, 3.2), so the input is
listed under ``[[allow]]`` with that reason, and ``structure`` alone was run
again: 7 of 7 items passed.

3 Not run
=========

equiv and rtl (which compare the final netlist with the synthesized one and
with the RTL) and every layout, timing, power and deck check were not run,
because there is no routed layout.
