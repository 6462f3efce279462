# gldpc_decoder

`gldpc_decoder` is the soft-decision decoder of a quasi-cyclic generalized LDPC
code of 9,216 bits, for the read path of an SSD controller. Soft reads stream
in, four check lanes update 8-bit posteriors layer by layer (offset min-sum on
seven single-parity layers, a max-log Chase SISO on two extended-Hamming
layers), and hard decisions with a status word stream out. The block is
hardened flat on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![Routed layout: signal wires on M3 to M7 over the macro row along the south edge](runs/route.png)

The picture is the routed GDS of run `eco-vt-6`, the layout of sign-off run
`signoff-13` (`runs/route-9.rst`, drawn by `make image-routed`): the top cell's shapes on M3 to M7, one colour a layer,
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
| Placed cells | about 52,000 | 90,098 logic cells on eco-vt-6's routed layout (89,259 on eco-vt-4's); 81,179 synthesized (`names-5`) | `signoff-13` |
| Macro area | at least 9,899 um2 | 9,899.5 um2 | `place-1` |
| Core, 1.5:1 at 53% utilization | 53% at the floorplan | core 243.648 x 162.0 um (39,471 um2) in a die of 247.968 x 166.32 um (41,242 um2) by sign-off's measure; 53.2% at the floorplan, 60% routed (23,726 um2) | `names-5`, `eco-fix-3`, `signoff-12` |
| core_clk setup at SS, placed (func) | WNS no worse than -42 ps (5% of the period) | +11.5 ps with the committed synthesis (`names-2`); +10.9 ps, TNS 0 on the netlist of the routed layout (`place-3`) | `names-2`, `place-3`, held by `make check-timing` in CI |
| core_clk setup at SS, clock tree and global route (func) | met | -116.6 ps after the tree's repair (`cts-6`), -117.6 ps on 353 endpoints at global route (`grt-9`); -35.4 ps and -20.8 ps on the previous pass (`cts-5`, `grt-8`) | `cts-6`, `grt-9` |
| Setup at SS, routed (func and shift) | met | -16.0 ps at SS in `func` on 21 endpoints (worst post bank 0's read-capture register `rdata[113]` to the router's `cut_fifo[161]`), met at TT, FF, in `shift` and on every output, after the repair on the routed parasitics, a whole detailed route and 168 Vt swaps (-86.6 ps on 199 endpoints before the swaps, on the flow's extraction); -32.8 ps with the swaps that crossed cell families taken back (`signoff-12`), -26.5 ps on eco-vt-4's layout (`signoff-11`) | `signoff-13` on `eco-vt-6` |
| Hold, routed | met | met at every corner in both modes: +1.5 ps at SS (post bank 0's macro output into its read-capture register), +12.6 ps at TT, +0.087 ps at FF (a scan link into the llr table); -34.8 ps at SS on 36 endpoints on eco-vt-4's layout (`signoff-11`) | `signoff-13` on `eco-vt-6` |
| Port-register skew and clock-pin slew | within 41.65 ps of the mean; 60 ps at TT | 71.0 ps (SS), 24 of 142 over, worst `u_post_bank_0.rdata[27]`; 61.5 ps (TT), 54.6 ps (FF), worst the head of chain 0 (`u_llr_table.u_sram.rdata[32]`); clock-pin slew met (50.2 ps at TT); 67.4 ps at SS and 91.4 ps of clock-pin slew on 2 pins on eco-vt-4's layout | `signoff-13` |
| Hold at SS and FF, global route | met | +8.6 ps (SS), +5.6 ps (FF) after 1,611 delay cells (`grt-9`); the tree's hold buffers fell from 8,468 to 2,407 with the chains ordered by clock leaf (`cts-5` against `cts-6`) | `grt-9`, `cts-6` |
| cfg_clk setup at SS | met | +166.5 ps at global route, +1,320.6 ps placed | `cts-2`, `place-3` |
| Shift mode, placed | met | every group met (core_clk +9,174 ps, max_delay +7,831 ps) | `place-3` |
| core_clk skew | at most 80 ps | 522.4 ps (SS), 344.5 ps (FF) over every sink on eco-vt-6's layout, flops alone 431.7 to 684.5 ps and 272.0 to 450.6 ps; 324.6 ps, 187.8 ps on the tree database; the root clock gates are the earliest sinks | `scripts/check_skew.tcl` on `eco-vt-6` |
| SLVT share | at most 35% of cells | 8.7% of the logic cells on eco-vt-6's layout | `scripts/check_vt_share.tcl` on `eco-vt-6` |
| Idle against full-load standard-cell power | at most 15% | 5.2% (2.647 against 50.695 mW, TT) on eco-vt-6's layout | `scripts/check_power.py` on `eco-vt-6` |
| Four-state reset simulation (R7) | no control output unknown after reset | passes on the synthesized and on eco-vt-6's final netlist | `tests/reset/run.sh` on `eco-vt-6` |
| Scan shift through every chain | no bit lost or inverted | 9 chains pass on eco-vt-6's database, in the order that the tree stage wrote | `tests/scan/run.sh` on `eco-vt-6` |
| Fixed latencies on a netlist | 1 cycle; at most 15 cycles | pass on eco-vt-6's final netlist | `tests/latency/run.sh` on `eco-vt-6` |
| Bench runs | all pass | 12 of 12, 17 s together | `make bench` |
| Gate simulation | every run from random starts on both netlists | 24 of 24 (synthesized netlist and eco-vt-6's final netlist) | `signoff-13` |
| Netlist size and structure | at most 1.5 times 104,000 cells; no unlisted latch, loop or unread input | 81,179 synthesized cells (81,171 by sign-off's count), 90,098 logic cells on the final netlist; size and structure pass | `signoff-13` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 caught (93.3%, 90%); the 4 survivors are those of `runs/mutants.rst` | `signoff-13` (default draw) |
| Coverage | 90% of lines and branches | 99.2% of lines, 95.5% of branches before exclusions; 100% after | `signoff run --only coverage`, `signoff-6`; passes in `signoff-11` |
| Crossings | every crossing listed | pass on eco-vt-6's netlist | `signoff-13` |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL: lock, placement, sdc, constrained, exceptions pass | `make early` on `place-3` |
| Detailed routing | no marker | 0 markers after the whole detailed route of the repaired database from its guides, 1 h 50 min at 12 threads, 39.0 GB peak, 936,286 um; eco-7 before it: 0 markers, 1 h 27 min, 40.3 GB | `eco-fix-3`, `eco-7` |
| Register names against the RTL (`rtl`) | every register proved | pass on eco-vt-6's netlist, 4 of 49,292 compare points on 20,000 random cycles rather than a proof | `signoff-13` |
| DRC, LVS | pass | pass on eco-vt-6's GDS (0 markers judged in 85 of 425 windows; every database wire in the GDS) | `signoff-13` |
| Routing rules | pass | pass, 0 markers | `signoff-13` |
| Static IR drop, power | pass | pass; 8.37 mV (1.20%) on VDD, 8.70 mV (1.24%) on VSS, power 74.029 mW | `signoff-13` |
| Slew and capacitance | Liberty's and the SDC's limits | slew over 0.32 ns on 43 pins at SS (worst 0.600 ns), 40 at TT, 39 at FF, after eco_fix.tcl's slew repair and the whole detailed route that followed it (107 pins at SS on eco-vt-4's layout); capacitance met | `signoff-13` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed; slack, clocks and electrical open, each in `signoff/pending` | `signoff-13` (`runs/route-9.rst`); `signoff-12` on eco-vt-5 the same |

## Status

The block is **not signed off**. The layout of this pass is eco-vt-6
(`runs/route-9.rst`): on eco-vt-4's routed layout (the ECO with the port
registers pulled to the mean and 753 Vt swaps, `runs/route-7.rst`),
`make eco-fix` repaired slew, hold and clock-pin slew on the routed
parasitics (`flow/eco_fix.tcl`, `runs/route-8.rst`), `flow/eco_fix_route.tcl`
routed the whole design again in detail from the global router's guides
(`eco-fix-3`, 0 markers), and `make eco-fix-vt` made 168 Vt swaps, a cell
whose swap crossed families keeping its own family at the new Vt. The
whole `signoff run` on it (`signoff-13`) ended SIGNOFF OPEN, with slack,
clocks and electrical open; so did `signoff-12` on eco-vt-5, the same
layout with those cells taken back to their old masters. Against eco-vt-4's
layout (`signoff-11`), hold is now met at every corner in both modes (from
-34.8 ps at SS and -28.6 ps at FF), the `corr_valid` output and
clock-pin slew are met, setup went from -26.5 ps on 39 endpoints to
-16.0 ps on 21, and slew misses fell from 107 pins to 43 at SS;
port-register skew went from 67.4 ps to 71.0 ps at SS. Every miss stands
in `signoff/pending` with its figure.

Routing only the repaired nets, with the other wires in place, stopped on
DRT-1231 (a pin without access point) on untouched nets in every try
(`eco-fix-2`, `pa1`); the router's source raises it where none of a pin's
access points lies in the routing box, and the whole route from the guides
has no old wires to start from (`runs/route-9.rst`, section 2).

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
* On eco-vt-6's layout (`signoff-13`): hold, clock-pin slew, `rtl`, crossings, routing rules, DRC, LVS, IR drop, power, grid, placement, macros, equivalence, gate simulation, the testbench, coverage and mutants pass; so do the SLVT share, idle power, the reset, scan and fixed-latency simulations.

Open:

* Setup at SS in `func`: -16.0 ps on 21 endpoints, the worst post bank 0's
  read-capture register `rdata[113]` to the router's `cut_fifo[161]`. The
  whole detailed route after the repair cost 65 ps of setup that the Vt
  swaps won back in part (`runs/route-9.rst`, sections 3 and 5).
* Hold is met with little margin: +0.087 ps at FF, +1.5 ps at SS.
* Port-register skew 71.0 ps at SS (41.65 ps allowed), 24 of 142 over: the
  head of chain 0 and two corr_data groups found no earlier net of their
  domain within 90 um. The tree stage still balances the port registers
  toward the latest of them. A trial of the tree stage with the pull in its
  place and a fence rule for repeaters driven from inside a channel
  (`next-1`, `runs/route-9.rst`, section 5, `runs/scripts/next-1.patch`)
  gave -105.6 ps and -5.51 ns at global route, against -117.6 ps and
  -14.87 ns for the committed stages (`grt-9`), with hold met at both
  corners; those changes wait for the next pass from the tree stage.
* Slew over 0.32 ns on 43 pins at SS (worst 0.600 ns).
* core_clk skew is 522.4 ps at SS over every sink (80 ps allowed); the root
  clock gates are the earliest sinks, and the flops alone spread 252.8 ps.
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
