#!/usr/bin/env python3
"""Grouped-store images and expected beats for the tone engine bench."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import smi_model

ADDRESSES = 256


def store_image(cfg, aligned, rng):
    """One 512-bit word per address, macro k in bits [128k+127:128k].

    Columns past Nc are filled with random words, so that a lane reading
    them would show up in the output.
    """
    words = []
    for address in range(ADDRESSES):
        if cfg.cols <= 2:
            group, pair = address, 0
        else:
            group, pair = address // 2, address % 2
        word = 0
        for macro in range(4):
            column = 2 * pair + macro // 2
            half = macro % 2
            if group < cfg.groups and column < cfg.cols:
                elements = aligned[group][column][4 * half:4 * half + 4]
                beat = smi_model.pack_beat(elements)
            else:
                beat = rng.getrandbits(128)
            word |= beat << (128 * macro)
        words.append(word)
    return words


def write_case(stem, out_dir, rng):
    cfg, beats = smi_model.read_case(stem)
    report = smi_model.ReportTrace(cfg, beats)
    name = os.path.basename(stem)
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "cfg.hex"), "w") as handle:
        for value in cfg.fields():
            handle.write("%x\n" % value)

    with open(os.path.join(folder, "store.hex"), "w") as handle:
        for word in store_image(cfg, report.aligned, rng):
            handle.write("%0128x\n" % word)

    words = report.output_words()
    with open(os.path.join(folder, "out.hex"), "w") as handle:
        for word in words:
            handle.write("%032x\n" % word)

    print("%-14s %r  beats %d" % (name, cfg, len(words)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder, one subfolder per case")
    parser.add_argument("cases", nargs="+", help="case stems, for example tests/cases/workload")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(7)
    for stem in args.cases:
        write_case(stem, args.out, rng)
    return 0


if __name__ == "__main__":
    sys.exit(main())
