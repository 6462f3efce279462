# ============================================================================
# gldpc_encoder.py
# Codewords by GF(2) elimination of the checks
# ============================================================================

import hashlib
import os

import numpy as np

from gldpc_code import CIRCULANT, HAMMING_LAYERS, LAYERS

CODE_BITS = 9216
WORDS = CODE_BITS // 64 + 1
RIGHT_SIDE = CODE_BITS
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CACHE = os.path.join(REPOSITORY, "build", "model")


def _pack(bit_lists):
    rows = np.zeros((len(bit_lists), WORDS), dtype=np.uint64)
    for r, bits in enumerate(bit_lists):
        for bit in bits:
            rows[r, bit // 64] ^= np.uint64(1) << np.uint64(bit % 64)
    return rows


def constraint_bits(code):
    # Seven single-parity layers give one constraint a row, the two Hamming
    # layers seven: six syndrome bits and the overall parity.
    constraints = []
    for layer in range(LAYERS):
        for row in range(CIRCULANT):
            bits = [code.column[layer][j] * CIRCULANT + (row + code.shift[layer][j]) % CIRCULANT
                    for j in range(64)]
            constraints.append(bits)
            if layer in HAMMING_LAYERS:
                for i in range(6):
                    constraints.append([bits[j] for j in range(64) if (j >> i) & 1])
    return constraints


def eliminate(rows):
    matrix = rows.copy()
    pivots = []
    rank = 0
    count = matrix.shape[0]
    for column in range(CODE_BITS + 1):
        word, bit = divmod(column, 64)
        shift = np.uint64(bit)
        hits = np.nonzero((matrix[rank:, word] >> shift) & np.uint64(1))[0]
        if hits.size == 0:
            continue
        pivot = rank + hits[0]
        if pivot != rank:
            matrix[[rank, pivot]] = matrix[[pivot, rank]]
        mask = ((matrix[:, word] >> shift) & np.uint64(1)).astype(bool)
        mask[rank] = False
        matrix[mask] ^= matrix[rank]
        pivots.append(column)
        rank += 1
        if rank == count:
            break
    return matrix[:rank], np.array(pivots, dtype=np.int64)


class Encoder:

    # violated: indices into constraint_bits() whose parity is made 1, so the
    # words are near-codewords that fail exactly those checks
    def __init__(self, code, forced_zero=(), violated=()):
        self.code = code
        self.forced_zero = sorted(set(int(b) for b in forced_zero))
        self.violated = sorted(set(int(v) for v in violated))
        bit_lists = constraint_bits(code)
        for index in self.violated:
            bit_lists[index] = bit_lists[index] + [RIGHT_SIDE]
        bit_lists += [[b] for b in self.forced_zero]
        key = hashlib.sha1(repr((code.column, code.shift, self.forced_zero,
                                 self.violated)).encode()).hexdigest()[:16]
        path = os.path.join(CACHE, f"encoder_{code.seed}_{key}.npz")
        if os.path.exists(path):
            stored = np.load(path)
            self.reduced, self.pivots = stored["reduced"], stored["pivots"]
        else:
            self.reduced, self.pivots = eliminate(_pack(bit_lists))
            os.makedirs(CACHE, exist_ok=True)
            np.savez_compressed(path, reduced=self.reduced, pivots=self.pivots)
        if self.pivots.size and self.pivots[-1] >= CODE_BITS:
            raise ValueError("the violated checks cannot be met alone")
        self.free = np.setdiff1d(np.arange(CODE_BITS), self.pivots)

    @property
    def rank(self):
        return len(self.pivots)

    def encode(self, rng):
        bits = np.zeros(CODE_BITS + 1, dtype=np.int64)
        bits[self.free] = rng.integers(0, 2, size=self.free.size)
        bits[RIGHT_SIDE] = 1
        packed = _pack([np.nonzero(bits)[0]])[0]
        parity = np.bitwise_count(self.reduced & packed[None, :]).sum(axis=1) & 1
        bits[self.pivots] = parity
        return bits[:CODE_BITS]
