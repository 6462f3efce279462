# ============================================================================
# test_decode.py
# Layered decode, termination rule and decode cycle count
# ============================================================================

import copy

import numpy as np
import pytest

import flash_channel
import gldpc_model as model
from gldpc_encoder import Encoder


@pytest.fixture(scope="module")
def code():
    return model.load_code()


@pytest.fixture(scope="module")
def encoder(code):
    return Encoder(code)


def test_codewords_hold_every_check(code, encoder):
    rng = np.random.default_rng(1)
    for _ in range(3):
        assert model.all_checks_hold(encoder.encode(rng), code)


def test_limit_63_cycle_count(code):
    rng = np.random.default_rng(2)
    llr = rng.integers(-15, 16, size=model.CODE_BITS)
    result = model.decode(llr, 63, code)
    assert result.iterations == 63 and not result.converged
    assert result.cycles >= 1 << 18
    assert result.cycles < 1 << 32
    resumed = [not met for met in result.met_flush]
    assert result.cycles == model.decode_cycles(63, resumed, code)
    beats = model.output_beats(0x3C, result)
    assert beats[0] == (1, 0, (63 << 8) | 0x3C)
    assert beats[1] == (0, 0, result.cycles)
    assert model.status_word(0x3C, result) == (0x3C << 40) | (63 << 32) | result.cycles


def test_cycle_count_formula(code):
    stalled = copy.copy(code)
    stalled.conflict = [[1 if j < L + 1 else 0 for j in range(64)] for L in range(9)]
    assert stalled.stalls == [1, 2, 3, 4, 5, 6, 7, 8, 9]
    per_iteration = 9216 + sum(range(2, 10))
    assert model.decode_cycles(1, [], stalled) == per_iteration
    assert model.decode_cycles(3, [False, True], stalled) == 3 * per_iteration + 1 + 88
    rng = np.random.default_rng(2)
    result = model.decode(rng.integers(-15, 16, size=model.CODE_BITS), 4, stalled)
    assert result.met_flush == [True, True, True]
    assert result.cycles == 4 * per_iteration + 3


def test_resume_after_candidate(code):
    # Near-codeword: only rows 60 and 61 of layer 8 fail, so every iteration
    # is a candidate that does not converge.
    near = Encoder(code, violated=[1340, 1341])
    word = near.encode(np.random.default_rng(5))
    failing = model.rows_satisfied(word, code)
    assert np.argwhere(~failing).tolist() == [[8, 60], [8, 61]]
    result = model.decode(15 * (1 - 2 * word), 3, code)
    assert [(r.candidate, r.converged) for r in result.records] == [(True, False)] * 3
    assert result.met_flush == [False, False]
    assert result.cycles == 3 * model.iteration_cycles(code) + 2 * 88


def convergence_inputs(code, encoder):
    rng = np.random.default_rng(6)
    for sigma in (0.38, 0.44, 0.47, 0.50):
        setting = flash_channel.FlashSetting(sigma, 0.3)
        word = model.pack_table(flash_channel.quantized_table(setting))
        for _ in range(3):
            bits = encoder.encode(rng)
            reads = flash_channel.flash_reads(bits, setting, rng)
            yield model.channel_llr(reads, word)
    near = Encoder(code, violated=[1340, 1341]).encode(rng)
    yield 15 * (1 - 2 * near)


def test_converged_means_checks_hold(code, encoder):
    seen = {True: 0, False: 0}
    for llr in convergence_inputs(code, encoder):
        result = model.decode(llr, 12, code)
        seen[result.converged] += 1
        if result.converged:
            assert model.all_checks_hold(result.hard, code)
        for record in result.records:
            if record.converged:
                assert record is result.records[-1]
    assert seen[True] and seen[False]


def flipping_state(code, row, slots):
    # Every bit reads +15 and every row holds, but two bits of one row of
    # layer 8 carry weak posteriors. Their columns lie in layers 2, 4, 6 and
    # 8 alone, so those rows judge them as 0 first. Check values of 14 in the
    # earlier layers hold the weak posteriors, and a stale +15 in layer 8
    # makes the update there turn both negative.
    index = model.code_index(code)
    posterior = np.full(model.CODE_BITS, 15, dtype=np.int64)
    check = np.zeros((9, 64, 64), dtype=np.int64)
    for slot, weak, stale in zip(slots, (2, 1), (15, 0)):
        bit = index[8][row][slot]
        posterior[bit] = weak
        check[8][row][slot] = stale
        for layer in (2, 4, 6):
            where = np.argwhere(index[layer] == bit)[0]
            check[layer][where[0]][where[1]] = 14
    return posterior, check


def flipping_case(code):
    # The rows of the earlier layers can meet each other's weakened bits, so
    # the first row and slot pair that keeps them apart is taken.
    slots = [j for j in range(64)
             if all(code.column[8][j] in code.column[L] for L in (2, 4, 6))]
    for row in range(64):
        for pair in zip(slots, slots[1:]):
            posterior, check = flipping_state(code, row, pair)
            trial_posterior, trial_check = posterior.copy(), check.copy()
            satisfied, change = model.run_iteration(trial_posterior, trial_check, code)
            if satisfied.all() and np.argwhere(change).tolist() == [[8, row]]:
                return posterior, check, row
    raise AssertionError("no flipping case found")


def test_sign_change_rule_is_needed(code):
    posterior, check, row = flipping_case(code)
    assert model.all_checks_hold(model.hard(posterior), code)
    satisfied, change = model.run_iteration(posterior, check, code)
    assert satisfied.all()
    assert model.judge_as_read(satisfied, change)
    assert not model.all_checks_hold(model.hard(posterior), code)
    assert model.judge(satisfied, change) == (False, False)
    assert np.argwhere(change).tolist() == [[8, row]]
