.. ===========================================================================
.. names-1.rst
.. Register names of synthesis against the RTL's (rtl check)
.. ===========================================================================

==========================================
gldpc_decoder Run Record names-1, names-2
==========================================

1 Problem
=========

In run signoff-1 the ``rtl`` check reported 11,924 of 15,240 registers and
found no partner for 1,119 registers of the RTL and 867 of the final
netlist. The check pairs registers by name, and reads the RTL with arrays
mapped to word registers at once (``stage_value[1][6]``: word 1, bit 6).

2 Causes
========

Three groups were found by comparing the register names of the synthesized
netlist with those of the RTL as Yosys reads it without optimization.

* Unpacked arrays (``u_router.line``, ``meta``, ``landing``,
  ``u_check_state.output_queue``, ``u_lane_N.u_output.stage_value`` and
  others) become memories in read_slang. The memory passes inside ``synth``
  then fold each array's words into one wide word (``line`` into 1 x 704
  bits, ``stage_value`` into 1 x 64), which renames every bit
  (``stage_value[0][10]``).
* The FSM pass recodes four state registers (``u_scheduler.phase``,
  ``u_scheduler.front``, ``u_cdc.cfg_state``, ``u_cdc.core_state``).
* Registers of equal value are merged: bits 4 to 6 of each byte of
  ``u_loader.ld_wdata`` repeat bit 7, the LLR's sign (192 flops), and a
  constant lookup in ``u_check_state`` became a ROM with a registered read
  (``fetch_hamming``). Registers that read unpaired ones were reported as
  unmatched too.

3 Change
========

``flow/map_arrays.tcl``, run by ORFS as ``SYNTH_CANONICALIZE_TCL``, maps the
RTL's arrays to word registers before synthesis, keeps the four
``ld_wdata`` register cells apart (keep attribute) and maps the Hamming
lookup to multiplexers. ``SYNTH_ARGS`` gains ``-nofsm``. The lane register
files appear later in synthesis and stay as they were.

4 Figures
=========

Both trials ran in a separate build folder, with ``signoff run --only rtl
-D build=build/trial``, where ``build/trial`` named the new synthesized
netlist and a database of it.

===============  ==========  ==========  =============  ======================  ===========
Trial            Cells       Area (um2)  Placed WNS     rtl: reported           No partner
===============  ==========  ==========  =============  ======================  ===========
signoff-1        81,096      20,724.2    +10.9 ps       11,924 of 15,240        1,119 / 867
names-1          80,281      20,663.7    -27.2 ps       542 of 16,140           192 / 1
names-2          82,161      20,842.7    see below      512 of 16,204           0 / 0
===============  ==========  ==========  =============  ======================  ===========

names-1 had the array mapping and ``-nofsm``; names-2 added the keep
attribute and the lookup mapping. The rtl check took 316 s on names-1
against 2,061 s in signoff-1. names-1's worst placed path is
``u_post_bank_3.rdata[17]`` to ``u_router.cut_fifo[169]`` (13 levels), where
place-3 had +10.9 ps; it stays within the 5% that CI allows at placement.

5 What remains
==============

* All 512 bits of ``u_loader.ld_wdata`` are reported as differing in
  names-2 (320 of them in names-1). In a separate reproduction of the loader
  alone, every point was proved equal after Yosys' own synthesis and left
  unproven after a generic ABC mapping. The cause was not found.
* 126 registers are undecided (``u_soft_input.load_table`` 40,
  ``u_core_regs.access_response`` 30, ``u_scheduler.slot_*`` 24 and deep
  datapath bits that change from run to run), which fits the check's limit
  of 100 SAT conflicts a point.
* The layout of the committed flow (runs route-3, eco-2, eco-fix-1) comes
  from the netlist before this change; the rtl figure of run signoff-3 is
  that netlist's.
