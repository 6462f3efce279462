#!/usr/bin/env python3
# ============================================================================
# make_stress_pkg.py
# Code package with many boundary conflicts, for stall tests
# ============================================================================
"""Write a gldpc_code_pkg with the block structure of the Design
Specification (section 2) but shifts chosen to make boundary conflicts
frequent, in long runs and in whole boundaries. The matrix is not checked for
4-cycles; it only exercises the decode core's schedule, stalls and data
movement."""

import argparse
import random
from pathlib import Path

LAYERS = 9
SLOTS = 64
HAMMING_LAYER = 0b000100010


def layer_columns(layer, rng):
    patterns = [(layer - 2 * step) % LAYERS for step in range(4)]
    columns = [16 * pattern + index for pattern in patterns for index in range(16)]
    even = [column for column in columns if column % 2 == 0]
    odd = [column for column in columns if column % 2 == 1]
    rng.shuffle(even)
    rng.shuffle(odd)
    order = []
    for slot in range(SLOTS // 2):
        order += [even[slot], odd[slot]]
    return order


def banks(start, length):
    return {((start + offset) % 64) // 16 % 2 for offset in range(length)}


def conflicts(shift_previous, shift):
    flush = banks(60 + shift_previous, 4)
    group = banks(shift, 4)
    return bool(flush & group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    columns = [layer_columns(layer, rng) for layer in range(LAYERS)]
    shifts = [[rng.randrange(64) for _ in range(SLOTS)] for _ in range(LAYERS)]

    # Boundary into layer 3: every slot conflicts (same window as the flush).
    # Boundary into layer 6: runs of four conflicts and four clean slots.
    for slot in range(SLOTS):
        shifts[3][slot] = (shifts[2][slot] + 60) % 64
    for slot in range(SLOTS):
        if (slot // 4) % 2 == 0:
            shifts[6][slot] = (shifts[5][slot] + 60) % 64
        else:
            clean = [shift for shift in range(64) if not conflicts(shifts[5][slot], shift)]
            if clean:
                shifts[6][slot] = rng.choice(clean)

    conflict = []
    for layer in range(LAYERS):
        previous = (layer - 1) % LAYERS
        bits = 0
        for slot in range(SLOTS):
            if conflicts(shifts[previous][slot], shifts[layer][slot]):
                bits |= 1 << slot
        conflict.append(bits)
    stalls = [bin(bits).count("1") for bits in conflict]

    def table(values, width):
        rows = []
        for layer in range(LAYERS):
            items = ", ".join(f"{width}'d{value}" for value in values[layer])
            rows.append(f"    '{{{items}}}")
        return ",\n".join(rows)

    text = f"""// ============================================================================
// gldpc_code_pkg.sv
// Stress schedule for the decode-core unit test
// ============================================================================
// Generated file, do not edit. Made by tests/unit/decode_core/make_stress_pkg.py
//   --seed {arguments.seed}; boundary stalls {stalls}.

package gldpc_code_pkg;

  localparam int SEED = {arguments.seed};

  localparam logic [8:0] HAMMING_LAYER = 9'b{HAMMING_LAYER:09b};

  localparam logic [7:0] SLOT_COLUMN [9][64] = '{{
{table(columns, 8)}
  }};

  localparam logic [5:0] SLOT_SHIFT [9][64] = '{{
{table(shifts, 6)}
  }};

  localparam logic [63:0] BOUNDARY_CONFLICT [9] = '{{
    {", ".join(f"64'h{bits:016x}" for bits in conflict)}
  }};

  localparam int BOUNDARY_STALLS [9] = '{{{", ".join(str(count) for count in stalls)}}};

endpackage
"""
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"stress package: boundary stalls {stalls}, total {sum(stalls)}")


if __name__ == "__main__":
    main()
