#!/usr/bin/env python3
"""Vectors for the arithmetic and aligner unit benches, from the reference numerics."""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import smi_numerics as nm


def hex_field(value, bits):
    return "%x" % (value & ((1 << bits) - 1))


def write_fields(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(hex_field(v, b) for v, b in row) + "\n")


def signed_value(rng, width):
    # spread the bit lengths evenly so that every shift amount is used
    length = rng.randint(0, width - 1)
    value = rng.getrandbits(length) if length else 0
    if length:
        value |= 1 << (length - 1)
    if rng.random() < 0.5:
        value = -value
    return max(min(value, (1 << (width - 1)) - 1), -(1 << (width - 1)))


def element(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice([-32768, 32767, 0, -1, 1])
    return rng.randint(-32768, 32767)


def normalize_vectors(rng, width, count):
    low = -(1 << (width - 1))
    corners = [(0, 0), (low, 0), (0, low), (low, low), (1, 0), (0, -1),
               (-(1 << 14), 0), (-(1 << 15), 3), ((1 << (width - 1)) - 1, low)]
    rows = []
    for index in range(count):
        if index < len(corners):
            v = corners[index]
        else:
            v = (signed_value(rng, width), signed_value(rng, width))
            if rng.random() < 0.1:
                v = (v[0], 0)
        result = nm.norm(v)
        if result is None:
            q, k, zero = (0, 0), 0, 1
        else:
            (q, k), zero = result, 0
        rows.append([(v[0], width), (v[1], width), (q[0], 16), (q[1], 16), (k, 8), (zero, 1)])
    return rows


def rsqrt_vectors(rng, count):
    corners = [0, 1, 2, 3, 0xFFFFFFFF, 1 << 30, (1 << 30) - 1, 1 << 31, 1 << 28, (1 << 31) - 1]
    rows = []
    for index in range(count):
        if index < len(corners):
            x = corners[index]
        else:
            length = rng.randint(1, 32)
            x = rng.getrandbits(length) | (1 << (length - 1))
        r, h = nm.rsqrt(x)
        rows.append([(x, 32), (r, 16), (h, 4)])
    return rows


def aligner_rsqrt_vectors(rng, count):
    # |q|^2 of a normalized q lies in [2^28, 2^31]: both ends of every table
    # index under either shift, then random operands
    corners = [1 << 31]
    for index in range(32, 128):
        corners += [index << 23, ((index + 1) << 23) - 1]
    for index in range(32, 64):
        corners += [index << 25, ((index + 1) << 25) - 1]
    rows = []
    for index in range(count):
        x = corners[index] if index < len(corners) else rng.randint(1 << 28, 1 << 31)
        r, h = nm.rsqrt(x)
        rows.append([(x, 32), (r << h, 17)])
    return rows


def aligner_cmul_vectors(rng, count):
    rows = []
    for index in range(count):
        a = (element(rng), element(rng))
        b = (element(rng), element(rng))
        round_on = index % 2
        p = nm.cmul_conj(a, b)
        rows.append([(a[0], 16), (a[1], 16), (b[0], 16), (b[1], 16), (round_on, 1),
                     (p[0] + 16384 * round_on, 33), (p[1] - 16385 * round_on, 33)])
    return rows


def cmul_vectors(rng, count):
    rows = []
    for _ in range(count):
        a = (element(rng), element(rng))
        b = (element(rng), element(rng))
        plain = nm.cmul(a, b)
        conj = nm.cmul_conj(a, b)
        rows.append([(a[0], 16), (a[1], 16), (b[0], 16), (b[1], 16),
                     (plain[0], 33), (plain[1], 33), (conj[0], 33), (conj[1], 33)])
    return rows


def rotate(x, angle):
    c = math.cos(angle)
    s = math.sin(angle)
    return (x[0] * c - x[1] * s, x[0] * s + x[1] * c)


def clamp16(v):
    return max(-32768, min(32767, int(round(v))))


def smooth_groups(rng, groups, cols, rows):
    # slowly varying columns with a random phase on every group, as sounding
    # feedback looks
    base = [[(rng.gauss(0, 9000), rng.gauss(0, 9000)) for _ in range(8)] for _ in range(cols)]
    drift = [[(rng.gauss(0, 400), rng.gauss(0, 400)) for _ in range(8)] for _ in range(cols)]
    data = []
    for g in range(groups):
        matrix = []
        for c in range(cols):
            angle = rng.uniform(-math.pi, math.pi)
            column = []
            for r in range(8):
                if r >= rows:
                    column.append((0, 0))
                    continue
                x = (base[c][r][0] + g * drift[c][r][0], base[c][r][1] + g * drift[c][r][1])
                x = rotate(x, angle)
                column.append((clamp16(x[0]), clamp16(x[1])))
            matrix.append(column)
        data.append(matrix)
    return data


def corner_groups(rng, groups, cols):
    extremes = [-32768, 32767, 0, 1, -1, 16384, -16384]
    data = []
    for g in range(groups):
        matrix = []
        for c in range(cols):
            pick = rng.randrange(6)
            if pick == 0:
                column = [(0, 0)] * 8
            elif pick == 1:
                column = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(8)]
            elif pick == 2 and g > 0:
                # previous input turned by 90 degrees
                column = [(clamp16(-x[1]), x[0]) for x in data[g - 1][c]]
            elif pick == 3:
                column = [(0, 0)] * 7 + [(rng.choice(extremes), rng.choice(extremes))]
            elif pick == 4:
                column = [(-32768, -32768)] * 8
            else:
                column = [(element(rng), element(rng)) for _ in range(8)]
            matrix.append(column)
        data.append(matrix)
    return data


def align_report(data):
    cols = len(data[0])
    reference = [None] * cols
    aligned = []
    for g, matrix in enumerate(data):
        out = []
        for c in range(cols):
            column = nm.align_column(reference[c], matrix[c], g == 0)
            reference[c] = column
            out.append(column)
        aligned.append(out)
    return aligned


# cols, groups, stall percent, writer gap, start in stall, reset mid-run, data
ALIGNER_CASES = [
    (2, 40, 30, 3, 0, 0, "smooth8"),
    (4, 24, 30, 40, 0, 0, "smooth8"),
    (1, 10, 50, 2, 1, 0, "smooth8"),
    (3, 17, 20, 5, 0, 0, "smooth8"),
    (2, 256, 10, 1, 0, 0, "smooth8"),
    (4, 128, 10, 1, 1, 0, "smooth8"),
    (4, 40, 25, 4, 0, 0, "corner"),
    (2, 20, 25, 3, 0, 1, "smooth8"),
    (2, 1, 0, 1, 0, 0, "smooth8"),
    (4, 12, 40, 6, 0, 0, "smooth4"),
    (3, 12, 40, 6, 1, 0, "smooth1"),
]


def aligner_vectors(rng, out_dir):
    table = []
    inputs = []
    expected = []
    for cols, groups, stall, gap, start_in_stall, reset_mid, kind in ALIGNER_CASES:
        if kind == "corner":
            data = corner_groups(rng, groups, cols)
        else:
            data = smooth_groups(rng, groups, cols, int(kind[6:]))
        aligned = align_report(data)
        table.append([(cols, 4), (groups, 12), (stall, 8), (gap, 8), (start_in_stall, 4), (reset_mid, 4)])
        for g in range(groups):
            for c in range(cols):
                for r in range(8):
                    inputs.append([(nm.pack_elem(data[g][c][r]), 32)])
                    expected.append([(nm.pack_elem(aligned[g][c][r]), 32)])
    write_fields(os.path.join(out_dir, "aligner_cases.hex"), table)
    write_fields(os.path.join(out_dir, "aligner_input.hex"), inputs)
    write_fields(os.path.join(out_dir, "aligner_expect.hex"), expected)
    return len(ALIGNER_CASES), len(inputs)


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    write_fields(os.path.join(out_dir, "normalize36.hex"), normalize_vectors(rng, 36, 4000))
    write_fields(os.path.join(out_dir, "normalize16.hex"), normalize_vectors(rng, 16, 2000))
    write_fields(os.path.join(out_dir, "rsqrt.hex"), rsqrt_vectors(rng, 4000))
    write_fields(os.path.join(out_dir, "cmul.hex"), cmul_vectors(rng, 4000))
    cases, elements = aligner_vectors(rng, out_dir)
    write_fields(os.path.join(out_dir, "aligner_rsqrt.hex"), aligner_rsqrt_vectors(rng, 4000))
    write_fields(os.path.join(out_dir, "aligner_cmul.hex"), aligner_cmul_vectors(rng, 4000))
    with open(os.path.join(out_dir, "aligner_sizes.vh"), "w") as handle:
        handle.write("localparam CASES = %d;\nlocalparam ELEMENTS = %d;\n" % (cases, elements))


if __name__ == "__main__":
    main()
