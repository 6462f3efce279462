#!/usr/bin/env python3
# ============================================================================
# generate_schedule.py
# Writes the code package from a seeded construction
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gldpc_code as code_rules

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "rtl", "gldpc_code_pkg.sv")
DEFAULT_SEED = 1
DEFAULT_MOVES = 1000000
DEFAULT_ATTEMPTS = 20


def format_table(name, width, rows):
    lines = [f"  localparam logic [{width - 1}:0] {name} [9][64] = '{{"]
    for layer, row in enumerate(rows):
        values = [f"{width}'d{v}" for v in row]
        chunks = [", ".join(values[i:i + 16]) for i in range(0, len(values), 16)]
        body = ",\n      ".join(chunks)
        tail = "," if layer < len(rows) - 1 else ""
        lines.append(f"    '{{{body}}}{tail}  // layer {layer}")
    lines.append("  };")
    return lines


def package_text(code, command):
    hamming = sum(1 << layer for layer in code_rules.HAMMING_LAYERS)
    words = [sum(bit << j for j, bit in enumerate(row)) for row in code.conflict]
    lines = [
        "// ============================================================================",
        "// gldpc_code_pkg.sv",
        "// Code tables: block columns, shifts and boundary stalls",
        "// ============================================================================",
        "// Generated file, do not edit. Made by model/generate_schedule.py with",
        f"//   {command}",
        f"// seed {code.seed}, {sum(code.stalls)} boundary stalls, worst iteration "
        f"{code.worst_iteration} slots.",
        "",
        "package gldpc_code_pkg;",
        "",
        f"  localparam int SEED = {code.seed};",
        "",
        f"  localparam logic [8:0] HAMMING_LAYER = 9'b{hamming:09b};",
        "",
    ]
    lines += format_table("SLOT_COLUMN", 8, code.column)
    lines.append("")
    lines += format_table("SLOT_SHIFT", 6, code.shift)
    lines.append("")
    lines.append("  localparam logic [63:0] BOUNDARY_CONFLICT [9] = '{")
    for layer, word in enumerate(words):
        tail = "," if layer < len(words) - 1 else ""
        lines.append(f"    64'h{word:016x}{tail}  // into layer {layer}")
    lines.append("  };")
    lines.append("")
    stalls = ", ".join(str(v) for v in code.stalls)
    lines.append(f"  localparam int BOUNDARY_STALLS [9] = '{{{stalls}}};")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write rtl/gldpc_code_pkg.sv from a seeded construction.")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED,
                        help="first seed to try")
    parser.add_argument("--moves", type=int, default=DEFAULT_MOVES)
    parser.add_argument("--attempts", type=int, default=DEFAULT_ATTEMPTS)
    parser.add_argument("--stall-target", type=int, default=0,
                        help="keep searching while a passing seed has more stalls")
    parser.add_argument("--lanes", type=int, default=code_rules.LANES,
                        help="window width for a stall study; only 4 writes a package")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--report", action="store_true",
                        help="print the stall counts and write nothing")
    parser.add_argument("--evaluate", action="store_true",
                        help="count the stalls of the written package for --lanes")
    args = parser.parse_args()

    if args.evaluate:
        stored = code_rules.read_package(args.output)
        code = code_rules.Code(seed=stored.seed, column=stored.column, shift=stored.shift,
                               lanes=args.lanes)
        args.report = True
    else:
        log = lambda message: print(message, file=sys.stderr)
        code = code_rules.search(args.seed, args.lanes, args.moves, args.attempts,
                                 args.stall_target, log)
    slots = code_rules.ITERATION_SLOTS * code_rules.LANES // args.lanes
    excess = 100.0 * (code.worst_iteration - slots) / slots
    print(f"seed {code.seed}, lanes {args.lanes}: boundary stalls {code.stalls}, "
          f"worst iteration {code.worst_iteration} slots ({excess:.2f}% over {slots})")
    if args.report:
        return
    if args.lanes != code_rules.LANES:
        sys.exit("the package is written for 4 lanes only")

    command = "python3 model/generate_schedule.py"
    if args.seed != DEFAULT_SEED:
        command += f" --seed {args.seed}"
    for name in ("moves", "attempts", "stall_target"):
        value = getattr(args, name)
        if value != parser.get_default(name):
            command += f" --{name.replace('_', '-')} {value}"
    with open(args.output, "w") as handle:
        handle.write(package_text(code, command))
    code_rules.read_package(args.output)
    print(f"wrote {os.path.relpath(args.output, REPOSITORY)}")


if __name__ == "__main__":
    main()
