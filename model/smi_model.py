#!/usr/bin/env python3
"""Report-level reference model of Alassio-SMI."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import smi_numerics as nm

MAX_ROWS = 8


class Config:
    """Configuration as the core sees it after the start clamp."""

    def __init__(self, rows, cols, grp16, smooth, groups, tones):
        # register field widths
        rows &= 0xF
        cols &= 0x7
        grp16 &= 0x1
        smooth &= 0x1
        groups &= 0x1FF
        tones &= 0x1FFF

        self.rows = min(max(rows, 1), 8)
        self.cols = min(max(cols, 1), 4)
        self.grp16 = grp16
        self.smooth = smooth
        group_limit = 128 if self.cols > 2 else 256
        self.groups = min(max(groups, 1), group_limit)
        self.tones = min(max(tones, 1), self.groups * self.group_size)

    @property
    def group_size(self):
        return 16 if self.grp16 else 4

    @property
    def batch_size(self):
        return 64 if self.cols <= 2 else 32

    @property
    def table_slots(self):
        return 2 if self.cols <= 2 else 4

    @property
    def input_beats(self):
        return self.groups * 2 * self.cols

    @property
    def output_beats(self):
        return self.tones * 2 * self.cols

    def fields(self):
        return [self.rows, self.cols, self.grp16, self.smooth, self.groups, self.tones]

    def __repr__(self):
        return "Config(rows=%d, cols=%d, grp16=%d, smooth=%d, groups=%d, tones=%d)" % tuple(self.fields())


# beats

def unpack_beat(word):
    return [nm.unpack_elem((word >> (32 * k)) & 0xFFFFFFFF) for k in range(4)]


def pack_beat(elements):
    word = 0
    for k, element in enumerate(elements):
        word |= nm.pack_elem(element) << (32 * k)
    return word


def matrix_beats(matrix):
    """Beats of one matrix (list of columns of eight elements), in stream order."""
    beats = []
    for column in matrix:
        beats.append(pack_beat(column[0:4]))
        beats.append(pack_beat(column[4:8]))
    return beats


# input

def read_groups(cfg, beats):
    """Grouped matrices as stored by the input writer, rows >= n as zero."""
    if len(beats) != cfg.input_beats:
        raise ValueError("expected %d input beats, got %d" % (cfg.input_beats, len(beats)))
    groups = []
    for g in range(cfg.groups):
        matrix = []
        for c in range(cfg.cols):
            low = unpack_beat(beats[(g * cfg.cols + c) * 2])
            high = unpack_beat(beats[(g * cfg.cols + c) * 2 + 1])
            column = low + high
            for r in range(cfg.rows, MAX_ROWS):
                column[r] = (0, 0)
            matrix.append(column)
        groups.append(matrix)
    return groups


# phase alignment

def align_detail(ref, v):
    """Intermediate values of one column alignment, for unit benches."""
    p = (0, 0)
    for r in range(MAX_ROWS):
        t = nm.cmul_conj(ref[r], v[r])
        p = (p[0] + t[0], p[1] + t[1])
    detail = {"p": p, "q": None, "k": None, "x": None, "r": None, "h": None, "u": None}
    normalized = nm.norm(p)
    if normalized is None:
        detail["column"] = list(v)
        return detail
    q, k = normalized
    x = q[0] * q[0] + q[1] * q[1]
    root, h = nm.rsqrt(x)
    u = nm.unit_phase(q, root, h)
    detail.update(q=q, k=k, x=x, r=root, h=h, u=u)
    detail["column"] = nm.align_column(ref, v, False)
    return detail


def align_groups(cfg, groups):
    aligned = []
    reference = None
    for g, matrix in enumerate(groups):
        if g == 0:
            out = [list(column) for column in matrix]
        else:
            out = [nm.align_column(reference[c], matrix[c], False) for c in range(cfg.cols)]
        aligned.append(out)
        reference = out
    return aligned


# smoothing and interpolation

def smooth_groups(cfg, aligned):
    if not cfg.smooth:
        return [[list(column) for column in matrix] for matrix in aligned]
    last = cfg.groups - 1
    smoothed = []
    for g in range(cfg.groups):
        before = aligned[max(g - 1, 0)]
        middle = aligned[g]
        after = aligned[min(g + 1, last)]
        matrix = []
        for c in range(cfg.cols):
            matrix.append([nm.smooth(before[c][r], middle[c][r], after[c][r]) for r in range(MAX_ROWS)])
        smoothed.append(matrix)
    return smoothed


def tone_position(cfg, t):
    """(group, weight) of tone t."""
    g = t // cfg.group_size
    j = t % cfg.group_size
    return g, j * 16 // cfg.group_size


def interpolate_tones(cfg, smoothed):
    tones = []
    for t in range(cfg.tones):
        g, weight = tone_position(cfg, t)
        low = smoothed[g]
        high = smoothed[min(g + 1, cfg.groups - 1)]
        tone = []
        for c in range(cfg.cols):
            tone.append([nm.interpolate(low[c][r], high[c][r], weight) for r in range(MAX_ROWS)])
        tones.append(tone)
    return tones


# Gram-Schmidt

def partial_sums(cfg, columns, p, rows=None):
    """E, P[j] for j > p and L of pass p over the given rows (all rows by default).

    L is None when row n - 1 is not among the rows.
    """
    if rows is None:
        rows = range(MAX_ROWS)
    energy = 0
    products = {j: (0, 0) for j in range(p + 1, cfg.cols)}
    last = None
    for r in rows:
        a = columns[p][r]
        energy += a[0] * a[0] + a[1] * a[1]
        for j in products:
            t = nm.cmul_conj(a, columns[j][r])
            products[j] = (products[j][0] + t[0], products[j][1] + t[1])
        if r == cfg.rows - 1:
            last = a
    return energy, products, last


class ToneTrace:
    """Every intermediate value of one tone through its passes.

    columns[p] holds the columns at the end of pass p (p = 0 .. Nc, the last
    being the output). reductions[p] is (E, {j: P[j]}, L), scale[p] and
    coef[p][j] are coefficients (mantissa, exponent), and table[p] lists the
    packed 36-bit scalar-table slots of the tone after the scalar step of
    pass p (None for a slot not yet written).
    """

    def __init__(self):
        self.columns = []
        self.reductions = []
        self.scale = []
        self.coef = []
        self.table = []

    @property
    def output(self):
        return self.columns[-1]


def orthonormalize(cfg, tone):
    trace = ToneTrace()
    columns = [list(column) for column in tone]
    slots = [None] * cfg.table_slots

    for p in range(cfg.cols + 1):

        # column update
        if p == cfg.cols:
            columns = [[scale_element(columns[j][r], trace.scale[j]) for r in range(MAX_ROWS)]
                       for j in range(cfg.cols)]
        elif p >= 1:
            for j in range(p, cfg.cols):
                k = trace.coef[p - 1][j]
                for r in range(MAX_ROWS):
                    columns[j][r] = project_element(columns[j][r], columns[p - 1][r], k)
        trace.columns.append([list(column) for column in columns])
        if p == cfg.cols:
            break

        # reduction and scalar step
        energy, products, last = partial_sums(cfg, columns, p)
        trace.reductions.append((energy, products, last))
        order = sorted(products)
        scale, coefs = nm.scalar_step(energy, [products[j] for j in order], last)
        trace.scale.append(scale)
        trace.coef.append(dict(zip(order, coefs)))

        slots[p] = nm.pack_k(scale)
        for j, k in zip(order, coefs):
            slots[j] = nm.pack_k(k)
        trace.table.append(list(slots))

    return trace


def project_element(x, previous, k):
    m = nm.mul_k(previous, k)
    return (nm.sat16(x[0] - m[0]), nm.sat16(x[1] - m[1]))


def scale_element(x, k):
    m = nm.mul_k(x, k)
    return (nm.sat16(m[0]), nm.sat16(m[1]))


# whole report

class ReportTrace:
    def __init__(self, cfg, beats):
        self.cfg = cfg
        self.groups = read_groups(cfg, beats)
        self.aligned = align_groups(cfg, self.groups)
        self.smoothed = smooth_groups(cfg, self.aligned)
        self.interpolated = interpolate_tones(cfg, self.smoothed)
        self.tones = [orthonormalize(cfg, tone) for tone in self.interpolated]

    def output_words(self):
        words = []
        for trace in self.tones:
            words.extend(matrix_beats(trace.output))
        return words

    def output_beats(self):
        words = self.output_words()
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def run_report(cfg, beats):
    """Output beats of a report as (data, tone_last) pairs."""
    return ReportTrace(cfg, beats).output_beats()


# files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case(stem):
    fields = read_hex(stem + ".cfg.hex")
    if len(fields) != 6:
        raise ValueError("%s.cfg.hex must hold six values" % stem)
    return Config(*fields), read_hex(stem + ".in.hex")


def format_beat(word):
    return "%032x" % word


def format_element(x):
    return "(%d, %d)" % x


def format_k(k):
    return "m=(%d, %d) e=%d word=%09x" % (k[0][0], k[0][1], k[1], nm.pack_k(k))


def print_tone(cfg, trace, t, out):
    print("tone %d (group %d, weight %d)" % ((t,) + tone_position(cfg, t)), file=out)
    for p in range(cfg.cols + 1):
        label = "output" if p == cfg.cols else "pass %d" % p
        for j in range(cfg.cols):
            values = " ".join(format_element(x) for x in trace.columns[p][j][:cfg.rows])
            print("  %s col %d: %s" % (label, j, values), file=out)
        if p == cfg.cols:
            break
        energy, products, last = trace.reductions[p]
        print("  pass %d E=%d L=%s" % (p, energy, format_element(last)), file=out)
        for j in sorted(products):
            print("  pass %d P[%d]=%s coef=%s" % (p, j, format_element(products[j]), format_k(trace.coef[p][j])),
                  file=out)
        print("  pass %d scale=%s" % (p, format_k(trace.scale[p])), file=out)


def main():
    parser = argparse.ArgumentParser(description="Run one report through the Alassio-SMI reference model.")
    parser.add_argument("case", help="case stem, for example tests/cases/workload")
    parser.add_argument("--out", help="write the output beats to this file (default: standard output)")
    parser.add_argument("--check", action="store_true", help="compare with the stem's .out.hex")
    parser.add_argument("--tone", type=int, action="append", default=[],
                        help="print every pass of this tone (repeatable)")
    args = parser.parse_args()

    cfg, beats = read_case(args.case)
    report = ReportTrace(cfg, beats)
    words = report.output_words()

    for t in args.tone:
        print_tone(cfg, report.tones[t], t, sys.stderr)

    if args.check:
        expected = read_hex(args.case + ".out.hex")
        mismatches = [i for i in range(max(len(words), len(expected)))
                      if i >= len(words) or i >= len(expected) or words[i] != expected[i]]
        if mismatches:
            print("%s: %d of %d beats differ, first at beat %d" % (args.case, len(mismatches), len(expected),
                                                                   mismatches[0]))
            return 1
        print("%s: %d beats match" % (args.case, len(words)))
        return 0

    text = "".join(format_beat(word) + "\n" for word in words)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
