"""Scalar filter arithmetic of the specification, for small test cases."""

LUMA_BACK, CHROMA_BACK = 3, 2


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split(pos):
    return pos >> 16, (pos >> 10) & 63


def clamp(value, low, high):
    return min(max(value, low), high)


def round_clamp(total):
    return clamp((total + 128) >> 8, 0, 255)


def luma_row(row, init, step, count, table):
    out = []
    for c in range(count):
        i, p = split(wrap(init + c * step, 32))
        total = sum(int(table[p][k]) * int(row[clamp(i - LUMA_BACK + k, 0, len(row) - 1)])
                    for k in range(8))
        out.append(round_clamp(total))
    return out


def chroma_position(init, step, pair):
    return wrap(init + 2 * pair * step, 32) >> 1


def chroma_row(row, init, step, pixels, table):
    """One chroma component on the chroma grid, one result per output pair."""
    out = []
    for m in range((pixels + 1) // 2):
        j, q = split(chroma_position(init, step, m))
        total = sum(int(table[q][k]) * int(row[clamp(j - CHROMA_BACK + k, 0, len(row) - 1)])
                    for k in range(6))
        out.append(round_clamp(total))
    return out


def column(values, init, step, count, table, chroma):
    taps, back = (6, CHROMA_BACK) if chroma else (8, LUMA_BACK)
    out = []
    for r in range(count):
        i, p = split(wrap(init + r * step, 32))
        total = 0
        for k in range(taps):
            total = wrap(total + int(table[p][k]) * int(values[clamp(i - back + k, 0, len(values) - 1)]), 18)
        out.append(round_clamp(total))
    return out
