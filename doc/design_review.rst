.. ===========================================================================
.. design_review.rst
.. Review findings on the architecture and their coverage
.. ===========================================================================

====================================
gldpc_decoder Design Review Findings
====================================

1 Findings
==========

The architecture was reviewed against the requirements by working concrete
cases through it: ordinary operation, then limits, errors and mode changes,
then the area, timing and power budgets. Each finding below was shown with a
failing case. The fix is part of the Design Specification or the Interface
Specification, and the last column names the test or run that covers it.
Section 2 says which of these have been run so far.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A column read at slot 5 of layer 4 while layer 3's flush pass still
       has its write pending waits for a write that the global stall also
       freezes, so the wait never ends or reads a stale posterior.
     - high
     - Columns fall into the nine membership patterns, so cyclically
       consecutive layers share no column. The generator rejects a matrix
       that breaks the rule.
     - Generator rejection test; router assertion that no word is read with
       a write pending; workload run.
   * - R2
     - With free shifts only about a third of the 64 boundary slots avoid a
       bank conflict, 4.2% to 5.3% of an iteration in stalls before raw
       writes and the tail.
     - high
     - Every layer starts on an even column, shifts are chosen for single
       words in opposite banks, the decode count excludes the final tail,
       and the generator rejects a seed over 4.5%.
     - Model stall report; bench decode counts equal to the model's;
       iteration figure against the goal.
   * - R3
     - Layer 3 starting on an even column and layer 4 on an odd one puts
       reads and writes on one pair for D slots, about 8 more stalls a
       boundary.
     - medium
     - All layers start on an even column.
     - Generator rejection test; model stall report.
   * - R4
     - A raw word of the next codeword usually finds no free bank, and a
       stall that depends on input pacing cannot be known from the tables.
     - medium
     - Raw words are buffered and written into free bank cycles;
       ``soft_ready`` falls when the buffer is full; the decode never waits.
     - Bench runs with raw words at full rate and with gaps, decode counts
       equal to the model's.
   * - R5
     - The first iteration of codeword 2 subtracts the final check values of
       codeword 1, or random data after power-up.
     - medium
     - In the first iteration every old check value reads as 0.
     - Back-to-back workload against the model; gate simulation from random
       starts.
   * - R6
     - Inputs +20 except slots 5, 9, 17 and 33 (magnitudes 1 to 4): slot 40
       is in no candidate, so the Chase gap has no value for at least 44 of
       the 64 outputs.
     - medium
     - The gap is unbounded and the extrinsic saturates to 15 with the best
       candidate's sign.
     - Model test of the case; lane unit test; bench Chase run.
   * - R7
     - At power-up a root gate's enable is 0 and the reset clears the
       scheduler's enables, so ``corr_valid`` keeps its power-up value
       through reset.
     - high
     - The synchronized reset forces every root gate of its domain on; the
       reset length covers synchronizer, gate latency and handshakes.
     - Four-state reset simulation; gate simulation from random starts;
       core reset in mid-decode.
   * - R8
     - A core reset at beat 400 of 865 makes the block take beat 401 as a
       header, and every later codeword is misframed; a reset during output
       leaves a frame without an end.
     - high
     - ``soft_first`` marks the header and the input discards beats until
       it after a reset; output frames start with ``corr_first`` and end
       with ``corr_last``.
     - Bench core-reset run in mid-input and mid-readout, then a correct
       decode and an access in the first cycle after the reset.
   * - R9
     - A cfg reset returns the limit from 40 to 20 during iteration 25; the
       multi-bit value is sampled unsynchronized and an equality compare
       never fires.
     - medium
     - Settings cross through the handshake, are captured at decode start,
       and are compared with greater-or-equal; the crossing is listed as
       qualified.
     - Bench cfg-reset run with a limit write during a decode; sign-off
       crossings check.
   * - R10
     - A core reset falling between edges during an LLR-table write leaves
       some SRAM input registers at reset values, so a wrong word is written
       into another table.
     - medium
     - Resets are asserted and released on clock edges, SRAM enables are
       cleared by reset, and SRAM address and data registers have no reset.
     - Bench run with a core reset in each cycle of a table write, every
       table read back.
   * - R11
     - At 27 iterations the decode count passes the 18 bits left beside tag,
       flag and iterations in one status beat.
     - low
     - Two status beats, the second a 32-bit count; the limit is 1 to 63.
     - Model test at the limit of 63; bench status checks.
   * - R12
     - 84 um macros on both edges of a 150 um core overlap by 18 um, and
       their rows need 223 of 225 um.
     - high
     - All eight macros in one row along the south edge, facing pairs across
       20 um channels.
     - Floorplan and placement run; floorplan check script in CI.
   * - R13
     - At 1.2 GHz each always-clocked 256 x 128 macro draws 3.36 mW from its
       Liberty alone, far more than the 2.0 mW counted for IR drop.
     - medium
     - Each SRAM wrapper gates its macro's clock with the access enable; the
       grid is sized for both figures.
     - Sign-off power and IR drop on the routed layout.
   * - R14
     - About 5,100 hold buffers on 1,019 SRAM inputs and the hold muxes of
       about 3,300 delay-line flops are missing from the cell estimate.
     - low
     - Both are in the estimate; the core is sized from the placed count.
     - First synthesis and placement counts in the run records.
   * - R15
     - Checks judged as each layer is read can all pass while a later
       write-back of the same iteration flips a bit (layer 6 reads +2 with
       old value +6 and writes -3), so convergence is reported for a word
       that fails its checks.
     - high
     - Convergence needs a whole iteration in which every check passed on
       the posteriors as read and no merge, the final flush included,
       changed a sign (Design Specification 4.3 and 4.4).
     - Model test of the rule (reported convergence implies every check
       holds on the output); bench decodes against the model.
   * - R16
     - With the limit at 40, a cfg reset alone returns the register to 20
       but the core keeps 40; a core reset alone leaves the core copy at its
       reset value while the register reads 40.
     - medium
     - The cfg side sends the settings after either reset ends and after
       every write; the core starts no decode until its copy is valid.
     - Bench cfg-reset run (settings after each reset alone).
   * - R17
     - A 40-bit table takes two 32-bit writes; a codeword loaded between them
       gets a mix of old and new LLRs with valid check bits.
     - medium
     - The first write only stages; the commit writes all 40 bits and the
       check bits at once; a codeword copies its table when its header is
       accepted.
     - Bench table-atomic run; Interface Specification section 4.
   * - R18
     - The planned register file of two 64-entry words holds each row for
       128 cycles, but entry ``j`` of a row is last read in the cycle in
       which the next row writes it. The second word doubles the five read
       ports (7,909 of a lane's cells in its trial synthesis).
     - low
     - One 64-entry word, with entries 1 and 2 copied at the end of a row
       for the Chase evaluator (4,682 cells).
     - Lane unit test (read-before-write in every cycle, rows back to back
       with stalls); bench decodes against the model.
   * - R19
     - Eight of the nine scan chains end on a flop without a reset, so in
       ``func`` after a reset ``scan_out`` shows that flop's unknown power-up
       value.
     - low
     - The scan stage gates each ``scan_out`` with ``test_mode``, so it
       reads 0 in ``func``.
     - Four-state reset simulation and scan shift simulation on the
       stitched netlist of the place-3 database (both pass).

2 What has been run
===================

The coverage named in the table has been run as far as the design has been
built. The model tests (R1 to R3, R6, R11 and R15 at function level), the lane
unit test (R6, R18), the decode-core unit test and the twelve testbench runs
(R4, R5, R7 to R10, R15 to R17 against the model's vectors) pass on the RTL.
The floorplan and placement run and its check script cover R12 and R14. The
four-state reset simulation (R7) passes on the synthesized netlist of run
place-3 and on its stitched netlist (R19), and the sign-off crossings
check (R9) passes on the placed database of run place-3 and on the stitched
database of run cts-2. Gate simulation from random starts (R5, R7) passes on
the synthesized netlist and on the stitched database (run signoff-cts-2).
On the routed layout of run route-3 (run signoff-1), with each SRAM clock gated
by its access enable, sign-off power passed at 73.171 mW for the workload and
static IR drop passed (R13); both are estimates for the macros, whose power
is only what their Liberty gives. In the same run gate simulation (R5, R7),
crossings (R9) and the four-state reset simulation on the final netlist
passed. The chosen seed has no boundary stalls, so the
stall path of R2 is run only by the decode-core unit test, with stall-heavy
packages: behavioural lanes under one, and the real lanes under another
against the reference model's results for that package (11,557 stall cycles
over seven codewords, 300 of them inside Chase evaluations).
