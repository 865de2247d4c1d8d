#!/usr/bin/env python3
"""Vectors for the fill tile unit bench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import tvp_model as m  # noqa: E402

COLUMNS = 256
ROWS = 16
MASK28 = (1 << 28) - 1


def random_word(rng, profile):
    hole_p, vec, depth_mode = profile
    if rng.random() < hole_p:
        return m.HOLE_WORD
    if vec == "full":
        vx, vy = rng.randint(-1024, 1023), rng.randint(-1024, 1023)
    elif vec == "extreme":
        vx, vy = rng.choice([-1024, 1023, -1023, 1022]), rng.choice([-1024, 1023, 0])
    else:
        vx, vy = rng.randint(-40, 40), rng.randint(-40, 40)
    if depth_mode == "few":
        depth = rng.choice([2, 9, 20, 31])
    else:
        depth = rng.randint(0, 31)
    return (vx, vy, depth, 0, rng.randint(0, 255))


def random_field(rng, profile):
    field = []
    for _ in range(ROWS):
        row_hole = profile[0]
        # some rows with long runs of holes
        runs = rng.random() < 0.3
        line = []
        hole_run = 0
        for _ in range(COLUMNS):
            if runs and hole_run == 0 and rng.random() < 0.03:
                hole_run = rng.randint(5, 60)
            if hole_run:
                hole_run -= 1
                line.append(m.HOLE_WORD)
            else:
                line.append(random_word(rng, (row_hole,) + profile[1:]))
        field.append(line)
    return field


def random_cfg(rng, kind):
    cfg = dict(m.DEFAULT_CONFIG)
    if kind == "default":
        return cfg
    cfg["decay"] = rng.randint(0, 15)
    cfg["threshold"] = rng.randint(0, 31)
    if kind == "hold":
        cfg["threshold"] = 0
        cfg["decay"] = rng.randint(1, 15)
        cfg["luma_weight"] = rng.getrandbits(64)
        cfg["depth_weight"] = rng.getrandbits(64)
    elif kind == "zero":
        cfg["luma_weight"] = 0
        cfg["depth_weight"] = 0
    elif kind == "max":
        cfg["luma_weight"] = (1 << 64) - 1
        cfg["depth_weight"] = (1 << 64) - 1
    elif kind == "sparse":
        cfg["luma_weight"] = rng.getrandbits(64) & 0x000F_0000_F000_000F
        cfg["depth_weight"] = rng.getrandbits(64) & 0x0000_00F0_0000_0F00
    else:
        cfg["luma_weight"] = rng.getrandbits(64)
        cfg["depth_weight"] = rng.getrandbits(64)
    return cfg


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--cases", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="/work/main/build/lane/vectors")
    args = parser.parse_args()
    lanes = args.lanes
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    profiles = [(0.3, "full", "any"), (0.6, "small", "any"), (0.9, "full", "few"),
                (0.05, "extreme", "any"), (1.0, "full", "any"), (0.5, "small", "few"),
                (0.0, "full", "any"), (0.75, "extreme", "few")]
    cfg_kinds = ["default", "random", "hold", "zero", "max", "sparse", "random", "hold"]

    headers, words, lr, merged, out, nbr = [], [], [], [], [], []
    for case in range(args.cases):
        # neighbor sources: bit 0 lower driven, bit 1 upper driven
        sources = case % 4
        gap = [0, 10, 40, 70][(case // 4) % 4]
        abort_column = 0
        if case % 7 == 5:
            abort_column = rng.randint(1, 250)
        reset_after = 1 if (abort_column and case % 2) else 0
        # output stalls in the right-to-left pass: start chance in percent, longest run
        stall_rate, stall_run = [(0, 1), (5, 1), (20, 8), (50, 3), (8, 40)][case % 5]
        profile = profiles[case % len(profiles)]
        if abort_column:
            profile = profiles[0]
        cfg = random_cfg(rng, cfg_kinds[(case // 2) % len(cfg_kinds)])
        field = random_field(rng, profile)

        if sources == 0:
            base = 0
            for row in range(lanes, ROWS):
                field[row] = list(field[lanes - 1])
        elif sources == 1:
            base = ROWS - lanes
        elif sources == 2:
            base = 0
        else:
            base = rng.randint(1, ROWS - lanes - 1)

        flags = (sources | reset_after << 2 | gap << 8 | abort_column << 16
                 | stall_rate << 24 | stall_run << 32)
        headers += [flags, cfg["decay"], cfg["threshold"], cfg["luma_weight"],
                    cfg["depth_weight"], base, 0, 0]

        for lane in range(lanes):
            row = base + lane
            lr_words, merged_words, out_words = m.lane_trace(field, cfg, row)
            for column in range(COLUMNS):
                # stale left-to-right bits that the left-to-right pass must ignore
                stale = rng.getrandbits(28) if rng.random() < 0.5 else 0
                words.append(m.pack_word(field[row][column]) | stale << 36)
            lr += lr_words
            merged += merged_words
            out += out_words
        for row in (base - 1, base + lanes):
            if 0 <= row < ROWS:
                entries = [m.pack_entry(e) for e in m.fill_row(field[row], cfg)[1]]
            else:
                entries = [0] * COLUMNS
            nbr += entries

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("count.hex", [0x7A5E0000 | args.cases], 8)
    write("headers.hex", headers, 16)
    write("words.hex", words, 16)
    write("lr.hex", lr, 7)
    write("merged.hex", merged, 10)
    write("out.hex", out, 8)
    write("nbr.hex", nbr, 10)

    valid_out = sum(1 for value in out if value >> 28)
    print(f"{args.cases} cases, {lanes} lanes, {valid_out} of {len(out)} outputs valid, "
          f"{sum(1 for value in out if (value & 0x3FFF) in (0x1FFF, 0x2000))} saturated x")


if __name__ == "__main__":
    main()
