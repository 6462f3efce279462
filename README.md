# gldpc_decoder

`gldpc_decoder` is the soft-decision decoder of a quasi-cyclic generalized LDPC
code of 9,216 bits, for the read path of an SSD controller. Soft reads stream
in, four check lanes update 8-bit posteriors layer by layer (offset min-sum on
seven single-parity layers, a max-log Chase SISO on two extended-Hamming
layers), and hard decisions with a status word stream out. The block is
hardened flat on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![Routed layout: signal wires on M3 to M7 over the macro row along the south edge](runs/route.png)

The picture is the routed GDS of run `route-3` (`runs/route-3.rst`, drawn by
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
| core_clk setup at SS, placed (func) | WNS no worse than -42 ps (5% of the period) | +10.9 ps, TNS 0 | `place-3`, held by `make check-timing` in CI |
| core_clk setup at SS, clock tree and global route (func) | met | -30.6 ps after the tree (`cts-3`); -26.4 ps at global route on an earlier pass (`cts-2`); with hold repair at global route the stage ended at -1,067.5 ps (`grt-4`); the stage now repairs setup only and ends at -40.7 ps on 40 endpoints (`grt-5`) | `cts-2`, `cts-3`, `grt-4`, `grt-5` |
| Setup at SS, routed (func and shift) | met | -47.6 ps on 127 of 32,591 endpoints, TNS -1.165 ns, without an ECO | `signoff-1` on `route-3` |
| Hold, routed | met | -176.2 ps (SS), -159.1 ps (TT), -141.5 ps (FF), 304 to 561 endpoints, without an ECO | `signoff-1` on `route-3` |
| Hold at SS and FF, global route | met | +5.0 ps (SS), +1.8 ps (FF) on an earlier pass; -131.6 ps (SS), -102.0 ps (FF) on the committed stage, left to the ECO | `cts-2`, `grt-5` |
| cfg_clk setup at SS | met | +166.5 ps at global route, +1,320.6 ps placed | `cts-2`, `place-3` |
| Shift mode, placed | met | every group met (core_clk +9,174 ps, max_delay +7,831 ps) | `place-3` |
| core_clk skew | at most 80 ps | 510.0 ps (SS), 341.8 ps (FF) over every sink on the routed layout; 348.0 ps, 201.9 ps on the tree database; the root clock gates are the earliest sinks | `scripts/check_skew.tcl`, `signoff-1` |
| SLVT share | at most 35% of cells | 6.4% of the logic cells on the routed layout | `scripts/check_vt_share.tcl`, `signoff-1` |
| Idle against full-load standard-cell power | at most 15% | 5.4% (2.677 against 49.854 mW, TT) on the routed layout, but the script fails: its activity annotates 84.5% of the switching pins (90% needed); 4.7% on `place-3` | `scripts/check_power.py`, `signoff-1` |
| Four-state reset simulation (R7) | no control output unknown after reset | passes on the synthesized and on the final netlist | `tests/reset/run.sh`, `signoff-1` |
| Scan shift through every chain | no bit lost or inverted | 9 chains pass on the routed database | `tests/scan/run.sh`, `signoff-1` |
| Fixed latencies on a netlist | 1 cycle; at most 15 cycles | 1 cycle; 13 cycles (40 rows) on the routed database | `tests/latency/run.sh`, `signoff-1` |
| Bench runs | all pass | 12 of 12, 17 s together | `make bench` |
| Gate simulation | every run from random starts on both netlists | 24 of 24 (synthesized netlist and route-3's final netlist) | `signoff-1` |
| Netlist size and structure | at most 1.5 times 104,000 cells; no unlisted latch, loop or unread input | 74,851 logic cells; structure passes with `reg_wdata[30]` listed | `signoff-cts-2` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only bench,mutants` (default draw) |
| Coverage | 90% of lines and branches | 99.2% of lines, 95.5% of branches before exclusions; 100% after | `signoff run --only coverage` |
| Crossings | every crossing listed | pass (8 items, 87 crossings) on the placed and the stitched databases | `signoff run --only crossings` on `place-3`, `signoff-cts-2` |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL: lock, placement, sdc, constrained, exceptions pass | `make early` on `place-3` |
| Detailed routing | no marker | 0 markers after 9 iterations, 896,712 um of wire, 1 h 53 min at 8 threads | `route-3` |
| DRC, LVS, static IR drop, power | pass | pass (DRC on 85 of 425 windows); power 73.171 mW | `signoff-1` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: rtl, slack, clocks and electrical open, 24 checks passed; the first run (SIGNOFF FAIL) also failed sdc and record | `signoff-2`, `signoff-1` (`runs/signoff-1.rst`) |

## Status

The block is **not signed off**. The committed flow reaches a routed layout
with no marker (`route-3`), fill, GDS and hand-off views. Whole `signoff run`s
judged that layout without an ECO: the second ended SIGNOFF OPEN
(`signoff-2`, 24 checks passed), with setup, hold, slew and port-register
skew missing and `rtl` finding no partner for some registers; each miss
stands in `signoff/pending`. The first (`signoff-1`) also failed `sdc`,
since the scan ports had no budget listed, and `record`.
The ECO's first run crashed in detailed routing (`eco-1`).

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
* Scan stitching, clock tree, global and detailed routing (0 markers,
  `route-3`), fill, GDS and hand-off views of the committed flow, and the
  project's own sign-off scripts (`make own-checks`, with `make
  own-check-cases` running each on its bad inputs).
* On the routed layout (`signoff-1`): DRC, LVS, static IR drop, power,
  grid, routing, placement, macros, equivalence, gate simulation, crossings,
  the testbench, coverage and mutants pass; so do the scan shift, reset and
  latency simulations and the SLVT share.

Open:

* The ECO stage (`flow/eco.tcl`, `flow/eco_route.tcl`) has not yet written
  a database. Its first run moved the read-capture gates of state banks 0
  and 1 onto their macro gate's leaf (run `hold-1`: those banks' 256
  read-data registers are clocked about 290 ps after their macros), repaired
  setup and hold, and crashed in detailed routing, which it ran in the same
  session with the other wires in place (45 GB). Detailed routing now runs
  in a session of its own, from the guides with every signal wire removed,
  and has not yet run (about two hours, as `route-3`).
* Until then, on route-3's layout: setup -47.6 ps at SS on 127 endpoints,
  hold -176.2 ps at SS and -141.5 ps at FF, 401 pins over the 0.32 ns slew
  limit at SS, port registers up to 171.3 ps from the mean clock arrival,
  and clock slew 127.9 ps at TT on 19 pins (`signoff-1`).
* `rtl`: synthesis maps small unpacked arrays as memories and names their
  bits by flat index, so the check finds no partner for 1,119 registers of
  the RTL and 867 of the netlist, and reports 11,924 registers. Fixing it
  means a synthesis change and a new pass from synthesis.
* core_clk skew is 510 ps at SS over every sink on the routed layout (80 ps
  allowed); the root clock gates are the earliest sinks. Hold repair after
  the tree added about 8,500 buffers, and the chain order ignores the gated
  groups. The root clock gates' enable registers are clocked at the leaves,
  about 400 ps after the gates.
* The power script fails on the routed layout: its activity annotates
  84.5% of the switching pins, since it leaves out the buffers the flow
  added and the flops' scan pins; the ratio it measures is 5.4%.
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
