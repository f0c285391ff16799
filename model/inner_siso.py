import sys

from params import BLOCK_SYMBOLS, STREAMS, WINDOW, METRIC_BITS, EXT_MAX
from codes import maxs_tree, ap, sat, stream_positions

STATES = 8
METRIC_LIMIT = 1 << METRIC_BITS
METRIC_MSB = 1 << (METRIC_BITS - 1)
SYMBOL_MIN = -32
SYMBOL_MAX = 31

# state s = 4 p + 2 a + b, branches (s, x2, x1) in this order
BRANCHES = [(state, x2, x1) for state in range(STATES) for x2 in range(2) for x1 in range(2)]


def next_state(state, x2, x1):
    p = state >> 2
    a = (state >> 1) & 1
    b = state & 1
    return 4 * (x2 ^ p) + 2 * (x1 ^ b) + a


def level_index(state, x2, x1):
    p = state >> 2
    a = (state >> 1) & 1
    return 4 * (x2 ^ p) + 2 * x1 + a


NEXT = [next_state(*branch) for branch in BRANCHES]
LEVEL = [level_index(*branch) for branch in BRANCHES]
PREDECESSORS = [[n for n, branch in enumerate(BRANCHES) if NEXT[n] == target]
                for target in range(STATES)]
SUCCESSORS = [[4 * state + 2 * x2 + x1 for x2 in range(2) for x1 in range(2)]
              for state in range(STATES)]

# a posteriori sets, ordered by state and then by the other input bit
X2_ONES = [4 * state + 2 + x1 for state in range(STATES) for x1 in range(2)]
X2_ZEROS = [4 * state + x1 for state in range(STATES) for x1 in range(2)]
X1_ONES = [4 * state + 2 * x2 + 1 for state in range(STATES) for x2 in range(2)]
X1_ZEROS = [4 * state + 2 * x2 for state in range(STATES) for x2 in range(2)]


def channel_metric(symbol, level):
    return (symbol * level - 2 * level * level + 322) >> 1


def branch_metrics(symbol, prior2, prior1):
    assert SYMBOL_MIN <= symbol <= SYMBOL_MAX, f"symbol {symbol} outside 6 bits"
    assert -EXT_MAX <= prior2 <= EXT_MAX and -EXT_MAX <= prior1 <= EXT_MAX, "a priori outside range"
    channel = [channel_metric(symbol, 2 * index - 7) for index in range(8)]
    return [channel[LEVEL[n]] + ap(x2, prior2) + ap(x1, prior1)
            for n, (_, x2, x1) in enumerate(BRANCHES)]


def rescale(metrics):
    for metric in metrics:
        assert 0 <= metric < METRIC_LIMIT, f"state metric {metric} outside {METRIC_BITS} bits"
    if all(metric & METRIC_MSB for metric in metrics):
        return [metric - METRIC_MSB for metric in metrics]
    return metrics


def forward_step(alpha, branch):
    sums = [alpha[state] + branch[n] for n, (state, _, _) in enumerate(BRANCHES)]
    return rescale([max(sums[n] for n in PREDECESSORS[target]) for target in range(STATES)])


def backward_step(beta, branch):
    sums = [beta[NEXT[n]] + branch[n] for n in range(len(BRANCHES))]
    return rescale([max(sums[n] for n in SUCCESSORS[state]) for state in range(STATES)])


def backward(beta, metrics):
    for branch in reversed(metrics):
        beta = backward_step(beta, branch)
    return beta


def extrinsic(alpha, branch, beta, prior2, prior1):
    sums = [alpha[state] + branch[n] + beta[NEXT[n]] for n, (state, _, _) in enumerate(BRANCHES)]
    a2 = maxs_tree(sums[n] for n in X2_ONES) - maxs_tree(sums[n] for n in X2_ZEROS)
    a1 = maxs_tree(sums[n] for n in X1_ONES) - maxs_tree(sums[n] for n in X1_ZEROS)
    return sat(a2 - prior2, EXT_MAX), sat(a1 - prior1, EXT_MAX)


def scale_extrinsic(value):
    # ECO revision only, 3 e / 4 with ties away from zero on the way to the pages
    quarter = (3 * value + 2 - int(value < 0)) >> 2
    return sat(quarter, EXT_MAX)


def decode_stream(symbols, prior2, prior1):
    metrics = [branch_metrics(*step) for step in zip(symbols, prior2, prior1)]
    steps = len(metrics)
    starts = list(range(0, steps, WINDOW))
    ext2 = [0] * steps
    ext1 = [0] * steps
    alpha = [0] * STATES
    for start in starts:
        end = min(start + WINDOW, steps)

        # forward over the window, alpha[k] kept for the outputs
        alphas = []
        for k in range(start, end):
            alphas.append(alpha)
            alpha = forward_step(alpha, metrics[k])

        # warm-up over the next window, from 0 at its end
        if end == steps:
            beta = [0] * STATES
        else:
            beta = backward([0] * STATES, metrics[end:min(end + WINDOW, steps)])

        for k in range(end - 1, start - 1, -1):
            ext2[k], ext1[k] = extrinsic(alphas[k - start], metrics[k], beta, prior2[k], prior1[k])
            beta = backward_step(beta, metrics[k])
    return ext2, ext1


def inner_pass(symbols, prior2=None, prior1=None):
    assert len(symbols) == BLOCK_SYMBOLS
    if prior2 is None:
        prior2 = [0] * BLOCK_SYMBOLS
    if prior1 is None:
        prior1 = [0] * BLOCK_SYMBOLS
    ext2 = [0] * BLOCK_SYMBOLS
    ext1 = [0] * BLOCK_SYMBOLS
    for stream in range(STREAMS):
        positions = stream_positions(stream)
        stream_ext2, stream_ext1 = decode_stream([symbols[i] for i in positions],
                                                 [prior2[i] for i in positions],
                                                 [prior1[i] for i in positions])
        for i, e2, e1 in zip(positions, stream_ext2, stream_ext1):
            ext2[i] = e2
            ext1[i] = e1
    return ext2, ext1


def self_check():
    import random
    import time

    from transmitter import inner_encode

    generator = random.Random(7)
    block = [(generator.getrandbits(1), generator.getrandbits(1)) for _ in range(BLOCK_SYMBOLS)]
    symbols = [4 * level for level in inner_encode(block)]
    began = time.perf_counter()
    ext2, ext1 = inner_pass(symbols)
    seconds = time.perf_counter() - began

    # x2 of a stream's first step depends on the unknown precoder state
    errors = 0
    for i, (x2, x1) in enumerate(block):
        if i >= STREAMS and (ext2[i] > 0) != bool(x2):
            errors += 1
        if (ext1[i] > 0) != bool(x1):
            errors += 1
    print(f"noiseless block: {errors} sign errors, pass {seconds:.2f} s")
    return errors == 0


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
