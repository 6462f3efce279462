.. ===========================================================================
.. grt-4.rst
.. Global route with the stock M2 setting, and a full reroute
.. ===========================================================================

==================================
gldpc_decoder Run grt-4
==================================

1 Run
=====

``make gds`` was run again at 8 threads from the tree database of run cts-3,
with ``M2_ROUTING_ADJUSTMENT`` back at the stock 0.25. The stage wrote its
database after 2 h 5 min, 80 minutes of which went into the incremental
reroute after hold repair. The chain was stopped before detailed routing.
A second session (``regrt``) then loaded that database and routed every net
again from scratch, with the same layer setting, to tell the reroute apart
from the repaired placement.

2 Figures
=========

The slack after each step is given in the next table (func, propagated
clocks, global-route parasitics).

=============================  ==========  ==========  ==========  ==========
Step                           SS setup    SS hold     FF setup    FF hold
=============================  ==========  ==========  ==========  ==========
Global route (grt-4)           -187.4 ps   -44.0 ps    +167.0 ps   -39.2 ps
Setup repair                   -7.8 ps     -           -           -
After hold repair and reroute  -1,067.5 ps -120.5 ps   -592.0 ps   -103.9 ps
Full reroute of that database  -622.1 ps   -161.7 ps   -237.7 ps   -153.9 ps
=============================  ==========  ==========  ==========  ==========

The routing figures are given in the next table.

======================================  ============  ===========  ==========
Routing                                 Wire (um)     Usage        Overflow
======================================  ============  ===========  ==========
grt-4, first routing                    1,063,242     30.60%       0
cts-2, first routing                    1,060,758     30.53%       0
Full reroute after repair (regrt)       1,279,622     37.30%       0
======================================  ============  ===========  ==========

3 Findings
==========

The first routing matches cts-2's, and so does the slack before hold repair.
Hold repair then added 1,221 buffers (1,189 in cts-2), but 271 of them went
into the channel of state banks 0 and 1, against 10 in cts-2. Most sit on
the ``wdata_q`` inputs of state bank 1, whose capture clock arrived 56 ps
later than in cts-2 (581.6 ps against 525.3 ps at SS). Cells that existed
before the stage hardly moved (3,037 um in total), so the displacement of
26,355 um in the last legalization is that of the new buffers. The channel
fences are 17 to 21% full, so room in them is not what failed.

After the reroute, the clock leaf net that feeds both state banks' capture
gates, whose pins did not move, had 402 um of guides (137 um in cts-2), and
the same net was long after the full reroute too (186 guides against 55).
A full reroute of the repaired database needed 20% more wire than the first
routing of the same cells. The repaired placement itself, not only the
incremental router, leaves the state-bank channel congested, and its clock
and read-data nets take detours around it.

4 Open question
===============

Why the same stage put 27 times as many hold buffers into the state-bank
channel as in cts-2 is not yet known; the two tree databases differ only by
the nine scan-output gates and by what tree repair did (setup -30.6 ps after
the tree here, -108.0 ps in cts-2). The two tree databases agree to 0.2 ps on the
clock paths of ``wdata_q[64]``, ``hamming_word[64]`` and ``rdata[69]``.

5 Trial without hold repair (grt-5)
===================================

``flow/global_route.tcl`` was run from the same tree database with the hold
repair left out (a copy of the script, 4 threads, then the committed stage
through ``make grt`` at 8 threads, which gave the same figures), to judge at global route
whether hold repair is what crowds the channel. The first routing and its
slack were identical to grt-4's. Setup repair and its legalization moved
cells 404 um in total (19 buffers joined the fences), the reroute after it
was short, and the stage finished in about 40 minutes.

==============================  ==========  ==========  ==========  ==========
Step                            SS setup    SS hold     FF setup    FF hold
==============================  ==========  ==========  ==========  ==========
grt-5, after setup repair       -40.7 ps    -131.6 ps   +161.6 ps   -102.0 ps
==============================  ==========  ==========  ==========  ==========

Setup fails on 40 endpoints (TNS -0.48 ns) against 979 in grt-4, and hold
fails on 298 endpoints at SS and 658 at FF, the worst on the scan input of
``u_state_bank_0.rdata[1]``. The global-route stage now repairs setup only,
and hold is left to the ECO stage on the routed database, whose reroute is
detailed routing's. That hold repair has not yet been run; it will place
buffers in the same channel, now on real tracks.
