# gldpc_decoder

`gldpc_decoder` is the soft-decision decoder of a quasi-cyclic generalized LDPC
code of 9,216 bits, for the read path of an SSD controller. Soft reads stream
in, four check lanes update 8-bit posteriors layer by layer (offset min-sum on
seven single-parity layers, a max-log Chase SISO on two extended-Hamming
layers), and hard decisions with a status word stream out. The block is
hardened flat on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![Routed layout: signal wires on M3 to M7 over the macro row along the south edge](runs/route.png)

The picture is the routed GDS of run `eco-vt-2`, the layout of sign-off runs
`signoff-6` and `signoff-7` (`runs/route-5.rst`, drawn by `make image-routed`): the top cell's shapes on M3 to M7, one colour a layer,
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
| Placed cells | about 52,000 | 92,484 on the routed layout, 75,501 logic cells; 81,759 synthesized (`names-4`) | `signoff-6` |
| Macro area | at least 9,899 um2 | 9,899.5 um2 | `place-1` |
| Core, 1.5:1 at 53% utilization | 53% at the floorplan | core 244.08 x 162.0 um (39,541 um2) in a die of 248.4 x 166.32 um; 53.2% at the floorplan, 60.0% routed | `names-4`, `signoff-6` |
| core_clk setup at SS, placed (func) | WNS no worse than -42 ps (5% of the period) | +11.5 ps with the committed synthesis (`names-2`); +10.9 ps, TNS 0 on the netlist of the routed layout (`place-3`) | `names-2`, `place-3`, held by `make check-timing` in CI |
| core_clk setup at SS, clock tree and global route (func) | met | -30.6 ps after the tree (`cts-3`); -26.4 ps at global route on an earlier pass (`cts-2`); with hold repair at global route the stage ended at -1,067.5 ps (`grt-4`); the stage now repairs setup only and ends at -40.7 ps on 40 endpoints (`grt-5`) | `cts-2`, `cts-3`, `grt-4`, `grt-5` |
| Setup at SS, routed (func and shift) | met | met at every corner in both modes after 167 Vt swaps alone (-53.5 ps on 308 endpoints before); -250.3 ps on the ECO's routed database (`eco-6`) | `signoff-6` on `eco-vt-2`, `eco-6` |
| Hold, routed | met | -98.2 ps (SS), -82.6 ps (TT), -73.9 ps (FF) on 13, 69 and 400 endpoints with no hold repair after routing (worst `scan_in[5]` to a chain head); -35.0 ps (SS) and -22.3 ps (FF) on the ECO's routed database | `signoff-6`, `eco-6` |
| Port-register skew and clock-pin slew | within 41.65 ps of the mean; 60 ps at TT | 110.0 ps (SS), 59 of 142 over; 119.2 ps on 3 pins; the ECO's balancing (48.9 to 32.2 ps on the extraction, `eco-6`) has not reached a signed-off layout | `signoff-6`, `eco-6` |
| Hold at SS and FF, global route | met | +5.0 ps (SS), +1.8 ps (FF) on an earlier pass; -131.6 ps (SS), -102.0 ps (FF) on the committed stage, left to the ECO | `cts-2`, `grt-5` |
| cfg_clk setup at SS | met | +166.5 ps at global route, +1,320.6 ps placed | `cts-2`, `place-3` |
| Shift mode, placed | met | every group met (core_clk +9,174 ps, max_delay +7,831 ps) | `place-3` |
| core_clk skew | at most 80 ps | 465.8 ps (SS), 292.3 ps (FF) over every sink on the routed layout, flops alone 184.7 ps and 135.9 ps; 361.6 ps, 205.8 ps on the tree database; the root clock gates are the earliest sinks | `scripts/check_skew.tcl`, `signoff-6` |
| SLVT share | at most 35% of cells | 6.6% of the logic cells on the routed layout | `scripts/check_vt_share.tcl`, `signoff-6` |
| Idle against full-load standard-cell power | at most 15% | 5.4% (2.701 against 50.193 mW, TT) on the routed layout; 4.7% on `place-3` | `scripts/check_power.py`, `signoff-6` |
| Four-state reset simulation (R7) | no control output unknown after reset | passes on the synthesized and on the final netlist | `tests/reset/run.sh`, `signoff-6` |
| Scan shift through every chain | no bit lost or inverted | 9 chains pass on the routed database | `tests/scan/run.sh`, `signoff-6` |
| Fixed latencies on a netlist | 1 cycle; at most 15 cycles | time-out (900 s, no output) twice on eco-vt-2's netlist, cause not found; passed on eco-vt-1's | `tests/latency/run.sh`, `signoff-6`, `signoff-4` |
| Bench runs | all pass | 12 of 12, 17 s together | `make bench` |
| Gate simulation | every run from random starts on both netlists | 24 of 24 (synthesized netlist and eco-vt-2's final netlist) | `signoff-6` |
| Netlist size and structure | at most 1.5 times 104,000 cells; no unlisted latch, loop or unread input | 81,759 synthesized cells, 75,501 logic cells on the final netlist; size and structure pass | `signoff-6` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (93.3%, 90%) | `signoff-6` (default draw) |
| Coverage | 90% of lines and branches | 99.2% of lines, 95.5% of branches before exclusions; 100% after | `signoff run --only coverage`, `signoff-6` |
| Crossings | every crossing listed | pass on eco-vt-2's netlist, whose synthesis keeps `u_cdc.request` (signoff-6 failed only on the old pending row); failed on eco-vt-1's | `signoff-6`, `signoff-4` |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL: lock, placement, sdc, constrained, exceptions pass | `make early` on `place-3` |
| Detailed routing | no marker | 0 markers, 1 h 19 min at 12 threads, 37.1 GB | `route-5` |
| Register names against the RTL (`rtl`) | every register proved | 11,766 of 16,087 differ on eco-vt-2's netlist; cause found (the keep on `u_cdc.request` alone folds `u_cdc.cfg_state[0]` into it); the committed synthesis keeps both, and its netlist passes before placement | `signoff-6`, `rtl-1` to `rtl-3` |
| DRC, LVS | pass | pass on eco-vt-2's GDS (0 markers in 85 of 425 windows; every database wire in the GDS) | `signoff-6` |
| Routing rules | pass | pass, 0 markers | `signoff-6` |
| Static IR drop, power | pass | pass; 9.8 mV (1.41%), power 73.471 mW | `signoff-6` |
| Slew and capacitance | Liberty's and the SDC's limits | slew over 0.32 ns on 505 pins at SS (worst 0.789 ns); capacitance 46.47 fF on 1 pin (46.08 fF allowed); no repair after routing | `signoff-6` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed; rtl, slack, clocks and electrical open, each in `signoff/pending`; signoff-6 before the pending update ended SIGNOFF FAIL on the old crossings row alone | `signoff-7`, `signoff-6` (`runs/route-5.rst`) |

## Status

The block is **not signed off**. This pass ran the committed flow from
synthesis (`names-4`, which keeps the loader's source selects and the
handshake's request flop) to routing (`route-5`, 0 markers). Its ECO
(`eco-6`) ran to the end with the new full global route and routed with
0 markers, but setup fell to -250.3 ps (hold -35.0 ps at SS, -22.3 ps at
FF on its extraction), so the layout that was signed off is
`route-5` with 167 Vt swaps (`eco-vt-2`), which meet setup without changing
a wire. The whole `signoff run` on it (`signoff-6`) ended SIGNOFF FAIL on
the `crossings` row of the old layout alone, which now passes. With the
pending list updated, the repeat run (`signoff-7`) ended SIGNOFF OPEN:
every miss stands in `signoff/pending` with its figure.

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
* Scan stitching, clock tree, global and detailed routing, ECO, Vt swaps,
  fill, GDS and hand-off views of the committed flow, and the project's own
  sign-off scripts (`make own-checks`, with `make own-check-cases` running
  each on its bad inputs).
* On eco-vt-2's layout (`signoff-6`): setup at every corner in both modes,
  crossings, routing rules, DRC, LVS, IR drop, power, grid, placement,
  macros, equivalence, gate simulation, the testbench, coverage and mutants
  pass; so does the SLVT share.
* The ECO's global route no longer stalls: `flow/eco_route.tcl` routes the
  whole design again, globally in 1 to 3 minutes with no overflow (`eco-5`,
  `eco-6`), then in detail.

Open:

* Hold: -98.2 ps at SS and -73.9 ps at FF on 13 and 400 endpoints of
  eco-vt-2's layout, which had no hold repair after routing. The ECO
  repairs most of it (-35.0 ps at SS and -22.3 ps at FF on 3 and 87
  endpoints once routed; after its global route the misses were mostly
  scan links that routing moved below the 8 ps margin), but its setup
  broke.
* The ECO's setup: legalization moved repair cells up to 83 um, and the
  worst net after its global route is an OAI21x1 driving 70 um of
  `state_wdata[23]` to three wire buffers that stand beside the flop
  (`runs/route-5.rst`, section 5).
* Port-register skew 110.0 ps at SS (41.65 ps allowed) and clock-pin slew
  119.2 ps at TT on 3 pins; slew over 0.32 ns on 505 pins at SS and one pin
  0.4 fF over its capacitance limit. The ECO's balancing, far-load buffers
  and repair have not reached a signed-off layout.
* `rtl` fails on the names-4 netlist: 11,766 of 16,087 registers differ,
  and 154 RTL registers find no partner. The synthesized netlist alone
  gives the same (`rtl-1`). The cause is the keep on `u_cdc.request` alone,
  which folds `u_cdc.cfg_state[0]` into it: without that keep the check
  passes (`rtl-2`). The committed synthesis keeps both registers; its
  netlist passes `rtl`, and `crossings` in `func`, before placement
  (`rtl-3`). It has not been placed or routed.
* The fixed-latency simulation (`tests/latency/run.sh`) timed out twice
  on eco-vt-2's netlist, printing nothing, while eco-vt-1's netlist passed
  in 2 min 57 s beside the same runs. The lane registers that it probes
  are among those that `rtl` could not pair on this netlist. The cause is
  not found.
* core_clk skew is 465.8 ps at SS over every sink (80 ps allowed); the root
  clock gates are the earliest sinks, and the flops alone spread 184.7 ps.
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
