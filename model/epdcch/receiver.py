from collections import namedtuple

from .coding import crc16, rnti_bits, round_shift, saturate, viterbi
from .gold import dmrs_c_init, gold_sequence
from .resource import (PILOT_SUBCARRIERS, PILOT_SYMBOLS, candidate_elements, cover,
                       scrambling_bits)

BEATS_PER_PAIR = 56
PORT1_MASK = 0x0001

# RNTI index of a hit, whether a masked compare gave it, whether both kinds matched
Match = namedtuple("Match", "index masked both")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_beat(word):
    """[tone][antenna] -> (I, Q) of one 120-bit beat."""
    tones = []
    for t in range(3):
        antennas = []
        for a in range(2):
            base = 40 * t + 20 * a
            antennas.append((to_signed(word >> base, 10), to_signed(word >> (base + 10), 10)))
        tones.append(antennas)
    return tones


def tone_banks(beats, pair_count):
    banks = [[0] * 256 for _ in range(4)]
    for position, word in enumerate(beats[:BEATS_PER_PAIR * pair_count]):
        pair, beat = divmod(position, BEATS_PER_PAIR)
        banks[pair % 4][(pair // 4) * BEATS_PER_PAIR + beat] = word
    return banks


def stream_grid(beats, pair_count):
    """grid[pair][antenna][symbol][subcarrier] = (I, Q)."""
    grid = []
    for pair in range(pair_count):
        antennas = [[[None] * 12 for _ in range(14)] for _ in range(2)]
        for beat in range(BEATS_PER_PAIR):
            tones = unpack_beat(beats[pair * BEATS_PER_PAIR + beat])
            symbol, group = divmod(beat, 4)
            for t in range(3):
                for a in range(2):
                    antennas[a][symbol][3 * group + t] = tones[t][a]
        grid.append(antennas)
    return grid


def channel_estimates(config, grid, subframe):
    """estimates[pair][port] = ((I, Q) of antenna 0, (I, Q) of antenna 1)."""
    estimates = []
    for pair in range(config.pair_count):
        n_prb, set_index = config.pairs[pair]
        sequence = gold_sequence(dmrs_c_init(subframe, config.sets[set_index].dmrs_id))
        ports = {}
        for port in (107, 108, 109, 110):
            antennas = []
            for a in range(2):
                sum_i = sum_q = 0
                for l_prime, symbol in enumerate(PILOT_SYMBOLS):
                    for m_prime, subcarrier in enumerate(PILOT_SUBCARRIERS[port]):
                        i = 330 * l_prime + 3 * n_prb + m_prime
                        g0 = 1 - 2 * sequence[2 * i]
                        g1 = 1 - 2 * sequence[2 * i + 1]
                        y_i, y_q = grid[pair][a][symbol][subcarrier]
                        w = cover(port, n_prb, m_prime, l_prime)
                        sum_i += w * (g0 * y_i + g1 * y_q)
                        sum_q += w * (g0 * y_q - g1 * y_i)
                antennas.append((round_estimate(sum_i), round_estimate(sum_q)))
            ports[port] = tuple(antennas)
        estimates.append(ports)
    return estimates


def round_estimate(value):
    return round_shift(value, 4)


def estimate_banks(estimates):
    banks = [[0] * 32 for _ in range(2)]
    for pair, ports in enumerate(estimates):
        for port, antennas in ports.items():
            word = 0
            for a, (h_i, h_q) in enumerate(antennas):
                word |= ((h_i & 0x7FF) | ((h_q & 0x7FF) << 11)) << (22 * a)
            banks[(port - 107) // 2][2 * pair + (port - 107) % 2] = word
    return banks


def combine(config, grid, estimates, elements):
    soft = []
    for pair, symbol, subcarrier, port in elements:
        x_i = x_q = 0
        for a in range(2):
            h_i, h_q = estimates[pair][port][a]
            y_i, y_q = grid[pair][a][symbol][subcarrier]
            x_i += h_i * y_i + h_q * y_q
            x_q += h_i * y_q - h_q * y_i
        soft.append(saturate(round_shift(x_i, config.softbit_shift), 15))
        soft.append(saturate(round_shift(x_q, config.softbit_shift), 15))
    return soft


def dematch(soft, size):
    entries = [0] * (3 * size)
    for k, value in enumerate(soft):
        entries[k % (3 * size)] = saturate(entries[k % (3 * size)] + value, 31)
    return entries


def check_crc(config, bits, payload_size, antenna_selection=False):
    """The first compare that matches, or None.

    The enabled RNTIs are compared in index order, and then, with antenna selection, the same
    RNTIs under the port-1 mask (TS 36.212, clause 5.3.3.2).
    """
    parity = crc16(bits[:payload_size])
    received = bits[payload_size:payload_size + 16]
    enabled = [index for index in range(4) if config.rnti_enable >> index & 1]

    def matching(mask):
        return [index for index in enabled
                if [p ^ x for p, x in zip(parity, rnti_bits(config.rntis[index] ^ mask))] == received]

    plain = matching(0)
    masked = matching(PORT1_MASK) if antenna_selection else []
    if plain:
        return Match(plain[0], 0, int(bool(masked)))
    if masked:
        return Match(masked[0], 1, 0)
    return None


_viterbi_cache = {}


def cached_viterbi(entries, size, trace):
    key = (size, tuple(entries))
    if trace is None and key in _viterbi_cache:
        return _viterbi_cache[key]
    bits = viterbi(entries, size, trace=trace)
    if len(_viterbi_cache) > 4096:
        _viterbi_cache.clear()
    _viterbi_cache[key] = bits
    return bits


def decode(config, grid, estimates, subframe, frame, set_index, ecces, size_index, trace=None):
    """One decode: returns (decoded bits, Match or None)."""
    payload_size = config.sizes[size_index]
    size = payload_size + 16
    elements = candidate_elements(config, set_index, ecces, subframe, frame)
    soft = combine(config, grid, estimates, elements)
    scrambling = scrambling_bits(config, set_index, subframe)
    soft = [-q if scrambling[k] else q for k, q in enumerate(soft)]
    entries = dematch(soft, size)
    bits = cached_viterbi(entries, size, trace)
    match = check_crc(config, bits, payload_size, config.ant_sel and size_index == 0)
    if trace is not None:
        trace.update(elements=elements, soft=soft, entries=entries, bits=bits, match=match)
    return bits, match
