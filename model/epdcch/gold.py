from functools import lru_cache

NC = 1600
LENGTH = 2640


@lru_cache(maxsize=256)
def gold_sequence(c_init):
    """c(0) .. c(LENGTH - 1) of the length-31 Gold sequence (TS 36.211, clause 7.2)."""
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    bits = []
    for n in range(NC + LENGTH):
        if n >= NC:
            bits.append((x1 ^ x2) & 1)
        new1 = (x1 ^ (x1 >> 3)) & 1
        new2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (new1 << 30)
        x2 = (x2 >> 1) | (new2 << 30)
    return tuple(bits)


def dmrs_c_init(subframe, dmrs_id):
    return (subframe + 1) * (2 * dmrs_id + 1) * (1 << 16) + 2


def scrambling_c_init(subframe, data_id):
    return subframe * (1 << 9) + data_id
