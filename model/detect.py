"""Bit-exact model of rotation, K-best search and LLRs of mimo_det."""

DIST_MAX = (1 << 20) - 1
RESIDUAL_MAX = 1023
SURVIVORS = 4
LLR_MAX = 31
Z0_BITS = 14
Z1_BITS = 12


def round_half_up(x, k):
    return (x + (1 << (k - 1))) >> k


def saturate(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(x, low), high)


def field(word, low, width=12):
    value = (word >> low) & ((1 << width) - 1)
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack12(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * k)
    return word


# Word layouts

def unpack_r(r_word):
    return {
        "r11": field(r_word, 0),
        "r22": field(r_word, 12),
        "r12_re": field(r_word, 24),
        "r12_im": field(r_word, 36),
        "w0": (r_word >> 48) & 0x7F,
        "w1": (r_word >> 55) & 0x7F,
        "order": (r_word >> 62) & 1,
    }


def pack_r(r11, r22, r12_re, r12_im, w0, w1, order):
    word = pack12((r11, r22, r12_re, r12_im))
    return word | (w0 & 0x7F) << 48 | (w1 & 0x7F) << 55 | (order & 1) << 62


def bits_per_dimension(qam):
    return (qam & 3) + 1, ((qam >> 2) & 3) + 1


def gray_bits(level, m):
    index = (level + (1 << m) - 1) // 2
    code = index ^ (index >> 1)
    return [(code >> (m - 1 - k)) & 1 for k in range(m)]


# Rotation

def rotate(w_row0, w_row1, sample):
    y0_re, y0_im, y1_re, y1_im = (field(sample, 12 * k) for k in range(4))
    z = []
    for row, bits in ((w_row0, Z0_BITS), (w_row1, Z1_BITS)):
        a_re, a_im, b_re, b_im = (field(row, 12 * k) for k in range(4))
        p_re = a_re * y0_re - a_im * y0_im + b_re * y1_re - b_im * y1_im
        p_im = a_re * y0_im + a_im * y0_re + b_re * y1_im + b_im * y1_re
        z.append(saturate(round_half_up(p_re, 10), bits))
        z.append(saturate(round_half_up(p_im, 10), bits))
    return tuple(z)


# Children of one parent

def slice_level(b, r, m):
    size = 1 << m
    count = sum(1 for j in range(1, size) if b >= r * (2 * j - size))
    return -(size - 1) + 2 * count


def zigzag(b, r, m):
    size = 1 << m
    first = slice_level(b, r, m)
    step = 2 if b - r * first >= 0 else -2
    yield first
    k = 1
    while True:
        upper = first + k * step
        lower = first - k * step
        upper_in = abs(upper) <= size - 1
        lower_in = abs(lower) <= size - 1
        if not upper_in and not lower_in:
            return
        if upper_in:
            yield upper
        if lower_in:
            yield lower
        k += 1


def children(b, r, m, d_parent):
    """Yield (level, d) for one parent until it ends."""
    for position, level in enumerate(zigzag(b, r, m)):
        rounded = round_half_up(b - r * level, 4)
        if position > 0 and abs(rounded) > RESIDUAL_MAX:
            return
        u = min(max(rounded, -RESIDUAL_MAX), RESIDUAL_MAX)
        yield level, min(d_parent + u * u, DIST_MAX)


# K-best search

def centre_term(depth, z, r, levels):
    z0_re, z0_im, z1_re, z1_im = z
    if depth == 0:
        return 16 * z1_re
    if depth == 1:
        return 16 * z1_im
    s2_re, s2_im = levels[0], levels[1]
    if depth == 2:
        return 16 * z0_re - r["r12_re"] * s2_re + r["r12_im"] * s2_im
    return 16 * z0_im - r["r12_im"] * s2_re - r["r12_re"] * s2_im


def kbest(z, r_word, qam):
    r = unpack_r(r_word)
    m0, m1 = bits_per_dimension(qam)
    m_first, m_second = (m0, m1) if r["order"] == 0 else (m1, m0)
    plan = [(r["r22"], m_second), (r["r22"], m_second),
            (r["r11"], m_first), (r["r11"], m_first)]

    # Level 1
    diagonal, m = plan[0]
    survivors = []
    for level, d in children(centre_term(0, z, r, ()), diagonal, m, 0):
        if len(survivors) == min(SURVIVORS, 1 << m):
            break
        survivors.append((d, (level,)))

    # Levels 2 to 4
    for depth in (1, 2, 3):
        diagonal, m = plan[depth]
        offers = []
        heads = []
        for d_parent, levels in survivors:
            offer = children(centre_term(depth, z, r, levels), diagonal, m, d_parent)
            offers.append(offer)
            heads.append(next(offer, None))
        merged = []
        while len(merged) < SURVIVORS:
            best = None
            for position, head in enumerate(heads):
                if head is not None and (best is None or head[1] < heads[best][1]):
                    best = position
            if best is None:
                break
            level, d = heads[best]
            merged.append((d, survivors[best][1] + (level,)))
            heads[best] = next(offers[best], None)
        survivors = merged

    return [(d,) + levels for d, levels in survivors]


# LLRs

def weight_factor(weight):
    """Scale of a 7-bit weight, exponent in bits 6:3 and mantissa in bits 2:0."""
    return (8 + (weight & 7)) << (weight >> 3)


def stream_bits(survivor, order, m0, m1):
    d, s2_re, s2_im, s1_re, s1_im = survivor
    if order == 0:
        symbols = ((s1_re, s1_im, m0), (s2_re, s2_im, m1))
    else:
        symbols = ((s2_re, s2_im, m0), (s1_re, s1_im, m1))
    bits = []
    for re, im, m in symbols:
        bits += gray_bits(re, m) + gray_bits(im, m)
    return bits


def llr_values(survivors, r_word, qam):
    r = unpack_r(r_word)
    m0, m1 = bits_per_dimension(qam)
    weights = [weight_factor(r["w0"])] * (2 * m0) + [weight_factor(r["w1"])] * (2 * m1)
    lists = [stream_bits(s, r["order"], m0, m1) for s in survivors]
    d_ml = survivors[0][0]
    values = []
    for k, bit in enumerate(lists[0]):
        counter = [s[0] for s, bits in zip(survivors, lists) if bits[k] != bit]
        if counter:
            mag = min(LLR_MAX, round_half_up((min(counter) - d_ml) * weights[k], 16))
        else:
            mag = LLR_MAX
        values.append(-mag if bit else mag)
    return values


def llr(survivors, r_word, qam):
    values = llr_values(survivors, r_word, qam)
    data = 0
    for k, value in enumerate(values):
        data |= (value & 0x3F) << (6 * k)
    return len(values), data


def detect(r_word, w_row0, w_row1, sample, qam):
    z = rotate(w_row0, w_row1, sample)
    return llr(kbest(z, r_word, qam), r_word, qam)
