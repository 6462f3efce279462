# gldpc_decoder

`gldpc_decoder` is the soft-decision decoder of a quasi-cyclic generalized LDPC
code of 9,216 bits, for the read path of an SSD controller. Soft reads stream
in, four check lanes update 8-bit posteriors layer by layer (offset min-sum on
seven single-parity layers, a max-log Chase SISO on two extended-Hamming
layers), and hard decisions with a status word stream out. The block is
hardened flat on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

PLACEHOLDER_PICTURE

## Targets and results

PLACEHOLDER_TABLE

## Status

PLACEHOLDER_STATUS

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
