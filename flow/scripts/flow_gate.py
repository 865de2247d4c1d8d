#!/usr/bin/env python3
"""Holds a level's last flow stage to zero slack misses and router faults.

usage: flow_gate.py TIMING_TXT LEVEL STAGE [PENDING]

Reads the stage summary that the Makefile writes (timing.txt) and fails on
negative setup or hold slack, global-route overflow or router violations,
unless signoff/pending lists the miss under the key flow_LEVEL_STAGE_ITEM
(ITEM: setup, hold, overflow, violations). Exit 0 pass, 1 miss, 2 unreadable.
"""
import re
import sys

PATTERNS = {
    "setup": re.compile(r"^worst slack max (\S+)"),
    "hold": re.compile(r"^worst slack min (\S+)"),
    "overflow": re.compile(r"^global route overflow, H, V and total:.*?(\d+)\s*$"),
    "violations": re.compile(r"^router violations: (\d+)"),
}


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except OSError:
        pass
    return keys


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__.strip().splitlines()[2])
        return 2
    summary, level, stage = sys.argv[1:4]
    pending = pending_keys(sys.argv[4] if len(sys.argv) == 5 else "signoff/pending")
    try:
        lines = open(summary).read().splitlines()
    except OSError as error:
        print(f"FLOW GATE ERROR {summary}: {error}")
        return 2

    found = {}
    for line in lines:
        for item, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match and item not in found:
                found[item] = float(match.group(1))

    # slack is read at every stage; overflow and violations once routed
    needed = ["setup", "hold"] + (["overflow", "violations"] if stage in ("route", "final") else [])
    missing = [item for item in needed if item not in found]
    if missing:
        print(f"FLOW GATE ERROR {summary}: no figure for {', '.join(missing)}")
        return 2

    misses = 0
    for item in needed:
        value = found[item]
        bad = value < 0 if item in ("setup", "hold") else value > 0
        key = f"flow_{level}_{stage}_{item}"
        state = "ok"
        if bad:
            state = "listed" if key in pending else "MISS"
            misses += state == "MISS"
        print(f"FIGURE {key} {value:g} {state}")
    print(f"FLOW GATE {'FAIL' if misses else 'PASS'} {level} {stage}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
