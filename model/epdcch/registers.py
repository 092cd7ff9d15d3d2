from .receiver import BEATS_PER_PAIR, channel_estimates, decode, estimate_banks, stream_grid, tone_banks
from .resource import LEVELS, CSI_PERIODS, search_order

ID_VALUE = 0x45504443
CARRIERS = 5

GLOBAL_REGISTERS = {0x000: "ID", 0x004: "COMMIT", 0x008: "STATUS", 0x00C: "STALLS",
                    0x010: "DECODES", 0x014: "HITS"}

# writable bits of every shadow-table register
TABLE_MASKS = {
    0x00: 0x1F07371F,
    0x04: 0x033F3F3F,
    0x08: 0x01FF1FF3,
    0x0C: 0x01FF1FF3,
    0x10: 0x00FFFFFF,
    0x14: 0x00FFFFFF,
    0x18: 0x0000FFFF,
    0x1C: 0x0000010F,
    0x20: 0x0000FFFF,
    0x24: 0x0000FFFF,
    0x28: 0x0000FFFF,
    0x2C: 0x0000FFFF,
    0x30: 0x7F7FFFFF,
    0x34: 0x7F7FFFFF,
    0x38: 0x0000FFFF,
}
for _pair in range(16):
    TABLE_MASKS[0x40 + 4 * _pair] = 0x0000017F

TABLE_NAMES = {0x00: "STREAM", 0x04: "PAYLOAD", 0x08: "SET0", 0x0C: "SET1", 0x10: "SET0_CAND",
               0x14: "SET1_CAND", 0x18: "C_RNTI", 0x1C: "RNTI_ENABLE", 0x20: "RNTI0", 0x24: "RNTI1",
               0x28: "RNTI2", 0x2C: "RNTI3", 0x30: "CSI_NZP", 0x34: "CSI_ZP", 0x38: "SYNC_PAIRS"}
for _pair in range(16):
    TABLE_NAMES[0x40 + 4 * _pair] = "PAIR%d" % _pair


def table_base(carrier):
    return 0x100 * (carrier + 1)


def register_name(address):
    address &= 0xFFC
    if address in GLOBAL_REGISTERS:
        return GLOBAL_REGISTERS[address]
    carrier = address // 0x100 - 1
    if 0 <= carrier < CARRIERS and address % 0x100 in TABLE_MASKS:
        return "C%d.%s" % (carrier, TABLE_NAMES[address % 0x100])
    return "unmapped"


class SetConfig:
    def __init__(self, word, candidates):
        self.enable = word & 1
        self.distributed = word >> 1 & 1
        self.data_id = word >> 4 & 0x1FF
        self.dmrs_id = word >> 16 & 0x1FF
        self.candidates = [candidates >> (4 * i) & 0xF for i in range(6)]


class Config:
    """Decoded view of one carrier table (offset -> register value)."""

    def __init__(self, registers):
        stream = registers[0x00]
        self.pair_count = stream & 0x1F
        self.start_symbol = stream >> 8 & 7
        self.crs_ports = stream >> 12 & 3
        self.crs_shift = stream >> 16 & 7
        self.softbit_shift = stream >> 24 & 0x1F
        payload = registers[0x04]
        self.sizes = [payload & 0x3F, payload >> 8 & 0x3F, payload >> 16 & 0x3F]
        self.size_count = payload >> 24 & 3
        self.sets = [SetConfig(registers[0x08], registers[0x10]),
                     SetConfig(registers[0x0C], registers[0x14])]
        self.n_rnti = registers[0x18]
        self.rnti_enable = registers[0x1C] & 0xF
        self.ant_sel = registers[0x1C] >> 8 & 1
        self.rntis = [registers[0x20 + 4 * i] for i in range(4)]
        self.csi_nzp = self.csi(registers[0x30])
        self.csi_zp = self.csi(registers[0x34])
        self.sync_pairs = registers[0x38]
        self.pairs = [(registers[0x40 + 4 * p] & 0x7F, registers[0x40 + 4 * p] >> 8 & 1) for p in range(16)]

    @staticmethod
    def csi(word):
        return (word & 0xFFFFF, word >> 20 & 7, word >> 24 & 0x7F)

    @property
    def crs_port_count(self):
        return (1, 2, 4, 4)[self.crs_ports]

    def set_pairs(self, set_index):
        return [p for p in range(min(self.pair_count, 16)) if self.pairs[p][1] == set_index]


def table_errors(registers):
    """Reasons that make a table illegal; an empty list means the commit is accepted."""
    config = Config(registers)
    errors = []
    if not 1 <= config.pair_count <= 16:
        errors.append("pair_count")
    if config.start_symbol > 4:
        errors.append("start_symbol")
    if config.crs_ports == 3:
        errors.append("crs_ports")
    if config.crs_shift > 5:
        errors.append("crs_shift")
    if config.size_count == 0:
        errors.append("size_count")
    for size in config.sizes[:config.size_count]:
        if not 8 <= size <= 56:
            errors.append("payload size")
    if not any(s.enable for s in config.sets):
        errors.append("no set enabled")
    for set_index, set_config in enumerate(config.sets):
        if not set_config.enable:
            continue
        pairs = config.set_pairs(set_index)
        if len(pairs) not in (2, 4, 8):
            errors.append("set %d pair count" % set_index)
        prbs = [config.pairs[p][0] for p in pairs]
        if any(b <= a for a, b in zip(prbs, prbs[1:])):
            errors.append("set %d PRB order" % set_index)
        if any(prb > 109 for prb in prbs):
            errors.append("set %d PRB number" % set_index)
        for level, count in zip(LEVELS, set_config.candidates):
            if count > 8 or (count and level > 4 * len(pairs)):
                errors.append("set %d candidates at level %d" % (set_index, level))
        if set_config.data_id > 503 or set_config.dmrs_id > 503:
            errors.append("set %d identity" % set_index)
    if config.n_rnti == 0:
        errors.append("n_rnti")
    for csi in (config.csi_nzp, config.csi_zp):
        if csi[1] > 4:
            errors.append("CSI-RS period")
        elif csi[2] >= CSI_PERIODS[csi[1]]:
            errors.append("CSI-RS offset")
    return errors


def empty_table():
    return {offset: 0 for offset in TABLE_MASKS}


def make_table(pairs, sets, n_rnti, rntis, sizes=(56,), start_symbol=1, crs_ports=1, crs_shift=0,
               softbit_shift=10, rnti_enable=None, ant_sel=0, csi_nzp=(0, 5, 0), csi_zp=(0, 5, 0),
               sync_pairs=0):
    """Register values of a table. pairs: (PRB, set) in stream order; sets: dicts with
    distributed, data_id, dmrs_id and candidates (M_L for L = 1 .. 32); csi: (mask, period in ms,
    offset)."""
    table = empty_table()
    table[0x00] = (len(pairs) | start_symbol << 8 | {1: 0, 2: 1, 4: 2}[crs_ports] << 12
                   | crs_shift << 16 | softbit_shift << 24)
    table[0x04] = len(sizes) << 24
    for index, size in enumerate(sizes):
        table[0x04] |= size << (8 * index)
    for set_index, set_config in enumerate(sets):
        if set_config is None:
            continue
        table[0x08 + 4 * set_index] = (1 | set_config.get("distributed", 0) << 1
                                       | set_config["data_id"] << 4 | set_config["dmrs_id"] << 16)
        candidates = 0
        for index, count in enumerate(set_config["candidates"]):
            candidates |= count << (4 * index)
        table[0x10 + 4 * set_index] = candidates
    table[0x18] = n_rnti
    table[0x1C] = (1 << len(rntis)) - 1 if rnti_enable is None else rnti_enable
    table[0x1C] |= ant_sel << 8
    for index, rnti in enumerate(rntis):
        table[0x20 + 4 * index] = rnti
    for offset, (mask, period, start) in ((0x30, csi_nzp), (0x34, csi_zp)):
        table[offset] = mask | CSI_PERIODS.index(period) << 20 | start << 24
    table[0x38] = sync_pairs
    for pair, (prb, set_index) in enumerate(pairs):
        table[0x40 + 4 * pair] = prb | set_index << 8
    return table


def hit_record(carrier, subframe, set_index, level, candidate, match, size_index, bits, payload_size):
    tag = carrier << 11 | subframe << 7 | set_index << 6 | LEVELS.index(level) << 3 | candidate
    payload = 0
    for bit in bits[:payload_size]:
        payload = payload << 1 | bit
    data = match.index << 62 | size_index << 60 | match.both << 57 | match.masked << 56
    data |= payload << (56 - payload_size)
    return tag, data


def done_record(carrier, subframe, frame, beats, decodes, hits, errors):
    tag = 1 << 14 | carrier << 11 | subframe << 7 | frame << 4
    data = min(beats, 1023) | decodes << 10 | min(hits, 63) << 19
    data |= errors.get("length", 0) << 25 | errors.get("carrier", 0) << 26 | errors.get("table", 0) << 27
    return tag, data


class Block:
    """Registers, commits and the records of every stream, in the order the block posts them."""

    def __init__(self):
        self.shadow = [empty_table() for _ in range(CARRIERS)]
        self.active = [None] * CARRIERS
        self.pending = 0
        self.status = 0
        self.stalls = 0
        self.decodes = 0
        self.hits = 0

    def write(self, address, data):
        """Returns True when the write completes with PSLVERR."""
        address &= 0xFFC
        if address == 0x000:
            return False
        if address == 0x004:
            for carrier in range(CARRIERS):
                if data >> carrier & 1 and not self.pending >> carrier & 1:
                    if table_errors(self.shadow[carrier]):
                        self.status |= 1 << carrier
                    else:
                        self.pending |= 1 << carrier
            return False
        if address == 0x008:
            self.status &= ~data & 0x1F
            return False
        if address == 0x00C:
            self.stalls = 0
            return False
        if address == 0x010:
            self.decodes = 0
            return False
        if address == 0x014:
            self.hits = 0
            return False
        carrier = address // 0x100 - 1
        offset = address % 0x100
        if not (0 <= carrier < CARRIERS and offset in TABLE_MASKS):
            return True
        if self.pending >> carrier & 1:
            return True
        self.shadow[carrier][offset] = data & TABLE_MASKS[offset]
        return False

    def read(self, address):
        """Returns (data, pslverr)."""
        address &= 0xFFC
        values = {0x000: ID_VALUE, 0x004: self.pending, 0x008: self.status, 0x00C: self.stalls,
                  0x010: self.decodes, 0x014: self.hits}
        if address in values:
            return values[address], False
        carrier = address // 0x100 - 1
        offset = address % 0x100
        if not (0 <= carrier < CARRIERS and offset in TABLE_MASKS):
            return 0, True
        return self.shadow[carrier][offset], False

    def stream(self, carrier, subframe, frame, beats, dump=None):
        """Records of one stream; dump, when a list, receives the intermediate values."""
        if carrier < CARRIERS and self.pending >> carrier & 1:
            self.active[carrier] = dict(self.shadow[carrier])
            self.pending &= ~(1 << carrier)
        errors = {}
        if carrier >= CARRIERS:
            errors["carrier"] = 1
        elif self.active[carrier] is None:
            errors["table"] = 1
        elif len(beats) != BEATS_PER_PAIR * Config(self.active[carrier]).pair_count:
            errors["length"] = 1
        if errors:
            return [done_record(carrier, subframe, frame, len(beats), 0, 0, errors)]

        config = Config(self.active[carrier])
        grid = stream_grid(beats, config.pair_count)
        estimates = channel_estimates(config, grid, subframe)
        if dump is not None:
            dump.append(("stream", dict(carrier=carrier, subframe=subframe, frame=frame,
                                        tone_banks=tone_banks(beats, config.pair_count),
                                        estimates=estimates, estimate_banks=estimate_banks(estimates))))
        records = []
        decodes = 0
        for set_index, level, candidate, size_index, ecces in search_order(config, subframe):
            trace = {} if dump is not None else None
            bits, match = decode(config, grid, estimates, subframe, frame, set_index, ecces, size_index, trace)
            decodes += 1
            if match is not None:
                records.append(hit_record(carrier, subframe, set_index, level, candidate, match,
                                          size_index, bits, config.sizes[size_index]))
            if dump is not None:
                trace.update(set=set_index, level=level, candidate=candidate, size_index=size_index,
                             ecces=ecces, payload_size=config.sizes[size_index])
                dump.append(("decode", trace))
        self.decodes = (self.decodes + decodes) & 0xFFFFFFFF
        self.hits = (self.hits + len(records)) & 0xFFFFFFFF
        records.append(done_record(carrier, subframe, frame, len(beats), decodes, len(records), {}))
        return records
