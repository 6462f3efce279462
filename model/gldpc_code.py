# ============================================================================
# gldpc_code.py
# Seeded code construction and schedule rules
# ============================================================================

import math
import random
import re
from dataclasses import dataclass, field

LAYERS = 9
CIRCULANT = 64
BLOCK_COLUMNS = 144
SLOTS = 64
WORD_POSITIONS = 16
HAMMING_LAYERS = (1, 5)
PATTERN_OFFSETS = (0, 2, 4, 6)
ITERATION_SLOTS = 9216
STALL_MARGIN = 0.045
LANES = 4


class CodeRuleError(Exception):
    pass


@dataclass
class Code:
    seed: int
    column: list                      # [layer][slot] block column
    shift: list                       # [layer][slot] shift
    lanes: int = LANES
    conflict: list = field(default_factory=list)

    def __post_init__(self):
        if not self.conflict:
            self.conflict = boundary_conflicts(self.column, self.shift, self.lanes)

    @property
    def stalls(self):
        return [sum(row) for row in self.conflict]

    @property
    def worst_iteration(self):
        return ITERATION_SLOTS * LANES // self.lanes + sum(self.stalls)


# ----------------------------------------------------------------------------
# Membership patterns
# ----------------------------------------------------------------------------

def pattern_layers(pattern):
    return sorted((pattern + offset) % LAYERS for offset in PATTERN_OFFSETS)


def layer_patterns(layer):
    return sorted((layer - offset) % LAYERS for offset in PATTERN_OFFSETS)


# ----------------------------------------------------------------------------
# Boundary conflicts
# ----------------------------------------------------------------------------

def window_banks(start, width):
    banks = 0
    for offset in range(width):
        position = (start + offset) % CIRCULANT
        banks |= 1 << ((position // WORD_POSITIONS) % 2)
    return banks


def bank_tables(lanes):
    flush = [window_banks(CIRCULANT - lanes + s, lanes) for s in range(CIRCULANT)]
    first = [window_banks(s, lanes) for s in range(CIRCULANT)]
    return flush, first


def slot_conflicts(shift_prev, shift_next, lanes=LANES):
    flush, first = bank_tables(lanes)
    return bool(flush[shift_prev] & first[shift_next])


def boundary_conflicts(column, shift, lanes=LANES):
    flush, first = bank_tables(lanes)
    rows = []
    for layer in range(LAYERS):
        prev = (layer - 1) % LAYERS
        rows.append([int(bool(flush[shift[prev][j]] & first[shift[layer][j]]))
                     for j in range(SLOTS)])
    return rows


# ----------------------------------------------------------------------------
# Rules of the construction
# ----------------------------------------------------------------------------

def membership_errors(column):
    errors = []
    layers_of = {c: [] for c in range(BLOCK_COLUMNS)}
    for layer in range(LAYERS):
        if len(column[layer]) != SLOTS:
            errors.append(f"layer {layer} has {len(column[layer])} blocks")
        if len(set(column[layer])) != len(column[layer]):
            errors.append(f"layer {layer} repeats a column")
        for c in column[layer]:
            if not 0 <= c < BLOCK_COLUMNS:
                errors.append(f"layer {layer} holds column {c}")
                continue
            layers_of[c].append(layer)
    counts = {p: [0, 0] for p in range(LAYERS)}
    for c, layers in layers_of.items():
        layers = sorted(set(layers))
        pattern = next((p for p in range(LAYERS) if pattern_layers(p) == layers), None)
        if pattern is None:
            errors.append(f"column {c} is used in layers {layers}")
            continue
        counts[pattern][c % 2] += 1
    for p, (even, odd) in counts.items():
        if (even, odd) != (8, 8):
            errors.append(f"pattern {p} holds {even} even and {odd} odd columns")
    return errors


def parity_errors(column):
    errors = []
    for layer in range(LAYERS):
        if column[layer] and column[layer][0] % 2:
            errors.append(f"layer {layer} starts on odd column {column[layer][0]}")
        for j, c in enumerate(column[layer]):
            if c % 2 != j % 2:
                errors.append(f"layer {layer} slot {j} holds column {c}")
                break
    return errors


def four_cycle_errors(column, shift):
    # Two rows of layers a and b share two bits exactly when two shared
    # columns give the same shift difference modulo 64.
    errors = []
    block = [{c: shift[layer][j] for j, c in enumerate(column[layer])}
             for layer in range(LAYERS)]
    for a in range(LAYERS):
        for b in range(a + 1, LAYERS):
            seen = {}
            for c in sorted(set(block[a]) & set(block[b])):
                difference = (block[a][c] - block[b][c]) % CIRCULANT
                if difference in seen:
                    errors.append(f"4-cycle: layers {a} and {b}, columns "
                                  f"{seen[difference]} and {c}")
                else:
                    seen[difference] = c
    return errors


def shift_errors(shift):
    errors = []
    for layer in range(LAYERS):
        for j, s in enumerate(shift[layer]):
            if not 0 <= s < CIRCULANT:
                errors.append(f"layer {layer} slot {j} has shift {s}")
    return errors


def stall_limit(lanes=LANES):
    slots = ITERATION_SLOTS * LANES // lanes
    return math.floor(slots * STALL_MARGIN)


def stall_errors(column, shift, lanes=LANES):
    stalls = sum(map(sum, boundary_conflicts(column, shift, lanes)))
    if stalls > stall_limit(lanes):
        slots = ITERATION_SLOTS * LANES // lanes
        return [f"worst iteration {slots + stalls} exceeds {slots} by more than 4.5%"]
    return []


def rule_errors(column, shift, lanes=LANES):
    errors = membership_errors(column) + parity_errors(column) + shift_errors(shift)
    if errors:
        return errors
    return four_cycle_errors(column, shift) + stall_errors(column, shift, lanes)


def validate(code):
    errors = rule_errors(code.column, code.shift, code.lanes)
    if errors:
        raise CodeRuleError("; ".join(errors[:8]))
    return code


# ----------------------------------------------------------------------------
# Construction
# ----------------------------------------------------------------------------

class _Builder:

    def __init__(self, seed, lanes):
        self.rng = random.Random(seed)
        self.lanes = lanes
        self.flush, self.first = bank_tables(lanes)
        self.pattern = self._patterns()
        self.layers_of = [pattern_layers(self.pattern[c]) for c in range(BLOCK_COLUMNS)]
        self.column = self._orders()
        self.slot = [{c: j for j, c in enumerate(self.column[L])} for L in range(LAYERS)]
        self.block_shift = [dict() for _ in range(LAYERS)]
        self.used = {(a, b): [0] * CIRCULANT
                     for a in range(LAYERS) for b in range(LAYERS) if a < b}

    def _patterns(self):
        pattern = [0] * BLOCK_COLUMNS
        for parity in (0, 1):
            columns = list(range(parity, BLOCK_COLUMNS, 2))
            self.rng.shuffle(columns)
            for index, c in enumerate(columns):
                pattern[c] = index // 8
        return pattern

    def _orders(self):
        column = []
        for layer in range(LAYERS):
            patterns = layer_patterns(layer)
            members = [c for c in range(BLOCK_COLUMNS) if self.pattern[c] in patterns]
            even = [c for c in members if c % 2 == 0]
            odd = [c for c in members if c % 2 == 1]
            self.rng.shuffle(even)
            self.rng.shuffle(odd)
            column.append([even[j // 2] if j % 2 == 0 else odd[j // 2] for j in range(SLOTS)])
        return column

    # 4-cycle bookkeeping
    def _differences(self, c, layer, value):
        for other in self.layers_of[c]:
            if other == layer or c not in self.block_shift[other]:
                continue
            a, b = min(layer, other), max(layer, other)
            if layer == a:
                yield (a, b), (value - self.block_shift[other][c]) % CIRCULANT
            else:
                yield (a, b), (self.block_shift[other][c] - value) % CIRCULANT

    def _fits(self, c, layer, value):
        return all(self.used[pair][d] == 0 for pair, d in self._differences(c, layer, value))

    def _place(self, c, layer, value):
        for pair, d in self._differences(c, layer, value):
            self.used[pair][d] += 1
        self.block_shift[layer][c] = value

    def _remove(self, c, layer):
        value = self.block_shift[layer].pop(c)
        for pair, d in self._differences(c, layer, value):
            self.used[pair][d] -= 1
        return value

    # conflict cost of one block in its two boundaries
    def _shift_at(self, layer, j):
        return self.block_shift[layer].get(self.column[layer][j])

    def _pair_cost(self, prev_shift, next_shift):
        if prev_shift is None or next_shift is None:
            return 0
        return int(bool(self.flush[prev_shift] & self.first[next_shift]))

    def _block_cost(self, layer, j, value):
        before = self._shift_at((layer - 1) % LAYERS, j)
        after = self._shift_at((layer + 1) % LAYERS, j)
        return self._pair_cost(before, value) + self._pair_cost(value, after)

    def assign_shifts(self):
        order = list(range(BLOCK_COLUMNS))
        self.rng.shuffle(order)
        for c in order:
            if not self._assign_column(c, self.layers_of[c], 0):
                return False
        return True

    def _assign_column(self, c, layers, depth):
        if depth == len(layers):
            return True
        layer = layers[depth]
        j = self.slot[layer][c]
        values = list(range(CIRCULANT))
        self.rng.shuffle(values)
        values.sort(key=lambda v: self._block_cost(layer, j, v))
        for value in values:
            if self._fits(c, layer, value):
                self._place(c, layer, value)
                if self._assign_column(c, layers, depth + 1):
                    return True
                self._remove(c, layer)
        return False

    def total_cost(self):
        total = 0
        for layer in range(LAYERS):
            prev = (layer - 1) % LAYERS
            for j in range(SLOTS):
                total += self._pair_cost(self._shift_at(prev, j), self._shift_at(layer, j))
        return total

    def _slot_cost(self, layer, j):
        prev = (layer - 1) % LAYERS
        after = (layer + 1) % LAYERS
        mine = self._shift_at(layer, j)
        return (self._pair_cost(self._shift_at(prev, j), mine)
                + self._pair_cost(mine, self._shift_at(after, j)))

    def improve(self, moves):
        cost = self.total_cost()
        temperature = 1.0
        cooling = (0.02 / temperature) ** (1.0 / max(moves, 1))
        for _ in range(moves):
            if cost == 0:
                break
            temperature *= cooling
            layer = self.rng.randrange(LAYERS)
            if self.rng.random() < 0.5:
                j = self.rng.randrange(SLOTS)
                k = self.rng.randrange(j % 2, SLOTS, 2)
                if k == j:
                    continue
                old = self._slot_cost(layer, j) + self._slot_cost(layer, k)
                self._swap(layer, j, k)
                delta = self._slot_cost(layer, j) + self._slot_cost(layer, k) - old
                if delta > 0 and self.rng.random() >= math.exp(-delta / temperature):
                    self._swap(layer, j, k)
                else:
                    cost += delta
            else:
                j = self.rng.randrange(SLOTS)
                c = self.column[layer][j]
                old_value = self.block_shift[layer][c]
                old = self._block_cost(layer, j, old_value)
                self._remove(c, layer)
                value = self.rng.randrange(CIRCULANT)
                delta = self._block_cost(layer, j, value) - old
                accept = self._fits(c, layer, value) and (
                    delta <= 0 or self.rng.random() < math.exp(-delta / temperature))
                if accept:
                    self._place(c, layer, value)
                    cost += delta
                else:
                    self._place(c, layer, old_value)
        return cost

    def _swap(self, layer, j, k):
        order = self.column[layer]
        order[j], order[k] = order[k], order[j]
        self.slot[layer][order[j]] = j
        self.slot[layer][order[k]] = k

    def result(self, seed):
        shift = [[self.block_shift[L][c] for c in self.column[L]] for L in range(LAYERS)]
        return Code(seed=seed, column=[list(r) for r in self.column], shift=shift,
                    lanes=self.lanes)


def construct(seed, lanes=LANES, moves=1000000):
    builder = _Builder(seed, lanes)
    if not builder.assign_shifts():
        raise CodeRuleError(f"seed {seed}: no 4-cycle-free shifts found")
    builder.improve(moves)
    return validate(builder.result(seed))


def search(first_seed, lanes=LANES, moves=1000000, attempts=50, stall_target=0, log=None):
    # A seed that passes every rule but misses the stall target is kept as a
    # fallback while the search goes on.
    best = None
    for seed in range(first_seed, first_seed + attempts):
        try:
            code = construct(seed, lanes, moves)
        except CodeRuleError as error:
            if log:
                log(f"seed {seed} rejected: {error}")
            continue
        if sum(code.stalls) <= stall_target:
            return code
        if log:
            log(f"seed {seed} passes with {sum(code.stalls)} stalls, above the target")
        if best is None or sum(code.stalls) < sum(best.stalls):
            best = code
    if best is None:
        raise CodeRuleError(f"no seed in {first_seed}..{first_seed + attempts - 1} passes")
    return best


# ----------------------------------------------------------------------------
# Package file
# ----------------------------------------------------------------------------

def read_package(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    seed = int(re.search(r"SEED\s*=\s*(\d+)", text).group(1))

    def table(name):
        body = re.search(name + r"\s*\[9\]\[64\]\s*=\s*'\{(.*?)\};", text, re.S).group(1)
        rows = re.findall(r"'\{([^}]*)\}", body)
        return [[int(v.split("'d")[-1]) for v in row.split(",")] for row in rows]

    code = Code(seed=seed, column=table("SLOT_COLUMN"), shift=table("SLOT_SHIFT"))
    conflict = re.search(r"BOUNDARY_CONFLICT\s*\[9\]\s*=\s*'\{(.*?)\};", text, re.S).group(1)
    words = [int(v.split("'h")[-1].replace("_", ""), 16) for v in conflict.split(",")]
    stored = [[(w >> j) & 1 for j in range(SLOTS)] for w in words]
    if stored != code.conflict:
        raise CodeRuleError(f"{path}: BOUNDARY_CONFLICT does not match the shifts")
    return validate(code)
