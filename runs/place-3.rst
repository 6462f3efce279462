.. ===========================================================================
.. place-3.rst
.. Placed timing closed: scan flop sizing and two RTL fixes
.. ===========================================================================

==================================
gldpc_decoder Run Record place-3
==================================

1 Cause
=======

Run place-2 ended 6 ps short of the -42 ps bar (WNS -48.2 ps). Its worst
paths fell into three groups, read from the path reports of its placed
database:

- The read registers of the posterior banks sit in the macro channels and
  drive the router's window cut and the loader across about 100 um. Every flop
  was an ``SDFHx1``: the swap to scan flops keeps the drive of the synthesized
  flop, and ``DONT_USE_CELLS`` (``SDF*``, meant for synthesis) also kept repair
  from sizing them. The ``rdata`` flop alone took 131 ps into 14.8 fF::

      1   14.83  193.19  131.07  131.07 ^ u_post_bank_3.rdata[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

- ``corr_ready`` (420 ps of input budget) ran through the output stage's load
  decision into the buffer pointers, count and beat counter (9 levels,
  -48.2 ps).
- ``u_check_state.p1_slot`` drove the sign-bit and Hamming-chunk selects of all
  four lanes through buffer trees of 53 and 72 loads (-40.1 ps).

2 Fixes
=======

- ``flow/place.tcl`` releases ``SDFHx2`` to ``SDFHx4`` for repair.
- ``corr_output``: a skid register behind the output register, so that
  ``corr_ready`` reaches only the output register's enable and the skid
  register (Interface Specification, section 2, is unchanged).
- ``check_state``: one-hot copies of the slot, loaded with it, select the sign
  bit and the chunk by AND-OR.

The bench (16 items), the periphery unit tests (43) and the decode-core unit
tests passed on the new RTL before the run.

3 Results
=========

The sizing alone was first tried on place-2's global placement (exp1); the
full run (place-3) then rebuilt the design from synthesis with the RTL fixes.
The figures are compared in the next table (func, SS, placement parasitics,
ideal clocks).

=============  =========  ===========  ==========  ========  ==========  ===========
Run            Cells      WNS (ps)     TNS (ns)    Hold      Area (um2)  SLVT share
=============  =========  ===========  ==========  ========  ==========  ===========
place-2 rerun  81,720     -48.2        -2.04       +12.2     22,380      5.2%
exp1           81,796     +6.8         0           -         22,382      -
place-3        86,909     +10.9        0           +12.7     22,424      4.8%
=============  =========  ===========  ==========  ========  ==========  ===========

The place-3 log ends with::

    Design area 22424 um^2 57% utilization.
    worst slack max 10.94
    tns max 0.00

Synthesis gave 81,096 cells (15,745 flops); the placed count includes the
1,434 tap cells, 729 scan ties (removed by scan stitching), port buffers and
repair buffers. The worst func endpoints
(``excerpts/place-3_timing_func.txt``) are now the LLR table's read register
into the register response (+10.9 ps) and bank 3's read registers into the
cut FIFO (+11.6 ps). In ``shift`` every group is met (core_clk +9,174 ps,
set_max_delay +7,831 ps, hold +12.7 ps) (``excerpts/place-3_timing_shift.txt``).
``check_floorplan`` passed all ten items, and the new ``check_placed_timing``
passed both clocks and failed, as it must, on ``tests/cases/timing/late_clock.sdc``
(core_clk -128.2 ps against the -41.7 ps bar, on the exp1 database).

4 Not checked
=============

Hold at FF, clock tree, scan stitching and routing were not part of this run.
