#!/usr/bin/env python3
# ============================================================================
# reference.py
# Check lane rows and their expected results
# ============================================================================
"""Writes the rows of the check_lane unit test and the results that the
arithmetic of the Design Specification (section 3) gives for them."""

import argparse
import random
from pathlib import Path

SLOTS = 64


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def clip(x, limit):
    return max(-limit, min(limit, x))


def hard(x):
    return 1 if x < 0 else 0


def truncate_quarter(x):
    """x / 4 truncated toward zero."""
    return x // 4 if x >= 0 else -((-x) // 4)


def single_parity(v):
    magnitudes = [abs(x) for x in v]
    m1 = min(magnitudes)
    k = magnitudes.index(m1)
    m2 = min(magnitudes[j] for j in range(SLOTS) if j != k)
    parity = 0
    for x in v:
        parity ^= hard(x)
    low = min(15, max(0, m1 - 1))
    high = min(15, max(0, m2 - 1))
    checks = []
    for j in range(SLOTS):
        size = high if j == k else low
        checks.append(-size if parity ^ hard(v[j]) else size)
    return checks, {"low": low, "high": high, "index": k, "parity": parity}


def chase(v):
    h = [hard(x) for x in v]
    w = [abs(x) for x in v]
    least = sorted(range(SLOTS), key=lambda j: (w[j], j))[:4]
    syndrome = 0
    parity = 0
    for j in range(SLOTS):
        if h[j]:
            syndrome ^= j
            parity ^= 1
    candidates = []
    for t in range(16):
        flipped = {least[b] for b in range(4) if t >> b & 1}
        y = syndrome
        for slot in flipped:
            y ^= slot
        changed = set(flipped)
        if y != 0:
            changed ^= {y}
        valid = (parity + bin(t).count("1") + (1 if y != 0 else 0)) % 2 == 0
        metric = sum(w[j] for j in changed)
        candidates.append((t, valid, metric, changed))
    valid_candidates = [c for c in candidates if c[1]]
    assert valid_candidates, "no valid candidate"
    best = min(valid_candidates, key=lambda c: (c[2], c[0]))
    checks = []
    for j in range(SLOTS):
        decision = h[j] ^ (1 if j in best[3] else 0)
        rivals = [c[2] for c in valid_candidates
                  if (j in c[3]) != (j in best[3])]
        if rivals:
            gap = min(rivals) - best[2]
            soft = gap if decision == 0 else -gap
            extrinsic = soft - v[j]
            checks.append(clip(truncate_quarter(3 * extrinsic), 15))
        else:
            checks.append(15 if decision == 0 else -15)
    return checks


def evaluate(posts, olds, hamming):
    v = [clip(p - o, 127) for p, o in zip(posts, olds)]
    if hamming:
        checks = chase(v)
        summary = {"low": 0, "high": 0, "index": 0, "parity": 0}
        syndrome = 0
        parity = 0
        for j, p in enumerate(posts):
            if hard(p):
                syndrome ^= j
                parity ^= 1
        passed = syndrome == 0 and parity == 0
    else:
        checks, summary = single_parity(v)
        parity = 0
        for p in posts:
            parity ^= hard(p)
        passed = parity == 0
    summary["pass"] = 1 if passed else 0
    summary["signs"] = sum(hard(x) << j for j, x in enumerate(v))
    new_posts = [clip(x + n, 127) for x, n in zip(v, checks)]
    return new_posts, checks, summary


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
def random_row(rng, hamming):
    spread = rng.choice([4, 12, 40, 127])
    posts = [rng.randint(-spread, spread) for _ in range(SLOTS)]
    olds = [rng.randint(-15, 15) if rng.random() < 0.8 else 0 for _ in range(SLOTS)]
    return posts, olds, hamming


def codeword_row(rng, hamming):
    """Posterior hard decisions that satisfy the check."""
    bits = [rng.randint(0, 1) for _ in range(SLOTS)]
    if hamming:
        syndrome = 0
        for j in range(1, SLOTS):
            if bits[j]:
                syndrome ^= j
        if syndrome:
            bits[syndrome] ^= 1
    parity = sum(bits) % 2
    if parity:
        bits[0] ^= 1
    posts = [-rng.randint(1, 127) if b else rng.randint(0, 127) for b in bits]
    olds = [rng.randint(-15, 15) for _ in range(SLOTS)]
    return posts, olds, hamming


def corner_rows(rng):
    rows = []
    for hamming in (False, True):
        # all magnitudes equal, both signs
        rows.append(([20] * SLOTS, [0] * SLOTS, hamming))
        rows.append(([-7 if j % 3 == 0 else 7 for j in range(SLOTS)], [0] * SLOTS, hamming))
        # zeros
        rows.append(([0] * SLOTS, [0] * SLOTS, hamming))
        rows.append(([0 if j % 5 == 0 else 30 for j in range(SLOTS)], [0] * SLOTS, hamming))
        # saturation at +-127, with the old value pushing past it
        rows.append(([127] * SLOTS, [-15] * SLOTS, hamming))
        rows.append(([-127] * SLOTS, [15] * SLOTS, hamming))
        rows.append(([127 if j % 2 else -127 for j in range(SLOTS)],
                     [-15 if j % 2 else 15 for j in range(SLOTS)], hamming))
        # ties among the four least reliable
        rows.append(([9 if j in (3, 17, 40, 41, 60) else 50 for j in range(SLOTS)],
                     [0] * SLOTS, hamming))
        rows.append(([2 if j in (8, 9) else (-2 if j in (30, 31) else 60) for j in range(SLOTS)],
                     [0] * SLOTS, hamming))
        # slot 0 among the least reliable
        rows.append(([1 if j == 0 else 40 for j in range(SLOTS)], [0] * SLOTS, hamming))
        rows.append(([-1 if j == 0 else (2 if j == 63 else 40) for j in range(SLOTS)],
                     [0] * SLOTS, hamming))
        # slot 63 the least reliable
        rows.append(([0 if j == 63 else 25 for j in range(SLOTS)], [0] * SLOTS, hamming))
        # +20 except slots 5, 9, 17 and 33 with magnitudes 1 to 4, in sign variants
        for signs in (0, 1, 5, 10, 15):
            posts = [20] * SLOTS
            for b, j in enumerate((5, 9, 17, 33)):
                posts[j] = -(b + 1) if signs >> b & 1 else b + 1
            rows.append((posts, [0] * SLOTS, hamming))
        # linearly dependent test slots (1 ^ 2 ^ 3 = 0)
        rows.append(([3 if j in (1, 2, 3) else (4 if j == 12 else 70) for j in range(SLOTS)],
                     [0] * SLOTS, hamming))
        rows.append(([-3 if j in (1, 2) else (3 if j == 3 else 70) for j in range(SLOTS)],
                     [5] * SLOTS, hamming))
    return rows


def make_rows(rng, count):
    rows = corner_rows(rng)
    while len(rows) < count:
        hamming = rng.random() < 0.5
        if rng.random() < 0.15:
            rows.append(codeword_row(rng, hamming))
        else:
            rows.append(random_row(rng, hamming))
    return rows


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--rows", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected check value, to see the test fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    rows = make_rows(rng, args.rows)
    args.out.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/unit/check_lane/reference.py, seed %d\n" % args.seed

    with open(args.out / "rows.hex", "w") as rows_file, \
         open(args.out / "expected.hex", "w") as expected_file, \
         open(args.out / "summary.hex", "w") as summary_file:
        for handle in (rows_file, expected_file, summary_file):
            handle.write(header)
        for index, (posts, olds, hamming) in enumerate(rows):
            new_posts, checks, summary = evaluate(posts, olds, hamming)
            if args.corrupt and index == len(rows) // 2:
                checks[37] = (checks[37] + 1) if checks[37] < 15 else 14
            for j in range(SLOTS):
                rows_file.write("%04x\n" % ((int(hamming) << 13) | ((posts[j] & 0xFF) << 5)
                                            | (olds[j] & 0x1F)))
                expected_file.write("%04x\n" % (((new_posts[j] & 0xFF) << 5) | (checks[j] & 0x1F)))
            word = ((int(hamming) << 82) | (summary["pass"] << 81) | (summary["parity"] << 80)
                    | (summary["low"] << 75) | (summary["high"] << 70) | (summary["index"] << 64)
                    | summary["signs"])
            summary_file.write("%022x\n" % word)

    print("%d rows written to %s" % (len(rows), args.out))


if __name__ == "__main__":
    main()
