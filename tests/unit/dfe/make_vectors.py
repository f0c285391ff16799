import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from params import BLOCK_SYMBOLS, CURSOR, SYMBOL_CYCLES  # noqa: E402
from codes import training_levels  # noqa: E402
from dfe import Equalizer, FB_STEP, FF_STEP, SELF_CHECK_CHANNEL, block_energy, channel_samples  # noqa: E402

# cycles from a sequence start to its symbol_write
WRITE_LATENCY = 15

# the bench asks for a flush this many cycles after the latest sample
FLUSH_IDLE = 16
MIN_GAP = 7


class Stimulus:
    def __init__(self, generator):
        self.random = generator
        self.cycle = 20
        self.samples = []
        self.levels = []

    def gap(self, cycles):
        self.cycle += cycles

    def sample(self, level, tag):
        self.samples.append((self.cycle, tag))
        self.levels.append(level)

    def block(self, buffer, training=False, adapt=True, restart=False, length=BLOCK_SYMBOLS,
              ff_step=FF_STEP, fb_step=FB_STEP, first_gap=SYMBOL_CYCLES, second_gap=None):
        training_sequence = training_levels()
        for position in range(length):
            if position:
                # a nine-cycle gap now and then, as from the slower symbol clock
                spacing = 9 if self.random.random() < 0.01 else SYMBOL_CYCLES
                self.gap(second_gap if position == 1 and second_gap else spacing)
            else:
                self.gap(first_gap)
            level = training_sequence[position] if training else self.random.choice(range(-7, 8, 2))
            self.sample(level, {
                "position": position,
                "buffer": buffer,
                "training": training,
                "adapt": adapt,
                "ff_step": ff_step,
                "fb_step": fb_step,
                "restart": restart and position == 0,
            })

    def outside(self, count, first_gap=SYMBOL_CYCLES):
        for index in range(count):
            self.gap(first_gap if index == 0 else SYMBOL_CYCLES)
            self.sample(self.random.choice(range(-7, 8, 2)), None)


def scenario(generator):
    stimulus = Stimulus(generator)
    stimulus.outside(40)
    stimulus.block(0, training=True)
    stimulus.block(1)
    stimulus.block(2)
    # full flush, then silence
    stimulus.gap(400)
    stimulus.block(0, first_gap=0)
    # sample arrives during the third zero sample and waits in the holding register
    stimulus.block(1, training=True, restart=True, first_gap=FLUSH_IDLE + 2 * SYMBOL_CYCLES + 3)
    # sample at the clock of the first zero sample, which is not fed
    stimulus.block(2, adapt=False, first_gap=FLUSH_IDLE)
    # a block cut short, whose first sample waits seven cycles behind a zero sample and whose
    # second comes seven cycles later, as the first is released, and waits eight
    stimulus.block(0, length=300, first_gap=FLUSH_IDLE + 1, second_gap=MIN_GAP)
    # then a restart right behind it with other step shifts
    stimulus.block(0, ff_step=10, fb_step=6, restart=True)
    stimulus.outside(4)
    stimulus.gap(300)
    return stimulus


def start_scenario(generator):
    # a block from the first sample after reset, so that every early decision and
    # coefficient reaches the adaptation
    stimulus = Stimulus(generator)
    stimulus.cycle = 0
    stimulus.block(0, training=True, first_gap=0)
    stimulus.block(1)
    stimulus.gap(300)
    return stimulus


def sequences(samples, values):
    """Start cycle, value and tag of every sample into the equalizer, zero samples included,
    and the start cycle of each real sample."""
    starts = []
    real_starts = []
    follow = CURSOR
    last_start = None
    for index, ((cycle, tag), value) in enumerate(zip(samples, values)):
        if index:
            previous = samples[index - 1][0]
            zero = previous + FLUSH_IDLE
            while follow < CURSOR and zero < cycle:
                starts.append((zero, 0, None))
                last_start = zero
                follow += 1
                zero += SYMBOL_CYCLES
        start = cycle if last_start is None else max(cycle, last_start + SYMBOL_CYCLES)
        starts.append((start, value, tag))
        real_starts.append(start)
        last_start = start
        if tag is not None and tag["position"] == BLOCK_SYMBOLS - 1:
            follow = 0
        elif follow < CURSOR:
            follow += 1
    zero = samples[-1][0] + FLUSH_IDLE
    while follow < CURSOR:
        starts.append((zero, 0, None))
        follow += 1
        zero += SYMBOL_CYCLES
    return starts, real_starts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fb-taps", type=int, default=64)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected soft symbol")
    parser.add_argument("--start", action="store_true", help="a block from the first sample after reset")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    stimulus = start_scenario(generator) if arguments.start else scenario(generator)
    values = channel_samples(stimulus.levels, SELF_CHECK_CHANNEL, 24.0, arguments.seed + 1)
    starts, real_starts = sequences(stimulus.samples, values)

    equalizer = Equalizer(arguments.fb_taps)
    writes = []
    energies = []
    errors = []
    for start, value, tag in starts:
        out = equalizer.push(value, tag)
        if out is None or out["tag"] is None:
            continue
        own = out["tag"]
        if own["position"] == 0:
            errors = []
        errors.append(out["error"])
        writes.append((start + WRITE_LATENCY, own["buffer"], own["position"], out["soft"] & 63))
        if own["position"] == BLOCK_SYMBOLS - 1:
            energies.append((start + WRITE_LATENCY, own["buffer"], block_energy(errors)))

    if arguments.corrupt:
        cycle, buffer, address, data = writes[len(writes) // 2]
        writes[len(writes) // 2] = (cycle, buffer, address, data ^ 1)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "samples.txt"), "w") as handle:
        for (cycle, tag), value in zip(stimulus.samples, values):
            if tag is None:
                handle.write(f"{cycle} {value & 1023} 0 0 0 0 0 0 0 0\n")
            else:
                handle.write(f"{cycle} {value & 1023} 1 {tag['position']} {tag['buffer']} "
                             f"{int(tag['training'])} {int(tag['adapt'])} {tag['ff_step']} "
                             f"{tag['fb_step']} {int(tag['restart'])}\n")
    with open(os.path.join(arguments.out, "writes.txt"), "w") as handle:
        for write in writes:
            handle.write("%d %d %d %d\n" % write)
    with open(os.path.join(arguments.out, "energies.txt"), "w") as handle:
        for energy in energies:
            handle.write("%d %d %d\n" % energy)
    # hold_waiting is high from the clock after a sample arrives to two clocks before it starts
    with open(os.path.join(arguments.out, "waiting.txt"), "w") as handle:
        for (cycle, _), start in zip(stimulus.samples, real_starts):
            if start - cycle >= 3:
                handle.write("%d %d\n" % (cycle + 1, start - 2))
    real = {cycle for cycle, _ in stimulus.samples}
    zeros = len(starts) - len(stimulus.samples)
    held = sum(1 for start, _, _ in starts if start not in real) - zeros
    print(f"{len(stimulus.samples)} samples, {zeros} zero samples, {held} held, {len(writes)} writes, "
          f"{len(energies)} energies, last cycle {stimulus.cycle}")

if __name__ == "__main__":
    main()
