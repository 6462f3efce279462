.. ===========================================================================
.. scan-1.rst
.. First scan stitching of the full design
.. ===========================================================================

==================================
gldpc_decoder Run scan-1
==================================

1 Run
=====

``flow/scan.tcl`` was run by hand (6 threads) on an older placed database of
the same design (``3_place_old.odb`` in the backend scratch folder), not on
the closed placement of ``place-2``. It took 1 min 13 s and 1.1 GB.

2 Result
========

The stage removed the 728 scan ties, sorted the flops by the port that
clocks them and stitched nine chains. The tool's own lines were::

    scan: 728 scan ties removed
    scan: 15459 flops on core_clk
    scan: 170 flops on cfg_clk
    scan: chain 0 on core_clk, 1932 flops, ends at u_router.line\[0\]\[120\]$_DFFE_PP_
    scan: chain 8 on cfg_clk, 170 flops, ends at u_reg_block.reg_rdata\[26\]$_DFFE_PP_

The chain lengths are given in the next table.

=========  ==========  =========================
Chains     Clock       Flops in each
=========  ==========  =========================
0, 1, 3,   core_clk    1,932
4, 6
2, 5, 7    core_clk    1,933
8          cfg_clk     170
=========  ==========  =========================

No chain ends on a synchronizer's first stage. The order and the inversion
count of each chain are in ``scan_chains.txt`` beside the database.

3 Timing
========

``repair_design`` found 30 slew violations and inserted 54 buffers. One of
them (``wire11563``, BUFx16f) landed on the long net of a posterior read
register, and the SI load of the chain came on top, so placed setup fell
from -48.2 ps to -105.1 ps::

    u_post_bank_3.rdata[44]$_DFF_P_/QN   138.2 ps -> 143.6 ps
    wire11563/Y (BUFx16f_ASAP7_75t_R)    +126.3 ps
    slack                                -32.3 ps -> -105.1 ps (worst endpoint)

Timing repair after the clock tree recovers it (``cts-1``).

4 Not checked
=============

The chains were not shifted in simulation, and the stage has not yet been run
on the closed placement.
