#!/usr/bin/env python3
"""Reductions and expected table contents for the scalar unit bench."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import smi_numerics as nm

LANES = 4
WORDS_PER_REDUCTION = 24
OP_REDUCTION = 1
OP_SWEEP = 2
OP_END = 15

# Column counts in run order. The second half revisits each count, so every entry is also
# read back under a tone and slot other than the ones it was written with.
SEGMENTS = [1, 2, 3, 4, 3, 1, 4, 2]


def spread_unsigned(rng, width):
    # bit lengths spread evenly, so every root exponent is reached
    length = rng.randint(0, width)
    if length == 0:
        return 0
    return rng.getrandbits(length) | (1 << (length - 1))


def spread_signed(rng, width):
    value = spread_unsigned(rng, width - 1)
    if rng.random() < 0.5:
        value = -value
    return value


def element(rng, scale):
    pick = rng.random()
    if pick < 0.05:
        return (rng.choice([-32768, 32767, 0]), rng.choice([-32768, 32767, 0]))
    return (rng.randint(-32768, 32767) >> scale, rng.randint(-32768, 32767) >> scale)


def garbage_projection(rng):
    return (spread_signed(rng, 34), spread_signed(rng, 34))


def from_columns(rng, nc, p):
    """Lane partial sums of real columns, as the lanes would form them."""
    rows = rng.randint(1, 8)
    scale = rng.choice([0, 0, 0, 4, 8, 12, 15])
    columns = []
    for _ in range(nc):
        column = [element(rng, scale) if r < rows else (0, 0) for r in range(8)]
        columns.append(column)
    energy = [0] * LANES
    projection = [[garbage_projection(rng) for _ in range(3)] for _ in range(LANES)]
    for lane in range(LANES):
        for row in (lane, lane + 4):
            x = columns[p][row]
            energy[lane] += x[0] * x[0] + x[1] * x[1]
        for m in range(nc - p - 1):
            total = (0, 0)
            for row in (lane, lane + 4):
                t = nm.cmul_conj(columns[p][row], columns[p + 1 + m][row])
                total = (total[0] + t[0], total[1] + t[1])
            projection[lane][m] = total
    owner = (rows - 1) % LANES
    last = [element(rng, 0) for _ in range(LANES)]
    last[owner] = columns[p][rows - 1]
    return energy, projection, last, owner


def from_spread(rng, nc, p):
    energy = [spread_unsigned(rng, 33) for _ in range(LANES)]
    projection = [[garbage_projection(rng) for _ in range(3)] for _ in range(LANES)]
    last = []
    for _ in range(LANES):
        last.append((spread_signed(rng, 16), spread_signed(rng, 16)))
    return energy, projection, last, rng.randrange(LANES)


def lane_inputs(rng, nc, p):
    kind = rng.choices(
        ["columns", "spread", "zero_e", "tiny_e", "zero_p", "cancel_p", "zero_l", "full", "full_real",
         "small_p", "large_p"],
        weights=[30, 30, 4, 4, 6, 6, 6, 4, 4, 5, 5],
    )[0]
    if kind == "columns":
        energy, projection, last, owner = from_columns(rng, nc, p)
    else:
        energy, projection, last, owner = from_spread(rng, nc, p)
    count = nc - p - 1
    if kind == "zero_e":
        energy = [0] * LANES
    elif kind == "tiny_e":
        energy = [0] * LANES
        energy[rng.randrange(LANES)] = rng.randint(1, 15)
    elif kind == "zero_p" and count > 0:
        m = rng.randrange(count)
        for lane in range(LANES):
            projection[lane][m] = (0, 0)
    elif kind == "cancel_p" and count > 0:
        m = rng.randrange(count)
        a = garbage_projection(rng)
        b = garbage_projection(rng)
        projection[0][m] = a
        projection[1][m] = b
        projection[2][m] = (-a[0], -a[1])
        projection[3][m] = (-b[0], -b[1])
    elif kind == "small_p":
        # large energy over a small projection gives exponents far below 0
        energy = [spread_unsigned(rng, 33) | (1 << 32) for _ in range(LANES)]
        for lane in range(LANES):
            for m in range(3):
                projection[lane][m] = (spread_signed(rng, 10), spread_signed(rng, 10))
    elif kind == "large_p":
        # small energy under a large projection gives exponents far above 15
        energy = [rng.randint(0, 3) for _ in range(LANES)]
        energy[0] |= 1
        for lane in range(LANES):
            for m in range(3):
                projection[lane][m] = (rng.randint(-(1 << 33), (1 << 33) - 1), rng.randint(-(1 << 33), (1 << 33) - 1))
    elif kind == "zero_l":
        last[owner] = (0, 0)
    elif kind == "full":
        # the largest values the ports can carry
        energy = [(1 << 33) - 1] * LANES
        low = -(1 << 33)
        high = (1 << 33) - 1
        projection = [[rng.choice([(low, low), (high, low), (low, high), (high, high)])] * 3 for _ in range(LANES)]
        last[owner] = rng.choice([(-32768, -32768), (32767, -32768), (-32768, 32767)])
    elif kind == "full_real":
        # full-scale columns of -32768 on both rows of every lane
        energy = [1 << 32] * LANES
        projection = [[(1 << 32, 0)] * 3 for _ in range(LANES)]
        last[owner] = (-32768, -32768)
    return kind, energy, projection, last, owner


def coefficient_exponent(total_e, projection):
    """Exponent k + 2h - 19 before it is brought into 0 to 15, or None for a zero coefficient."""
    if total_e < (1 << 32):
        r, h = nm.rsqrt(total_e)
        h += 2
    else:
        r, h = nm.rsqrt(total_e >> 4)
    found = nm.norm(projection)
    if r == 0 or found is None:
        return None
    return found[1] + 2 * h - 19


def exponent_class(exponent):
    if exponent is None:
        return "zero"
    if exponent <= -16:
        return "below -15"
    if exponent < 0:
        return "-15 to -1"
    if exponent <= 15:
        return "0 to 15"
    return "above 15"


def table_index(nc, tone, slot):
    # bit 6 is tone[5] for Nc <= 2 and slot[1] for Nc > 2, since the other one is zero
    return (((tone >> 5) | (slot >> 1)) << 6) | ((tone & 31) << 1) | (slot & 1)


def index_address(nc, index):
    high = index >> 6
    if nc <= 2:
        return (high << 5) | ((index >> 1) & 31), index & 1
    return (index >> 1) & 31, (high << 1) | (index & 1)


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack_projection(x):
    return (field(x[1], 34) << 34) | field(x[0], 34)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    reductions = []
    writes = []
    sweeps = []
    ops = []
    image = {}
    kinds = {}
    classes = {}

    for segment, nc in enumerate(SEGMENTS):
        most = 64 if nc <= 2 else 32
        if segment < 4:
            sizes = [most, rng.randint(2, most - 1), 1]
        else:
            sizes = [rng.randint(2, most), 1]
        for size in sizes:
            for p in range(nc):
                for tone in range(size):
                    kind, energy, projection, last, owner = lane_inputs(rng, nc, p)
                    kinds[kind] = kinds.get(kind, 0) + 1
                    count = nc - p - 1
                    total_e = sum(energy)
                    totals = []
                    for m in range(count):
                        totals.append((sum(projection[lane][m][0] for lane in range(LANES)),
                                       sum(projection[lane][m][1] for lane in range(LANES))))
                    scale, coefs = nm.scalar_step(total_e, totals, last[owner])
                    for total in totals:
                        name = exponent_class(coefficient_exponent(total_e, total))
                        classes[name] = classes.get(name, 0) + 1
                    if total_e >= (1 << 32):
                        classes["E from 2^32"] = classes.get("E from 2^32", 0) + 1

                    # wait for an idle unit at every pass start, as the sequencer does
                    wait = 1 if tone == 0 else 0
                    gap = 2 * nc
                    if rng.random() < 0.2:
                        gap += rng.randint(1, 6)

                    control = (nc << 24) | (wait << 20) | (gap << 12) | (p << 8) | tone
                    words = [control]
                    words += [energy[lane] for lane in range(LANES)]
                    words += [pack_projection(projection[lane][m]) for lane in range(LANES) for m in range(3)]
                    words += [nm.pack_elem(last[lane]) for lane in range(LANES)]
                    words.append(1 << owner)
                    words.append(1 + count)
                    words.append(0)
                    assert len(words) == WORDS_PER_REDUCTION

                    entries = [(p, nm.pack_k(scale))]
                    for m, coef in enumerate(coefs):
                        entries.append((p + 1 + m, nm.pack_k(coef)))
                    for slot, value in entries:
                        image[table_index(nc, tone, slot)] = value
                    entries += [(0, 0)] * (4 - len(entries))
                    for slot, value in entries:
                        writes.append((tone << 40) | (slot << 36) | value)

                    ops.append((OP_REDUCTION << 28) | len(reductions))
                    reductions.append(words)

        sweep = []
        for index in range(128):
            tone, slot = index_address(nc, index)
            valid = 1 if index in image else 0
            sweep.append((valid << 48) | (tone << 40) | (slot << 36) | image.get(index, 0))
        ops.append((OP_SWEEP << 28) | len(sweeps))
        sweeps.append(sweep)
    ops.append(OP_END << 28)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "sizes.hex"), "w") as handle:
        handle.write("%x\n%x\n%x\n0\n" % (len(reductions), len(sweeps), len(ops)))
    with open(os.path.join(args.out, "reductions.hex"), "w") as handle:
        for words in reductions:
            for word in words:
                handle.write("%018x\n" % word)
    with open(os.path.join(args.out, "writes.hex"), "w") as handle:
        for word in writes:
            handle.write("%014x\n" % word)
    with open(os.path.join(args.out, "sweeps.hex"), "w") as handle:
        for sweep in sweeps:
            for word in sweep:
                handle.write("%014x\n" % word)
    with open(os.path.join(args.out, "ops.hex"), "w") as handle:
        for word in ops:
            handle.write("%08x\n" % word)
    summary = ", ".join("%s %d" % (k, kinds[k]) for k in sorted(kinds))
    print("reductions %d, sweeps %d (%s)" % (len(reductions), len(sweeps), summary))
    summary = ", ".join("%s %d" % (k, classes[k]) for k in sorted(classes))
    print("coefficient exponents: %s" % summary)


if __name__ == "__main__":
    main()
