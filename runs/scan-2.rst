.. ===========================================================================
.. scan-2.rst
.. Scan stitching with gated scan outputs on the place-3 database
.. ===========================================================================

==================================
gldpc_decoder Run scan-2
==================================

1 Run
=====

``flow/scan.tcl``, with each ``scan_out`` gated by ``test_mode`` (R19), was
run by hand (4 threads) on the placed database of run place-3. The netlist
written from its result was simulated by the four-state reset simulation and
the scan shift simulation.

2 Results
=========

The stage stitched eight core_clk chains of 1,946 or 1,947 flops and one
cfg_clk chain of 170, and added nine AND2 gates at the scan outputs. The
simulations printed::

    resets released at 20.100 ns after 24 core_clk and 5 cfg_clk edges
    read of 02: acknowledged after 7 cfg cycles, data 00000008
    PASS reset simulation
    PASS chain 0: 1946 flops on core_clk, scan_out known after 1946 shifts, 0 port errors (0 inverted), 0 probe errors
    PASS scan shift simulation, 9 chains

Before the gates, the reset simulation of a stitched netlist failed with
``scan_out`` unknown (``xxxxxxx0x``) in ``func``.

3 Not run
=========

The clock tree and routing were not run on this database.
