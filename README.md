# gldpc_decoder

`gldpc_decoder` is the soft-decision decoder of a quasi-cyclic generalized LDPC
code of 9,216 bits, for the read path of an SSD controller. Soft reads stream
in, four check lanes update 8-bit posteriors layer by layer (offset min-sum on
seven single-parity layers, a max-log Chase SISO on two extended-Hamming
layers), and hard decisions with a status word stream out. The block is
hardened flat on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![Placed layout: the macro row along the south edge, lanes and router above](runs/place.png)

The picture is the placed database of run `place-1` (`runs/place-1.rst`):
standard cells in blue, flip-flops in green, the eight macros in purple and
the channel regions' cells in orange.

## Targets and results

The specification's targets against the figures measured so far are given in
the next table. Each figure names the run that produced it; runs are
described in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration time ratio (`iteration_cycles * lanes / 36864`) | at most 1.06 | 1.000 (9,216 cycles, 4 lanes) | bench `test=workload`, `make bench` |
| Worst modelled iteration | at most 4.5% over 9,216 slots | 9,216 slots, 0 stalls (seed 2) | `runs/model.rst` |
| Placed cells | about 52,000 | 81,720 (with taps), 80,860 synthesized | `place-1` |
| Macro area | at least 9,899 um2 | 9,899.5 um2 | `place-1` |
| Core, 1.5:1 at 53% utilization | 53% at the floorplan | 243.2 x 162.0 um, 53.0% at the floorplan, 57% placed | `place-1` |
| core_clk setup at SS, placed (func) | WNS no worse than -42 ps | -48.2 ps (TNS -1.63 ns) after timing repair; -279 ps before it | `place-2`, `place-1` |
| cfg_clk setup at SS, placed (func) | met | +1,352 ps | `place-1` |
| Hold at SS, placed | met | +12.2 ps (FF not run yet) | `place-1` |
| SLVT share | at most 35% of cells | 9.9% of synthesized cells | `place-1` synthesis |
| Bench runs | all pass | 12 of 12 | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (87%), 17 of 20 (85%) | `signoff run --only bench,mutants` (default seed) |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL, lock, placement, sdc, constrained, exceptions pass | `place-1`, `make early` |
| core_clk skew, IR drop, idle power, routing, DRC, LVS | see the specification | not run: the flow stops at placement | |

## Status

The block is **not signed off**: the flow ends at detailed placement, and no
`signoff run` of the whole configuration has been made.

Closed so far:

* Design Specification, Interface Specification and the review table (R1 to
  R18) in `doc/`.
* Reference model, code construction (seed 2, no boundary stalls), schedule
  generator and vector sets, with 41 model tests.
* The RTL of every unit at full size, with the latency and hazard assertions.
* The testbench (twelve runs, about 12 s together), which passes on the RTL.
* Unit testbenches of the lane, the decode core and the periphery.
* Constraints for `func` and `shift`, the flow through detailed placement and
  its checks, and `signoff run --early` on the placed database.

Open:

* Placed core_clk timing misses the -42 ps bar by 6 ps after timing repair
  (-48.2 ps, `place-2`). The worst paths run from the posterior banks' read
  registers in the macro channels across the router's window cut into its
  cut FIFO (16 levels, about 300 ps of them wire and buffers). A landing
  register in the router ahead of the cut is the fix.
* In `place-1` the shift-mode SDC bounded the test-mode reset bypass to
  833 ps, which the reset net missed by 1.3 ns; the bound now follows the
  mode's core_clk period, and shift timing has not been reported again.
* The cell count, 80,860 at synthesis, is well over the plan's 52,000. The
  lanes are about 38,500 of it; router, check state and scheduler about
  27,000. Two lanes would come nearer the estimate (`runs/first_synthesis.rst`)
  and were not tried.
* Seven mutants of the default draw survive and still need better tests
  (`runs/mutants.rst`).
* No scan stitching, clock tree, routing, GDS, power or IR drop yet.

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
lock,design,bench,mutants`, the flow through global placement with its
checks, and `signoff run --early` on the placed database. CI calls it through
`.ci/run`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS verdict counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and
pytest (installed by `.ci/run`).
