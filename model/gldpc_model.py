# ============================================================================
# gldpc_model.py
# Bit-exact reference model of gldpc_decoder
# ============================================================================

import os
from dataclasses import dataclass

import numpy as np

from gldpc_code import CIRCULANT, HAMMING_LAYERS, ITERATION_SLOTS, LAYERS, SLOTS, read_package

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPOSITORY, "rtl", "gldpc_code_pkg.sv")

CODE_BITS = 9216
BLOCK_COLUMNS = 144
GROUPS = 16
LANES = 4
RESUME_GAP = 88
LIMIT_MAX = 63
POST_MAX = 127
CHECK_MAX = 15
OUTPUT_BEATS = 290
READ_BEATS = 288


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def sat8(x):
    return np.clip(x, -POST_MAX, POST_MAX)


def sat5(x):
    return max(-CHECK_MAX, min(CHECK_MAX, x))


def hard(x):
    return (np.asarray(x) < 0).astype(np.int64)


def truncate_div4(x):
    return -((-x) // 4) if x < 0 else x // 4


# ----------------------------------------------------------------------------
# Check rules
# ----------------------------------------------------------------------------

def spc_update(v):
    v = np.asarray(v, dtype=np.int64)
    magnitude = np.abs(v)
    k = int(np.argmin(magnitude))
    m1 = int(magnitude[k])
    m2 = int(np.min(np.delete(magnitude, k)))
    signs = hard(v)
    parity = int(np.bitwise_xor.reduce(signs))
    low = min(CHECK_MAX, max(0, m1 - 1))
    high = min(CHECK_MAX, max(0, m2 - 1))
    size = np.full(SLOTS, low, dtype=np.int64)
    size[k] = high
    n = np.where(signs ^ parity, -size, size)
    state = {"low": low, "high": high, "index": k, "parity": parity,
             "signs": [int(s) for s in signs]}
    return [int(x) for x in n], state


def spc_rebuild(state):
    size = [state["low"]] * SLOTS
    size[state["index"]] = state["high"]
    return [-size[j] if state["signs"][j] ^ state["parity"] else size[j] for j in range(SLOTS)]


def spc_layer(v):
    # Vector form of spc_update over the 64 rows of a layer.
    magnitude = np.abs(v)
    k = np.argmin(magnitude, axis=1)
    rows = np.arange(v.shape[0])
    m1 = magnitude[rows, k]
    masked = magnitude.copy()
    masked[rows, k] = 1 << 20
    m2 = masked.min(axis=1)
    signs = (v < 0).astype(np.int64)
    parity = np.bitwise_xor.reduce(signs, axis=1)
    low = np.clip(m1 - 1, 0, CHECK_MAX)
    high = np.clip(m2 - 1, 0, CHECK_MAX)
    size = np.repeat(low[:, None], v.shape[1], axis=1)
    size[rows, k] = high
    return np.where(signs ^ parity[:, None], -size, size)


def syndrome(bits):
    value = 0
    for j, bit in enumerate(bits):
        if bit:
            value ^= j
    return value


def spc_satisfied(bits):
    return int(np.bitwise_xor.reduce(np.asarray(bits, dtype=np.int64))) == 0


def hamming_satisfied(bits):
    return syndrome(bits) == 0 and sum(int(b) for b in bits) % 2 == 0


@dataclass
class ChaseDetail:
    outputs: list
    tests: list           # q0..q3
    valid: list           # per pattern
    metric: list          # per pattern, None when invalid
    flips: list           # E_t per pattern
    best: int
    decision: list        # D[j]
    unbounded: list       # slot took the unbounded-gap rule


def chase_detail(v):
    v = [int(x) for x in v]
    bits = [1 if x < 0 else 0 for x in v]
    weight = [abs(x) for x in v]
    tests = sorted(range(SLOTS), key=lambda j: (weight[j], j))[:4]
    base = syndrome(bits)
    parity = sum(bits) % 2

    valid, metric, flips = [], [], []
    for t in range(16):
        flipped = set()
        y = base
        count = 0
        for b in range(4):
            if (t >> b) & 1:
                flipped ^= {tests[b]}
                y ^= tests[b]
                count += 1
        if y:
            flipped ^= {y}
        ok = (parity + count + (1 if y else 0)) % 2 == 0
        valid.append(ok)
        flips.append(flipped)
        metric.append(sum(weight[j] for j in flipped) if ok else None)

    best = min((t for t in range(16) if valid[t]), key=lambda t: (metric[t], t))
    decision = [bits[j] ^ (1 if j in flips[best] else 0) for j in range(SLOTS)]

    competitor = {}
    for t in range(16):
        if not valid[t]:
            continue
        for j in flips[t] ^ flips[best]:
            if j not in competitor or metric[t] < competitor[j]:
                competitor[j] = metric[t]

    outputs, unbounded = [], []
    for j in range(SLOTS):
        if j in competitor:
            gap = competitor[j] - metric[best]
            soft = -gap if decision[j] else gap
            extrinsic = soft - v[j]
            outputs.append(sat5(truncate_div4(3 * extrinsic)))
            unbounded.append(False)
        else:
            outputs.append(-CHECK_MAX if decision[j] else CHECK_MAX)
            unbounded.append(True)
    return ChaseDetail(outputs, tests, valid, metric, flips, best, decision, unbounded)


def chase_update(v):
    return chase_detail(v).outputs


# ----------------------------------------------------------------------------
# Code access
# ----------------------------------------------------------------------------

_CODE_CACHE = {}


def load_code(path=PACKAGE):
    if path not in _CODE_CACHE:
        _CODE_CACHE[path] = read_package(path)
    return _CODE_CACHE[path]


def edge_index(code):
    # [layer][row][slot] -> codeword bit
    index = np.zeros((LAYERS, CIRCULANT, SLOTS), dtype=np.int64)
    rows = np.arange(CIRCULANT)[:, None]
    for layer in range(LAYERS):
        column = np.array(code.column[layer])[None, :]
        shift = np.array(code.shift[layer])[None, :]
        index[layer] = column * CIRCULANT + (rows + shift) % CIRCULANT
    return index


def code_index(code):
    if not hasattr(code, "_edge_index"):
        code._edge_index = edge_index(code)
    return code._edge_index


def rows_satisfied(bits, code):
    # [layer][row] satisfied flags for one vector of hard decisions
    bits = np.asarray(bits, dtype=np.int64)
    index = code_index(code)
    result = np.zeros((LAYERS, CIRCULANT), dtype=bool)
    slot = np.arange(SLOTS)
    for layer in range(LAYERS):
        row_bits = bits[index[layer]]
        parity = np.bitwise_xor.reduce(row_bits, axis=1) == 0
        if layer in HAMMING_LAYERS:
            value = np.bitwise_xor.reduce(row_bits * slot[None, :], axis=1) == 0
            parity &= value
        result[layer] = parity
    return result


def all_checks_hold(bits, code):
    return bool(rows_satisfied(bits, code).all())


# ----------------------------------------------------------------------------
# Layered decoder
# ----------------------------------------------------------------------------

@dataclass
class IterationRecord:
    satisfied: np.ndarray       # [layer][row], judged on the posteriors as read
    sign_change: np.ndarray     # [layer][row], a merge changed a hard decision
    candidate: bool
    converged: bool


@dataclass
class DecodeResult:
    iterations: int
    converged: bool
    cycles: int
    initial: np.ndarray
    posterior: np.ndarray
    records: list
    met_flush: list             # per iteration k >= 2: met the flush pass

    @property
    def hard(self):
        return hard(self.posterior)


def run_iteration(posterior, check, code):
    index = code_index(code)
    satisfied = np.zeros((LAYERS, CIRCULANT), dtype=bool)
    change = np.zeros((LAYERS, CIRCULANT), dtype=bool)
    slot = np.arange(SLOTS)
    for layer in range(LAYERS):
        read = posterior[index[layer]]
        v = sat8(read - check[layer])
        read_bits = (read < 0).astype(np.int64)
        passed = np.bitwise_xor.reduce(read_bits, axis=1) == 0
        if layer in HAMMING_LAYERS:
            passed &= np.bitwise_xor.reduce(read_bits * slot[None, :], axis=1) == 0
            n = np.array([chase_update(row) for row in v], dtype=np.int64)
        else:
            n = spc_layer(v)
        new = sat8(v + n)
        posterior[index[layer]] = new
        check[layer] = n
        satisfied[layer] = passed
        change[layer] = ((new < 0) != (read < 0)).any(axis=1)
    return satisfied, change


def judge(satisfied, change):
    last = LAYERS - 1
    candidate = bool(satisfied[:last].all() and satisfied[last][:4 * (GROUPS - 1)].all()
                     and not change[:last].any()
                     and not change[last][:4 * (GROUPS - 2)].any())
    converged = bool(satisfied.all() and not change.any())
    return candidate, converged


def judge_as_read(satisfied, change):
    # Judges the rows alone, which is unsafe. The tests use it to show why
    # the sign-change rule is needed.
    return bool(satisfied.all())


def iteration_cycles(code):
    return ITERATION_SLOTS + sum(code.stalls[1:])


def decode(llr, limit, code=None):
    if code is None:
        code = load_code()
    if not 1 <= limit <= LIMIT_MAX:
        raise ValueError(f"limit {limit} outside 1..{LIMIT_MAX}")
    initial = np.array(llr, dtype=np.int64)
    if initial.shape != (CODE_BITS,) or np.abs(initial).max() > CHECK_MAX:
        raise ValueError("channel LLRs must be 9216 values in -15..15")
    posterior = initial.copy()
    check = np.zeros((LAYERS, CIRCULANT, SLOTS), dtype=np.int64)

    stalls = code.stalls
    cycles = 0
    records, met_flush = [], []
    resume_gap = False
    converged = False
    iteration = 0
    for iteration in range(1, limit + 1):
        cycles += iteration_cycles(code)
        if iteration >= 2:
            cycles += RESUME_GAP if resume_gap else stalls[0]
            met_flush.append(not resume_gap)
        satisfied, change = run_iteration(posterior, check, code)
        candidate, converged = judge(satisfied, change)
        records.append(IterationRecord(satisfied, change, candidate, converged))
        if iteration == limit or converged:
            break
        resume_gap = candidate
    return DecodeResult(iteration, converged, cycles, initial, posterior, records, met_flush)


def decode_cycles(iterations, resumed, code):
    # resumed: per iteration k >= 2, True when it followed a candidate that
    # did not converge
    stalls = code.stalls
    total = iterations * iteration_cycles(code)
    for gap in resumed:
        total += RESUME_GAP if gap else stalls[0]
    return total


# ----------------------------------------------------------------------------
# Channel LLRs and the LLR table
# ----------------------------------------------------------------------------

TABLE_ENTRIES = 8
TABLE_DATA_BITS = 40
TABLE_WORD_BITS = 46
CHECK_POSITIONS = (1, 2, 4, 8, 16, 32)
DATA_POSITIONS = [p for p in range(1, TABLE_WORD_BITS + 1) if p not in CHECK_POSITIONS]


def pack_table(entries):
    if len(entries) != TABLE_ENTRIES:
        raise ValueError("a table has 8 entries")
    word = 0
    for e, value in enumerate(entries):
        if not -16 <= value <= 15:
            raise ValueError(f"entry {value} is not a 5-bit value")
        word |= (value & 0x1F) << (5 * e)
    return word


def unpack_table(word):
    entries = []
    for e in range(TABLE_ENTRIES):
        value = (word >> (5 * e)) & 0x1F
        entries.append(value - 32 if value & 0x10 else value)
    return entries


def table_llr(entry):
    return -CHECK_MAX if entry == -16 else entry


def table_checks(data):
    checks = 0
    for i in range(6):
        bit = 0
        for d, position in enumerate(DATA_POSITIONS):
            if (position >> i) & 1:
                bit ^= (data >> d) & 1
        checks |= bit << i
    return checks


def table_encode(data):
    return (table_checks(data) << TABLE_DATA_BITS) | (data & ((1 << TABLE_DATA_BITS) - 1))


def table_correct(word):
    # Returns the corrected 40 data bits and whether a data bit was inverted.
    data = word & ((1 << TABLE_DATA_BITS) - 1)
    stored = word >> TABLE_DATA_BITS
    syndrome_value = stored ^ table_checks(data)
    if syndrome_value in DATA_POSITIONS:
        return data ^ (1 << DATA_POSITIONS.index(syndrome_value)), True
    return data, False


def channel_llr(reads, table_word):
    # reads: three arrays of 9216 bits, read 0 first
    entries = np.array([table_llr(e) for e in unpack_table(table_word)], dtype=np.int64)
    pattern = (np.asarray(reads[2]) << 2) | (np.asarray(reads[1]) << 1) | np.asarray(reads[0])
    return entries[pattern]


# ----------------------------------------------------------------------------
# Streams and memory images
# ----------------------------------------------------------------------------

def input_beats(tag, table, reads):
    beats = [(1, ((table & 0x1F) << 8) | (tag & 0xFF))]
    for read in reads:
        bits = np.asarray(read, dtype=np.int64).reshape(READ_BEATS, 32)
        weights = 1 << np.arange(32, dtype=np.int64)
        for value in (bits * weights).sum(axis=1):
            beats.append((0, int(value)))
    return beats


def output_beats(tag, result):
    status = (int(result.converged) << 16) | (result.iterations << 8) | (tag & 0xFF)
    beats = [(1, 0, status), (0, 0, result.cycles & 0xFFFFFFFF)]
    bits = result.hard.reshape(READ_BEATS, 32)
    weights = 1 << np.arange(32, dtype=np.int64)
    for n, value in enumerate((bits * weights).sum(axis=1)):
        beats.append((0, int(n == READ_BEATS - 1), int(value)))
    return beats


def posterior_words(posterior):
    # Line 4c + k: word k of block column c, position p in bits 8p+7:8p
    values = np.asarray(posterior, dtype=np.int64) & 0xFF
    words = []
    for w in range(CODE_BITS // 16):
        word = 0
        for p in range(16):
            word |= int(values[16 * w + p]) << (8 * p)
        words.append(word)
    return words


def status_word(tag, result):
    return ((tag & 0xFF) << 40) | (int(result.converged) << 38) \
        | (result.iterations << 32) | (result.cycles & 0xFFFFFFFF)
