from functools import lru_cache

GENERATORS = (0x5B, 0x79, 0x75)
PERMUTATION = (1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
               0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30)
PREROLL = 64
TRAINING = 56
METRIC_CLAMP = 73
METRIC_MODULO = 1024


def parity(value):
    return bin(value).count("1") & 1


def crc16(bits):
    """Parity bits p0 .. p15 of TS 36.212, clause 5.1.1 (CRC16), p0 first."""
    register = 0
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ bit
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return [(register >> (15 - j)) & 1 for j in range(16)]


def rnti_bits(rnti):
    return [(rnti >> (15 - j)) & 1 for j in range(16)]


def attach_crc(payload, rnti):
    mask = rnti_bits(rnti)
    return list(payload) + [p ^ x for p, x in zip(crc16(payload), mask)]


def code_bits(state, bit):
    register = (bit << 6) | state
    return tuple(parity(register & g) for g in GENERATORS)


def conv_encode(bits):
    """Tail-biting rate 1/3 code of TS 36.212, clause 5.1.3.1, as three streams."""
    size = len(bits)
    state = 0
    for j in range(1, 7):
        state |= bits[size - j] << (6 - j)
    streams = ([], [], [])
    for bit in bits:
        for i, value in enumerate(code_bits(state, bit)):
            streams[i].append(value)
        state = (bit << 5) | (state >> 1)
    return streams


@lru_cache(maxsize=None)
def buffer_layout(size):
    """Circular buffer of K bits a stream: (stream, step) of every position, None for a dummy."""
    rows = -(-size // 32)
    dummies = 32 * rows - size
    subblock = []
    for column in range(32):
        for row in range(rows):
            y = PERMUTATION[column] + 32 * row
            subblock.append(None if y < dummies else y - dummies)
    layout = []
    for stream in range(3):
        layout.extend(None if t is None else (stream, t) for t in subblock)
    return tuple(layout)


@lru_cache(maxsize=None)
def entry_index(size):
    """Register-file entry of code bit d(i, t): table[i][t]."""
    rows = -(-size // 32)
    dummies = 32 * rows - size
    column_of = {PERMUTATION[c]: c for c in range(32)}
    table = []
    for stream in range(3):
        row_entries = []
        for t in range(size):
            y = dummies + t
            column = column_of[y % 32]
            removed = sum(1 for c2 in range(column + 1) if PERMUTATION[c2] < dummies)
            row_entries.append(stream * size + column * rows + y // 32 - removed)
        table.append(tuple(row_entries))
    return tuple(table)


def rate_match(streams, length):
    size = len(streams[0])
    layout = [p for p in buffer_layout(size) if p is not None]
    return [streams[layout[k % (3 * size)][0]][layout[k % (3 * size)][1]] for k in range(length)]


def round_shift(value, shift):
    """value / 2^shift rounded to nearest, ties away from zero."""
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def saturate(value, limit):
    return max(-limit, min(limit, value))


def signed10(value):
    value &= METRIC_MODULO - 1
    return value - METRIC_MODULO if value >= METRIC_MODULO // 2 else value


TRELLIS = []
for _next in range(64):
    _bit = _next >> 5
    _pair = []
    for _b in range(2):
        _previous = 2 * (_next & 31) + _b
        c0, c1, c2 = code_bits(_previous, _bit)
        _pair.append((_previous, c0 * 4 + c1 * 2 + c2))
    TRELLIS.append(tuple(_pair))
TRELLIS = tuple(TRELLIS)


def branch_metrics(e0, e1, e2, clamp=METRIC_CLAMP, clamp_fault=()):
    costs = []
    for word in range(8):
        total = 0
        for value, bit in ((e0, word >> 2), (e1, (word >> 1) & 1), (e2, word & 1)):
            if (value > 0 and bit) or (value < 0 and not bit):
                total += abs(value)
        compared = total ^ 2 if word in clamp_fault else total
        costs.append(clamp if compared > clamp else total)
    return costs


def viterbi(entries, size, tie_rule=0, trace=None, clamp_fault=()):
    """Tail-biting Viterbi decoding of the register file (size K): decoded bits a(0) .. a(K-1).

    tie_rule 0 is the block's rule. Any other value picks the opposite branch on
    equal metrics and the highest state on an equal end metric, which the
    self-test uses to show that a wrong rule is detected.

    clamp_fault lists branch words (c0*4 + c1*2 + c2) whose clamp compares the sum
    with its bit 1 inverted, so that sums of 72, 74 and 75 give 73, 74 and 75.
    The cases use it to show that a hit depends on the exact clamp.
    """
    index = entry_index(size)
    metrics = [0] * 64
    survivors = []
    steps = 120 + size
    for j in range(steps):
        t = (j - PREROLL) % size
        costs = branch_metrics(entries[index[0][t]], entries[index[1][t]], entries[index[2][t]],
                               clamp_fault=clamp_fault)
        new_metrics = [0] * 64
        decisions = 0
        for n, ((p0, w0), (p1, w1)) in enumerate(TRELLIS):
            m0 = (metrics[p0] + costs[w0]) & 1023
            m1 = (metrics[p1] + costs[w1]) & 1023
            # m0 - m1 modulo 1024 is positive as a signed 10-bit number from 1 to 511
            difference = (m0 - m1) & 1023
            if 0 < difference < 512 or (tie_rule and difference == 0):
                decisions |= 1 << n
                new_metrics[n] = m1
            else:
                new_metrics[n] = m0
        metrics = new_metrics
        if j >= PREROLL:
            survivors.append(decisions)
        if trace is not None and j == PREROLL:
            trace["decisions_step64"] = decisions
    best = 0
    for n in range(1, 64):
        difference = signed10(metrics[best] - metrics[n])
        if difference > 0 or (tie_rule and difference == 0):
            best = n
    state = best
    bits = [0] * (steps - PREROLL)
    for word in range(steps - PREROLL - 1, -1, -1):
        bits[word] = state >> 5
        state = 2 * (state & 31) + ((survivors[word] >> state) & 1)
    if trace is not None:
        trace["best_state"] = best
        trace["end_metrics"] = metrics
        trace["survivors"] = survivors
    return bits[:size]
