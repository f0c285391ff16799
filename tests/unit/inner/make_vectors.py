import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from params import BLOCK_SYMBOLS, EXT_MAX  # noqa: E402
from transmitter import inner_encode  # noqa: E402
from inner_siso import inner_pass, SYMBOL_MIN, SYMBOL_MAX  # noqa: E402


def clip(value, low, high):
    return max(low, min(high, value))


def encoded_block(generator, sigma):
    bits = [(generator.getrandbits(1), generator.getrandbits(1)) for _ in range(BLOCK_SYMBOLS)]
    levels = inner_encode(bits)
    symbols = [clip(round(4 * level + generator.gauss(0.0, sigma)), SYMBOL_MIN, SYMBOL_MAX)
               for level in levels]
    return bits, symbols


def random_priors(generator):
    return [generator.randint(-EXT_MAX, EXT_MAX) for _ in range(BLOCK_SYMBOLS)]


def cases(generator):
    _, noisy = encoded_block(generator, 3.0)
    yield "first pass, noisy block", True, noisy, random_priors(generator), random_priors(generator)

    yield "later pass, random priors", False, noisy, random_priors(generator), random_priors(generator)

    extreme = [generator.choice((SYMBOL_MIN, SYMBOL_MAX)) for _ in range(BLOCK_SYMBOLS)]
    saturated2 = [generator.choice((-EXT_MAX, EXT_MAX)) for _ in range(BLOCK_SYMBOLS)]
    saturated1 = [generator.choice((-EXT_MAX, EXT_MAX)) for _ in range(BLOCK_SYMBOLS)]
    yield "saturated priors, extreme symbols", False, extreme, saturated2, saturated1

    bits, clean = encoded_block(generator, 0.0)
    yield "first pass, noiseless block", True, clean, random_priors(generator), random_priors(generator)

    agree2 = [EXT_MAX if x2 else -EXT_MAX for x2, _ in bits]
    agree1 = [EXT_MAX if x1 else -EXT_MAX for _, x1 in bits]
    yield "later pass, noiseless block, agreeing priors", False, clean, agree2, agree1

    yield ("constant symbol -32, priors +127", False, [SYMBOL_MIN] * BLOCK_SYMBOLS,
           [EXT_MAX] * BLOCK_SYMBOLS, [EXT_MAX] * BLOCK_SYMBOLS)

    wide = [generator.randint(SYMBOL_MIN, SYMBOL_MAX) for _ in range(BLOCK_SYMBOLS)]
    yield "uniform symbols, random priors", False, wide, random_priors(generator), random_priors(generator)


def byte(value):
    return value & 0xFF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected value, for a run that must fail")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    generator = random.Random(arguments.seed)
    memory_lines = []
    expected_lines = []
    first_lines = []
    names = []
    for name, first, symbols, prior2, prior1 in cases(generator):
        if first:
            ext2, ext1 = inner_pass(symbols)
        else:
            ext2, ext1 = inner_pass(symbols, prior2, prior1)
        for symbol, p2, p1 in zip(symbols, prior2, prior1):
            memory_lines.append(f"{(symbol & 0x3F) << 16 | byte(p2) << 8 | byte(p1):06x}")
        for e2, e1 in zip(ext2, ext1):
            expected_lines.append(f"{byte(e2) << 8 | byte(e1):04x}")
        first_lines.append("1" if first else "0")
        names.append(name)

    if arguments.corrupt:
        index = generator.randrange(len(expected_lines))
        expected_lines[index] = f"{int(expected_lines[index], 16) ^ 0x0100:04x}"

    for file_name, lines in (("memory.hex", memory_lines), ("expected.hex", expected_lines),
                             ("first.hex", first_lines), ("names.txt", names)):
        with open(os.path.join(arguments.out, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "passes.hex"), "w") as handle:
        handle.write(f"{len(names):x}\n")
    print(f"{len(names)} passes written to {arguments.out}")


if __name__ == "__main__":
    main()
