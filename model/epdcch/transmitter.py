import math

from .coding import attach_crc, conv_encode, rate_match
from .gold import dmrs_c_init, gold_sequence
from .receiver import BEATS_PER_PAIR, PORT1_MASK
from .registers import Config
from .resource import (PILOT_SUBCARRIERS, PILOT_SYMBOLS, candidate_ecces, candidate_elements, cover,
                       scrambling_bits)


def dci_codeword(payload, rnti, length):
    """Code bits e(0) .. e(E-1) of one DCI before scrambling (TS 36.212, clauses 5.3.3.2 to 5.3.3.4)."""
    return rate_match(conv_encode(attach_crc(payload, rnti)), length)


def quantize(value):
    return max(-512, min(511, int(math.floor(value + 0.5))))


class StreamBuilder:
    """Received tone stream of one carrier: EPDCCHs on their candidates through a flat
    two-antenna channel per PRB pair and port, Gaussian noise and 10-bit quantization."""

    def __init__(self, table, carrier, subframe, frame, rng, amplitude=120.0, noise=8.0):
        self.config = Config(table)
        self.carrier = carrier
        self.subframe = subframe
        self.frame = frame
        self.rng = rng
        self.amplitude = amplitude
        self.noise = noise
        self.pair_count = self.config.pair_count
        self.signal = [[[[0j] * 12 for _ in range(14)] for _ in range(2)] for _ in range(self.pair_count)]
        self.channel = {}
        self.ports = set()
        self.used = set()
        self.placed = []

    def gain(self, pair, port, antenna):
        key = (pair, port, antenna)
        # deep fades are drawn again, so that an EPDCCH meant to decode does
        while key not in self.channel or abs(self.channel[key]) < 0.5:
            scale = math.sqrt(0.5)
            self.channel[key] = complex(self.rng.gauss(0, scale), self.rng.gauss(0, scale))
        return self.channel[key]

    def place(self, set_index, level, candidate, size_index, rnti_index, payload=None, antenna=0):
        """antenna is the UE's transmit antenna port (0 or 1) under antenna selection."""
        config = self.config
        ecces = candidate_ecces(config, set_index, level, candidate, self.subframe)
        elements = candidate_elements(config, set_index, ecces, self.subframe, self.frame)
        size = config.sizes[size_index]
        if payload is None:
            payload = [self.rng.getrandbits(1) for _ in range(size)]
        mask = config.rntis[rnti_index] ^ (PORT1_MASK if antenna else 0)
        bits = dci_codeword(payload, mask, 2 * len(elements))
        scrambling = scrambling_bits(config, set_index, self.subframe)
        bits = [b ^ scrambling[k] for k, b in enumerate(bits)]
        scale = self.amplitude / math.sqrt(2)
        for index, (pair, symbol, subcarrier, port) in enumerate(elements):
            assert (pair, symbol, subcarrier) not in self.used, "overlapping EPDCCHs"
            self.used.add((pair, symbol, subcarrier))
            self.ports.add((pair, port))
            value = complex(1 - 2 * bits[2 * index], 1 - 2 * bits[2 * index + 1]) * scale
            for a in range(2):
                self.signal[pair][a][symbol][subcarrier] += self.gain(pair, port, a) * value
        self.placed.append((set_index, level, candidate, size_index, rnti_index, payload, antenna))
        return payload

    def add_pilots(self):
        for pair, port in sorted(self.ports):
            n_prb, set_index = self.config.pairs[pair]
            sequence = gold_sequence(dmrs_c_init(self.subframe, self.config.sets[set_index].dmrs_id))
            for l_prime, symbol in enumerate(PILOT_SYMBOLS):
                for m_prime, subcarrier in enumerate(PILOT_SUBCARRIERS[port]):
                    i = 330 * l_prime + 3 * n_prb + m_prime
                    pilot = complex(1 - 2 * sequence[2 * i], 1 - 2 * sequence[2 * i + 1]) / math.sqrt(2)
                    value = pilot * cover(port, n_prb, m_prime, l_prime) * self.amplitude
                    for a in range(2):
                        self.signal[pair][a][symbol][subcarrier] += self.gain(pair, port, a) * value

    def beats(self, pair_count=None):
        """Beats of the stream; pair_count other than the table's gives a short or long stream."""
        self.add_pilots()
        pair_count = self.pair_count if pair_count is None else pair_count
        words = []
        for pair in range(pair_count):
            signal = self.signal[pair] if pair < self.pair_count else None
            received = [[[0] * 12 for _ in range(14)] for _ in range(2)]
            for a in range(2):
                for symbol in range(14):
                    for subcarrier in range(12):
                        value = signal[a][symbol][subcarrier] if signal else 0j
                        value += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
                        received[a][symbol][subcarrier] = (quantize(value.real), quantize(value.imag))
            for beat in range(BEATS_PER_PAIR):
                symbol, group = divmod(beat, 4)
                word = 0
                for t in range(3):
                    for a in range(2):
                        i, q = received[a][symbol][3 * group + t]
                        word |= (i & 0x3FF) << (40 * t + 20 * a) | (q & 0x3FF) << (40 * t + 20 * a + 10)
                words.append(word)
        return words
