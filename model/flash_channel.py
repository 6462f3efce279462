# ============================================================================
# flash_channel.py
# Three-read flash channel and quantized LLR tables
# ============================================================================

import math
from dataclasses import dataclass

import numpy as np

from gldpc_model import CHECK_MAX, pack_table


@dataclass(frozen=True)
class FlashSetting:
    sigma: float                # cell noise, cell at +1 for bit 0, -1 for bit 1
    delta: float                # reads 0, 1, 2 at -delta, 0, +delta
    flip: float = 0.002         # independent error of each read


def _phi(x):
    return 0.5 * (1.0 + math.erf(x / math.sqrt(2.0)))


def region_probabilities(setting, mean):
    edges = [-math.inf, -setting.delta, 0.0, setting.delta, math.inf]
    return [_phi((edges[i + 1] - mean) / setting.sigma) - _phi((edges[i] - mean) / setting.sigma)
            for i in range(4)]


# Read r is 1 when the cell lies below its threshold, so the four regions
# from low to high give the patterns {read 2, read 1, read 0} below.
REGION_PATTERNS = (0b111, 0b110, 0b100, 0b000)


def pattern_probabilities(setting, bit):
    mean = 1.0 if bit == 0 else -1.0
    regions = region_probabilities(setting, mean)
    result = [0.0] * 8
    for region, probability in zip(REGION_PATTERNS, regions):
        for pattern in range(8):
            errors = bin(region ^ pattern).count("1")
            result[pattern] += probability * setting.flip ** errors * (1 - setting.flip) ** (3 - errors)
    return result


def llr_values(setting):
    zero = pattern_probabilities(setting, 0)
    one = pattern_probabilities(setting, 1)
    return [math.log(max(zero[e], 1e-300) / max(one[e], 1e-300)) for e in range(8)]


def quantized_table(setting, scale=None):
    # The largest magnitude maps to 15 unless a scale is given.
    values = llr_values(setting)
    if scale is None:
        scale = CHECK_MAX / max(abs(v) for v in values)
    return [int(max(-CHECK_MAX, min(CHECK_MAX, round(v * scale)))) for v in values]


def table_word(setting):
    return pack_table(quantized_table(setting))


def flash_reads(bits, setting, rng):
    bits = np.asarray(bits)
    voltage = np.where(bits == 0, 1.0, -1.0) + rng.normal(0.0, setting.sigma, bits.size)
    reads = []
    for threshold in (-setting.delta, 0.0, setting.delta):
        read = (voltage < threshold).astype(np.int64)
        read ^= (rng.random(bits.size) < setting.flip).astype(np.int64)
        reads.append(read)
    return reads
