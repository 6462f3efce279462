#!/usr/bin/env python3
# ============================================================================
# make_stall_vectors.py
# Reference vectors for the decode core under a stress package
# ============================================================================

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gldpc_code as code_rules
import gldpc_encoder
import gldpc_model as model
import make_vectors

SET_NAME = "stall"
LIMIT    = 6

# Single-pick codewords: tag, table, sigma and the outcome wanted
PICKS = (
    (0x5A, 0,  0.30, "quick"),
    (0x11, 8,  0.40, "converge"),
    (0x44, 20, 0.44, "converge"),
    (0xA1, 28, 0.50, "fail"),
)


# ============================================================================
# Package
# ============================================================================
# The model's own reader applies every construction rule, and a stress
# package breaks two of them on purpose (4-cycles and the stall budget). The
# tables are read here instead, and only the rules that the model's
# arithmetic and the decode core's bank plan rely on are applied.

def read_stress_package(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())

    def find(pattern, name):
        match = re.search(pattern, text, re.S)
        if match is None:
            raise SystemExit(f"{path}: no {name}")
        return match.group(1)

    def table(name):
        body = find(name + r"\s*\[9\]\[64\]\s*=\s*'\{(.*?)\};", name)
        rows = [[int(value.split("'d")[-1]) for value in row.split(",")]
                for row in re.findall(r"'\{([^}]*)\}", body)]
        if len(rows) != code_rules.LAYERS or any(len(row) != code_rules.SLOTS for row in rows):
            raise SystemExit(f"{path}: {name} is not 9 x 64")
        return rows

    seed    = int(find(r"SEED\s*=\s*(\d+)", "SEED"))
    hamming = int(find(r"HAMMING_LAYER\s*=\s*9'b([01]+)", "HAMMING_LAYER"), 2)
    column  = table("SLOT_COLUMN")
    shift   = table("SLOT_SHIFT")
    words   = find(r"BOUNDARY_CONFLICT\s*\[9\]\s*=\s*'\{(.*?)\};", "BOUNDARY_CONFLICT")
    counts  = find(r"BOUNDARY_STALLS\s*\[9\]\s*=\s*'\{(.*?)\};", "BOUNDARY_STALLS")

    errors = (code_rules.membership_errors(column) + code_rules.parity_errors(column)
              + code_rules.shift_errors(shift))
    if hamming != sum(1 << layer for layer in model.HAMMING_LAYERS):
        errors.append(f"HAMMING_LAYER {hamming:09b} is not layers {model.HAMMING_LAYERS}")
    if errors:
        raise SystemExit(f"{path}: " + "; ".join(errors[:8]))

    code = code_rules.Code(seed=seed, column=column, shift=shift)
    stored = [[(int(word.split("'h")[-1], 16) >> slot) & 1 for slot in range(code_rules.SLOTS)]
              for word in words.split(",")]
    if stored != code.conflict:
        raise SystemExit(f"{path}: BOUNDARY_CONFLICT does not match the shifts")
    if [int(count) for count in counts.split(",")] != code.stalls:
        raise SystemExit(f"{path}: BOUNDARY_STALLS does not match the shifts")
    return code


# ============================================================================
# Codewords
# ============================================================================

def outcome(kind):
    if kind == "quick":
        return make_vectors.iterations_between(1, 2)
    if kind == "converge":
        return make_vectors.iterations_between(3, LIMIT)
    return lambda result, bits: result.iterations == LIMIT and not result.converged


def build_set(maker):
    vectors = make_vectors.VectorSet(SET_NAME, LIMIT)
    for tag, table, sigma, kind in PICKS:
        vectors.codewords.append(maker.pick(tag, table, sigma, LIMIT, outcome(kind)))

    # Chase corner, resumed near-codeword and weak slot 0, decoded again with
    # this set's limit
    special = (make_vectors.chase_set(maker).codewords + make_vectors.resume_set(maker).codewords[:1]
               + make_vectors.slot_zero_set(maker).codewords[:1])
    for codeword in special:
        codeword.result = maker.decode(codeword.reads, codeword.table, LIMIT)
        vectors.codewords.append(codeword)
    return vectors


def expected_stalls(code, result):
    return result.iterations * sum(code.stalls[1:]) + code.stalls[0] * sum(result.met_flush)


def coverage_errors(code, vectors):
    results = [codeword.result for codeword in vectors.codewords]
    errors = []
    if not any(result.converged for result in results):
        errors.append("no codeword converges")
    if not any(result.iterations == LIMIT and not result.converged for result in results):
        errors.append("no codeword reaches the limit")
    if not any(not met for result in results for met in result.met_flush):
        errors.append("no codeword resumes after the gap")
    if not any(code.conflict[0]) or not any(result.met_flush for result in results):
        errors.append("no boundary into layer 0 stalls")
    return errors


# ============================================================================
# Files
# ============================================================================

def write_lines(path, lines, command):
    with open(path, "w") as handle:
        handle.write(f"// generated by tests/unit/decode_core/make_stall_vectors.py ({command}), do not edit\n")
        for line in lines:
            handle.write(line + "\n")


def write_set(folder, code, vectors, command):
    initial, final, status, stalls = [], [], [], []
    for codeword in vectors.codewords:
        result = codeword.result
        initial += [f"{word:032x}" for word in model.posterior_words(result.initial)]
        final   += [f"{word:032x}" for word in model.posterior_words(result.posterior)]
        status.append(f"{model.status_word(codeword.tag, result):012x}")
        stalls.append(f"{expected_stalls(code, result):08x}")
    base = os.path.join(folder, vectors.name)
    write_lines(base + ".post_init.hex", initial, command)
    write_lines(base + ".post_final.hex", final, command)
    write_lines(base + ".status.hex", status, command)
    write_lines(base + ".stalls.hex", stalls, command)
    write_lines(base + ".limit.hex", [f"{vectors.limit:02x}"], command)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--seed", type=int, default=make_vectors.DEFAULT_SEED)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    code = read_stress_package(arguments.package)
    cycles = len(code_rules.four_cycle_errors(code.column, code.shift))
    print(f"package seed {code.seed}: boundary stalls {code.stalls}, {cycles} 4-cycles")

    # The encoder caches its elimination; keep that cache with the vectors.
    os.makedirs(arguments.out, exist_ok=True)
    gldpc_encoder.CACHE = os.path.join(arguments.out, "encoder")

    maker = make_vectors.Maker(arguments.seed, code)
    vectors = build_set(maker)
    errors = coverage_errors(code, vectors)
    if errors:
        raise SystemExit("stall set: " + "; ".join(errors))

    command = f"--seed {arguments.seed}, package seed {code.seed}"
    write_set(arguments.out, code, vectors, command)
    print(make_vectors.describe(vectors))
    for codeword in vectors.codewords:
        print(f"  tag {codeword.tag:#04x}: {expected_stalls(code, codeword.result)} stall cycles")


if __name__ == "__main__":
    main()
