import random

from params import BLOCK_SYMBOLS, WINDOW, METRIC_BITS, EXT_MAX
from codes import permutation, maxs, maxs_tree, ap, sat

RATE_HALF = 0
RATE_QUARTER = 1
STATES = 4
METRIC_LIMIT = 1 << METRIC_BITS
METRIC_MSB = 1 << (METRIC_BITS - 1)
START_METRICS = (512, 0, 0, 0)
WEAK_LIMIT = 16
MARGINAL_LIMIT = 48
MARGINAL_MAX = 255

# state s = 2 a + b with (a, b) = (u[k-1], u[k-2])
BRANCHES = [(state, u) for state in range(STATES) for u in range(2)]


def next_state(state, u):
    return 2 * u + (state >> 1)


def code_bits(state, u):
    a = state >> 1
    b = state & 1
    return (u ^ a ^ b, u ^ b, u ^ a, a ^ b)


def branch_sets(select):
    ones = [branch for branch in BRANCHES if select(*branch)]
    zeros = [branch for branch in BRANCHES if not select(*branch)]
    return ones, zeros


CODE_SETS = [branch_sets(lambda state, u, j=j: code_bits(state, u)[j]) for j in range(4)]
INFORMATION_SET = branch_sets(lambda state, u: u)


def steps_of(rate):
    return BLOCK_SYMBOLS if rate == RATE_HALF else BLOCK_SYMBOLS // 2


def step_positions(rate, step):
    if rate == RATE_HALF:
        return [step]
    return [2 * step, 2 * step + 1]


def rescale(metrics):
    for metric in metrics:
        assert 0 <= metric < METRIC_LIMIT, f"state metric {metric} outside {METRIC_BITS} bits"
    if all(metric & METRIC_MSB for metric in metrics):
        return [metric - METRIC_MSB for metric in metrics]
    return list(metrics)


def branch_metrics(priors):
    return {branch: sum(ap(bit, prior) for bit, prior in zip(code_bits(*branch), priors))
            for branch in BRANCHES}


def forward_step(alpha, gamma):
    result = []
    for target in range(STATES):
        u = target >> 1
        a = target & 1
        result.append(maxs(alpha[2 * a] + gamma[(2 * a, u)],
                           alpha[2 * a + 1] + gamma[(2 * a + 1, u)]))
    return rescale(result)


def backward_step(beta, gamma):
    result = []
    for state in range(STATES):
        result.append(maxs(beta[next_state(state, 0)] + gamma[(state, 0)],
                           beta[next_state(state, 1)] + gamma[(state, 1)]))
    return rescale(result)


def posterior(sums, branch_set):
    ones, zeros = branch_set
    return maxs_tree(sums[branch] for branch in ones) - maxs_tree(sums[branch] for branch in zeros)


def step_priors(page2, page1, rate):
    priors = []
    for step in range(steps_of(rate)):
        values = []
        for position in step_positions(rate, step):
            address = permutation(position)
            values += [page2[address], page1[address]]
        for value in values:
            assert -EXT_MAX <= value <= EXT_MAX, f"extrinsic input {value} out of range"
        priors.append(values)
    return priors


def window_posteriors(priors, rate):
    """Yield (step, code posteriors, information posterior) window by window."""
    steps = len(priors)
    gammas = [branch_metrics(values) for values in priors]

    alphas = []
    alpha = list(START_METRICS)
    for step in range(steps):
        alphas.append(alpha)
        alpha = forward_step(alpha, gammas[step])

    bits = 2 if rate == RATE_HALF else 4
    for first in range(0, steps, WINDOW):
        end = first + WINDOW
        beta = [0] * STATES
        if end < steps:
            for step in reversed(range(end, end + WINDOW)):
                beta = backward_step(beta, gammas[step])
        for step in reversed(range(first, end)):
            sums = {(state, u): alphas[step][state] + gammas[step][(state, u)] + beta[next_state(state, u)]
                    for state, u in BRANCHES}
            codes = [posterior(sums, CODE_SETS[j]) for j in range(bits)]
            yield step, codes, posterior(sums, INFORMATION_SET)
            beta = backward_step(beta, gammas[step])


def outer_pass(page2, page1, rate, last):
    assert len(page2) == BLOCK_SYMBOLS and len(page1) == BLOCK_SYMBOLS
    priors = step_priors(page2, page1, rate)

    if last:
        app = [0] * steps_of(rate)
        for step, _, information in window_posteriors(priors, rate):
            app[step] = information
        return {
            'bits': [1 if value > 0 else 0 for value in app],
            'app': app,
            'weak': sum(1 for value in app if abs(value) < WEAK_LIMIT),
            'marginal': min(MARGINAL_MAX, sum(1 for value in app
                                              if WEAK_LIMIT <= abs(value) < MARGINAL_LIMIT)),
        }

    new_page2 = [None] * BLOCK_SYMBOLS
    new_page1 = [None] * BLOCK_SYMBOLS
    for step, codes, _ in window_posteriors(priors, rate):
        extrinsic = [sat(value - prior, EXT_MAX) for value, prior in zip(codes, priors[step])]
        for index, position in enumerate(step_positions(rate, step)):
            address = permutation(position)
            assert new_page2[address] is None
            new_page2[address] = extrinsic[2 * index]
            new_page1[address] = extrinsic[2 * index + 1]
    assert None not in new_page2 and None not in new_page1
    return new_page2, new_page1


def codeword_pages(bits, rate, magnitude, noise=0, generator=None):
    from transmitter import outer_encode

    page2 = [0] * BLOCK_SYMBOLS
    page1 = [0] * BLOCK_SYMBOLS
    for position, (x2, x1) in enumerate(outer_encode(bits, rate)):
        address = permutation(position)
        for page, bit in ((page2, x2), (page1, x1)):
            value = magnitude if bit else -magnitude
            if noise:
                value += round(generator.gauss(0.0, noise))
            page[address] = sat(value, EXT_MAX)
    return page2, page1


def self_check():
    generator = random.Random(7)
    for rate in (RATE_HALF, RATE_QUARTER):
        bits = [generator.getrandbits(1) for _ in range(steps_of(rate))]

        # noiseless block decodes in one pass
        page2, page1 = codeword_pages(bits, rate, 100)
        result = outer_pass(page2, page1, rate, True)
        assert result['bits'] == bits, f"rate {rate}: noiseless block not decoded"
        assert result['weak'] == 0 and result['marginal'] == 0
        extrinsic2, extrinsic1 = outer_pass(page2, page1, rate, False)
        hard = codeword_pages(bits, rate, 1)
        assert all((e > 0) == (h > 0) for e, h in zip(extrinsic2 + extrinsic1, hard[0] + hard[1]))

        # saturated inputs keep every metric in range
        patterns = [
            codeword_pages(bits, rate, EXT_MAX),
            ([EXT_MAX] * BLOCK_SYMBOLS, [EXT_MAX] * BLOCK_SYMBOLS),
            ([-EXT_MAX] * BLOCK_SYMBOLS, [-EXT_MAX] * BLOCK_SYMBOLS),
            ([generator.choice((-EXT_MAX, EXT_MAX)) for _ in range(BLOCK_SYMBOLS)],
             [generator.choice((-EXT_MAX, EXT_MAX)) for _ in range(BLOCK_SYMBOLS)]),
        ]
        for page2, page1 in patterns:
            outer_pass(page2, page1, rate, False)
            outer_pass(page2, page1, rate, True)

        # noisy block, for the reliability counts
        page2, page1 = codeword_pages(bits, rate, 20, 40, generator)
        result = outer_pass(page2, page1, rate, True)
        errors = sum(1 for got, sent in zip(result['bits'], bits) if got != sent)
        print(f"rate {'1/4' if rate else '1/2'}: noisy block, {errors} bit errors, "
              f"weak {result['weak']}, marginal {result['marginal']}")
    print("outer SISO model self-check passed")


if __name__ == '__main__':
    self_check()
