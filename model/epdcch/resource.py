from .gold import gold_sequence, scrambling_c_init

LEVELS = (1, 2, 4, 8, 16, 32)
PILOT_SYMBOLS = (5, 6, 12, 13)
PILOT_SUBCARRIERS = {107: (1, 6, 11), 108: (1, 6, 11), 109: (0, 5, 10), 110: (0, 5, 10)}
COVERS = {107: (1, 1, 1, 1), 108: (1, -1, 1, -1), 109: (1, 1, 1, 1), 110: (1, -1, 1, -1)}
SEARCH_A = (39827, 39829)
CSI_RS = ((9, 5), (11, 9), (9, 9), (7, 9), (9, 12), (8, 5), (10, 9), (8, 9), (6, 9), (8, 12),
          (3, 5), (2, 5), (5, 9), (4, 9), (3, 9), (2, 9), (1, 9), (0, 9), (3, 12), (2, 12))
CSI_PERIODS = (5, 10, 20, 40, 80)

PILOT_ELEMENTS = frozenset((symbol, subcarrier) for symbol in PILOT_SYMBOLS
                           for subcarrier in (0, 1, 5, 6, 10, 11))

# element number r of every non-pilot element, subcarrier first
ELEMENT_NUMBER = {}
for _symbol in range(14):
    for _subcarrier in range(12):
        if (_symbol, _subcarrier) not in PILOT_ELEMENTS:
            ELEMENT_NUMBER[(_symbol, _subcarrier)] = len(ELEMENT_NUMBER)


def cover(port, n_prb, m_prime, l_prime):
    base = COVERS[port]
    if (m_prime + n_prb) % 2:
        return base[3 - l_prime]
    return base[l_prime]


def crs_elements(ports, shift):
    elements = set()
    if ports == 1:
        for symbol in (0, 7):
            elements.update((symbol, shift + 6 * q) for q in range(2))
        for symbol in (4, 11):
            elements.update((symbol, (shift + 3) % 6 + 6 * q) for q in range(2))
    else:
        symbols = (0, 4, 7, 11) if ports == 2 else (0, 1, 4, 7, 8, 11)
        for symbol in symbols:
            elements.update((symbol, shift % 3 + 3 * q) for q in range(4))
    return elements


def csi_present(csi, subframe, frame):
    mask, period_code, offset = csi
    if not mask:
        return False
    return (10 * frame + subframe - offset) % CSI_PERIODS[period_code] == 0


def csi_elements(mask):
    elements = set()
    for n in range(20):
        if mask >> n & 1:
            subcarrier, symbol = CSI_RS[n]
            elements.update(((symbol, subcarrier), (symbol + 1, subcarrier)))
    return elements


def skipped_elements(config, subframe, frame):
    skipped = {(symbol, subcarrier) for symbol in range(config.start_symbol) for subcarrier in range(12)}
    skipped |= crs_elements(config.crs_port_count, config.crs_shift)
    for csi in (config.csi_nzp, config.csi_zp):
        if csi_present(csi, subframe, frame):
            skipped |= csi_elements(csi[0])
    return skipped


def search_start(n_rnti, set_index, subframe):
    y = n_rnti
    for _ in range(subframe + 1):
        y = (SEARCH_A[set_index] * y) % 65537
    return y


def candidate_ecces(config, set_index, level, candidate, subframe):
    ecce_count = 4 * len(config.set_pairs(set_index))
    count = config.sets[set_index].candidates[LEVELS.index(level)]
    y = search_start(config.n_rnti, set_index, subframe)
    first = level * ((y + candidate * ecce_count // (level * count)) % (ecce_count // level))
    return [first + i for i in range(level)]


def localized_port(config, ecces):
    level = len(ecces)
    offset = (ecces[0] % 4) + (config.n_rnti % min(level, 4))
    assert offset < 4
    return 107 + offset


def candidate_eregs(config, set_index, ecces):
    """EREG numbers of the candidate in each set pair (TS 36.211, clause 6.8A.5)."""
    pair_count = len(config.set_pairs(set_index))
    eregs = {}
    for n in ecces:
        for j in range(4):
            if config.sets[set_index].distributed:
                set_pair = (n + j * max(1, pair_count // 4)) % pair_count
                ereg = n // pair_count + 4 * j
            else:
                set_pair = n // 4
                ereg = n % 4 + 4 * j
            eregs.setdefault(set_pair, set()).add(ereg)
    return eregs


def candidate_elements(config, set_index, ecces, subframe, frame):
    """(stream pair, symbol, subcarrier, port) of the candidate's symbols in mapping order."""
    stream_pairs = config.set_pairs(set_index)
    eregs = candidate_eregs(config, set_index, ecces)
    skipped = skipped_elements(config, subframe, frame)
    distributed = config.sets[set_index].distributed
    port = None if distributed else localized_port(config, ecces)
    elements = []
    for symbol in range(14):
        for set_pair in sorted(eregs):
            for subcarrier in range(12):
                number = ELEMENT_NUMBER.get((symbol, subcarrier))
                if number is None or number % 16 not in eregs[set_pair]:
                    continue
                if (symbol, subcarrier) in skipped:
                    continue
                if distributed:
                    element_port = 109 if (number // 16) % 2 else 107
                else:
                    element_port = port
                elements.append((stream_pairs[set_pair], symbol, subcarrier, element_port))
    return elements


def search_order(config, subframe):
    """Every decode of the search: (set, level, candidate, size index, ECCEs)."""
    decodes = []
    for set_index in (0, 1):
        if not config.sets[set_index].enable:
            continue
        stream_pairs = config.set_pairs(set_index)
        for level_index, level in enumerate(LEVELS):
            for candidate in range(config.sets[set_index].candidates[level_index]):
                ecces = candidate_ecces(config, set_index, level, candidate, subframe)
                if subframe in (0, 5):
                    pairs = {stream_pairs[p] for p in candidate_eregs(config, set_index, ecces)}
                    if any(config.sync_pairs >> p & 1 for p in pairs):
                        continue
                for size_index in range(config.size_count):
                    decodes.append((set_index, level, candidate, size_index, ecces))
    return decodes


def scrambling_bits(config, set_index, subframe):
    return gold_sequence(scrambling_c_init(subframe, config.sets[set_index].data_id))
