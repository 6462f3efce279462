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

===============  ==========  ===========  ==========  ===========  =========  ========  ==========  ==================
Run              Date        Stage        WNS (ps)    TNS (ns)     Hold (ps)  Overflow  DRC count   Area (um2)
===============  ==========  ===========  ==========  ===========  =========  ========  ==========  ==================
synth-trial      2026-12-24  synthesis    -           -            -          -         -           21,910 (95,459 cells)
place-1          2026-12-24  placement    -279.1      -40.4        +12.2      -         -           22,307 placed, 57%
place-2          2026-12-24  placement    -48.2       -1.63        -          -         -           22,285 placed, 57%
place-2 rerun    2026-12-24  placement    -48.2       -2.04        +12.2      0.099     -           22,380 placed, 57%
abc-area         2026-12-24  placement    -80.9       -2.69        -          0.100     -           22,412 placed, 57%
density-0.70     2026-12-24  placement    -113.1      -2.82        -          0.100     -           22,348 placed, 57%
exp1             2026-12-25  placement    +6.8        0            -          -         -           22,382 placed, 57%
place-3          2026-12-25  placement    +10.9       0            +12.7      -         -           22,424 placed, 57%
===============  ==========  ===========  ==========  ===========  =========  ========  ==========  ==================

Records: ``first_synthesis.rst`` (synth-trial), ``place-1.rst`` (place-1 and place-2),
``place-fences.rst`` (the placement method) and ``place-settings.rst`` (abc-area,
density-0.70), ``place-3.rst`` (exp1, place-3).
