#!/usr/bin/env python3
"""Stimulus and expected outputs for the four-lane smi_lane testbench."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import smi_numerics as nm
import smi_model

LANES = 4
Y_LATENCY = 8
RED_LATENCY = 14
IDLE_AFTER_REPORT = 16


def random_part(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([-32768, 32767, -32767, 0, -1, 1])
    if pick < 0.3:
        return rng.randint(-256, 255)
    return rng.randint(-32768, 32767)


def random_element(rng):
    return (random_part(rng), random_part(rng))


def random_k(rng):
    return (random_element(rng), rng.randint(0, 15))


def elem_sum(a, b):
    return (a[0] + b[0], a[1] + b[1])


class Lane:
    """The lane contract, token by token in issue order."""

    def __init__(self, index):
        self.index = index
        self.previous = [(0, 0), (0, 0)]
        self.current = [(0, 0), (0, 0)]
        self.energy = 0
        self.projection = [(0, 0)] * 3
        self.last = (0, 0)

    def token(self, rows, p, final, j, h, first, last, src, k, interpolated):
        if p == 0:
            y = interpolated
        elif final:
            y = smi_model.scale_element(src, k)
        elif j < p:
            y = src
            if j == p - 1:
                self.previous[h] = src
        else:
            y = smi_model.project_element(src, self.previous[h], k)

        if final:
            return y, None

        if first:
            self.energy = 0
            self.projection = [(0, 0)] * 3
        if j == p:
            self.energy += y[0] * y[0] + y[1] * y[1]
            self.current[h] = y
            if 4 * h + self.index == rows - 1:
                self.last = y
        elif j > p:
            term = nm.cmul_conj(self.current[h], y)
            self.projection[j - p - 1] = elem_sum(self.projection[j - p - 1], term)

        reduction = None
        if last:
            reduction = (self.energy, list(self.projection), self.last, (rows - 1) % 4 == self.index)
        return y, reduction


class Bench:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.y_records = []
        self.red_records = []
        self.lanes = [Lane(i) for i in range(LANES)]
        self.reports = 0
        self.crosschecked = 0

    # stimulus of one cycle, with junk on every field that is not valid
    def idle(self, cfg_rows, cfg_cols, rst=0):
        rng = self.rng
        return {
            "rst": rst, "rows": cfg_rows, "cols": cfg_cols,
            "tok_valid": 0, "pass": rng.randint(0, 7), "final": rng.randint(0, 1),
            "col": rng.randint(0, 3), "half": rng.randint(0, 1), "tone": rng.randint(0, 63),
            "first": rng.randint(0, 1), "last": rng.randint(0, 1), "weight": rng.randint(0, 15),
            "slot_lo": rng.randint(0, 3), "slot_hi": rng.randint(0, 3),
            "k": rng.getrandbits(36), "src": [rng.getrandbits(32) for _ in range(LANES)],
            "fill_valid": 0, "fill_slot": rng.randint(0, 3), "fill_pair": rng.randint(0, 1),
            "fill_shift": rng.randint(0, 3), "fill_first": rng.randint(0, 1),
            "fill_data": [rng.getrandbits(128) for _ in range(LANES)],
        }

    def reset(self, length, cfg_rows=1, cfg_cols=1):
        for _ in range(length):
            self.cycles.append(self.idle(cfg_rows, cfg_cols, rst=1))

    def report(self, rows, cols, grp16, smooth, groups, tones, mode, density, reset_after=None):
        rng = self.rng
        cfg = smi_model.Config(rows, cols, grp16, smooth, groups, tones)
        n = cfg.rows
        nc = cfg.cols
        ng = cfg.groups
        ngrp = cfg.group_size
        self.reports += 1

        # aligned groups: rows past n are zero, unused columns carry junk
        aligned = []
        for g in range(ng):
            matrix = []
            for c in range(4):
                column = []
                for r in range(8):
                    if r >= n:
                        column.append((0, 0))
                    else:
                        column.append(random_element(rng))
                matrix.append(column)
            aligned.append(matrix)
        smoothed = smi_model.smooth_groups(cfg, [m[:nc] for m in aligned])

        # fill operations, group by group
        last_group = max(min(t // ngrp + 1, ng - 1) for t in range(cfg.tones))
        pairs = [0] if nc <= 2 else [0, 1]
        fills = []
        for b in range(last_group + 1):
            if cfg.smooth:
                sources = [(max(b - 1, 0), 0), (b, 1), (min(b + 1, ng - 1), 0)]
            else:
                sources = [(b, 2)]
            for number, (source, shift) in enumerate(sources):
                for pair in pairs:
                    fills.append((b, pair, source, shift, number == 0))

        # tokens in sequencer order
        tokens = []
        batch = cfg.batch_size
        for start in range(0, cfg.tones, batch):
            for p in range(nc + 1):
                for t in range(start, min(start + batch, cfg.tones)):
                    for j in range(nc):
                        for h in range(2):
                            tokens.append((p, t, t - start, j, h))

        window = {}
        complete = [None, None, None]
        fill_next = 0
        token_next = 0
        outputs = {}
        tables = {}
        tone_results = {}
        issued = 0

        while token_next < len(tokens):
            if reset_after is not None and issued >= reset_after:
                break
            stim = self.idle(n, nc)
            cycle = len(self.cycles)

            # next pass-0 group still needed
            g_next = None
            for index in range(token_next, len(tokens)):
                if tokens[index][0] == 0:
                    g_next = tokens[index][1] // ngrp
                    break

            # token
            token_slots = ()
            p, t, tone, j, h = tokens[token_next]
            g = t // ngrp
            g_high = min(g + 1, ng - 1)
            ready = True
            if p == 0:
                ready = complete[g % 3] == g and complete[g_high % 3] == g_high
            if ready and rng.random() < density:
                token_slots = (g % 3, g_high % 3) if p == 0 else ()
                final = p == nc
                first = j == 0 and h == 0
                last = j == nc - 1 and h == 1
                weight = (t % ngrp) * 16 // ngrp
                stim.update({"tok_valid": 1, "pass": p, "final": int(final), "col": j, "half": h,
                             "tone": tone, "first": int(first), "last": int(last)})
                if p == 0:
                    stim.update({"weight": weight, "slot_lo": g % 3, "slot_hi": g_high % 3})

                if p >= 1:
                    if mode == "chain":
                        k = nm.ZERO_K
                        slot = j if nc > 2 else j % 2
                        packed = tables[t][slot]
                        if packed is not None:
                            k = ((nm.unpack_elem(packed & 0xFFFFFFFF)), packed >> 32)
                        stim["k"] = nm.pack_k(k)
                    else:
                        k = random_k(rng)
                        stim["k"] = nm.pack_k(k)
                else:
                    k = nm.ZERO_K

                ys = []
                reductions = []
                for lane in self.lanes:
                    row = 4 * h + lane.index
                    interpolated = None
                    src = (0, 0)
                    if p == 0:
                        levels = []
                        for slot in (g % 3, g_high % 3):
                            acc = window[(slot, j, h, lane.index)]
                            levels.append(((acc[0] + 2) >> 2, (acc[1] + 2) >> 2))
                        assert levels[0] == smoothed[g][j][row]
                        assert levels[1] == smoothed[g_high][j][row]
                        interpolated = nm.interpolate(levels[0], levels[1], weight)
                    elif mode == "chain":
                        src = outputs[(t, p - 1, j, row)]
                    else:
                        src = random_element(rng)
                    if p >= 1:
                        stim["src"][lane.index] = nm.pack_elem(src)
                    y, reduction = lane.token(n, p, final, j, h, first, last, src, k, interpolated)
                    outputs[(t, p, j, row)] = y
                    ys.append(y)
                    reductions.append(reduction)

                self.y_records.append({"cycle": cycle + Y_LATENCY, "issue": cycle, "pass": p,
                                       "final": int(final), "col": j, "half": h, "tone": tone, "y": ys})
                if reductions[0] is not None:
                    self.red_records.append({"cycle": cycle + RED_LATENCY, "issue": cycle, "pass": p,
                                             "tone": tone, "lanes": reductions})
                    if mode == "chain":
                        self.scalar_step(cfg, tables, t, p, reductions)

                if final and last:
                    tone_results[t] = True
                token_next += 1
                issued += 1

            # fill, never on a slot that this cycle's token reads
            if fill_next < len(fills) and (fill_next == 0 or rng.random() < 0.7):
                b, pair, source, shift, first = fills[fill_next]
                allowed = g_next is None or b <= g_next + 2
                if allowed and b % 3 not in token_slots:
                    stim.update({"fill_valid": 1, "fill_slot": b % 3, "fill_pair": pair,
                                 "fill_shift": shift, "fill_first": int(first)})
                    for lane in self.lanes:
                        words = 0
                        for element in range(4):
                            col = 2 * pair + element // 2
                            half = element % 2
                            value = aligned[source][col][4 * half + lane.index]
                            words |= nm.pack_elem(value) << (32 * element)
                            key = (b % 3, col, half, lane.index)
                            old = (0, 0) if first else window[key]
                            window[key] = (old[0] + (value[0] << shift), old[1] + (value[1] << shift))
                        stim["fill_data"][lane.index] = words
                    fill_next += 1
                    if fill_next == len(fills) or fills[fill_next][0] != b:
                        complete[b % 3] = b
                    # the slot is incomplete from its first operation on
                    elif first and pair == pairs[0]:
                        complete[b % 3] = None

            self.cycles.append(stim)

        # whole tones against the report model
        if mode == "chain":
            for t in tone_results:
                g = t // ngrp
                weight = (t % ngrp) * 16 // ngrp
                high = smoothed[min(g + 1, ng - 1)]
                tone = [[nm.interpolate(smoothed[g][c][r], high[c][r], weight) for r in range(8)]
                        for c in range(nc)]
                trace = smi_model.orthonormalize(cfg, tone)
                for c in range(nc):
                    for r in range(8):
                        assert outputs[(t, nc, c, r)] == trace.output[c][r]
                self.crosschecked += 1

        if reset_after is None:
            for _ in range(IDLE_AFTER_REPORT):
                self.cycles.append(self.idle(n, nc))

    def scalar_step(self, cfg, tables, t, p, reductions):
        energy = sum(r[0] for r in reductions)
        projections = []
        for j in range(p + 1, cfg.cols):
            total = (0, 0)
            for r in reductions:
                total = elem_sum(total, r[1][j - p - 1])
            projections.append(total)
        last = [r[2] for r in reductions if r[3]][0]
        scale, coefs = nm.scalar_step(energy, projections, last)
        slots = tables.setdefault(t, [None] * cfg.table_slots)
        slots[p if cfg.cols > 2 else p % 2] = nm.pack_k(scale)
        for j, k in zip(range(p + 1, cfg.cols), coefs):
            slots[j if cfg.cols > 2 else j % 2] = nm.pack_k(k)

    # drop what a reset clears from the pipeline
    def apply_resets(self):
        resets = [c for c, stim in enumerate(self.cycles) if stim["rst"]]

        def survives(issue, latency):
            return not any(issue <= c < issue + latency for c in resets)

        self.y_records = [r for r in self.y_records if survives(r["issue"], Y_LATENCY)]
        self.red_records = [r for r in self.red_records if survives(r["issue"], RED_LATENCY)]

    def write(self, out):
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "stim_ctrl.hex"), "w") as ctrl, \
                open(os.path.join(out, "stim_src.hex"), "w") as src, \
                open(os.path.join(out, "stim_fill.hex"), "w") as fill:
            for s in self.cycles:
                word = (s["rst"] | s["rows"] << 1 | s["cols"] << 5 | s["tok_valid"] << 8 | s["pass"] << 9
                        | s["final"] << 12 | s["col"] << 13 | s["half"] << 15 | s["tone"] << 16
                        | s["first"] << 22 | s["last"] << 23 | s["weight"] << 24 | s["slot_lo"] << 28
                        | s["slot_hi"] << 30 | s["k"] << 32 | s["fill_valid"] << 68 | s["fill_slot"] << 69
                        | s["fill_pair"] << 71 | s["fill_shift"] << 72 | s["fill_first"] << 74)
                ctrl.write("%020x\n" % word)
                src.write("%032x\n" % sum(w << (32 * i) for i, w in enumerate(s["src"])))
                fill.write("%0128x\n" % sum(w << (128 * i) for i, w in enumerate(s["fill_data"])))

        with open(os.path.join(out, "expect_y.hex"), "w") as f:
            for r in self.y_records:
                word = sum(nm.pack_elem(y) << (32 * i) for i, y in enumerate(r["y"]))
                tag = r["pass"] | r["final"] << 3 | r["col"] << 4 | r["half"] << 6 | r["tone"] << 7
                word |= tag << 128 | r["cycle"] << 144
                f.write("%044x\n" % word)

        mask34 = (1 << 34) - 1
        with open(os.path.join(out, "expect_red.hex"), "w") as f:
            for r in self.red_records:
                for energy, projections, last, holds in r["lanes"]:
                    word = 0
                    for index, value in enumerate(projections):
                        word |= ((value[0] & mask34) | (value[1] & mask34) << 34) << (68 * index)
                    word |= energy << 204
                    if holds:
                        word |= nm.pack_elem(last) << 237 | 1 << 269
                    word |= r["tone"] << 270 | r["pass"] << 276 | r["cycle"] << 288
                    f.write("%080x\n" % word)

        with open(os.path.join(out, "sizes.txt"), "w") as f:
            f.write("%d %d %d\n" % (len(self.cycles), len(self.y_records), len(self.red_records)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    bench = Bench(rng)

    bench.reset(3)

    # every column count and row count, chained and random data
    for nc in range(1, 5):
        for rows in range(1, 9):
            grp16 = rng.randint(0, 1)
            tones = rng.randint(1, 12)
            groups = -(-tones // (16 if grp16 else 4)) + rng.randint(0, 1)
            mode = "chain" if rng.random() < 0.6 else "random"
            density = 1.0 if rng.random() < 0.4 else 0.8
            bench.report(rows, nc, grp16, rng.randint(0, 1), groups, tones, mode, density)

    # more than one batch, and a last batch of one tone
    bench.report(8, 2, 0, 1, 17, 65, "chain", 1.0)
    bench.report(5, 4, 0, 1, 9, 33, "chain", 0.9)
    bench.report(rng.randint(1, 8), 3, 1, 0, 3, 40, "random", 1.0)

    # resets in mid-traffic, each followed by a fill in the first cycle after
    for nc, length in ((2, 1), (4, 2), (1, 3)):
        tones = 6
        bench.report(rng.randint(1, 8), nc, 0, 1, 3, tones, "chain", 1.0,
                     reset_after=rng.randint(5, tones * 2 * nc * (nc + 1) - 5))
        bench.reset(length, rng.randint(1, 8), nc)
        bench.report(rng.randint(1, 8), nc, 0, 1, 3, tones, "random", 1.0)

    bench.apply_resets()
    bench.write(args.out)
    print("lane vectors: %d cycles, %d reports, %d y, %d reductions, %d tones checked against the model"
          % (len(bench.cycles), bench.reports, len(bench.y_records), len(bench.red_records), bench.crosschecked))


if __name__ == "__main__":
    main()
