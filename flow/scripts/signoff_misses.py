#!/usr/bin/env python3
"""Misses of a whole sign-off run that an ECO on the routed layout can repair.

Prints one line a failing item of the timing checks (slack, electrical)
and exits 0 if there is one, 1 if there is none. A report that is missing,
unreadable, from a partial run or without those checks exits 2.
"""
import json
import sys

REPAIRABLE = ("slack", "electrical")


def main():
    if len(sys.argv) != 2:
        print("usage: signoff_misses.py REPORT.json")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"error: {sys.argv[1]}: {error}")
        return 2
    if report.get("early") or "verdict" not in report:
        print(f"error: {sys.argv[1]} is from an early or unfinished run")
        return 2
    checks = report.get("checks", {})
    misses = []
    for name in REPAIRABLE:
        check = checks.get(name)
        if check is None:
            print(f"error: {sys.argv[1]} has no check {name}")
            return 2
        for item in check.get("items", []):
            if item.get("status") == "fail":
                misses.append(f"miss {name}:{item.get('name')} {item.get('text', '')}")
    for line in misses:
        print(line)
    if not misses:
        print(f"no setup, hold or limit miss in {sys.argv[1]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
