import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from params import BLOCK_SYMBOLS, CURSOR, FB_TAPS, FF_TAPS  # noqa: E402
from codes import training_levels  # noqa: E402

CURSOR_INITIAL = 16384
COEFFICIENT_BITS = 16

# step shifts that converge within a block on the self-check channel
FF_STEP = 9
FB_STEP = 5


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def block_energy(errors):
    return min(65535, sum(e * e for e in errors) >> 12)


class Equalizer:
    def __init__(self, fb_taps=FB_TAPS):
        if fb_taps < 48 or fb_taps > 96 or fb_taps % 8:
            raise ValueError(f"fb_taps {fb_taps} outside 48..96 in steps of 8")
        self.fb_taps = fb_taps
        self.levels = training_levels()
        self.reset()

    def initial_coefficients(self):
        self.ff = [0] * FF_TAPS
        self.ff[CURSOR] = CURSOR_INITIAL
        self.fb = [0] * (self.fb_taps + 1)

    def reset(self):
        self.initial_coefficients()
        # samples[i] is x[n - i], references[i] is d[m - 1 - i], tags[i] belongs to x[n - i]
        self.samples = [0] * (FF_TAPS + 2)
        self.references = [0] * (self.fb_taps + 2)
        self.tags = [None] * (CURSOR + 1)
        # pending updates of e[m - 1] and e[m - 2]
        self.updates = [None, None]
        self.previous_restart = False
        self.count = 0

    def push(self, sample, tag):
        self.samples = [sample] + self.samples[:-1]
        self.tags = [tag] + self.tags[:-1]
        own = self.tags[CURSOR]

        # a restart also drops the updates of the two symbols before it
        restart = own is not None and own["position"] == 0 and bool(own.get("restart"))
        if restart:
            self.initial_coefficients()

        # filter with the coefficients as read
        acc_ff = sum(self.ff[k] * self.samples[k] for k in range(FF_TAPS))
        acc_fb = sum(self.fb[j] * self.references[j - 1] for j in range(1, self.fb_taps + 1))
        y = saturate((acc_ff >> 14) - (acc_fb >> 8), 12)

        # update with e[m - 2] in the same read
        update = self.updates[1]
        if update is not None and not restart and not self.previous_restart:
            error, ff_step, fb_step = update
            ff_half = 1 << ff_step >> 1
            fb_half = 1 << fb_step >> 1
            for k in range(FF_TAPS):
                delta = (error * self.samples[k + 2] + ff_half) >> ff_step
                self.ff[k] = saturate(self.ff[k] + delta, COEFFICIENT_BITS)
            for j in range(1, self.fb_taps + 1):
                delta = (error * self.references[j + 1] + fb_half) >> fb_step
                self.fb[j] = saturate(self.fb[j] - delta, COEFFICIENT_BITS)

        # slicer and reference
        decision = max(-7, min(7, 2 * (y >> 6) + 1))
        if own is not None and own["training"]:
            reference = self.levels[own["position"]]
        else:
            reference = decision
        error = saturate(32 * reference - y, 10)
        soft = saturate((y + 4) >> 3, 6)

        self.references = [reference] + self.references[:-1]
        if own is not None and own["adapt"]:
            pending = (error, own["ff_step"], own["fb_step"])
        else:
            pending = None
        self.updates = [pending, self.updates[0]]
        self.previous_restart = restart

        self.count += 1
        if self.count <= CURSOR:
            return None
        return {
            "tag": own,
            "y": y,
            "soft": soft,
            "decision": decision,
            "reference": reference,
            "error": error,
        }


def channel_samples(levels, taps, snr_db, seed, unit=32):
    rng = random.Random(seed)
    power = 21 * sum(gain * gain for _, gain in taps) * unit * unit
    sigma = (power / 10 ** (snr_db / 10)) ** 0.5
    samples = []
    for i in range(len(levels)):
        value = 0.0
        for offset, gain in taps:
            if 0 <= i - offset < len(levels):
                value += gain * levels[i - offset] * unit
        value += rng.gauss(0.0, sigma)
        samples.append(saturate(int(round(value)), 10))
    return samples


SELF_CHECK_CHANNEL = [(-1, 0.1), (0, 1.0), (1, 0.3), (2, -0.15)]


def self_check(fb_taps=FB_TAPS, blocks=6, training_blocks=1, seed=1):
    rng = random.Random(seed)
    training = training_levels()
    levels = []
    tags = []
    for block in range(blocks):
        for position in range(BLOCK_SYMBOLS):
            if block < training_blocks:
                level = training[position]
            else:
                level = rng.choice(range(-7, 8, 2))
            levels.append(level)
            tags.append({
                "block": block,
                "position": position,
                "training": block < training_blocks,
                "adapt": True,
                "ff_step": FF_STEP,
                "fb_step": FB_STEP,
                "restart": False,
                "level": level,
            })
    samples = channel_samples(levels, SELF_CHECK_CHANNEL, 24.0, seed + 1)
    equalizer = Equalizer(fb_taps)
    per_block = [[] for _ in range(blocks)]
    for sample, tag in list(zip(samples, tags)) + [(0, None)] * CURSOR:
        out = equalizer.push(sample, tag)
        if out is not None and out["tag"] is not None:
            per_block[out["tag"]["block"]].append(out)
    return per_block


def main():
    print(f"step shifts ff {FF_STEP} fb {FB_STEP}, one training block, then decision-directed")
    print("per block: mean e^2 / mean (y - 32 L)^2 / wrong decisions")
    failures = 0
    for fb_taps in (48, 64, 96):
        per_block = self_check(fb_taps)
        cells = []
        for block, outs in enumerate(per_block):
            error = sum(out["error"] ** 2 for out in outs) / len(outs)
            true_error = sum((out["y"] - 32 * out["tag"]["level"]) ** 2 for out in outs) / len(outs)
            wrong = sum(1 for out in outs if out["decision"] != out["tag"]["level"])
            cells.append(f"{error:4.0f}/{true_error:5.0f}/{wrong:3d}")
            if block > 0 and (true_error > 200 or wrong > 20):
                failures += 1
        print(f"fb_taps {fb_taps:2d} " + "  ".join(cells))
    if failures:
        print("SELF-CHECK FAIL")
        sys.exit(1)
    print("SELF-CHECK PASS")


if __name__ == "__main__":
    main()
