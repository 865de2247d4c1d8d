#!/usr/bin/env python3
"""Holds a level's last flow stage to zero slack misses and router faults.

usage: flow_gate.py TIMING_TXT LEVEL STAGE [PENDING]

Reads the stage summary that the Makefile writes (timing.txt) and fails on
negative setup or hold slack, and once routed on global-route overflow,
router violations or open nets, unless signoff/pending lists the miss
under the key flow_LEVEL_STAGE_ITEM (ITEM: setup, hold, overflow,
violations, open). A listed row passes only while the figure is no worse
than the one that the row gives after its key. Exit 0 pass, 1 miss,
2 unreadable.
"""
import re
import sys

PATTERNS = {
    "setup": re.compile(r"^worst slack max (\S+)"),
    "hold": re.compile(r"^worst slack min (\S+)"),
    "overflow": re.compile(r"^global route overflow, H, V and total:.*?(\d+)\s*$"),
    "violations": re.compile(r"^router violations: (\d+)"),
    "open": re.compile(r"^open nets: (\d+)"),
}
SLACK_ITEMS = ("setup", "hold")
FIGURE = re.compile(r"^[-+]?\d[\d,]*(\.\d+)?$")


def pending_rows(path):
    """Each listed key with its figure, None where the row gives none."""
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                figure = None
                if len(words) > 1 and FIGURE.match(words[1]):
                    figure = float(words[1].replace(",", ""))
                rows[words[0]] = figure
    except OSError:
        pass
    return rows


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__.strip().splitlines()[2])
        return 2
    summary, level, stage = sys.argv[1:4]
    pending = pending_rows(sys.argv[4] if len(sys.argv) == 5 else "signoff/pending")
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

    # slack is read at every stage; overflow, violations and open nets once routed
    routed = ["overflow", "violations", "open"] if stage in ("route", "final") else []
    needed = ["setup", "hold"] + routed
    missing = [item for item in needed if item not in found]
    if missing:
        print(f"FLOW GATE ERROR {summary}: no figure for {', '.join(missing)}")
        return 2

    misses = 0
    for item in needed:
        value = found[item]
        slack = item in SLACK_ITEMS
        bad = value < 0 if slack else value > 0
        key = f"flow_{level}_{stage}_{item}"
        state = "ok"
        if bad and key not in pending:
            state = "MISS"
        elif bad and pending[key] is None:
            state = "MISS (listed without a figure)"
        elif bad:
            listed = pending[key]
            worse = value < listed if slack else value > listed
            state = f"MISS (listed at {listed:g})" if worse else f"listed at {listed:g}"
        misses += state.startswith("MISS")
        print(f"FIGURE {key} {value:g} {state}")
    print(f"FLOW GATE {'FAIL' if misses else 'PASS'} {level} {stage}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
