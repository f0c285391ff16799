from params import BLOCK_SYMBOLS, STREAMS


def permutation(k):
    return (31 * k + 64 * k * k) % BLOCK_SYMBOLS


def stream_length(stream):
    return len(range(stream, BLOCK_SYMBOLS, STREAMS))


def stream_positions(stream):
    return list(range(stream, BLOCK_SYMBOLS, STREAMS))


def maxs(a, b):
    d = abs(a - b)
    if d <= 3:
        f = 2
    elif d <= 9:
        f = 1
    else:
        f = 0
    return max(a, b) + f


def maxs_tree(values):
    values = list(values)
    while len(values) > 1:
        values = [maxs(values[i], values[i + 1]) for i in range(0, len(values), 2)]
    return values[0]


def ap(bit, llr):
    return max(llr, 0) if bit else max(-llr, 0)


def sat(value, limit):
    return max(-limit, min(limit, value))


def training_levels():
    state = 0x7FF
    levels = []
    for _ in range(BLOCK_SYMBOLS):
        bits = []
        for _ in range(3):
            out = (state >> 10) & 1
            new = ((state >> 10) ^ (state >> 8)) & 1
            state = ((state << 1) | new) & 0x7FF
            bits.append(out)
        levels.append(2 * (4 * bits[0] + 2 * bits[1] + bits[2]) - 7)
    return levels


assert sorted(permutation(k) for k in range(BLOCK_SYMBOLS)) == list(range(BLOCK_SYMBOLS))
assert training_levels()[:6] == [7, 7, 7, 5, -7, -7]
