.. ===========================================================================
.. first_synthesis.rst
.. First full synthesis and the lane count
.. ===========================================================================

===========================================
gldpc_decoder First Synthesis Run Record
===========================================

1 Run
=====

The whole design at full size (four lanes, seven 256 x 128 banks and the
32 x 46 table) was synthesized with the project's ORFS settings (CORNER WC,
LVT, RVT and SLVT cells, empty adder map, ``SYNTH_ARGS = -noabc``, flat) by::

    SYNTH_MEMORY_MAX_BITS=16384 make synth BUILD=build/synth-trial NUM_CORES=4

The first attempt stopped in Yosys::

    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The arrays it found (the delay line of the router, 16 x 512 bits, and the
check-state staging) are meant as flip-flops, so the limit was raised for the
run and in the flow settings.

2 Figures
=========

The synthesized netlist is summarized in the next table (from
``build/synth-trial/reports/synth_stat.txt``).

=====================================  ==================
Figure                                 Value
=====================================  ==================
Cells, macros included                 95,459
Flip-flops                             15,639
Buffers and inverters                  16,524
Clock gates                            38
Cell area, macros included             21,910 um2
Macro area                             9,692 um2
Standard-cell area                     12,218 um2
SLVT / LVT / RVT share of cells        9.0% / 17.4% / 73.6%
=====================================  ==================

The flip-flops by unit, counted by instance name in the flat netlist, are
given in the next table. Combinational cells lose their unit's name in flat
synthesis, so only the lane figure below comes from a synthesis of its own.

=============================  ========
Unit                           Flops
=============================  ========
router (delay line)            4,720
check_state                    1,711
posterior bank wrappers (4)    1,068
check-state bank wrappers (3)  801
soft_input                     765
each lane                      1,266 to 1,282
loader                         368
corr_output                    339
scheduler                      255
crossings, registers, tables   about 520
=============================  ========

One lane synthesized alone gives 9,618 cells (1,282 flops, 1,249 um2), so the
four lanes are about 38,500 cells and the rest of the block about 57,000.

3 Lane count
============

The plan's estimate was 52,000 placed cells. The counts for each accepted
lane count are given in the next table; only the four-lane figure was
synthesized, the others are estimated from it by removing or adding lanes
(9,618 cells each) and leave the window logic of the router unchanged.

=====  =====================  ====================================  =========
Lanes  Cells                  Stalls (model, ``runs/model.rst``)    Goal
=====  =====================  ====================================  =========
2      about 76,000 (est.)    0, iteration 18,432 cycles            1.000
4      95,459 (synthesized)   0, iteration 9,216 cycles             1.000
8      about 134,000 (est.)   148 with a search for 8 lanes         1.032
=====  =====================  ====================================  =========

Two lanes come nearer the 52,000-cell estimate, but halve the decoder's
throughput and need a new check-state packing (a Hamming group of two rows)
and router windows of two positions. The four-lane design was kept for this
run; the choice is listed as open in the README, together with the area of
the non-lane logic, which is about three times the plan's estimate.
