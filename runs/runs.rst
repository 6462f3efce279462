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
place-2 rerun    2026-12-24  placement    -48.2       -2.04        -          -         -           22,380 placed, 57%
===============  ==========  ===========  ==========  ===========  =========  ========  ==========  ==================

Records: ``first_synthesis.rst`` (synth-trial) and ``place-1.rst`` (place-1 and place-2).
