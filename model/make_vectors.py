#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Writes the testbench vector files of tests/cases
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flash_channel as channel
import gldpc_model as model
from gldpc_encoder import Encoder

REPOSITORY = model.REPOSITORY
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")
DEFAULT_SEED = 7
TABLE_COUNT = 32

# ----------------------------------------------------------------------------
# LLR tables
# ----------------------------------------------------------------------------

PLAIN = channel.FlashSetting(0.40, 0.30)
SIGMAS = (0.30, 0.35, 0.40, 0.43, 0.45, 0.48)
DELTAS = (0.15, 0.22, 0.30, 0.38, 0.45)
CHASE_TABLE = 31

# Chase case: the Hamming row sees +15 everywhere except four slots whose
# magnitudes 1 to 4 come from the otherwise unused read patterns.
CHASE_ROW = 0
CHASE_SLOTS = {5: 0b001, 9: 0b010, 17: 0b101, 33: 0b011}
CHASE_ENTRIES = [15, 1, -2, -4, 5, 3, -5, -15]


def table_settings():
    settings = [PLAIN]
    for sigma in SIGMAS:
        for delta in DELTAS:
            settings.append(channel.FlashSetting(sigma, delta))
    return settings[:CHASE_TABLE]


def table_words():
    words = [channel.table_word(s) for s in table_settings()]
    words.append(model.pack_table(CHASE_ENTRIES))
    assert len(words) == TABLE_COUNT
    return words


# ----------------------------------------------------------------------------
# Codewords
# ----------------------------------------------------------------------------

@dataclass
class Codeword:
    tag: int
    table: int
    reads: list
    bits: np.ndarray
    result: model.DecodeResult = None


@dataclass
class VectorSet:
    name: str
    limit: int
    codewords: list = field(default_factory=list)


class Maker:

    def __init__(self, seed, code):
        self.rng = np.random.default_rng(seed)
        self.code = code
        self.encoder = Encoder(code)
        self.words = table_words()
        self.settings = table_settings()

    def decode(self, reads, table, limit):
        llr = model.channel_llr(reads, self.words[table])
        return model.decode(llr, limit, self.code)

    def pick(self, tag, table, sigma, limit, accept, tries=60):
        setting = self.settings[table]
        noise = channel.FlashSetting(sigma, setting.delta, setting.flip)
        for _ in range(tries):
            bits = self.encoder.encode(self.rng)
            reads = channel.flash_reads(bits, noise, self.rng)
            result = self.decode(reads, table, limit)
            if accept(result, bits):
                return Codeword(tag, table, reads, bits, result)
        raise RuntimeError(f"no codeword for tag {tag:#x}, table {table}, sigma {sigma}")


def correct(result, bits):
    return result.converged and not np.any(result.hard != bits)


def iterations_between(low, high):
    return lambda result, bits: correct(result, bits) and low <= result.iterations <= high


def single_set(maker):
    vectors = VectorSet("single", 20)
    vectors.codewords.append(maker.pick(0x5A, 0, 0.30, 20, iterations_between(1, 2)))
    return vectors


def workload_set(maker):
    vectors = VectorSet("workload", 20)
    plan = [(0x11, 8, 0.40), (0x22, 14, 0.42), (0x33, 3, 0.36), (0x44, 20, 0.44), (0x55, 0, 0.41)]
    for tag, table, sigma in plan:
        vectors.codewords.append(maker.pick(tag, table, sigma, 20, iterations_between(2, 6)))
    return vectors


def limit_set(maker):
    vectors = VectorSet("limit", 3)
    failing = lambda result, bits: result.iterations == 3 and not result.converged
    vectors.codewords.append(maker.pick(0xA1, 28, 0.50, 3, failing))
    vectors.codewords.append(maker.pick(0xA2, 0, 0.36, 3, iterations_between(2, 3)))
    return vectors


def noisy_set(maker):
    vectors = VectorSet("noisy", 20)
    for tag, table, sigma in ((0xC1, 19, 0.45), (0xC2, 23, 0.45), (0xC3, 17, 0.44)):
        vectors.codewords.append(maker.pick(tag, table, sigma, 20, iterations_between(3, 8)))
    return vectors


def resume_set(maker):
    # Rows 60 and 61 of layer 8 (group 15) fail on a near-codeword while
    # every other check holds, so each iteration after the first is a
    # candidate that does not converge and the decode resumes after the gap.
    # One weak wrong bit makes the first iteration meet the flush pass.
    vectors = VectorSet("resume", 4)
    rows = [resume_constraint(maker.code, row) for row in (60, 61)]
    encoder = Encoder(maker.code, violated=rows)
    word = encoder.encode(maker.rng)
    table = 0
    entries = model.unpack_table(maker.words[table])
    strong = {0: entries.index(max(entries)), 1: entries.index(min(entries))}
    weak = [e for e in range(8) if 0 < entries[e] <= 6][0]
    pattern = np.where(word == 0, strong[0], strong[1])
    wrong = int(maker.rng.choice(np.nonzero(word == 1)[0]))
    pattern[wrong] = weak
    reads = [(pattern >> r) & 1 for r in range(3)]
    result = maker.decode(reads, table, vectors.limit)
    vectors.codewords.append(Codeword(0xE1, table, reads, word, result))
    vectors.codewords.append(maker.pick(0xE2, 5, 0.36, vectors.limit, iterations_between(2, 4)))
    return vectors


def resume_constraint(code, row):
    index = 0
    for layer in range(model.LAYERS):
        per_row = 7 if layer in model.HAMMING_LAYERS else 1
        if layer == model.LAYERS - 1:
            return index + row * per_row
        index += model.CIRCULANT * per_row


def chase_row_bits(code):
    layer = 1
    return [code.column[layer][j] * model.CIRCULANT + (CHASE_ROW + code.shift[layer][j]) % 64
            for j in range(model.SLOTS)]


def chase_set(maker):
    vectors = VectorSet("chase", 20)
    row = chase_row_bits(maker.code)
    encoder = Encoder(maker.code, forced_zero=row)
    noise = channel.FlashSetting(0.30, 0.30)
    for attempt in range(60):
        bits = encoder.encode(maker.rng)
        reads = channel.flash_reads(bits, noise, maker.rng)
        for r in range(3):
            reads[r][row] = 0
        for slot, pattern in CHASE_SLOTS.items():
            for r in range(3):
                reads[r][row[slot]] = (pattern >> r) & 1
        result = maker.decode(reads, CHASE_TABLE, 20)
        if correct(result, bits):
            vectors.codewords.append(Codeword(0xC5, CHASE_TABLE, reads, bits, result))
            return vectors
    raise RuntimeError("no chase codeword decodes")


def slot_zero_bits(code):
    index = model.code_index(code)
    return sorted({int(index[layer][row][0])
                   for layer in model.HAMMING_LAYERS for row in range(model.CIRCULANT)})


def slot_zero_set(maker):
    # Slot 0 of every Hamming row gets the weakest LLR of a random sign, so it
    # is among the row's test slots, and flipping it alone leaves the syndrome
    # at zero. The decodes stop after one iteration, which leaves the check
    # values of that iteration visible in the hard decisions.
    vectors = VectorSet("slot_zero", 1)
    table = 0
    entries = model.unpack_table(maker.words[table])
    weakest = {sign: min((e for e in range(8) if entries[e] != 0 and (entries[e] > 0) == sign),
                         key=lambda e: abs(entries[e]))
               for sign in (True, False)}
    setting = maker.settings[table]
    noise = channel.FlashSetting(0.45, setting.delta, setting.flip)
    weak = slot_zero_bits(maker.code)
    for tag in (0xD1, 0xD2, 0xD3):
        bits = maker.encoder.encode(maker.rng)
        reads = channel.flash_reads(bits, noise, maker.rng)
        right = maker.rng.random(len(weak)) < 0.5
        for bit, keep in zip(weak, right):
            pattern = weakest[bool(bits[bit] == 0) == bool(keep)]
            for r in range(3):
                reads[r][bit] = (pattern >> r) & 1
        result = maker.decode(reads, table, vectors.limit)
        vectors.codewords.append(Codeword(tag, table, reads, bits, result))
    return vectors


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(path, lines, command):
    with open(path, "w") as handle:
        handle.write(f"// generated by model/make_vectors.py ({command}), do not edit\n")
        for line in lines:
            handle.write(line + "\n")


def write_set(folder, vectors, command):
    soft, corr, initial, final, status = [], [], [], [], []
    for codeword in vectors.codewords:
        for first, data in model.input_beats(codeword.tag, codeword.table, codeword.reads):
            soft.append(f"{(first << 32) | data:09x}")
        for first, last, data in model.output_beats(codeword.tag, codeword.result):
            corr.append(f"{(first << 33) | (last << 32) | data:09x}")
        initial += [f"{w:032x}" for w in model.posterior_words(codeword.result.initial)]
        final += [f"{w:032x}" for w in model.posterior_words(codeword.result.posterior)]
        status.append(f"{model.status_word(codeword.tag, codeword.result):012x}")
    base = os.path.join(folder, vectors.name)
    write_lines(base + ".soft.hex", soft, command)
    write_lines(base + ".corr.hex", corr, command)
    write_lines(base + ".post_init.hex", initial, command)
    write_lines(base + ".post_final.hex", final, command)
    write_lines(base + ".status.hex", status, command)
    write_lines(base + ".limit.hex", [f"{vectors.limit:02x}"], command)


def describe(vectors):
    rows = []
    for codeword in vectors.codewords:
        result = codeword.result
        gaps = "".join("f" if met else "g" for met in result.met_flush)
        rows.append(f"  tag {codeword.tag:#04x} table {codeword.table:2d}: "
                    f"iterations {result.iterations:2d} converged {int(result.converged)} "
                    f"cycles {result.cycles:7d} starts {gaps or '-'}")
    return f"{vectors.name} (limit {vectors.limit})\n" + "\n".join(rows)


def build_sets(seed, code):
    maker = Maker(seed, code)
    sets = [single_set(maker), workload_set(maker), limit_set(maker),
            chase_set(maker), noisy_set(maker), resume_set(maker), slot_zero_set(maker)]
    return maker, sets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    args = parser.parse_args()

    code = model.load_code()
    command = f"python3 model/make_vectors.py --seed {args.seed}, code seed {code.seed}"
    maker, sets = build_sets(args.seed, code)
    os.makedirs(args.output, exist_ok=True)
    write_lines(os.path.join(args.output, "tables.hex"),
                [f"{w:010x}" for w in maker.words], command)
    for vectors in sets:
        write_set(args.output, vectors, command)
        print(describe(vectors))


if __name__ == "__main__":
    main()
