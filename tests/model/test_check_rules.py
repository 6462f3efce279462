# ============================================================================
# test_check_rules.py
# Single-parity and Chase check rules against direct forms
# ============================================================================

import numpy as np
import pytest

import gldpc_model as model


def chase_by_enumeration(v):
    # Candidates built as whole bit vectors, metrics as sums over the slots
    # where a candidate differs from the hard decisions.
    h = [1 if x < 0 else 0 for x in v]
    w = [abs(x) for x in v]
    tests = sorted(range(64), key=lambda j: (w[j], j))[:4]
    candidates = []
    for t in range(16):
        bits = list(h)
        for b in range(4):
            if t >> b & 1:
                bits[tests[b]] ^= 1
        value = model.syndrome(bits)
        if value:
            bits[value] ^= 1
        if sum(bits) % 2 == 0:
            metric = sum(w[j] for j in range(64) if bits[j] != h[j])
            candidates.append((metric, t, bits))
    best_metric, _, best = min(candidates, key=lambda c: (c[0], c[1]))
    outputs = []
    for j in range(64):
        rivals = [m for m, _, bits in candidates if bits[j] != best[j]]
        if not rivals:
            outputs.append(-15 if best[j] else 15)
            continue
        gap = min(rivals) - best_metric
        extrinsic = (-gap if best[j] else gap) - v[j]
        scaled = int(3 * extrinsic / 4)
        outputs.append(max(-15, min(15, scaled)))
    return outputs


def review_case(signs):
    v = [20] * 64
    for slot, magnitude, sign in zip((5, 9, 17, 33), (1, 2, 3, 4), signs):
        v[slot] = sign * magnitude
    return v


@pytest.mark.parametrize("signs", [(1, -1, 1, -1), (1, 1, 1, 1), (-1, -1, -1, -1), (-1, 1, 1, 1)])
def test_unbounded_gap_case(signs):
    v = review_case(signs)
    detail = model.chase_detail(v)
    assert detail.tests == [5, 9, 17, 33]
    assert detail.outputs[40] == (-15 if detail.decision[40] else 15)
    assert sum(detail.unbounded) >= 44
    for j in range(64):
        if detail.unbounded[j]:
            assert detail.outputs[j] == (-15 if detail.decision[j] else 15)
    assert detail.outputs == chase_by_enumeration(v)


def test_review_case_values():
    detail = model.chase_detail(review_case((1, -1, 1, -1)))
    assert detail.best == 2
    assert detail.metric[2] == 6
    assert not detail.valid[0]
    bounded = {j: detail.outputs[j] for j in range(64) if not detail.unbounded[j]}
    assert bounded == {5: 10, 9: 12, 17: 10, 29: 1, 33: 14, 45: -3, 53: 0, 57: -2}


def test_chase_matches_enumeration():
    rng = np.random.default_rng(3)
    for trial in range(300):
        scale = [3, 10, 40, 127][trial % 4]
        v = [int(x) for x in rng.integers(-scale, scale + 1, size=64)]
        assert model.chase_update(v) == chase_by_enumeration(v)


def test_chase_truncates_toward_zero():
    assert [model.truncate_div4(3 * e) for e in (-5, -1, 1, 5, -4)] == [-3, 0, 0, 3, -3]


def spc_direct(v):
    magnitudes = [abs(x) for x in v]
    k = magnitudes.index(min(magnitudes))
    m2 = min(magnitudes[:k] + magnitudes[k + 1:])
    parity = 0
    for x in v:
        parity ^= int(x < 0)
    out = []
    for j, x in enumerate(v):
        size = min(15, max(0, (m2 if j == k else magnitudes[k]) - 1))
        out.append(-size if parity ^ int(x < 0) else size)
    return out


def test_spc_forms_agree():
    rng = np.random.default_rng(4)
    rows = rng.integers(-127, 128, size=(200, 64))
    rows[::7, 3] = 0
    rows[::5, 10] = rows[::5, 40]
    layer = model.spc_layer(rows)
    for r, row in enumerate(rows):
        n, state = model.spc_update(row)
        assert n == spc_direct(list(row)) == list(layer[r])
        assert model.spc_rebuild(state) == n


def test_spc_tie_takes_lowest_slot():
    v = [30] * 64
    v[7] = -2
    v[20] = 2
    n, state = model.spc_update(v)
    assert state["index"] == 7
    assert (state["low"], state["high"]) == (1, 1)
    assert n[7] == 1 and n[20] == -1 and n[0] == -1


def test_zero_is_bit_zero():
    assert list(model.hard([0, -1, 1])) == [0, 1, 0]
    n, state = model.spc_update([0] * 64)
    assert state["parity"] == 0 and n == [0] * 64
