#!/usr/bin/env python3
"""Noise-free detection over random channels, by column norm and condition number of H."""

import argparse
import cmath
import math
import random
import sys
from collections import Counter
from multiprocessing import Pool

import detect
from chan_prep import prepare
from detect import (DIST_MAX, RESIDUAL_MAX, gray_bits, kbest, llr_values, pack12, rotate, round_half_up,
                    stream_bits, unpack_r)

SEED = 2500
GROUPS_PER_TASK = 250
SUBCARRIERS_PER_GROUP = 64

# Column norms and condition number are drawn log-uniform
NORM_LOW = 100
NORM_HIGH = 3000
CONDITION_HIGH = 256
NORM_EDGES = (100, 200, 300, 400, 500, 700, 1000, 1400)
CONDITION_EDGES = (1, 4, 8, 16, 24, 32, 48, 64, 128)

# Draw weights of the constellation pairs, in bits per dimension of stream 0 and stream 1
PAIRS = [(m0, m1) for m0 in range(1, 5) for m1 in range(1, 5)]
WEIGHTS = [8 if (m0, m1) == (4, 4) else 2 if 4 in (m0, m1) else 1 for m0, m1 in PAIRS]


def bin_of(value, edges):
    position = 0
    while position + 1 < len(edges) and value >= edges[position + 1]:
        position += 1
    return position


def bin_name(position, edges):
    if position + 1 < len(edges):
        return f"{edges[position]} to {edges[position + 1]}"
    return f"{edges[position]} and above"


# Channels

def random_unit(rng):
    angle = math.acos(math.sqrt(rng.random()))
    return (cmath.rect(math.cos(angle), rng.uniform(-math.pi, math.pi)),
            cmath.rect(math.sin(angle), rng.uniform(-math.pi, math.pi)))


def draw_channel(rng):
    """H as 12-bit parts (h00, h01, h10, h11), column norms and condition number near the drawn ones."""
    while True:
        norms = [math.exp(rng.uniform(math.log(NORM_LOW), math.log(NORM_HIGH))) for _ in range(2)]
        condition = math.exp(rng.uniform(0, math.log(CONDITION_HIGH)))

        # Squared correlation of the columns that gives this condition number
        square = condition * condition
        total = norms[0] ** 2 + norms[1] ** 2
        overlap = 1 - total * total * square / ((square + 1) ** 2 * norms[0] ** 2 * norms[1] ** 2)
        if overlap < 0:
            continue

        first = random_unit(rng)
        other = (-first[1].conjugate(), first[0].conjugate())
        along = cmath.rect(math.sqrt(overlap), rng.uniform(-math.pi, math.pi))
        across = cmath.rect(math.sqrt(1 - overlap), rng.uniform(-math.pi, math.pi))
        columns = [[norms[0] * first[row] for row in range(2)],
                   [norms[1] * (along * first[row] + across * other[row]) for row in range(2)]]
        h = tuple((round(columns[col][row].real), round(columns[col][row].imag))
                  for row in range(2) for col in range(2))
        if all(-2048 <= part <= 2047 for value in h for part in value):
            return h


def shape(h):
    """Smaller column norm and condition number of an integer H."""
    h00, h01, h10, h11 = (complex(*value) for value in h)
    norms = (abs(h00) ** 2 + abs(h10) ** 2, abs(h01) ** 2 + abs(h11) ** 2)
    det = abs(h00 * h11 - h01 * h10) ** 2
    if det == 0:
        return math.sqrt(min(norms)), math.inf
    total = norms[0] + norms[1]
    spread = math.sqrt(max(total * total - 4 * det, 0))
    return math.sqrt(min(norms)), math.sqrt((total + spread) / (total - spread))


# One subcarrier

def received(h, a):
    """round(H a / 16) as four parts, exact in integers."""
    parts = []
    for row in range(2):
        re = sum(h[2 * row + col][0] * a[col][0] - h[2 * row + col][1] * a[col][1] for col in range(2))
        im = sum(h[2 * row + col][0] * a[col][1] + h[2 * row + col][1] * a[col][0] for col in range(2))
        parts += [round_half_up(re, 4), round_half_up(im, 4)]
    return parts


def path(z, r, point):
    """Distance of one full path, and whether a residual on it is large enough to be pruned."""
    s2_re, s2_im, s1_re, s1_im = point
    z0_re, z0_im, z1_re, z1_im = z
    terms = ((16 * z1_re, r["r22"], s2_re),
             (16 * z1_im, r["r22"], s2_im),
             (16 * z0_re - r["r12_re"] * s2_re + r["r12_im"] * s2_im, r["r11"], s1_re),
             (16 * z0_im - r["r12_im"] * s2_re - r["r12_re"] * s2_im, r["r11"], s1_im))
    d = 0
    pruned = False
    for b, diagonal, level in terms:
        rounded = round_half_up(b - diagonal * level, 4)
        pruned |= abs(rounded) > RESIDUAL_MAX
        u = min(max(rounded, -RESIDUAL_MAX), RESIDUAL_MAX)
        d = min(d + u * u, DIST_MAX)
    return d, pruned


def cause(z, r_word, survivors, a):
    """Why the head of the list is not the point sent."""
    r = unpack_r(r_word)
    s1, s2 = (a[0], a[1]) if r["order"] == 0 else (a[1], a[0])
    z0_high = (1 << (detect.Z0_BITS - 1)) - 1
    z1_high = (1 << (detect.Z1_BITS - 1)) - 1
    if any(part in (z0_high, -z0_high - 1) for part in z[:2]) \
            or any(part in (z1_high, -z1_high - 1) for part in z[2:]):
        return "z saturated"
    d_sent, pruned = path(z, r, s2 + s1)
    if d_sent > survivors[0][0]:
        return "metric"
    if d_sent == survivors[0][0]:
        return "tie"
    if pruned:
        return "pruned"
    return "list loss"


# Work of one process

def tally():
    return [0, 0, 0, 0, 0, Counter()]


def run_task(task):
    index, z0_bits, min_norm, max_condition = task
    detect.Z0_BITS = z0_bits
    rng = random.Random(SEED * 1000003 + index)
    counts = {}
    inside = tally()
    examples = []
    for group in range(GROUPS_PER_TASK):
        h = draw_channel(rng)
        n = (rng.randint(1, 4), rng.randint(1, 4), 0, 0)
        r_word, w_row0, w_row1 = prepare(h, n)
        order = r_word >> 62 & 1
        norm, condition = shape(h)
        totals = [counts.setdefault((bin_of(norm, NORM_EDGES), bin_of(condition, CONDITION_EDGES)), tally())]
        if norm >= min_norm and condition < max_condition:
            totals.append(inside)

        kept = 0
        for trial in range(SUBCARRIERS_PER_GROUP):
            m0, m1 = rng.choices(PAIRS, WEIGHTS)[0]
            a = tuple(tuple(rng.randrange(-(1 << m) + 1, 1 << m, 2) for _ in range(2)) for m in (m0, m1))
            y = received(h, a)
            if not all(-2048 <= part <= 2047 for part in y):
                continue
            kept += 1
            qam = (m1 - 1) << 2 | (m0 - 1)
            sample = pack12(y)
            z = rotate(w_row0, w_row1, sample)
            survivors = kbest(z, r_word, qam)
            values = llr_values(survivors, r_word, qam)
            sent = gray_bits(a[0][0], m0) + gray_bits(a[0][1], m0) + gray_bits(a[1][0], m1) + gray_bits(a[1][1], m1)

            # A zero LLR has no sign, so the bit of the list head stands for it
            head = stream_bits(survivors[0], order, m0, m1)
            wrong = sum((value < 0 if value else decided) != bit for value, decided, bit in zip(values, head, sent))
            reason = cause(z, r_word, survivors, a) if wrong else None
            for total in totals:
                total[1] += 1
                total[2] += len(values)
                total[3] += wrong
                total[4] += values.count(0)
                if reason:
                    total[5][reason] += 1
            if reason and len(examples) < 20:
                examples.append(f"norm {norm:.0f} condition {condition:.1f} H {h} N {n} qam {qam:x} "
                                f"sample {sample:012x} sent {a} z {z} {reason}, {wrong} wrong bits")
        if kept:
            for total in totals:
                total[0] += 1
    return counts, inside, examples


# Table

def row(cells, widths):
    return "  ".join(str(cell).rjust(width) if k >= 2 else str(cell).ljust(width)
                     for k, (cell, width) in enumerate(zip(cells, widths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tasks", type=int, default=2000, help=f"tasks of {GROUPS_PER_TASK} groups each")
    parser.add_argument("--processes", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--z0-bits", type=int, default=detect.Z0_BITS, choices=(12, 13, 14))
    parser.add_argument("--min-norm", type=float, default=500, help="smaller column norm of the range row")
    parser.add_argument("--max-condition", type=float, default=24, help="condition number of the range row")
    parser.add_argument("--examples", action="store_true", help="print the first wrong subcarriers of each task")
    args = parser.parse_args()

    totals = {}
    inside = tally()
    examples = []
    tasks = [(k, args.z0_bits, args.min_norm, args.max_condition) for k in range(args.tasks)]
    with Pool(args.processes) as pool:
        for counts, found, listed in pool.imap(run_task, tasks):
            for key, entry in list(counts.items()) + [(None, found)]:
                total = inside if key is None else totals.setdefault(key, tally())
                for k in range(6):
                    total[k] += entry[k]
            examples += listed

    widths = (16, 12, 7, 11, 11, 10, 9, 0)
    print(f"z0 of {args.z0_bits} bits, {args.tasks * GROUPS_PER_TASK} groups drawn from seed {SEED}")
    print(row(("Min column norm", "Condition", "Groups", "Subcarriers", "Bits", "Wrong bits", "Zero LLRs",
               "Wrong subcarriers by cause"), widths))
    for key in sorted(key for key in totals if totals[key][0]) + [None]:
        *figures, causes = inside if key is None else totals[key]
        if key is None:
            names = (f"{args.min_norm:g} and above", f"below {args.max_condition:g}")
        else:
            names = (bin_name(key[0], NORM_EDGES), bin_name(key[1], CONDITION_EDGES))
        listed = ", ".join(f"{name} {count}" for name, count in sorted(causes.items()))
        print(row((*names, *figures, listed), widths).rstrip())

    if args.examples:
        print("\n".join(examples))


if __name__ == "__main__":
    sys.exit(main())
