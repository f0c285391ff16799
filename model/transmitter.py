import random

import numpy as np

from params import BLOCK_SYMBOLS, STREAMS
from codes import permutation, training_levels

RATE_HALF = 0
RATE_QUARTER = 1
LEVEL_SCALE = 32
SAMPLE_MIN = -512
SAMPLE_MAX = 511

TRAINING = training_levels()

# echo gains by symbol offset, the cursor at 0
MULTIPATH = {-3: 0.12, 0: 1.0, 2: -0.2, 7: 0.1, 24: 0.12, 45: -0.08}
MILD = {-1: 0.06, 0: 1.0, 3: -0.1, 30: 0.05}
FLAT = {0: 1.0}


def information_bits(rate):
    return BLOCK_SYMBOLS if rate == RATE_HALF else BLOCK_SYMBOLS // 2


def outer_encode(bits, rate):
    symbols = []
    a = 0
    b = 0
    for u in bits:
        c0 = u ^ a ^ b
        c1 = u ^ b
        symbols.append((c0, c1))
        if rate == RATE_QUARTER:
            symbols.append((u ^ a, a ^ b))
        b = a
        a = u
    assert len(symbols) == BLOCK_SYMBOLS
    return symbols


def interleave(outer_symbols):
    block = [None] * BLOCK_SYMBOLS
    for k, symbol in enumerate(outer_symbols):
        block[permutation(k)] = symbol
    return block


def inner_encode(block):
    precoder = [0] * STREAMS
    first = [0] * STREAMS
    second = [0] * STREAMS
    levels = []
    for i, (x2, x1) in enumerate(block):
        stream = i % STREAMS
        y2 = x2 ^ precoder[stream]
        precoder[stream] = y2
        z0 = first[stream]
        first[stream] = x1 ^ second[stream]
        second[stream] = z0
        levels.append(2 * (4 * y2 + 2 * x1 + z0) - 7)
    return levels


def encode_block(bits, rate):
    return inner_encode(interleave(outer_encode(bits, rate)))


def level_label(level):
    return (level + 7) // 2


class Transmitter:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def data_block(self, rate):
        bits = [self.random.getrandbits(1) for _ in range(information_bits(rate))]
        return bits, encode_block(bits, rate)

    def training_block(self):
        return list(TRAINING)

    def filler(self, count):
        return [2 * self.random.randrange(8) - 7 for _ in range(count)]


class Channel:
    def __init__(self, taps, snr_db=None, seed=1, scale=LEVEL_SCALE):
        self.taps = dict(taps)
        self.snr_db = snr_db
        self.scale = scale
        self.generator = np.random.Generator(np.random.PCG64(seed))

    def signal_power(self):
        return self.scale ** 2 * 21.0 * sum(h * h for h in self.taps.values())

    def samples(self, levels):
        levels = np.asarray(levels, dtype=float)
        count = len(levels)
        lead = max(0, -min(self.taps))
        lag = max(0, max(self.taps))
        padded = np.concatenate([np.zeros(lag), levels, np.zeros(lead)])
        signal = np.zeros(count)
        for offset, gain in self.taps.items():
            start = lag - offset
            signal += gain * padded[start:start + count]
        signal *= self.scale
        if self.snr_db is not None:
            sigma = (self.signal_power() / 10 ** (self.snr_db / 10)) ** 0.5
            signal += self.generator.normal(0.0, sigma, count)

        # round half up, then saturate to the 10-bit input
        rounded = np.floor(signal + 0.5).astype(int)
        return [int(v) for v in np.clip(rounded, SAMPLE_MIN, SAMPLE_MAX)]
