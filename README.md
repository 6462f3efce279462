# gldpc_decoder

`gldpc_decoder` is the soft-decision decoder of a quasi-cyclic generalized LDPC
code of 9,216 bits, for the read path of an SSD controller. Soft reads stream
in, four check lanes update 8-bit posteriors layer by layer (offset min-sum on
seven single-parity layers, a max-log Chase SISO on two extended-Hamming
layers), and hard decisions with a status word stream out. The block is
hardened flat on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![Placed layout: the macro row along the south edge, lanes and router above](runs/place.png)

The picture is the placed database of run `place-3` (`runs/place-3.rst`):
standard cells in blue, flip-flops in green, the eight macros in purple and
the channel regions' cells in orange.

## Targets and results

The specification's targets against the figures measured so far are given in
the next table. Each figure names the run that produced it; runs are
described in `runs/` and listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration time ratio (`iteration_cycles * lanes / 36864`) | at most 1.06 | 1.000 (9,216 cycles, 4 lanes) | bench `test=workload`, `make bench` |
| Worst modelled iteration | at most 4.5% over 9,216 slots | 9,216 slots, 0 stalls (seed 2) | `runs/model.rst` |
| Placed cells | about 52,000 | 86,909 with taps and scan ties, 81,096 synthesized | `place-3` |
| Macro area | at least 9,899 um2 | 9,899.5 um2 | `place-1` |
| Core, 1.5:1 at 53% utilization | 53% at the floorplan | 243.2 x 162.0 um, 53.5% at the floorplan, 57% placed, 60% at global route | `place-3`, `cts-2` |
| core_clk setup at SS, placed (func) | WNS no worse than -42 ps (5% of the period) | +10.9 ps, TNS 0 | `place-3`, held by `make check-timing` in CI |
| core_clk setup at SS, clock tree and global route (func) | met | -30.6 ps after the tree (`cts-3`); -26.4 ps at global route on an earlier pass (`cts-2`); with hold repair at global route the stage ended at -1,067.5 ps (`grt-4`); the stage now repairs setup only and ends at -40.7 ps on 40 endpoints, hold -131.6 ps (SS) left to the ECO after routing (`grt-5`) | `cts-2`, `cts-3`, `grt-4`, `grt-5` |
| Hold at SS and FF, global route | met | +5.0 ps (SS), +1.8 ps (FF) | `cts-2` |
| cfg_clk setup at SS | met | +166.5 ps at global route, +1,320.6 ps placed | `cts-2`, `place-3` |
| Shift mode, placed | met | every group met (core_clk +9,174 ps, max_delay +7,831 ps) | `place-3` |
| core_clk skew | at most 80 ps | 313.7 ps (SS), 183.7 ps (FF) over every sink, root clock gates included; flops alone 130 ps (SS) on `cts-1`; register spread 212.9 ps (SS) after repair on `cts-2`'s netlist | `scripts/check_skew.tcl` on `cts-1`, `make cts-timing` |
| SLVT share | at most 35% of cells | 4.8% placed, 5.9% after the tree | `place-3`, `cts-1` (`scripts/check_vt_share.tcl`) |
| Idle against full-load standard-cell power | at most 15% | 4.7% (1.157 against 24.832 mW, TT, ideal clocks) | `scripts/check_power.py` on `place-3` |
| Four-state reset simulation (R7) | no control output unknown after reset | passes on the synthesized netlist and on the stitched netlist | `tests/reset/run.sh`, `scan-2` |
| Scan shift through every chain | no bit lost or inverted | 9 chains pass | `tests/scan/run.sh` on `scan-2` and `cts-1` |
| Fixed latencies on a netlist | 1 cycle; at most 15 cycles | 1 cycle; 13 cycles (40 rows) | `tests/latency/run.sh` on the synthesized netlist and on `cts-1` |
| Bench runs | all pass | 12 of 12, 17 s together | `make bench` |
| Gate simulation | every run from random starts on both netlists | 24 of 24 (synthesized netlist and the stitched tree database) | `signoff-cts-2` |
| Netlist size and structure | at most 1.5 times 104,000 cells; no unlisted latch, loop or unread input | 74,851 logic cells; structure passes with `reg_wdata[30]` listed | `signoff-cts-2` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only bench,mutants` (default draw) |
| Coverage | 90% of lines and branches | 99.2% of lines, 95.5% of branches before exclusions; 100% after | `signoff run --only coverage` |
| Crossings | every crossing listed | pass (8 items, 87 crossings) on the placed and the stitched databases | `signoff run --only crossings` on `place-3`, `signoff-cts-2` |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL: lock, placement, sdc, constrained, exceptions pass | `make early` on `place-3` |
| Detailed routing, GDS, IR drop, DRC, LVS, whole sign-off | see the specification | not reached on the committed flow; a trial on the `cts-2` database went from 47,358 to 9,681 markers in three iterations (36 GB) before the session ended | `route-2` |

## Status

The block is **not signed off**. The committed flow reaches global routing
on the current netlist (`grt-5`: setup -40.7 ps, hold left to the ECO after
routing). No routed database or GDS of the committed flow exists, and no
`signoff run` of the whole configuration has been made.

Closed:

* Design Specification, Interface Specification and the review table (R1 to
  R19) in `doc/`.
* Reference model, code construction (seed 2, no boundary stalls), schedule
  generator and vector sets, with 42 model tests.
* The RTL of every unit at full size (four lanes), with the latency and
  hazard assertions, and the testbench, unit testbenches, coverage and
  mutants above. The RTL is frozen (Design Specification, section 10): a
  later change needs a reason from a report, a review finding or a failing
  test.
* Constraints for `func` and `shift`; synthesis, floorplan, grid and
  placement with timing closed at placement and held there by CI.
* The back-end stages (scan stitching, clock tree, global and detailed
  routing, ECO, fill, GDS) as scripts and make targets, and the project's own
  sign-off scripts (`make own-checks`, with `make own-check-cases` running
  each on its bad inputs).

Open:

* Hold repair at global route crowded the state-bank channel (271 hold
  buffers there against 10 in the earlier pass `cts-2`), its clock and
  read-data nets took detours, and setup fell to -1,067.5 ps (`grt-4`); a
  full reroute did not cure it (`regrt`) and half of M2 changed nothing
  (`grt-3`). Global routing now repairs setup only (`grt-5`), and hold
  (-131.6 ps at SS, -102.0 ps at FF) falls to the ECO stage after detailed
  routing, which has not yet run. Why `cts-2` escaped is not known
  (`runs/grt-4.rst`).
* Detailed routing has not finished on the committed flow; a trial on the
  `cts-2` database needed 30 to 40 minutes an iteration and 36 GB
  (`route-2`). Fill, GDS, hand-off views, IR drop, DRC, LVS and a whole
  `signoff run` follow it.
* The root clock gates' enable registers are clocked at the leaves, about
  400 ps after the gates, and lane 0's output stage loses 72 ps to skew
  inside its own gated tree (`cts-2`).
* core_clk skew is 314 ps at SS over every sink (80 ps allowed); the root
  clock gates are the earliest sinks. Hold repair after the tree added about
  8,500 buffers, and the chain order ignores the gated groups.
* `signoff/pending` lists the misses of the project's own scripts. Sign-off's
  own checks have been run only on netlists (`signoff-cts-2`) and on the
  placed database (`make early`).
* The scan stage gates `scan_out` with `test_mode` (R19); the tree stage
  ran on it (`cts-3`), routing has not finished.
* The cell count is well over the plan's 52,000 (specification, section 8.1,
  gives the reason for four lanes).
* Four mutants survive for reasons given in `runs/mutants.rst`. The chosen
  code package has no boundary stalls, so the stall path of the real lanes
  is run only by the decode-core unit test under a stall-heavy package
  (11,557 stall cycles over seven codewords, against the reference model),
  never by the top-level testbench.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Design Specification, Interface Specification, review findings |
| `model/` | reference model, code construction and schedule generator, vector generator |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `tests/` | model tests, unit testbenches, test vectors (`tests/cases/`) |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, layout picture and report excerpts |

## Test command

```
make ci
```

`make ci` runs the model tests, the unit testbenches, `signoff run --only
lock,design,bench,mutants,coverage`, the flow through detailed placement with
its checks (constraints, layout, floorplan and scan targets, and placed
setup within 5% of the period, each with its bad inputs), and `signoff run
--early` on the placed database. CI calls it through `.ci/run`. `make
signoff` builds the layout to GDS and the hand-off views, and runs
`signoff` and the project's own scripts on it; `make own-checks` runs those
scripts alone. `make handoff` writes the views for chip integration into
`build/gldpc_decoder/handoff/`: GDS, abstract LEF, netlist, SPEF, timing
models at SS and FF (`func`), and the SDC of each mode and corner.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS verdict counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and
pytest (installed by `.ci/run`).
