#!/usr/bin/env python3
"""Vectors for the top's smoke bench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import tvp_model as m  # noqa: E402

# programming registers of the run
REGISTERS = {
    "phase": 0x90,
    "fill": 0x203,
    "luma_lo": 0x8899ABCF,
    "luma_hi": 0x01112345,
    "depth_lo": 0x3456789F,
    "depth_hi": 0x00011122,
}
REGISTER_ORDER = ("phase", "fill", "luma_lo", "luma_hi", "depth_lo", "depth_hi")
LAST_SINGLE_ISSUE = 4


def random_record(rng):
    # mostly short vectors, so that most records land, and some long ones that drop
    if rng.random() < 0.1:
        vx = rng.randrange(-1024, 1024)
        vy = rng.randrange(-1024, 1024)
    else:
        vx = rng.randrange(-300, 300)
        vy = rng.randrange(-120, 120)
    record = m.pack_record(vx, vy, rng.randrange(32), rng.randrange(256))
    return record | rng.randrange(32) << 35


def random_beat(rng, density):
    records = []
    for _ in range(4):
        records.append(random_record(rng) if rng.random() < density else m.FILLER)
    return m.pack_beat(records)


def tile_beats(rng, density, cfg):
    # The last beats are drawn again until each issues in one cycle, because
    # the bench holds the drain and fill of every tile to the package's
    # latencies, which count one issue cycle.
    beats = []
    for index in range(m.BEATS):
        beat = random_beat(rng, density)
        if index >= m.BEATS - LAST_SINGLE_ISSUE:
            while m.issue_cycles(m.project_beat(index, beat, cfg)[0]) > 1:
                beat = random_beat(rng, density)
        beats.append(beat)
    return beats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default="build/integ/smoke", help="vector folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=2)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    cfg = m.config_from_registers(*(REGISTERS[key] for key in REGISTER_ORDER))

    # the first tile is dense, the later ones sparse, so that the fill has holes to cover
    beats_all = []
    expected_all = []
    drops = []
    for tile in range(args.tiles):
        beats = tile_beats(rng, 1.0 if tile == 0 else 0.3, cfg)
        expected, dropped = m.run_tile(beats, cfg)
        beats_all += beats
        expected_all += expected
        drops.append(dropped)

    with open(os.path.join(args.out, "beats.hex"), "w") as f:
        for beat in beats_all:
            f.write(f"{beat:040x}\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        for beat in expected_all:
            f.write(f"{beat:0112x}\n")
    with open(os.path.join(args.out, "config.hex"), "w") as f:
        for key in REGISTER_ORDER:
            f.write(f"{REGISTERS[key]:08x}\n")
        f.write(f"{sum(drops):08x}\n")
    print(f"{args.tiles} tiles, dropped {drops}")


if __name__ == "__main__":
    main()
