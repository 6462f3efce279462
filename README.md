# gldpc_decoder

`gldpc_decoder` is the soft-decision decoder of a quasi-cyclic generalized LDPC
code of 9,216 bits, for the read path of an SSD controller. Soft reads stream
in, four check lanes update 8-bit posteriors layer by layer (offset min-sum on
seven single-parity layers, a max-log Chase SISO on two extended-Hamming
layers), and hard decisions with a status word stream out. The block is
hardened flat on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![Routed layout: signal wires on M3 to M7 over the macro row along the south edge](runs/route.png)

The picture is the routed GDS of run `eco-vt-3`, the layout of sign-off runs
`signoff-8` and `signoff-9` (`runs/route-6.rst`, drawn by `make image-routed`): the top cell's shapes on M3 to M7, one colour a layer,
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
| Placed cells | about 52,000 | 93,470 instances on the routed layout (fill apart), 88,276 logic cells; 81,179 synthesized (`names-5`) | `grt-9`, `signoff-8` |
| Macro area | at least 9,899 um2 | 9,899.5 um2 | `place-1` |
| Core, 1.5:1 at 53% utilization | 53% at the floorplan | core 244.08 x 162.0 um (39,541 um2) in a die of 248.4 x 166.32 um; 53.2% at the floorplan, 60% routed (23,487 um2) | `names-5`, `route-6` |
| core_clk setup at SS, placed (func) | WNS no worse than -42 ps (5% of the period) | +11.5 ps with the committed synthesis (`names-2`); +10.9 ps, TNS 0 on the netlist of the routed layout (`place-3`) | `names-2`, `place-3`, held by `make check-timing` in CI |
| core_clk setup at SS, clock tree and global route (func) | met | -116.6 ps after the tree's repair (`cts-6`), -117.6 ps on 353 endpoints at global route (`grt-9`); -35.4 ps and -20.8 ps on the previous pass (`cts-5`, `grt-8`) | `cts-6`, `grt-9` |
| Setup at SS, routed (func and shift) | met | -44.8 ps at SS in `func` on 85 endpoints (worst `corr_ready` to `u_corr_output.corr_data[11]`), met at every other corner and in `shift`, after 636 Vt swaps (-148.5 ps on 518 endpoints before, on the flow's extraction) | `signoff-8` on `eco-vt-3` |
| Hold, routed | met | met at SS, TT and FF in both modes: the chains ordered by clock leaf, hold repaired at global route and 6 hold swaps to RVT | `signoff-8` on `eco-vt-3` |
| Port-register skew and clock-pin slew | within 41.65 ps of the mean; 60 ps at TT | 142.1 ps (SS), 91 of 142 over, worst the head of chain 1 among post bank 0's read-capture registers; 83.7 ps on 4 pins; 32.7 ps on the tree stage's estimates (`cts-6`) | `signoff-8` |
| Hold at SS and FF, global route | met | +8.6 ps (SS), +5.6 ps (FF) after 1,611 delay cells (`grt-9`); the tree's hold buffers fell from 8,468 to 2,407 with the chains ordered by clock leaf (`cts-5` against `cts-6`) | `grt-9`, `cts-6` |
| cfg_clk setup at SS | met | +166.5 ps at global route, +1,320.6 ps placed | `cts-2`, `place-3` |
| Shift mode, placed | met | every group met (core_clk +9,174 ps, max_delay +7,831 ps) | `place-3` |
| core_clk skew | at most 80 ps | 455.8 ps (SS), 295.2 ps (FF) over every sink on the routed layout, flops alone 188.7 ps and 131.7 ps; 324.6 ps, 187.8 ps on the tree database; the root clock gates are the earliest sinks | `scripts/check_skew.tcl`, `signoff-8` |
| SLVT share | at most 35% of cells | 7.6% of the logic cells on the routed layout | `scripts/check_vt_share.tcl`, `signoff-8` |
| Idle against full-load standard-cell power | at most 15% | 5.2% (2.604 against 50.074 mW, TT) on the routed layout | `scripts/check_power.py`, `signoff-8` |
| Four-state reset simulation (R7) | no control output unknown after reset | passes on the synthesized and on the final netlist | `tests/reset/run.sh`, `signoff-8` |
| Scan shift through every chain | no bit lost or inverted | 9 chains pass on the routed database, in the order that the tree stage wrote | `tests/scan/run.sh`, `signoff-8` |
| Fixed latencies on a netlist | 1 cycle; at most 15 cycles | pass on eco-vt-3's final netlist and on cts-6's; the time-outs on eco-vt-2's netlist, whose registers `rtl` could not pair, did not recur | `tests/latency/run.sh`, `signoff-8` |
| Bench runs | all pass | 12 of 12, 17 s together | `make bench` |
| Gate simulation | every run from random starts on both netlists | 24 of 24 (synthesized netlist and eco-vt-3's final netlist) | `signoff-8` |
| Netlist size and structure | at most 1.5 times 104,000 cells; no unlisted latch, loop or unread input | 81,179 synthesized cells (81,171 by sign-off's count), 88,276 logic cells on the final netlist; size and structure pass | `signoff-8` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 caught (93.3%, 90%); the 4 survivors are those of `runs/mutants.rst` | `signoff-8` (default draw) |
| Coverage | 90% of lines and branches | 99.2% of lines, 95.5% of branches before exclusions; 100% after | `signoff run --only coverage`, `signoff-6`; passes in `signoff-8` |
| Crossings | every crossing listed | pass on eco-vt-3's netlist | `signoff-8` |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL: lock, placement, sdc, constrained, exceptions pass | `make early` on `place-3` |
| Detailed routing | no marker | 0 markers, 1 h 33 min at 12 threads, 36.8 GB, 928,414 um | `route-6` |
| Register names against the RTL (`rtl`) | every register proved | pass on eco-vt-3's netlist, 4 of 49,292 compare points on 20,000 random cycles rather than a proof; signoff-8 failed only on the old pending row | `signoff-8` |
| DRC, LVS | pass | pass on eco-vt-3's GDS (0 markers judged in 85 of 425 windows; every database wire in the GDS) | `signoff-8` |
| Routing rules | pass | pass, 0 markers | `signoff-8` |
| Static IR drop, power | pass | pass; 8.4 mV (1.20%) on VDD, 8.7 mV (1.24%) on VSS, power 73.389 mW | `signoff-8` |
| Slew and capacitance | Liberty's and the SDC's limits | slew over 0.32 ns on 307 pins at SS (worst 0.662 ns), clock-gate SE pins up to 0.506 ns at FF; capacitance met; no repair after routing | `signoff-8` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed; slack, clocks and electrical open, each in `signoff/pending`; signoff-8 before the pending update ended SIGNOFF FAIL on the old rtl row alone | `signoff-9`, `signoff-8` (`runs/route-6.rst`) |

## Status

The block is **not signed off**. This pass ran the committed flow from
synthesis (`names-5`, which keeps both handshake registers) to routing
(`route-6`, 0 markers), with the scan chains ordered by clock leaf once
the tree is built and hold repaired at global route (`runs/route-6.rst`).
The ECO did not run on it; 636 Vt swaps (`eco-vt-3`), which change no
wire, took setup from -148.5 ps to -31.7 ps on the flow's extraction and
met hold at FF. The whole `signoff run` on that layout (`signoff-8`) ended
SIGNOFF FAIL on the `rtl` row of the old layout alone: `rtl` now passes.
With the pending list updated, the repeat run (`signoff-9`) ended SIGNOFF
OPEN, with slack, clocks and electrical open: every miss stands in
`signoff/pending` with its figure.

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
  clock tree, global and detailed routing, ECO, Vt swaps for setup and
  hold, fill, GDS and hand-off views of the committed flow, and the
  project's own sign-off scripts (`make own-checks`, with `make
  own-check-cases` running each on its bad inputs).
* On eco-vt-3's layout (`signoff-8`): hold at every corner in both modes,
  `rtl`, crossings, routing rules, DRC, LVS, IR drop, power, grid,
  placement, macros, equivalence, gate simulation, the testbench, coverage
  and mutants pass; so do the SLVT share, idle power, the reset, scan and
  fixed-latency simulations.

Open:

* Setup at SS in `func`: -44.8 ps on 85 endpoints, the worst from the
  `corr_ready` input to `u_corr_output.corr_data[11]`; the tree stage ended
  at -116.6 ps and global route at -117.6 ps, against -35.4 ps and -20.8 ps
  on the previous pass. The worst path after the tree runs from a post
  bank's read-capture register to the router through two wire buffers,
  one of them driving 39.4 fF in 120.6 ps.
* Port-register skew 142.1 ps at SS (41.65 ps allowed) and clock-pin slew
  83.7 ps at TT on 4 pins: the post banks' read-capture registers arrive
  latest after routing, and one of them heads chain 1; the tree stage's
  balancing (32.7 ps on its estimates) did not hold after routing.
* Slew over 0.32 ns on 307 pins at SS, with no repair after routing; the
  ECO (`flow/eco.tcl`, now legalizing with every cell free) has not run on
  this pass.
* core_clk skew is 455.8 ps at SS over every sink (80 ps allowed); the root
  clock gates are the earliest sinks, and the flops alone spread 188.7 ps.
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
