# ============================================================================
# test_llr_table.py
# Hamming check of the LLR table words
# ============================================================================

import numpy as np

import gldpc_model as model


def test_positions():
    assert len(model.DATA_POSITIONS) == 40
    assert model.DATA_POSITIONS[:5] == [3, 5, 6, 7, 9]
    assert model.DATA_POSITIONS[-1] == 46


def test_check_bits_by_position():
    for d, position in enumerate(model.DATA_POSITIONS):
        word = model.table_encode(1 << d)
        assert word >> 40 == position
        assert word & ((1 << 40) - 1) == 1 << d


def test_every_single_error_corrected():
    rng = np.random.default_rng(8)
    datas = [0, (1 << 40) - 1] + [int(x) for x in rng.integers(0, 1 << 40, size=20, dtype=np.int64)]
    for data in datas:
        word = model.table_encode(data)
        assert model.table_correct(word) == (data, False)
        for bit in range(46):
            corrected, flagged = model.table_correct(word ^ (1 << bit))
            assert corrected == data
            assert flagged == (bit < 40)


def test_commit_with_inverted_bit_zero():
    data = model.pack_table([15, 12, 7, -12, 4, -7, -4, -15])
    stored = (model.table_checks(data) << 40) | (data ^ 1)
    assert model.table_correct(stored) == (data, True)


def test_entries_and_minus_sixteen():
    entries = [-16, -15, -1, 0, 1, 7, 14, 15]
    word = model.pack_table(entries)
    assert model.unpack_table(word) == entries
    assert (word & 0x1F) == 0b10000
    reads = [np.array([0, 1, 0]), np.array([0, 0, 1]), np.array([0, 0, 0])]
    assert list(model.channel_llr(reads, word)) == [-15, -15, -1]
