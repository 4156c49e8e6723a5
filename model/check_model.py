#!/usr/bin/env python3
"""Check the bit-exact model against floating-point math."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import smi_model
import smi_numerics as nm

# limits, about twice the worst seen on realistic data
LIMITS = {
    "rsqrt_relative": 2.0 ** -13,
    "align_element_lsb": 4,
    "align_phase_rad": 2.0 ** -12,
    "smooth_lsb": 0.5,
    "interpolate_lsb": 0.5,
    "output_lsb": 6,
    "chain_lsb": 6,
    "norm_error": 2.0 ** -11,
    "cross_product": 2.0 ** -12,
    "last_row_imag_lsb": 3,
    "last_row_negative_lsb": 3,
}


class Checker:
    def __init__(self):
        self.failures = 0
        self.worst = {}

    def measure(self, name, value, where):
        limit = LIMITS[name]
        if value > self.worst.get(name, (-1.0, None))[0]:
            self.worst[name] = (value, where)
        if value > limit:
            self.failures += 1
            if self.failures <= 10:
                print("FAIL %s = %.6g over %.6g at %s" % (name, value, limit, where))

    def report(self):
        for name in sorted(self.worst):
            value, where = self.worst[name]
            print("  %-22s worst %.4g (limit %.4g) at %s" % (name, value, LIMITS[name], where))


def to_complex(x):
    return complex(x[0], x[1])


# reciprocal square root

def check_rsqrt(checker):
    # R depends only on N >> 15, so both ends of every such interval cover all 32-bit inputs
    for top in range(1 << 15, 1 << 17):
        for n in (top << 15, (top << 15) + 32767):
            root, h = nm.rsqrt(n)
            error = abs(root * 2.0 ** (h - 31) * math.sqrt(n) - 1.0)
            checker.measure("rsqrt_relative", error, "N=0x%08x" % n)
    for x in (1, 2, 3, 5, 1 << 16, (1 << 32) - 1):
        root, h = nm.rsqrt(x)
        error = abs(root * 2.0 ** (h - 31) * math.sqrt(x) - 1.0)
        checker.measure("rsqrt_relative", error, "X=%d" % x)


# stages on the model's own intermediates

def check_alignment(checker, name, report):
    cfg = report.cfg
    for g in range(1, cfg.groups):
        for c in range(cfg.cols):
            reference = [to_complex(x) for x in report.aligned[g - 1][c]]
            raw = [to_complex(x) for x in report.groups[g][c]]
            aligned = [to_complex(x) for x in report.aligned[g][c]]
            product = sum(a.conjugate() * b for a, b in zip(reference, raw))
            if product == 0:
                continue
            where = "%s group %d col %d" % (name, g, c)
            rotation = product.conjugate() / abs(product)
            expected = [clamp_complex(x * rotation) for x in raw]
            checker.measure("align_element_lsb", max_part_error(aligned, expected), where)
            # the phase of a near-zero product is rounding noise
            result = sum(a.conjugate() * b for a, b in zip(reference, aligned))
            if abs(result) > 2.0 ** 20:
                checker.measure("align_phase_rad", abs(cmath.phase(result)), where)


def check_interpolation(checker, name, report):
    cfg = report.cfg
    last = cfg.groups - 1
    for g in range(cfg.groups):
        for c in range(cfg.cols):
            for r in range(smi_model.MAX_ROWS):
                before = to_complex(report.aligned[max(g - 1, 0)][c][r])
                middle = to_complex(report.aligned[g][c][r])
                after = to_complex(report.aligned[min(g + 1, last)][c][r])
                expected = (before + 2 * middle + after) / 4 if cfg.smooth else middle
                error = max_part_error([to_complex(report.smoothed[g][c][r])], [expected])
                checker.measure("smooth_lsb", error, "%s group %d" % (name, g))
    for t in range(cfg.tones):
        g, weight = smi_model.tone_position(cfg, t)
        for c in range(cfg.cols):
            for r in range(smi_model.MAX_ROWS):
                low = to_complex(report.smoothed[g][c][r])
                high = to_complex(report.smoothed[min(g + 1, last)][c][r])
                expected = low + weight / 16.0 * (high - low)
                error = max_part_error([to_complex(report.interpolated[t][c][r])], [expected])
                checker.measure("interpolate_lsb", error, "%s tone %d" % (name, t))


def check_outputs(checker, name, report):
    cfg = report.cfg
    n = cfg.rows
    for t, trace in enumerate(report.tones):
        where = "%s tone %d" % (name, t)
        columns = [[to_complex(x) for x in column] for column in trace.output]
        expected = orthonormal_float(report.interpolated[t], cfg)
        for j in range(cfg.cols):
            checker.measure("output_lsb", phase_free_error(columns[j], expected[j]), where)
            size = sum(abs(x) ** 2 for x in columns[j]) / 2.0 ** 30
            checker.measure("norm_error", abs(size - 1.0), where)
            last = columns[j][n - 1]
            checker.measure("last_row_imag_lsb", abs(last.imag), where)
            checker.measure("last_row_negative_lsb", max(0.0, -last.real), where)
            for i in range(j):
                cross = abs(sum(a.conjugate() * b for a, b in zip(columns[i], columns[j]))) / 2.0 ** 30
                checker.measure("cross_product", cross, where)


# whole chain in floating point from the input beats

def float_chain(cfg, groups):
    aligned = []
    for g, matrix in enumerate(groups):
        columns = [[to_complex(x) for x in column] for column in matrix]
        if g > 0:
            for c in range(cfg.cols):
                product = sum(a.conjugate() * b for a, b in zip(aligned[-1][c], columns[c]))
                if product != 0:
                    rotation = product.conjugate() / abs(product)
                    columns[c] = [x * rotation for x in columns[c]]
        aligned.append(columns)

    last = cfg.groups - 1
    if cfg.smooth:
        smoothed = [[[(aligned[max(g - 1, 0)][c][r] + 2 * aligned[g][c][r] + aligned[min(g + 1, last)][c][r]) / 4
                      for r in range(smi_model.MAX_ROWS)] for c in range(cfg.cols)] for g in range(cfg.groups)]
    else:
        smoothed = aligned

    tones = []
    for t in range(cfg.tones):
        g, weight = smi_model.tone_position(cfg, t)
        low = smoothed[g]
        high = smoothed[min(g + 1, last)]
        tone = [[low[c][r] + weight / 16.0 * (high[c][r] - low[c][r]) for r in range(smi_model.MAX_ROWS)]
                for c in range(cfg.cols)]
        tones.append(orthonormal_float(tone, cfg))
    return tones


def orthonormal_float(tone, cfg):
    """Modified Gram-Schmidt, unit columns in Q1.15 units, last row rotated real and nonnegative."""
    columns = [[to_complex(x) if isinstance(x, tuple) else x for x in column] for column in tone]
    out = []
    for p in range(cfg.cols):
        energy = sum(abs(x) ** 2 for x in columns[p])
        for j in range(p + 1, cfg.cols):
            coefficient = sum(a.conjugate() * b for a, b in zip(columns[p], columns[j])) / energy
            columns[j] = [b - coefficient * a for a, b in zip(columns[p], columns[j])]
        last = columns[p][cfg.rows - 1]
        phase = last.conjugate() / abs(last) if last != 0 else 1.0
        out.append([x * phase * 32768.0 / math.sqrt(energy) for x in columns[p]])
    return out


def check_chain(checker, name, report):
    expected = float_chain(report.cfg, report.groups)
    for t, trace in enumerate(report.tones):
        for j in range(report.cfg.cols):
            columns = [to_complex(x) for x in trace.output[j]]
            checker.measure("chain_lsb", phase_free_error(columns, expected[t][j]), "%s tone %d" % (name, t))


def check_report(checker, name, report):
    check_alignment(checker, name, report)
    check_interpolation(checker, name, report)
    check_outputs(checker, name, report)
    check_chain(checker, name, report)


def clamp_complex(x):
    return complex(max(-32768.0, min(32767.0, x.real)), max(-32768.0, min(32767.0, x.imag)))


def phase_free_error(actual, expected):
    # A column whose last row is small has an ill-conditioned final phase, so a few LSB of rounding
    # in that row can turn the whole column. The phase is checked on the last row alone.
    product = sum(e.conjugate() * a for a, e in zip(actual, expected))
    rotation = product / abs(product) if product != 0 else 1.0
    return max_part_error(actual, [e * rotation for e in expected])


def max_part_error(actual, expected):
    return max(max(abs(a.real - e.real), abs(a.imag - e.imag)) for a, e in zip(actual, expected))


# random reports

def random_config(rng):
    cols = rng.randint(1, 4)
    rows = rng.randint(cols, 8)
    grp16 = rng.randint(0, 1)
    groups = rng.randint(1, 24)
    tones = rng.randint(1, groups * (16 if grp16 else 4))
    return smi_model.Config(rows, cols, grp16, rng.randint(0, 1), groups, tones)


def corrupt(report, rng):
    """Flip bit 10 of one output part, to show that the checks can fail."""
    trace = rng.choice(report.tones)
    j = rng.randrange(report.cfg.cols)
    r = rng.randrange(report.cfg.rows)
    re, im = trace.output[j][r]
    flipped = nm.unpack_elem(nm.pack_elem((re ^ 0x400, im)))
    trace.columns[-1][j][r] = flipped
    return "tone %d col %d row %d" % (report.tones.index(trace), j, r)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against floating-point math.")
    parser.add_argument("--reports", type=int, default=40, help="random reports to check (default 40)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one output bit of the first report")
    parser.add_argument("--case", action="append", default=[],
                        help="also check a case stem of realistic data with rows >= cols (repeatable)")
    args = parser.parse_args()

    checker = Checker()
    check_rsqrt(checker)

    rng = random.Random(args.seed)
    for index in range(args.reports):
        cfg = random_config(rng)
        beats = []
        for matrix in gen_cases.realistic_groups(rng, cfg):
            beats.extend(smi_model.matrix_beats(matrix))
        report = smi_model.ReportTrace(cfg, beats)
        name = "report %d %dx%d" % (index, cfg.rows, cfg.cols)
        if args.corrupt and index == 0:
            print("corrupted %s %s" % (name, corrupt(report, rng)))
        check_report(checker, name, report)

    for stem in args.case:
        cfg, beats = smi_model.read_case(stem)
        report = smi_model.ReportTrace(cfg, beats)
        check_report(checker, os.path.basename(stem), report)

    checker.report()
    if checker.failures:
        print("CHECK FAIL (%d)" % checker.failures)
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
