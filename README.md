# gldpc_decoder

`gldpc_decoder` is the soft-decision decoder of a quasi-cyclic generalized LDPC
code of 9,216 bits, for the read path of an SSD controller. Soft reads stream
in, four check lanes update 8-bit posteriors layer by layer (offset min-sum on
seven single-parity layers, a max-log Chase SISO on two extended-Hamming
layers), and hard decisions with a status word stream out. The block is
hardened flat on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![Routed layout: signal wires on M3 to M7 over the macro row along the south edge](runs/route.png)

The picture is the routed GDS of run `eco-fix-1` (`runs/eco-fix-1.rst`, drawn by
`make image-routed`): the top cell's shapes on M3 to M7, one colour a layer,
supply straps on M5 to M7 included. The placed database of run `place-3`
is drawn in `runs/place.png`.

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
| core_clk setup at SS, placed (func) | WNS no worse than -42 ps (5% of the period) | +11.5 ps with the committed synthesis (`names-2`); +10.9 ps, TNS 0 on the netlist of the routed layout (`place-3`) | `names-2`, `place-3`, held by `make check-timing` in CI |
| core_clk setup at SS, clock tree and global route (func) | met | -30.6 ps after the tree (`cts-3`); -26.4 ps at global route on an earlier pass (`cts-2`); with hold repair at global route the stage ended at -1,067.5 ps (`grt-4`); the stage now repairs setup only and ends at -40.7 ps on 40 endpoints (`grt-5`) | `cts-2`, `cts-3`, `grt-4`, `grt-5` |
| Setup at SS, routed (func and shift) | met | -278.9 ps on 124 of 32,591 endpoints, TNS -6.356 ns, after two ECO rounds; -47.6 ps on 127 endpoints without an ECO (`signoff-1` on `route-3`) | `signoff-3` on `eco-fix-1` |
| Hold, routed | met | met at SS and TT, -9.8 ps at FF on 6 endpoints; -176.2 ps (SS) to -141.5 ps (FF) without an ECO | `signoff-3`, `signoff-1` |
| Port-register skew and clock-pin slew | within 41.65 ps of the mean; 60 ps at TT | 96.4 ps (SS), 65 of 142 over; 89.7 ps on 1 pin; 171.3 ps and 127.9 ps on 19 pins without an ECO | `signoff-3`, `signoff-1` |
| Hold at SS and FF, global route | met | +5.0 ps (SS), +1.8 ps (FF) on an earlier pass; -131.6 ps (SS), -102.0 ps (FF) on the committed stage, left to the ECO | `cts-2`, `grt-5` |
| cfg_clk setup at SS | met | +166.5 ps at global route, +1,320.6 ps placed | `cts-2`, `place-3` |
| Shift mode, placed | met | every group met (core_clk +9,174 ps, max_delay +7,831 ps) | `place-3` |
| core_clk skew | at most 80 ps | 489.2 ps (SS), 301.5 ps (FF) over every sink on the routed layout, flops alone 223.7 ps and 142.8 ps; 348.0 ps, 201.9 ps on the tree database; the root clock gates are the earliest sinks | `scripts/check_skew.tcl`, `signoff-3` |
| SLVT share | at most 35% of cells | 6.4% of the logic cells on the routed layout | `scripts/check_vt_share.tcl`, `signoff-3` |
| Idle against full-load standard-cell power | at most 15% | 5.4% (2.695 against 50.263 mW, TT) on the routed layout; 4.7% on `place-3` | `scripts/check_power.py`, `signoff-3` |
| Four-state reset simulation (R7) | no control output unknown after reset | passes on the synthesized and on the final netlist | `tests/reset/run.sh`, `signoff-3` |
| Scan shift through every chain | no bit lost or inverted | 9 chains pass on the routed database | `tests/scan/run.sh`, `signoff-3` |
| Fixed latencies on a netlist | 1 cycle; at most 15 cycles | 1 cycle; 13 cycles (40 rows) on the routed database | `tests/latency/run.sh`, `signoff-3` |
| Bench runs | all pass | 12 of 12, 17 s together | `make bench` |
| Gate simulation | every run from random starts on both netlists | 24 of 24 (synthesized netlist and eco-fix-1's final netlist) | `signoff-3` |
| Netlist size and structure | at most 1.5 times 104,000 cells; no unlisted latch, loop or unread input | 74,851 logic cells; structure passes with `reg_wdata[30]` listed | `signoff-cts-2` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only bench,mutants` (default draw) |
| Coverage | 90% of lines and branches | 99.2% of lines, 95.5% of branches before exclusions; 100% after | `signoff run --only coverage` |
| Crossings | every crossing listed | pass (8 items, 87 crossings) on the placed and the stitched databases | `signoff run --only crossings` on `place-3`, `signoff-cts-2` |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL: lock, placement, sdc, constrained, exceptions pass | `make early` on `place-3` |
| Detailed routing | no marker | 0 markers; 1 h 53 min at 8 threads (`route-3`); the ECO rounds routed the whole design again, 1 h 13 min and 1 h 8 min at 12 threads | `route-3`, `eco-2`, `eco-fix-1` |
| Register names against the RTL (`rtl`) | every register proved | 11,924 of 15,240 reported on the layout's netlist; 512 of 16,204 on a trial netlist of the committed synthesis | `signoff-3`, `names-2` |
| DRC, LVS | pass | fail on eco-fix-1's GDS: 28,960 DRC markers (85 of 425 windows) from the missing patches, 17 M2 shapes lost in the DEF-to-GDS stream; both passed on route-3's GDS | `signoff-3`, `signoff-1` |
| Routing rules | pass | fail on eco-fix-1's database: 16,182 markers, since the ECO's routing session extracted before writing and so dropped the router's patches (fixed, not rebuilt); passed on route-3 | `signoff-3`, `signoff-1` |
| Static IR drop, power | pass | pass; power 73.563 mW | `signoff-3` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, drc and lvs failed (since listed in `signoff/pending`), rtl, slack, clocks and electrical open, 21 checks passed; SIGNOFF OPEN on route-3 (`signoff-2`) | `signoff-3` (`runs/signoff-3.rst`), `signoff-2` |

## Status

The block is **not signed off**. The committed flow routes the design
(`route-3`), repairs it in two ECO rounds that each route the whole design
again from the guides (`eco-2`, `eco-fix-1`), and writes fill, GDS and
hand-off views from the second round's database. The whole `signoff run` on
that layout (`signoff-3`) ended SIGNOFF FAIL, with routing, DRC and LVS
failing; those rows were then added to `signoff/pending`, and every miss
stands there with its figure. `route-3`'s layout without an ECO
(`signoff-2`) remains the last one whose GDS passed DRC and LVS.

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
* Scan stitching, clock tree, global and detailed routing, two ECO rounds,
  fill, GDS and hand-off views of the committed flow, and the project's own
  sign-off scripts (`make own-checks`, with `make own-check-cases` running
  each on its bad inputs).
* On eco-fix-1's layout (`signoff-3`): IR drop, power, grid, placement,
  macros, equivalence, gate simulation, crossings, the testbench,
  coverage and mutants pass; so do the power ratio, the scan shift, reset
  and latency simulations and the SLVT share. Hold is met at SS and TT.
* Synthesis keeps the RTL's register names (arrays mapped to word registers
  before synthesis, no FSM recoding, equal `ld_wdata` flops kept apart).
  This change is committed after the layout above was made: on a trial
  netlist the `rtl` check reported 512 of 16,204 registers with none
  unpartnered (`names-2`, `runs/names-1.rst`), and the committed flow now
  places it at +11.5 ps.

Open:

* Setup at SS is -278.9 ps on 124 endpoints. The second ECO round met setup
  on its estimates, and the whole reroute after it lengthened long nets
  behind weak gates (`_080838_`, OAI21x1, 48.4 fF). The next pass must meet
  setup with margin before detailed routing, so that an ECO is small enough
  to route incrementally; routing a small change against the existing wires
  in a session of its own failed (1.7 million violations, `eco-fix-1`).
* Routing rules, DRC and LVS fail on eco-fix-1's layout. The ECO's routing
  session extracted the layout before it wrote the database, and extraction
  drops the router's patch shapes (16,182 routing markers, 28,960 in the
  deck's windows); `flow/eco_route.tcl` now writes first, but the layout has
  not been rebuilt with it. The DEF-to-GDS stream also loses 17 short M2
  jogs, where KLayout's reader joins a wire across a VIA23 pair.
* `rtl` on the layout's netlist: 11,924 of 15,240 registers reported, which
  the synthesis change above addresses once a new pass is routed. On the
  trial netlist all 512 `u_loader.ld_wdata` bits are still reported as
  differing (cause not found) and 126 registers are undecided.
* Port-register skew 96.4 ps at SS (41.65 ps allowed) and one clock pin at
  89.7 ps of slew at TT.
* core_clk skew is 489.2 ps at SS over every sink (80 ps allowed); the root
  clock gates are the earliest sinks, and the flops alone spread 223.7 ps.
  Hold repair after the tree added about 8,500 buffers, and the chain order
  ignores the gated groups.
* `flow/eco.tcl` now sets an estimate source before it reads the SPEF,
  like `flow/eco_fix.tcl`; this fix has not run.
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
