"""Bit-exact model of the channel preparation unit of mimo_det."""

WIDTH = 16
FRACTION = WIDTH - 3
NEWTON_CONSTANT = 3 << (2 * FRACTION + 1)

# Reciprocal square root seeds, indexed by mantissa bits [14:10] (8 to 31)
SEEDS = (
    15909, 15045, 14309, 13672, 13112, 12617, 12173, 11774,
    11411, 11080, 10776, 10496, 10237, 9995, 9771, 9560,
    9363, 9178, 9003, 8838, 8681, 8533, 8392, 8257,
)


def saturate(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(x, low), high)


def narrow(x, shift, bits=WIDTH):
    """Round half up at a right shift, or shift left when the shift is negative, then saturate."""
    if shift > 0:
        x = (x + (1 << (shift - 1))) >> shift
    elif shift < 0:
        x = x << -shift
    return saturate(x, bits)


def normalize(x):
    """Mantissa and exponent with max(x, 1) = mantissa * 2^(2k - 13), mantissa in [2^13, 2^15)."""
    x = max(x, 1)
    k = (x.bit_length() - 1) >> 1
    return narrow(x, 2 * k - FRACTION), k


def rsqrt_mantissa(mantissa):
    """1 / sqrt(mantissa * 2^-13) in units of 2^-14, by a seed and two Newton steps."""
    y = SEEDS[(mantissa >> (FRACTION - 3)) - 8]
    for _ in range(2):
        square = narrow(y * y, FRACTION + 1)
        half_error = narrow(NEWTON_CONSTANT - mantissa * square, FRACTION + 1)
        y = narrow(y * half_error, FRACTION + 1)
    return y


def rsqrt(x):
    """1 / sqrt(x) for an integer x (taken as at least 1), as y * 2^(-14 - k)."""
    mantissa, k = normalize(x)
    return rsqrt_mantissa(mantissa), k


def magnitude_bits(values):
    """Bit length of the largest magnitude, taking ~x for a negative x."""
    return max(v if v >= 0 else ~v for v in values).bit_length()


def check12(value):
    if not isinstance(value, int) or not -2048 <= value <= 2047:
        raise ValueError(f"not a 12-bit two's complement value: {value!r}")
    return value


def unpack_arguments(h, n):
    """Accepts H flat (h00, h01, h10, h11) or as rows, and N with n01 flat or as a pair."""
    if len(h) == 2:
        h = (h[0][0], h[0][1], h[1][0], h[1][1])
    h = tuple((check12(part[0]), check12(part[1])) for part in h)
    if len(n) == 3:
        n = (n[0], n[1], n[2][0], n[2][1])
    n = tuple(check12(v) for v in n)
    return h, n


def trace(h, n):
    """Every intermediate value of one group, in the order of the fixed-point program."""
    (h00, h01, h10, h11), (n00, n11, n01_re, n01_im) = unpack_arguments(h, n)
    n00 = max(n00, 1)
    n11 = max(n11, 1)
    hs = {"00": h00, "01": h01, "10": h10, "11": h11}
    t = {}

    # Block exponents
    bn = magnitude_bits([n00, n11, n01_re, n01_im])
    shift_y = {}
    for j in "01":
        shift = bn + magnitude_bits(hs["0" + j] + hs["1" + j]) - FRACTION
        shift_y[j] = shift + (shift & 1)
    bh = magnitude_bits([part for value in hs.values() for part in value])
    shift_delta = 2 * bh - FRACTION
    kw = max(0, (max(n00, n11).bit_length() - 1) >> 1)
    t.update(bh=bh, bn=bn, shift_y=shift_y, shift_delta=shift_delta, kw=kw)

    # Determinant of N and its reciprocal square root
    det = n00 * n11 - n01_re * n01_re - n01_im * n01_im
    md, kd = normalize(det)
    yd = rsqrt_mantissa(md)
    t.update(det=det, md=md, kd=kd, yd=yd)

    # Adjugate of N times each column of H
    y = {}
    for j in "01":
        a_re, a_im = hs["0" + j]
        b_re, b_im = hs["1" + j]
        y["0" + j] = (narrow(n11 * a_re - n01_re * b_re + n01_im * b_im, shift_y[j]),
                      narrow(n11 * a_im - n01_re * b_im - n01_im * b_re, shift_y[j]))
        y["1" + j] = (narrow(n00 * b_re - n01_re * a_re - n01_im * a_im, shift_y[j]),
                      narrow(n00 * b_im - n01_re * a_im + n01_im * a_re, shift_y[j]))
    t["y"] = y

    # Whitened column norms and the sort
    p = []
    for j in "01":
        total = 0
        for i in "01":
            total += hs[i + j][0] * y[i + j][0] + hs[i + j][1] * y[i + j][1]
        p.append(total)
    m0, k0 = normalize(p[0])
    m1, k1 = normalize(p[1])
    k0 += shift_y["0"] >> 1
    k1 += shift_y["1"] >> 1
    order = 1 if (k1, m1) < (k0, m0) else 0
    u, v = ("1", "0") if order else ("0", "1")
    mu, ku = (m1, k1) if order else (m0, k0)
    kv = k0 if order else k1
    t.update(p=p, m0=m0, k0=k0, m1=m1, k1=k1, order=order, mu=mu, ku=ku, kv=kv)

    # Cross term of the sorted whitened columns
    c_re = 0
    c_im = 0
    for i in "01":
        c_re += y[i + u][0] * hs[i + v][0] + y[i + u][1] * hs[i + v][1]
        c_im += y[i + u][0] * hs[i + v][1] - y[i + u][1] * hs[i + v][0]
    shift_c = ku + kv - shift_y[u] - FRACTION
    cn = (narrow(c_re, shift_c), narrow(c_im, shift_c))
    t.update(c=(c_re, c_im), shift_c=shift_c, cn=cn)

    # Determinant of H
    d_re = (h00[0] * h11[0] - h00[1] * h11[1] - h10[0] * h01[0] + h10[1] * h01[1])
    d_im = (h00[0] * h11[1] + h00[1] * h11[0] - h10[0] * h01[1] - h10[1] * h01[0])
    dn = (narrow(d_re, shift_delta), narrow(d_im, shift_delta))
    mdelta, kdelta = normalize(dn[0] * dn[0] + dn[1] * dn[1])
    t.update(delta=(d_re, d_im), dn=dn, mdelta=mdelta, kdelta=kdelta)

    # Reciprocal square roots of the weak column norm and of |det H|^2
    yu = rsqrt_mantissa(mu)
    ydelta = rsqrt_mantissa(mdelta)
    t.update(yu=yu, ydelta=ydelta)

    # Output scale
    e = min(10 - kv, -kw)
    t.update(e=e)

    # R
    r11 = narrow(mu * yu, 2 * FRACTION + 1 - ku - e, 12)
    r12_shift = 2 * FRACTION + 1 - kv - e
    r12_re = narrow(cn[0] * yu, r12_shift, 12)
    r12_im = narrow(cn[1] * yu, r12_shift, 12)
    sd = narrow(md * yd, FRACTION)
    ratio = narrow(sd * yu, FRACTION + 1)
    g1 = narrow(ratio * ydelta, FRACTION + 1)
    r22 = narrow(mdelta * g1, 2 * FRACTION + 1 + ku - kd - kdelta - shift_delta - e, 12)
    if dn == (0, 0):
        r22 = 0
    t.update(sd=sd, ratio=ratio, g1=g1)

    # W row 0
    w0_shift = FRACTION - 9 + ku - shift_y[u] - e
    yu_re0, yu_im0 = y["0" + u]
    yu_re1, yu_im1 = y["1" + u]
    w_row0 = (narrow(yu_re0 * yu, w0_shift, 12), narrow(-yu_im0 * yu, w0_shift, 12),
              narrow(yu_re1 * yu, w0_shift, 12), narrow(-yu_im1 * yu, w0_shift, 12))

    # W row 1
    sign = -1 if order else 1
    z = (narrow(sign * dn[0] * g1, kdelta), narrow(-sign * dn[1] * g1, kdelta))
    w1_shift = FRACTION - 9 + ku - kd - e
    a_re, a_im = hs["0" + u]
    b_re, b_im = hs["1" + u]
    w_row1 = (narrow(-z[0] * b_re + z[1] * b_im, w1_shift, 12),
              narrow(-z[0] * b_im - z[1] * b_re, w1_shift, 12),
              narrow(z[0] * a_re - z[1] * a_im, w1_shift, 12),
              narrow(z[0] * a_im + z[1] * a_re, w1_shift, 12))
    t.update(z=z)

    # Noise weight f = 2^17 / sigma^2 = yd^2 * 2^(-17 - 2e - 2kd), as (8 + mantissa) << exponent
    square = yd * yd
    top = square.bit_length() - 1
    mantissa = narrow(square, top - 3)
    if mantissa == 16:
        mantissa = 8
        top += 1
    exponent = top - 20 - 2 * (e + kd)
    if exponent < 0:
        weight = 0
    elif exponent > 15:
        weight = 127
    else:
        weight = exponent << 3 | (mantissa - 8)
    t.update(r11=r11, r12=(r12_re, r12_im), r22=r22, w_row0=w_row0, w_row1=w_row1, weight=weight)
    return t


def pack12(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * k)
    return word


def prepare(h, n):
    """R word, W row 0 and W row 1 of one tone group, as non-negative integers."""
    t = trace(h, n)
    r_word = pack12((t["r11"], t["r22"], t["r12"][0], t["r12"][1]))
    r_word |= t["weight"] << 48 | t["weight"] << 55 | t["order"] << 62
    return r_word, pack12(t["w_row0"]), pack12(t["w_row1"])
