#!/usr/bin/env python3
import random
import sys

import gen_cases
from epdcch import receiver
from epdcch.coding import (METRIC_CLAMP, TRELLIS, attach_crc, branch_metrics, buffer_layout, conv_encode,
                           crc16, entry_index, rate_match, rnti_bits, round_shift, viterbi)
from epdcch.gold import gold_sequence
from epdcch.receiver import PORT1_MASK, Match, check_crc, dematch
from epdcch.registers import Block, Config, make_table, table_errors
from epdcch.resource import search_start
from epdcch.transmitter import StreamBuilder

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def bits_of(value, count):
    return [(value >> (count - 1 - j)) & 1 for j in range(count)]


def value_of(bits):
    value = 0
    for bit in bits:
        value = value << 1 | bit
    return value


def test_crc():
    message = []
    for byte in b"123456789":
        message += bits_of(byte, 8)
    check(value_of(crc16(message)) == 0x31C3, "CRC16 of 123456789")
    check(value_of(crc16([1])) == 0x1021, "CRC16 of a single one")
    check(value_of(crc16([0] * 40)) == 0, "CRC16 of zeros")
    masked = attach_crc([0] * 24, 0xBEEF)
    check(value_of(masked[24:]) == 0xBEEF, "RNTI mask on a zero payload")


def slow_gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(1600 + length):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def test_gold():
    # first 32 bits from the definition of TS 36.211, clause 7.2
    known = {0x00000000: "00000010000110100001001001111010",
             0x00000001: "00000010100000110000001101110100",
             0x00010002: "00001010010010001000110011110100",
             0x00000611: "00010000101100010011111010000001",
             0x12345678: "11010010111000011101111001111001"}
    for c_init, text in known.items():
        check("".join(map(str, gold_sequence(c_init)[:32])) == text, "Gold sequence of %#x" % c_init)
    for c_init in (0x10002, 660 * 65536 + 2, 4607, 0x7FFFFFFF):
        check(list(gold_sequence(c_init)) == slow_gold(c_init, 2640),
              "Gold sequence of %#x against the definition" % c_init)


def test_rounding():
    cases = [(24, 4, 2), (-24, 4, -2), (8, 4, 1), (-8, 4, -1), (7, 4, 0), (-7, 4, 0), (-9, 4, -1),
             (5, 0, 5), (-3, 1, -2), (3, 1, 2), (-1, 1, -1), (1, 1, 1)]
    for value, shift, expected in cases:
        check(round_shift(value, shift) == expected, "round %d / 2^%d" % (value, shift))


def test_search_start():
    check(search_start(1, 0, 0) == 39827, "Y(0) of set 0")
    check(search_start(1, 1, 0) == 39829, "Y(0) of set 1")
    check(search_start(1, 0, 1) == 39827 * 39827 % 65537, "Y(1) of set 0")


def test_rate_matching():
    # entry numbers from the formula against the circular buffer built explicitly
    for size in range(24, 73):
        positions = [p for p in buffer_layout(size) if p is not None]
        index = entry_index(size)
        check(all(index[stream][t] == entry for entry, (stream, t) in enumerate(positions)),
              "entry numbers of K = %d" % size)
        check(len(positions) == 3 * size, "buffer size of K = %d" % size)


def test_round_trip(rng):
    wrong = 0
    for _ in range(300):
        payload_size = rng.randint(8, 56)
        size = payload_size + 16
        payload = [rng.getrandbits(1) for _ in range(payload_size)]
        rnti = rng.randint(1, 0xFFFF)
        length = rng.randint(3 * size, 9 * size)
        code = rate_match(conv_encode(attach_crc(payload, rnti)), length)
        soft = [rng.randint(1, 15) * (-1 if bit else 1) for bit in code]
        bits = viterbi(dematch(soft, size), size)
        config = type("config", (), {"rnti_enable": 3, "rntis": [rnti ^ 1, rnti, 0, 0]})
        if bits[:payload_size] != payload or check_crc(config, bits, payload_size) != Match(1, 0, 0):
            wrong += 1
    check(wrong == 0, "noiseless round trip failed %d times" % wrong)


def test_chain(rng):
    wrong = 0
    for trial in range(12):
        prbs = sorted(rng.sample(range(110), 8))
        pairs = [(prb, 0 if p < 4 else 1) for p, prb in enumerate(prbs)]
        sets = [dict(candidates=(0, 2, 2, 1, 1, 0), distributed=trial % 2, data_id=rng.randint(0, 503),
                     dmrs_id=rng.randint(0, 503)),
                dict(candidates=(0, 2, 2, 1, 1, 0), distributed=1 - trial % 2, data_id=rng.randint(0, 503),
                     dmrs_id=rng.randint(0, 503))]
        rntis = [rng.randint(1, 0xFFFF) for _ in range(4)]
        table = make_table(pairs, sets, n_rnti=rntis[0], rntis=rntis, sizes=(rng.randint(8, 56),),
                           start_symbol=rng.randint(0, 4), crs_ports=rng.choice((1, 2, 4)),
                           crs_shift=rng.randint(0, 5), softbit_shift=11,
                           csi_nzp=(rng.getrandbits(20), 5, rng.randint(0, 4)))
        check(not table_errors(table), "random table is legal")
        block = Block()
        block.shadow[0] = table
        block.pending = 1
        subframe = rng.randint(0, 9)
        builder = StreamBuilder(table, 0, subframe, 0, rng, noise=0.0)
        builder.place(0, 4, 0, 0, rng.randint(0, 3))
        builder.place(1, 8, 0, 0, rng.randint(0, 3))
        records = block.stream(0, subframe, 0, builder.beats())
        hits = {(tag >> 6 & 1, tag >> 3 & 7, data >> 62, data & ((1 << 56) - 1))
                for tag, data in records if tag >> 14 == 0}
        for set_index, level, candidate, size_index, rnti_index, payload, _ in builder.placed:
            value = value_of(payload) << (56 - len(payload))
            if (set_index, level.bit_length() - 1, rnti_index, value) not in hits:
                wrong += 1
    check(wrong == 0, "noiseless chain lost %d EPDCCHs" % wrong)


def unbounded_viterbi(entries, size):
    """Decisions and the largest path-metric spread of the block's rule with exact integers."""
    index = entry_index(size)
    metrics = [0] * 64
    spread = 0
    decisions = []
    for j in range(120 + size):
        t = (j - 64) % size
        costs = branch_metrics(entries[index[0][t]], entries[index[1][t]], entries[index[2][t]])
        new_metrics = []
        word = 0
        for n in range(64):
            (p0, w0), (p1, w1) = TRELLIS[n]
            m0 = metrics[p0] + costs[w0]
            m1 = metrics[p1] + costs[w1]
            if m0 > m1:
                word |= 1 << n
            new_metrics.append(min(m0, m1))
        metrics = new_metrics
        decisions.append(word)
        spread = max(spread, max(metrics) - min(metrics))
    return decisions, spread


def test_metric_window(rng):
    largest = 0
    for trial in range(40):
        size = rng.choice((24, 40, 72))
        if trial % 4 == 0:
            entries = [31] * (3 * size)
        else:
            entries = [rng.choice((-31, 31)) for _ in range(3 * size)]
        check(max(branch_metrics(31, 31, 31)) == METRIC_CLAMP, "branch metric clamp")
        decisions, spread = unbounded_viterbi(entries, size)
        largest = max(largest, spread)
        trace = {}
        viterbi(entries, size, trace=trace)
        check(trace["survivors"] == decisions[64:], "modulo decisions differ from exact ones")
    check(largest <= 6 * METRIC_CLAMP, "path-metric spread %d above %d" % (largest, 6 * METRIC_CLAMP))
    check(largest <= 511, "path-metric spread %d outside the modulo window" % largest)
    return largest


def known_vector(tie_rule):
    """Decodes a fixed vector full of equal metrics; True when the result is the known answer."""
    state = 7
    entries = []
    for _ in range(120):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        entries.append((state >> 16) % 7 - 3)
    return value_of(viterbi(entries, 40, tie_rule=tie_rule)) == 0x5583A014CB


def test_tie_rule():
    check(known_vector(0), "known Viterbi vector")
    # the same check must catch a decoder with the wrong tie rule
    check(not known_vector(1), "known Viterbi vector passes with a wrong tie rule")


def rnti_config(rntis, enable=0xF):
    return type("config", (), {"rnti_enable": enable, "rntis": list(rntis) + [0] * (4 - len(rntis))})


def test_antenna_selection(rng):
    # the port-1 mask flips only a(A+15), the parity bit masked by the RNTI's least significant bit
    for _ in range(20):
        payload = [rng.getrandbits(1) for _ in range(rng.randint(8, 56))]
        rnti = rng.randint(1, 0xFFFF)
        port0 = attach_crc(payload, rnti)
        port1 = attach_crc(payload, rnti ^ PORT1_MASK)
        flipped = [j for j, (a, b) in enumerate(zip(port0, port1)) if a != b]
        check(flipped == [len(payload) + 15], "port-1 mask flips bits %s" % flipped)
        check(rnti_bits(rnti)[15] == rnti & 1, "last mask bit is the RNTI's bit 0")
    check(value_of(attach_crc([0] * 24, 0xBEEF ^ PORT1_MASK)[24:]) == 0xBEEE, "port-1 mask on a zero payload")

    payload = [rng.getrandbits(1) for _ in range(27)]
    rntis = [0x2F41, 0x8C16, 0x0E5B, 0xD3A8]
    for index, rnti in enumerate(rntis):
        bits = attach_crc(payload, rnti ^ PORT1_MASK)
        check(check_crc(rnti_config(rntis), bits, 27, True) == Match(index, 1, 0), "masked hit on RNTI%d" % index)
        check(check_crc(rnti_config(rntis), bits, 27) is None, "port-1 grant of RNTI%d without selection" % index)
        check(check_crc(rnti_config(rntis, 0xF ^ 1 << index), bits, 27, True) is None,
              "masked compare of disabled RNTI%d" % index)
        bits = attach_crc(payload, rnti)
        check(check_crc(rnti_config(rntis), bits, 27, True) == Match(index, 0, 0), "plain hit on RNTI%d" % index)

    # unmasked compares come first, even after a masked match of a lower index
    bits = attach_crc(payload, 0x003C ^ PORT1_MASK)
    check(check_crc(rnti_config([0x003C, 0x003D]), bits, 27, True) == Match(1, 0, 1),
          "port-1 grant of 0x003C with 0x003D enabled")
    check(check_crc(rnti_config([0x003C, 0x003D]), bits, 27) == Match(1, 0, 0),
          "port-1 grant of 0x003C without selection")
    bits = attach_crc(payload, 0x1234)
    check(check_crc(rnti_config([0x1235, 0x1234]), bits, 27, True) == Match(1, 0, 1),
          "masked compare of RNTI0 taken before the unmasked one of RNTI1")

    # ant_sel of the active table, size index 0 only, record bits 57 and 56
    table = make_table([(4, 0), (9, 0), (15, 0), (22, 0)],
                       [dict(candidates=(0, 2, 1, 0, 0, 0), data_id=7, dmrs_id=8), None],
                       n_rnti=0x5A5A, rntis=[0x5A5A, 0x0F0F], sizes=(27, 40), softbit_shift=11, ant_sel=1)
    block = Block()
    block.write(0x11C, 0xFFFFFFFF)
    check(block.read(0x11C) == (0x10F, False), "RNTI_ENABLE reads %#x" % block.read(0x11C)[0])
    for offset, value in table.items():
        block.write(0x100 + offset, value)
    check(Config(table).ant_sel == 1 and Config(table).rnti_enable == 3, "RNTI_ENABLE fields")
    check(not table_errors(table) and not table_errors({**table, 0x1C: 0x100}), "ant_sel is no legality rule")
    # the last write is not committed, so the active table keeps ant_sel
    for selection, commit in ((0, True), (1, True), (0, False)):
        block.write(0x11C, table[0x1C] & 0xF | selection << 8)
        if commit:
            block.write(0x004, 1)
        builder = StreamBuilder(table, 0, 3, 0, rng, noise=0.0)
        builder.place(0, 2, 0, 0, 1, antenna=1)
        builder.place(0, 2, 1, 1, 0, antenna=1)
        builder.place(0, 4, 0, 0, 0)
        hits = {(tag >> 3 & 7, tag & 7, data >> 56) for tag, data in block.stream(0, 3, 0, builder.beats())
                if tag >> 14 == 0}
        wanted = {(2, 0, 0b00000000)}
        if selection or not commit:
            wanted.add((1, 0, 0b01000001))
        check(hits == wanted, "hits %s after ant_sel %d, commit %d" % (sorted(hits), selection, commit))


def test_legality():
    table = make_table([(1, 0), (2, 0)], [dict(candidates=(1, 1, 1, 1, 0, 0), data_id=0, dmrs_id=0), None],
                       n_rnti=1, rntis=[1])
    check(not table_errors(table), "legal table refused")
    for offset, value in ((0x00, table[0x00] & ~0x1F), (0x04, 57 | 1 << 24), (0x10, 1 << 16), (0x18, 0),
                          (0x08, 0), (0x44, 0)):
        changed = dict(table)
        changed[offset] = value
        check(bool(table_errors(changed)), "illegal table at %#x accepted" % offset)
    block = Block()
    block.write(0x100, 0x3)
    check(block.write(0x004, 1) is False and block.status == 1, "refused commit sets STATUS")
    check(Config(table).set_pairs(0) == [0, 1], "set pairs")


def noise_decodes():
    receiver._viterbi_cache.clear()
    case = gen_cases.build("noise", dump=True)
    return [(values["entries"], values["survivors"], values["best_state"])
            for _, _, _, items in case.dump for kind, values in items if kind == "decode"]


def test_rounding_matters():
    # every rounding and saturation rule must change some register-file entry or survivor
    def half_up(value, shift):
        return (value + (1 << shift >> 1)) >> shift if shift else value

    def asymmetric(bound):
        return lambda value, limit: max(-limit - (limit == bound), min(limit, value))

    variants = {
        "estimate rounding": ("round_estimate", lambda value: half_up(value, 4)),
        "soft-bit rounding": ("round_shift", half_up),
        "soft-bit saturation": ("saturate", asymmetric(15)),
        "accumulator saturation": ("saturate", asymmetric(31)),
        "tie rule": ("viterbi", lambda entries, size, trace=None: viterbi(entries, size, 1, trace)),
    }
    reference = noise_decodes()
    for name, (attribute, replacement) in variants.items():
        original = getattr(receiver, attribute)
        setattr(receiver, attribute, replacement)
        try:
            changed = noise_decodes()
        finally:
            setattr(receiver, attribute, original)
        check(changed != reference, "noise case does not depend on the %s" % name)
    receiver._viterbi_cache.clear()


def main():
    rng = random.Random(20240601)
    test_crc()
    test_gold()
    test_rounding()
    test_search_start()
    test_rate_matching()
    test_round_trip(rng)
    test_chain(rng)
    spread = test_metric_window(rng)
    test_tie_rule()
    test_antenna_selection(rng)
    test_legality()
    test_rounding_matters()
    for message in failures:
        print("FAIL", message)
    if failures:
        sys.exit(1)
    print("selftest passed (largest path-metric spread %d)" % spread)


if __name__ == "__main__":
    main()
