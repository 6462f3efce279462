# gldpc_decoder

`gldpc_decoder` is the soft-decision decoder of a quasi-cyclic generalized LDPC
code of 9,216 bits, for the read path of an SSD controller. Soft reads stream
in, four check lanes update 8-bit posteriors layer by layer (offset min-sum on
seven single-parity layers, a max-log Chase SISO on two extended-Hamming
layers), and hard decisions with a status word stream out. The block is
hardened flat on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![Routed layout: signal wires on M3 to M7 over the macro row along the south edge](runs/route.png)

The picture is the routed GDS of run `eco-vt-4`, the layout of sign-off runs
`signoff-10` and `signoff-11` (`runs/route-7.rst`, drawn by `make image-routed`): the top cell's shapes on M3 to M7, one colour a layer,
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
| Placed cells | about 52,000 | 89,259 logic cells on eco-vt-4's routed layout (88,276 on eco-vt-3's); 81,179 synthesized (`names-5`) | `signoff-10` |
| Macro area | at least 9,899 um2 | 9,899.5 um2 | `place-1` |
| Core, 1.5:1 at 53% utilization | 53% at the floorplan | core 243.648 x 162.0 um (39,471 um2) in a die of 247.968 x 166.32 um (41,242 um2) by sign-off's measure; 53.2% at the floorplan, 60% routed (23,638 um2) | `names-5`, `eco-7`, `signoff-10` |
| core_clk setup at SS, placed (func) | WNS no worse than -42 ps (5% of the period) | +11.5 ps with the committed synthesis (`names-2`); +10.9 ps, TNS 0 on the netlist of the routed layout (`place-3`) | `names-2`, `place-3`, held by `make check-timing` in CI |
| core_clk setup at SS, clock tree and global route (func) | met | -116.6 ps after the tree's repair (`cts-6`), -117.6 ps on 353 endpoints at global route (`grt-9`); -35.4 ps and -20.8 ps on the previous pass (`cts-5`, `grt-8`) | `cts-6`, `grt-9` |
| Setup at SS, routed (func and shift) | met | -26.5 ps at SS in `func` on 39 endpoints (worst `u_post_bank_3.rdata[4]` to `u_router.cut_fifo[28]`) and -0.7 ps on the `corr_valid` output, met at TT, FF and in `shift`, after the ECO and 753 Vt swaps (-161.7 ps on 613 endpoints before the swaps, on the flow's extraction); -44.8 ps on 85 endpoints on eco-vt-3's layout | `signoff-10` on `eco-vt-4` |
| Hold, routed | met | -34.8 ps at SS on 36 endpoints (post bank 0's read data into its capture registers), -7.9 ps at TT on 3, -28.6 ps at FF on 28 (the llr table SRAM's address), in both modes: the ECO repaired hold on route-6's parasitics and then routed every net again; met on eco-vt-3's layout (`signoff-8`) | `signoff-10` on `eco-vt-4` |
| Port-register skew and clock-pin slew | within 41.65 ps of the mean; 60 ps at TT | 67.4 ps (SS), 30 of 142 over, worst the head of chain 0 (`u_llr_table.u_sram.rdata[32]`); 59.6 ps (TT), 53.2 ps (FF); clock-pin slew 91.4 ps on 2 pins; 142.1 ps at SS on eco-vt-3's layout (`signoff-8`), before the ECO pulled the late port registers to the mean | `signoff-10` |
| Hold at SS and FF, global route | met | +8.6 ps (SS), +5.6 ps (FF) after 1,611 delay cells (`grt-9`); the tree's hold buffers fell from 8,468 to 2,407 with the chains ordered by clock leaf (`cts-5` against `cts-6`) | `grt-9`, `cts-6` |
| cfg_clk setup at SS | met | +166.5 ps at global route, +1,320.6 ps placed | `cts-2`, `place-3` |
| Shift mode, placed | met | every group met (core_clk +9,174 ps, max_delay +7,831 ps) | `place-3` |
| core_clk skew | at most 80 ps | 514.7 ps (SS), 339.3 ps (FF) over every sink on eco-vt-4's layout, flops alone 431.8 to 677.4 ps and 272.3 to 446.0 ps; 324.6 ps, 187.8 ps on the tree database; the root clock gates are the earliest sinks | `scripts/check_skew.tcl` on `eco-vt-4` |
| SLVT share | at most 35% of cells | 8.6% of the logic cells on eco-vt-4's layout | `scripts/check_vt_share.tcl` on `eco-vt-4` |
| Idle against full-load standard-cell power | at most 15% | 5.2% (2.642 against 50.565 mW, TT) on eco-vt-4's layout | `scripts/check_power.py` on `eco-vt-4` |
| Four-state reset simulation (R7) | no control output unknown after reset | passes on the synthesized and on eco-vt-4's final netlist | `tests/reset/run.sh` on `eco-vt-4` |
| Scan shift through every chain | no bit lost or inverted | 9 chains pass on eco-vt-4's database, in the order that the tree stage wrote | `tests/scan/run.sh` on `eco-vt-4` |
| Fixed latencies on a netlist | 1 cycle; at most 15 cycles | pass on eco-vt-4's final netlist | `tests/latency/run.sh` on `eco-vt-4` |
| Bench runs | all pass | 12 of 12, 17 s together | `make bench` |
| Gate simulation | every run from random starts on both netlists | 24 of 24 (synthesized netlist and eco-vt-4's final netlist) | `signoff-10` |
| Netlist size and structure | at most 1.5 times 104,000 cells; no unlisted latch, loop or unread input | 81,179 synthesized cells (81,171 by sign-off's count), 89,259 logic cells on the final netlist; size and structure pass | `signoff-10` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 caught (93.3%, 90%); the 4 survivors are those of `runs/mutants.rst` | `signoff-11` (default draw) |
| Coverage | 90% of lines and branches | 99.2% of lines, 95.5% of branches before exclusions; 100% after | `signoff run --only coverage`, `signoff-6`; passes in `signoff-11` |
| Crossings | every crossing listed | pass on eco-vt-4's netlist | `signoff-10` |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL: lock, placement, sdc, constrained, exceptions pass | `make early` on `place-3` |
| Detailed routing | no marker | 0 markers after the ECO's full routing, 1 h 27 min at 12 threads, 40.3 GB peak, 931,535 um; route-6 before it: 0 markers, 1 h 33 min, 36.8 GB | `eco-7`, `route-6` |
| Register names against the RTL (`rtl`) | every register proved | pass on eco-vt-4's netlist, 4 of 49,292 compare points on 20,000 random cycles rather than a proof | `signoff-10` |
| DRC, LVS | pass | pass on eco-vt-4's GDS (0 markers judged in 85 of 425 windows; every database wire in the GDS) | `signoff-10` |
| Routing rules | pass | pass, 0 markers | `signoff-11` |
| Static IR drop, power | pass | pass; 8.37 mV (1.20%) on VDD, 8.67 mV (1.24%) on VSS, power 73.867 mW | `signoff-11` |
| Slew and capacitance | Liberty's and the SDC's limits | slew over 0.32 ns on 107 pins at SS (worst 0.532 ns), 51 at TT, 45 at FF, after the ECO's slew repair (307 pins at SS on eco-vt-3's layout); capacitance met | `signoff-10` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed; slack, clocks and electrical open, each in `signoff/pending`; signoff-10 on the same layout ended SIGNOFF FAIL on mutants, power and ir, which stopped on a full disk | `signoff-11`, `signoff-10` (`runs/route-7.rst`) |

## Status

The block is **not signed off**. This pass ran the ECO on route-6's layout
(`eco-7`, `runs/route-7.rst`): the port registers, which the tree stage had
balanced among themselves 90 ps after the mean clock arrival, were moved
to earlier nets of their own clock domains (`flow/port_clocks.tcl`), the
delay cells behind the inputs taken out, slew, setup and hold repaired,
and the whole design routed again (0 markers). 753 Vt swaps followed
(`eco-vt-4`). Against eco-vt-3's layout, port-register skew fell from
142.1 ps to 67.4 ps at SS, setup from -44.8 ps on 85 endpoints to -26.5 ps
on 39, and slew misses from 307 pins to 107; hold, met on eco-vt-3, now
misses on 36 endpoints at SS and 28 at FF, since the ECO's hold repair
was made on route-6's wires and every net was then routed again. The
whole `signoff run` on eco-vt-4's layout (`signoff-10`) stopped short on a
full disk; its repeat (`signoff-11`) ended SIGNOFF OPEN, with slack, clocks and electrical open. Every miss stands in
`signoff/pending` with its figure.

This pass adds a stage after the Vt swaps, `make eco-fix`
(`flow/eco_fix.tcl`, `runs/route-8.rst`): it repairs slew, hold and
clock-pin slew on the routed parasitics, pulls the port registers once
more, and routes only the nets that it changes, with the other wires in
place. On eco-vt-4's layout its repair met hold at SS and FF with 10 ps of
margin and took setup from -26.5 ps to -21.5 ps on its parasitics
(`eco-fix-2`). Its detailed routing stopped on DRT-1231 (a pin without
access point) on pins of untouched nets, three times in a first try and
twice in a second, each stop costing a sweep of the whole die, and the
second try was stopped unfinished after an hour and a half; the final stage still takes the Vt swaps' database,
and the figures above are eco-vt-4's.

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
* Scan stitching, the chains ordered again by clock leaf after the tree,
  clock tree, global and detailed routing, the ECO with the port registers
  pulled to the mean, Vt swaps for setup and hold, fill, GDS and hand-off
  views of the committed flow, and the project's own sign-off scripts
  (`make own-checks`, with `make own-check-cases` running each on its bad
  inputs).
* On eco-vt-4's layout (`signoff-11`): `rtl`, crossings, routing rules, DRC, LVS, IR drop, power, grid, placement, macros, equivalence, gate simulation, the testbench, coverage and mutants pass; so do the SLVT share, idle power, the reset, scan and fixed-latency simulations.

Open:

* Hold: -34.8 ps at SS on 36 endpoints, the worst post bank 0's macro
  output into its read-capture register, whose clock arrives 677.4 ps
  after the edge (a BUFx8 leaf above the capture gate drives 19.4 fF in
  146.0 ps on the new routes, and the ECO's far-load buffer adds 31.5 ps);
  -28.6 ps at FF on 28, the llr table SRAM's address inputs. Hold repair
  after the ECO's routing needs new wires: `make eco-fix` makes that
  repair and routes the changed nets alone; its first run (`eco-fix-2`)
  was stopped unfinished in detailed routing after repeated DRT-1231 stops
  (`runs/route-8.rst`, section 4).
* Setup at SS in `func`: -26.5 ps on 39 endpoints, the worst from post
  bank 3's read-capture registers to the router, and -0.7 ps on the
  `corr_valid` output. Slew repair's repeaters on those read-data nets are
  put inside the channel fence, which they do not join, and legalization
  moves them 76 to 80 um out of it (`runs/route-7.rst`, section 3).
* Port-register skew 67.4 ps at SS (41.65 ps allowed), 30 of 142 over: the
  worst, the head of chain 0, hangs on its capture gate's own late net;
  two groups of corr_data registers found no earlier net of their domain.
  Clock-pin slew 91.4 ps at TT on 2 pins. The tree stage still balances
  the port registers toward the latest of them; with the pull in its place
  (trial `cts-t4`) they came within 48.1 ps of the mean on its estimates,
  with setup 22.7 ps better after its repair. That change waits for the
  next pass from the tree stage.
* Slew over 0.32 ns on 107 pins at SS.
* core_clk skew is 514.7 ps at SS over every sink (80 ps allowed); the root
  clock gates are the earliest sinks, and the flops alone spread 245.6 ps.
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
`build/gldpc_decoder/handoff/`, each corner from a session of its own: GDS, abstract LEF, netlist, SPEF, timing
models at SS and FF (`func`), and the SDC of each mode and corner.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS verdict counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and
pytest (installed by `.ci/run`).
