# ============================================================================
# test_code_rules.py
# Rejection rules of the code construction
# ============================================================================

import copy

import pytest

import gldpc_code
import gldpc_model
from gldpc_code import CodeRuleError


@pytest.fixture(scope="module")
def code():
    return gldpc_model.load_code()


def errors_of(column, shift):
    return gldpc_code.rule_errors(column, shift)


def rejected(column, shift, word):
    with pytest.raises(CodeRuleError, match=word):
        gldpc_code.validate(gldpc_code.Code(seed=0, column=column, shift=shift))


def test_package_passes(code):
    assert errors_of(code.column, code.shift) == []
    assert code.worst_iteration <= 9216 * 1.045


def test_four_cycle_rejected(code):
    shift = copy.deepcopy(code.shift)
    slot = [{c: j for j, c in enumerate(code.column[layer])} for layer in range(9)]
    shared = sorted(set(code.column[0]) & set(code.column[2]))
    first, second = shared[0], shared[1]
    difference = shift[0][slot[0][first]] - shift[2][slot[2][first]]
    shift[0][slot[0][second]] = (shift[2][slot[2][second]] + difference) % 64
    assert any("4-cycle" in e for e in errors_of(code.column, shift))
    rejected(code.column, shift, "4-cycle")


def test_membership_rejected(code):
    column = copy.deepcopy(code.column)
    outside = next(c for c in range(0, 144, 2) if c not in column[0])
    column[0][0] = outside
    errors = gldpc_code.membership_errors(column)
    assert any("is used in layers" in e for e in errors)
    rejected(column, code.shift, "is used in layers")


def test_pattern_balance_rejected(code):
    # Exchanging an even and an odd column everywhere keeps every column in
    # a legal pattern but leaves two patterns unbalanced.
    column = copy.deepcopy(code.column)
    pattern_layers = {c: [L for L in range(9) if c in column[L]] for c in (0, 1)}
    even = 0
    odd = next(c for c in range(1, 144, 2)
               if [L for L in range(9) if c in column[L]] != pattern_layers[0])
    for layer in range(9):
        column[layer] = [odd if c == even else even if c == odd else c for c in column[layer]]
    errors = gldpc_code.membership_errors(column)
    assert any("even and" in e for e in errors)
    rejected(column, code.shift, "even and")


def test_odd_start_rejected(code):
    column = copy.deepcopy(code.column)
    shift = copy.deepcopy(code.shift)
    column[3][0], column[3][1] = column[3][1], column[3][0]
    shift[3][0], shift[3][1] = shift[3][1], shift[3][0]
    assert any("starts on odd" in e for e in gldpc_code.parity_errors(column))
    rejected(column, shift, "starts on odd")


def test_parity_alternation_rejected(code):
    column = copy.deepcopy(code.column)
    shift = copy.deepcopy(code.shift)
    column[6][10], column[6][13] = column[6][13], column[6][10]
    shift[6][10], shift[6][13] = shift[6][13], shift[6][10]
    assert gldpc_code.parity_errors(column) == ["layer 6 slot 10 holds column "
                                                f"{column[6][10]}"]
    rejected(column, shift, "slot 10 holds")


def test_stalls_rejected(code):
    # A constant added to every shift of a layer keeps the matrix free of
    # 4-cycles, so only the stall rule can fail here.
    shift = copy.deepcopy(code.shift)
    for layer in range(9):
        best = max(range(64), key=lambda k: sum(map(sum, gldpc_code.boundary_conflicts(
            code.column, shift[:layer] + [[(s + k) % 64 for s in shift[layer]]] + shift[layer + 1:]))))
        shift[layer] = [(s + best) % 64 for s in shift[layer]]
    stalls = sum(map(sum, gldpc_code.boundary_conflicts(code.column, shift)))
    assert stalls > gldpc_code.stall_limit()
    assert errors_of(code.column, shift) == [
        f"worst iteration {9216 + stalls} exceeds 9216 by more than 4.5%"]
    rejected(code.column, shift, "4.5%")


def test_search_skips_rejected_seed(monkeypatch):
    good = gldpc_model.load_code()

    def fake_construct(seed, lanes, moves):
        if seed == 5:
            raise CodeRuleError("seed 5: 4-cycle")
        return good

    monkeypatch.setattr(gldpc_code, "construct", fake_construct)
    messages = []
    assert gldpc_code.search(5, attempts=2, log=messages.append) is good
    assert messages == ["seed 5 rejected: seed 5: 4-cycle"]


def test_conflict_rule():
    # Flush window of shift 0 is positions 60..63 (word 3, bank 1); group 0
    # of shift 16 is word 1 (bank 1), of shift 32 word 2 (bank 0).
    assert gldpc_code.slot_conflicts(0, 16)
    assert not gldpc_code.slot_conflicts(0, 32)
    assert gldpc_code.slot_conflicts(0, 13)
    assert gldpc_code.slot_conflicts(2, 32)
    assert gldpc_code.slot_conflicts(2, 32, lanes=8)
    assert not gldpc_code.slot_conflicts(4, 16, lanes=2)


def test_package_matches_seed(code):
    rebuilt = gldpc_code.construct(code.seed)
    assert rebuilt.column == code.column
    assert rebuilt.shift == code.shift
