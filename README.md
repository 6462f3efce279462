# gldpc_decoder

`gldpc_decoder` is the soft-decision decoder of a quasi-cyclic generalized LDPC
code of 9,216 bits, for the read path of an SSD controller. Soft reads stream
in, four check lanes update 8-bit posteriors layer by layer (offset min-sum on
seven single-parity layers, a max-log Chase SISO on two extended-Hamming
layers), and hard decisions with a status word stream out. The block is
hardened flat on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![Routed layout: signal wires on M3 to M7 over the macro row along the south edge](runs/route.png)

The picture is the routed GDS of run `slew-fvt-1`, the layout of sign-off run
`signoff-23` (`runs/route-11.rst`, drawn by `make image-routed`): the top cell's shapes on M3 to M7, one colour a layer,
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
| Placed cells | about 52,000 | 90,765 logic cells on slew-fvt-1's routed layout (fill, decap and taps apart; 90,756 on port-vt-t1's and final-vt-2's); 81,179 synthesized (`names-5`) | `scripts/check_vt_share.tcl` on `slew-fvt-1` |
| Macro area | at least 9,899 um2 | 9,899.5 um2 | `place-1` |
| Core, 1.5:1 at 53% utilization | 53% at the floorplan | core 243.648 x 162.0 um (39,471 um2) in a die of 247.968 x 166.32 um (41,242 um2) by sign-off's measure; 53.2% at the floorplan, 60% routed (23,805 um2) | `names-5`, `eco-slew-2`, `signoff-23` |
| core_clk setup at SS, placed (func) | WNS no worse than -42 ps (5% of the period) | +11.5 ps with the committed synthesis (`names-2`); +10.9 ps, TNS 0 on the netlist of the routed layout (`place-3`) | `names-2`, `place-3`, held by `make check-timing` in CI |
| core_clk setup at SS, clock tree and global route (func) | met | -116.6 ps after the tree's repair (`cts-6`), -117.6 ps on 353 endpoints at global route (`grt-9`); -35.4 ps and -20.8 ps on the previous pass (`cts-5`, `grt-8`) | `cts-6`, `grt-9` |
| Setup at SS, routed (func and shift) | met | met: +3.4 ps at SS in `func` (worst `corr_ready` into `u_corr_output.skid_q[4]`), +104.6 ps at TT, +153.5 ps at FF, met in `shift` and on every output; +1.3 ps on port-vt-t1's layout (`signoff-21`), +1.6 ps on final-vt-2's (`signoff-19`) | `signoff-23` on `slew-fvt-1` |
| Hold, routed | met | met at every corner in both modes: +15.6 ps at SS and +8.0 ps at TT (a scan link from `u_corr_output.fifo_data[7][17]` into the router), +3.5 ps at FF (a scan link into `u_router.meta[3][16]`); +16.8, +9.1 and +4.6 ps on port-vt-t1's layout (`signoff-21`) | `signoff-23` on `slew-fvt-1` |
| Port-register skew and clock-pin slew | within 41.65 ps of the mean; 60 ps at TT | met: 36.1 ps (SS), 39.8 ps (TT), 41.56 ps (FF), 0 of 142 over, worst `u_llr_table.u_sram.rdata[32]`; clock-pin slew 52.0 ps at TT; 55.6, 50.9 and 48.5 ps with 24 over on final-vt-2's layout (`signoff-19`) | `signoff-23` on `slew-fvt-1` |
| Hold at SS and FF, global route | met | +8.6 ps (SS), +5.6 ps (FF) after 1,611 delay cells (`grt-9`); the tree's hold buffers fell from 8,468 to 2,407 with the chains ordered by clock leaf (`cts-5` against `cts-6`) | `grt-9`, `cts-6` |
| cfg_clk setup at SS | met | +166.5 ps at global route, +1,320.6 ps placed | `cts-2`, `place-3` |
| Shift mode, placed | met | every group met (core_clk +9,174 ps, max_delay +7,831 ps) | `place-3` |
| core_clk skew | at most 80 ps | 470.3 ps (SS), 324.8 ps (FF) over every sink on slew-fvt-1's layout, flops alone 431.8 to 633.2 ps and 272.8 to 431.7 ps; 468.5 and 323.3 ps on port-vt-t1's, 485.7 and 329.8 ps on final-vt-2's; 324.6 ps, 187.8 ps on the tree database; the root clock gates are the earliest sinks | `scripts/check_skew.tcl` on `slew-fvt-1` |
| SLVT share | at most 35% of cells | 8.8% of the logic cells on slew-fvt-1's layout (8.7% on final-vt-2's) | `scripts/check_vt_share.tcl` on `slew-fvt-1` |
| Idle against full-load standard-cell power | at most 15% | 5.2% (2.651 against 50.814 mW, TT) on port-vt-t1's layout | `scripts/check_power.py` on `port-vt-t1` |
| Four-state reset simulation (R7) | no control output unknown after reset | passes on the synthesized and on port-vt-t1's final netlist | `tests/reset/run.sh` on `port-vt-t1` |
| Scan shift through every chain | no bit lost or inverted | 9 chains pass on port-vt-t1's database, in the order that the tree stage wrote | `tests/scan/run.sh` on `port-vt-t1` |
| Fixed latencies on a netlist | 1 cycle; at most 15 cycles | pass on port-vt-t1's final netlist | `tests/latency/run.sh` on `port-vt-t1` |
| Bench runs | all pass | 12 of 12, 17 s together | `make bench` |
| Gate simulation | every run from random starts on both netlists | 24 of 24 (synthesized netlist and slew-fvt-1's final netlist) | `signoff-23` |
| Netlist size and structure | at most 1.5 times 104,000 cells; no unlisted latch, loop or unread input | 81,179 synthesized cells (81,171 by sign-off's count); size and structure pass | `signoff-23` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 caught (93.3%, 90%); the 4 survivors are those of `runs/mutants.rst` | `signoff-23` (default draw) |
| Coverage | 90% of lines and branches | 99.2% of lines, 95.5% of branches before exclusions; 100% after | `signoff run --only coverage`, `signoff-6`; passes in `signoff-11` |
| Crossings | every crossing listed | pass on slew-fvt-1's netlist | `signoff-23` |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL: lock, placement, sdc, constrained, exceptions pass | `make early` on `place-3` |
| Detailed routing | no marker | 0 markers after the whole detailed route of the second round's repaired database from its guides, 1 h 36 min at 12 threads, 38.6 GB peak, 937,126 um; the first round's: 0 markers, 1 h 50 min, 39.0 GB | `eco-fix-4`, `eco-fix-3` |
| Register names against the RTL (`rtl`) | every register proved | pass on slew-fvt-1's netlist; on port-vt-t1's, 4 of 49,292 compare points rested on 20,000 random cycles rather than a proof (`u_check_state.gather[124]` and 3 more), compared with `scan_enable` = 0 | `signoff-23`, `signoff-21` |
| DRC, LVS | pass | pass on slew-fvt-1's GDS (258 rules, 0 markers; every database wire in the GDS) | `signoff-23` |
| Routing rules | pass | pass, 0 markers, 0 of the signal nets open; the slew repair's route ended with no marker after 5 iterations (2,255 s, 12 threads) | `signoff-23`, `eco-slew-2` |
| Static IR drop, power | pass | pass; 8.37 mV (1.20%) on VDD, 8.72 mV (1.25%) on VSS, power 74.149 mW (workload, TT) | `signoff-23` |
| Slew and capacitance | Liberty's and the SDC's limits | met: worst slew 0.286 ns at SS (`u_router.g_stage[4].g_half[1].word[51]/D`), capacitance 14.25 fF against 23.04; 64 pins over 0.32 ns on port-vt-t1's layout (`signoff-21`), repaired by `make eco-slew` (4 Vt swaps, 5 buffers, 1 resize, 4 repeaters, 20 nets routed again) | `signoff-23` |
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks passed, none open; `signoff-22` on the same layout stopped in its ir check on a full disk; SIGNOFF OPEN with electrical open on port-vt-t1's layout (`signoff-21`) | `signoff-23` (`runs/route-11.rst`) |

## Status

**Not signed off.** The whole `signoff run` on the layout of this pass,
slew-fvt-1 (`runs/route-11.rst`), gave SIGNOFF PASS, with 28 checks passed
and none open or failed (`signoff-23`). The project's own scripts do not
all pass on that layout. The core_clk skew check fails (470.3 ps at SS
against 80 ps) and stands in `signoff/pending`. The idle-power, reset, scan
and fixed-latency checks have not run on slew-fvt-1's layout. They passed
on port-vt-t1's, the layout before the slew repair, and need `make
own-checks` on a rebuilt layout.

The chain after final-vt-2 (`runs/route-10.rst`) has four new stages:

* `make port-vt` swaps Vt in the clock tree once more (`flow/clock_vt.tcl`),
  now allowed to take setup at SS down to -15 ps
  (`CLOCK_VT_SETUP_ALLOWANCE`) for port skew: the output clock gate, three
  clock buffers of the output unit and two on post bank 0's read-capture
  branch went to a faster Vt.
* `make port-final-vt` repairs setup and hold by Vt swaps on the data
  paths with SS, TT and FF and a 3 ps margin, as `make final-vt` does (13
  swaps on the `corr_ready` paths). On that layout (port-vt-t1) sign-off
  passed clocks and left electrical open (`signoff-21`).
* `make eco-slew` (`flow/eco_slew.tcl`) repairs the 11 nets over the slew
  limit on the routed layout (a faster driver Vt, `repair_design`, and a
  repeater halfway on long wires whose far end is over the limit) and
  routes only the 20 changed nets again, with every net's guides made in
  the route step (`ECO_SLEW_GUIDES = full`): the router ended with no
  marker after 5 iterations (`eco-slew-2`). With the guides of the
  incremental global route it did not finish (`eco-slew-1`).
* `make slew-final-vt` wins back the 2.4 ps of setup that the route took
  (25 Vt swaps, `slew-fvt-1`).

The runs of this pass ran in build folders of their own, by hand with the
stages' commands up to `make gds` and `make handoff` (`runs/route-11.rst`,
sections 1 and 3.5).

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
* On slew-fvt-1's layout (`signoff-23`, SIGNOFF PASS): setup and hold, port-register skew, clock-pin slew, slew and capacitance, `rtl`, crossings, routing rules, DRC, LVS, IR drop, power, grid, placement, macros, equivalence, gate simulation, the testbench, coverage and mutants pass; so does the SLVT share, and on port-vt-t1's layout idle power, the reset, scan and fixed-latency simulations.

Open:

* The tree stage still balances the port registers toward the latest of
  them. A trial of the tree stage with the pull in its place and a fence
  rule for repeaters driven from inside a channel (`next-1`,
  `runs/route-9.rst`, section 6, `runs/scripts/next-1.patch`) gave
  -105.6 ps and -5.51 ns at global route, against -117.6 ps and -14.87 ns
  for the committed stages (`grt-9`); those changes wait for the next pass
  from the tree stage. Port skew at FF meets by 0.09 ps.
* The flow's sessions before the last Vt stage read the SDC with SS and FF
  only, so their input delays refer to another register than sign-off's
  (`runs/route-10.rst`, section 6); setup meets by 3.4 ps, after the last
  stage repaired to a 3 ps margin in its own session.
* `flow/eco_vt.tcl`'s hold swaps compare slack in ps with thresholds
  written in seconds, so their 20 ps and 5 ps setup guards act as 0 ps
  (`runs/route-11.rst`, section 7); setup is repaired after them.
* core_clk skew is 470.3 ps at SS over every sink (80 ps allowed); the root
  clock gates are the earliest sinks, and the flops alone spread 201.4 ps.
* The project's idle-power, reset, scan and latency checks ran on
  port-vt-t1's layout. On slew-fvt-1's they had not ended when this pass
  was recorded, and they have not run on that layout since. The committed
  flow rebuilt from an empty build folder to the global route with the
  figures of cts-6 and grt-9 (`runs/rebuild-1.rst`). Its detailed route,
  at eight threads, came close to route-6's at twelve (rebuild-2: setup
  -147.2 ps against -148.5 ps, 0 DRC markers). The stages after it were not
  run again.
* The cell count is well over the plan's 52,000 (specification, section 8.1,
  gives the reason for four lanes).
* Four mutants survive for reasons given in `runs/mutants.rst`. The chosen
  code package has no boundary stalls, so the stall path of the real lanes
  is run only by the decode-core unit test under a stall-heavy package
  (11,557 stall cycles over seven codewords, against the reference model),
  never by the top-level testbench.
* The testbench's 600 us watchdog and its 30 ns allowance for an
  acknowledge that meets a core reset do not scale with the core_clk
  period. With core_clk as slow as cfg_clk or slower, some tests fail on
  those limits rather than on the design (`runs/latency-1.rst`, section 5).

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
