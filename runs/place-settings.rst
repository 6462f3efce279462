.. ===========================================================================
.. place-settings.rst
.. Synthesis mapping and placement density against placed timing
.. ===========================================================================

=========================================
gldpc_decoder Run Record place-settings
=========================================

1 Runs
======

Two settings were varied from run place-2 (``ABC_AREA = 0``,
``PLACE_DENSITY = 0.60``), each in a build folder of its own and on the same
RTL, to find the 6 ps that place-2 lacks against the -42 ps bar:

- abc-area: ``make place ABC_AREA=1``, the ABC script that maps for delay.
- density-0.70: ``make place PLACE_DENSITY=0.70`` from place-2's grid.

2 Results
=========

The placed figures are compared in the next table (func, SS, placement
parasitics, ideal clocks).

==============  ===========  ===========  =========  ===============  ==========
Run             Cells        SLVT share   WNS (ps)   TNS (ns)         Area (um2)
==============  ===========  ===========  =========  ===============  ==========
place-2 rerun   80,852       9.9%         -48.2      -2.04            22,380
abc-area        86,536       11.6%        -80.9      -2.69            22,412
density-0.70    80,852       9.9%         -113.1     -2.82            22,348
==============  ===========  ===========  =========  ===============  ==========

The cell counts and SLVT shares are those of synthesis. Both variants ended
worse than place-2, whose settings stay in the flow. The delay-mapping script
gave 7% more cells for the same area and no shorter paths. Why the denser
placement lost 65 ps was not analysed.

3 Not checked
=============

Each variant was run once; the spread between runs of one setting was not
measured, and place-2's two runs differ by 0.4 ns of TNS at equal WNS.
