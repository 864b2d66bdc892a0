#!/usr/bin/env python3
"""Self-check of the detection model against hand-worked cases and exhaustive search."""

import itertools
import random
import sys

from chan_prep import prepare
from detect import (DIST_MAX, weight_factor, RESIDUAL_MAX, bits_per_dimension, detect, field, gray_bits, kbest,
                    llr, llr_values, pack12, pack_r, round_half_up, rotate, saturate,
                    unpack_r, zigzag)

failures = []


def expect(name, got, want):
    if got != want:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {want}")


def sample_word(y0_re, y0_im, y1_re, y1_im):
    return pack12((y0_re, y0_im, y1_re, y1_im))


IDENTITY_ROW0 = pack12((1024, 0, 0, 0))
IDENTITY_ROW1 = pack12((0, 0, 1024, 0))


# Rounding and saturation

expect("round -0.5", round_half_up(-512, 10), 0)
expect("round +0.5", round_half_up(512, 10), 1)
expect("round -1.5", round_half_up(-1536, 10), -1)
expect("saturate high", saturate(5000, 12), 2047)
expect("saturate low", saturate(-5000, 12), -2048)


# Gray mapping

expect("gray 16-QAM", [gray_bits(a, 2) for a in (-3, -1, 1, 3)], [[0, 0], [0, 1], [1, 1], [1, 0]])
expect("gray QPSK", [gray_bits(a, 1) for a in (-1, 1)], [[0], [1]])
expect("gray 64-QAM", [gray_bits(a, 3) for a in range(-7, 8, 2)],
       [[0, 0, 0], [0, 0, 1], [0, 1, 1], [0, 1, 0], [1, 1, 0], [1, 1, 1], [1, 0, 1], [1, 0, 0]])
for m in (1, 2, 3, 4):
    codes = [tuple(gray_bits(a, m)) for a in range(-(1 << m) + 1, 1 << m, 2)]
    expect(f"gray {m} distinct", len(set(codes)), 1 << m)
    steps = [sum(p != q for p, q in zip(a, b)) for a, b in zip(codes, codes[1:])]
    expect(f"gray {m} neighbours", set(steps), {1})


# Rotation

row0 = pack12((1536, -256, 100, 7))
row1 = pack12((2047, 2047, 2047, 2047))
expect("rotate", rotate(row0, row1, sample_word(10, -20, 300, -4)), (39, -31, 668, 572))
expect("rotate wide z0",
       rotate(pack12((2047, 0, 2047, 0)), IDENTITY_ROW1, sample_word(2047, -2048, 2047, -2048)),
       (8184, -8188, 2047, -2048))
expect("rotate saturate high",
       rotate(pack12((-2048, 2047, -2048, 2047)), IDENTITY_ROW1, sample_word(-2048, -2048, -2048, -2048)),
       (8191, 4, -2048, -2048))
expect("rotate saturate low",
       rotate(pack12((2047, -2048, 2047, -2048)), IDENTITY_ROW1, sample_word(-2048, -2048, -2048, -2048)),
       (-8192, 4, -2048, -2048))
expect("rotate saturate z1",
       rotate(IDENTITY_ROW1, pack12((2047, 0, 2047, 0)), sample_word(2047, -2048, 2047, -2048)),
       (2047, -2048, 2047, -2048))
expect("rotate ties",
       rotate(pack12((512, 0, 0, 0)), pack12((-512, 0, 0, 0)), sample_word(-1, 0, 0, 0)),
       (0, 0, 1, 0))


# Weight format

expect("weight smallest", weight_factor(0), 8)
expect("weight 1.0", weight_factor(0b1101000), 65536)
expect("weight largest", weight_factor(0x7F), 15 << 15)


# Hand-worked 16-QAM subcarrier, identity W

r_word = pack_r(320, 256, 0, 0, 56, 56, 0)
sample = sample_word(21, -3, -15, 50)
survivors = kbest(rotate(IDENTITY_ROW0, IDENTITY_ROW1, sample), r_word, 0b0101)
expect("16-QAM list", survivors,
       [(295, -1, 3, 1, -1), (535, -1, 3, 1, 1), (1255, 1, 3, 1, -1), (1383, -3, 3, 1, -1)])
expect("16-QAM LLRs", llr_values(survivors, r_word, 0b0101), [-31, -31, 4, -31, 15, -17, -31, 31])
count, data = detect(r_word, IDENTITY_ROW0, IDENTITY_ROW1, sample, 0b0101)
expect("16-QAM count", count, 8)
expect("16-QAM word", data, 0x7E1BCF844861)

r_word = pack_r(320, 256, 0, 0, 48, 60, 1)
expect("16-QAM swapped LLRs", llr_values(survivors, r_word, 0b0101), [8, -9, -31, 31, -31, -31, 6, -31])


# Zero R, every child ties

r_word = pack_r(0, 0, 0, 0, 56, 56, 0)
survivors = kbest((0, 0, 0, 0), r_word, 0b0000)
expect("zero R list", survivors,
       [(0, 1, 1, 1, 1), (0, 1, 1, 1, -1), (0, 1, 1, -1, 1), (0, 1, 1, -1, -1)])
expect("zero R LLRs", llr(survivors, r_word, 0b0000), (4, 0o4141 << 12))


# Pruning and distance saturation

r_word = pack_r(16, 16, 0, 0, 56, 56, 0)
survivors = kbest((-2048, 0, 2047, 0), r_word, 0b0101)
expect("pruned list", survivors,
       [(DIST_MAX, 3, 1, -3, 1), (DIST_MAX, 3, 1, -3, -1),
        (DIST_MAX, 3, 1, -3, 3), (DIST_MAX, 3, 1, -3, -3)])


# Noise-free 256-QAM on a strong channel, z0 beyond 12 bits

staging = {"H00": 0x0C6503E1, "H01": 0x0CC60CA1, "H10": 0x0D1E0D3B, "H11": 0x0D800CEE,
           "NDIAG": 0x00010001, "NCROSS": 0x00000000}
h = [(field(staging[name], 0), field(staging[name], 16)) for name in ("H00", "H01", "H10", "H11")]
n = [field(staging[name], low) for name in ("NDIAG", "NCROSS") for low in (0, 16)]
r_word, w_row0, w_row1 = prepare(h, n)
expect("wide z0 R", r_word, 0x604045925547061F)
expect("wide z0 W row 0", w_row0, 0x1A2DFE21CDCC)
expect("wide z0 W row 1", w_row1, 0xFC6CF5FFC296)

sent = ((13, 7), (1, 15))
sample = 0x96912AB6878B
y = []
for row in range(2):
    pairs = [(h[2 * row + col], sent[col]) for col in range(2)]
    y.append(round_half_up(sum(g[0] * a[0] - g[1] * a[1] for g, a in pairs), 4))
    y.append(round_half_up(sum(g[0] * a[1] + g[1] * a[0] for g, a in pairs), 4))
expect("wide z0 sample", sample, pack12(y))

z = rotate(w_row0, w_row1, sample)
expect("wide z0 z", z, (96, 2634, 922, 499))
values = llr_values(kbest(z, r_word, 0b1111), r_word, 0b1111)
bits = [bit for re, im in sent for bit in gray_bits(re, 4) + gray_bits(im, 4)]
expect("wide z0 LLR signs", [int(value < 0) for value in values], bits)
expect("wide z0 LLRs not zero", 0 in values, False)


# Zig-zag order

expect("zig-zag middle", list(zigzag(248, 80, 2)), [3, 1, -1, -3])
expect("zig-zag edge", list(zigzag(-5000, 80, 3)), [-7, -5, -3, -1, 1, 3, 5, 7])
expect("zig-zag zero r", list(zigzag(-1, 0, 2)), [-3, -1, 1, 3])
expect("zig-zag on level", list(zigzag(80, 80, 2)), [1, 3, -1, -3])
expect("zig-zag on threshold", list(zigzag(160, 80, 2)), [3, 1, -1, -3])
generator = random.Random(1)
for trial in range(2000):
    m = generator.randint(1, 4)
    r = generator.randint(1, 2047)
    b = generator.randint(-40000, 40000)
    increments = []
    for level in zigzag(b, r, m):
        u = min(max(round_half_up(b - r * level, 4), -RESIDUAL_MAX), RESIDUAL_MAX)
        increments.append(u * u)
    if increments != sorted(increments) or len(increments) != 1 << m:
        expect(f"zig-zag sorted b={b} r={r} m={m}", increments, sorted(increments))
        break


# Exhaustive search

def path_distance(z, r_word, point):
    d = 0
    r = unpack_r(r_word)
    s2_re, s2_im, s1_re, s1_im = point
    z0_re, z0_im, z1_re, z1_im = z
    terms = [
        (16 * z1_re, r["r22"], s2_re),
        (16 * z1_im, r["r22"], s2_im),
        (16 * z0_re - r["r12_re"] * s2_re + r["r12_im"] * s2_im, r["r11"], s1_re),
        (16 * z0_im - r["r12_im"] * s2_re - r["r12_re"] * s2_im, r["r11"], s1_im),
    ]
    for b, diagonal, level in terms:
        u = min(max(round_half_up(b - diagonal * level, 4), -RESIDUAL_MAX), RESIDUAL_MAX)
        d = min(d + u * u, DIST_MAX)
    return d


def grid(m):
    return range(-(1 << m) + 1, 1 << m, 2)


generator = random.Random(2)
trials = 0
while trials < 600:
    qam = generator.choice([0b0000, 0b0001, 0b0100, 0b0101, 0b1010, 0b0110])
    order = generator.randint(0, 1)
    r11 = generator.randint(64, 600)
    r22 = generator.randint(64, 600)
    r12 = (generator.randint(-600, 600), generator.randint(-600, 600))
    r_word = pack_r(r11, r22, r12[0], r12[1], 64, 64, order)
    m0, m1 = bits_per_dimension(qam)
    m_first, m_second = (m0, m1) if order == 0 else (m1, m0)
    s1 = (generator.choice(grid(m_first)), generator.choice(grid(m_first)))
    s2 = (generator.choice(grid(m_second)), generator.choice(grid(m_second)))
    exact = (r11 * s1[0] + r12[0] * s2[0] - r12[1] * s2[1],
             r11 * s1[1] + r12[1] * s2[0] + r12[0] * s2[1],
             r22 * s2[0], r22 * s2[1])
    z = tuple(round_half_up(x, 4) for x in exact)
    if max(abs(x) for x in z) > 2047:
        continue
    trials += 1

    points = itertools.product(grid(m_second), grid(m_second), grid(m_first), grid(m_first))
    best = min(points, key=lambda p: path_distance(z, r_word, p))
    survivors = kbest(z, r_word, qam)
    name = f"exhaustive trial {trials}"
    expect(name + " ML", survivors[0][1:], best)
    expect(name + " truth", best, s2 + s1)
    expect(name + " distances", [s[0] for s in survivors],
           [path_distance(z, r_word, s[1:]) for s in survivors])
    expect(name + " sorted", [s[0] for s in survivors], sorted(s[0] for s in survivors))
    if failures:
        break


if failures:
    print(f"model check FAILED ({len(failures)} failures)")
    sys.exit(1)
print("model check passed")
