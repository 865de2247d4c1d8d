#!/usr/bin/env python3
"""Static drop of the top at the specification's macro power, with the tile's drop added."""

import argparse
import csv
import json
import math
import os
import re
import shlex
import subprocess
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def read_tile_report(path, nets):
    """The tile's power (mW) and its drop (%) on each net, from its sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the tile's report {path}: {error}")
    try:
        power = report["checks"]["power"]
        power_mw = float(power["figures"]["power_mw"]["value"])
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path}: no power figure or ir items ({error!r})")
    if power.get("status") != "pass" or not power_mw > 0:
        raise CheckError(f"{path}: the power check reads {power.get('status')} with {power_mw} mW")
    drops = {}
    for net in nets:
        item = items.get(f"drop/{net}")
        if item is None:
            raise CheckError(f"{path}: the ir check has no drop/{net} item")
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", item.get("text", ""))
        if not found:
            raise CheckError(f"{path}: unparsed drop/{net} item: {item.get('text')!r}")
        drops[net] = float(found.group(1))
    return power_mw, drops


def run_estimate(command, net, settings, out, log_path, timeout):
    """Run the estimate for one net; its NOTE lines are printed."""
    environment = dict(os.environ, NET=net, OUT=out, **settings)
    if os.path.exists(out):
        os.remove(out)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {net} estimate ran past {timeout} s, see {log_path}")
    except OSError as error:
        raise CheckError(f"cannot run the {net} estimate: {error}")
    with open(log_path) as log:
        for line in log:
            if line.startswith(("NOTE ", "ERROR ")):
                print(line.rstrip())
    if status != 0:
        raise CheckError(f"the {net} estimate exited {status}, see {log_path}")
    if not os.path.exists(out):
        raise CheckError(f"the {net} estimate wrote no voltages, see {log_path}")


def worst_drop(path, net, supply):
    """Worst drop (V) on the net and where, from the estimate's voltage file."""
    worst = None
    count = 0
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            raise CheckError(f"{path}: the header is not {','.join(HEADER)}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {','.join(row)!r}")
            drop = supply - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[0].replace("\\", ""), x, y)
            count += 1
    if count == 0:
        raise CheckError(f"{path}: no instance on {net}")
    return worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="command that runs the estimate of one net")
    parser.add_argument("--odb", required=True, help="the top's final database")
    parser.add_argument("--powers", required=True, help="power/instances.tsv of the top's sign-off run")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--sources", action="append", required=True, metavar="NET=FILE",
                        help="power sources of a net, 'x, y, size, volts' a line")
    parser.add_argument("--macro-mw", type=float, required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--max-pct", type=float, default=1.6, help="the top's share of the drop")
    parser.add_argument("--max-tile-pct", type=float, default=0.8, help="the tile's share")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the total")
    parser.add_argument("--max-total-pct", type=float, default=3.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    try:
        sources = {}
        for entry in args.sources:
            net, _, path = entry.partition("=")
            if net not in ("VDD", "VSS") or not path:
                raise CheckError(f"--sources {entry}: not VDD=FILE or VSS=FILE")
            sources[net] = path
        for path in [args.odb, args.powers, *sources.values()]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        tile_mw, tile_drops = read_tile_report(args.tile_report, sources)
        os.makedirs(args.work, exist_ok=True)

        print(f"FIGURE ir_tile_power_mw {tile_mw:.2f}")
        settings = {"ODB": args.odb, "POWERS": args.powers, "TILE_MW": repr(tile_mw),
                    "MACRO_MW": repr(args.macro_mw), "VOLTS": repr(args.supply)}
        results = {}
        for net, path in sources.items():
            out = os.path.join(args.work, f"{net}.voltage.csv")
            run_estimate(args.estimate, net, dict(settings, SOURCES=path), out,
                         os.path.join(args.work, f"{net}.log"), args.timeout)
            results[net] = worst_drop(out, net, args.supply)
    except CheckError as error:
        print(f"ERROR {error}")
        return 2

    missed = []
    for net, ((drop, name, x, y), count) in results.items():
        top_pct = 100.0 * drop / args.supply
        tile_pct = tile_drops[net]
        total_pct = args.scale * (top_pct + tile_pct)
        print(f"FIGURE ir_top_{net}_pct {top_pct:.2f}")
        print(f"FIGURE ir_top_{net}_mv {1e3 * drop:.2f}")
        print(f"NOTE worst {net} drop at {name} ({x:.3f}, {y:.3f}), of {count} instances")
        print(f"FIGURE ir_tile_{net}_pct {tile_pct:.2f}")
        print(f"FIGURE ir_total_{net}_pct {total_pct:.2f}")
        if top_pct > args.max_pct:
            missed.append(f"ir_top_{net}_pct {top_pct:.2f} is over {args.max_pct}")
        if tile_pct > args.max_tile_pct:
            missed.append(f"ir_tile_{net}_pct {tile_pct:.2f} is over {args.max_tile_pct}")
        if total_pct > args.max_total_pct:
            missed.append(f"ir_total_{net}_pct {total_pct:.2f} ({args.scale} times the sum) "
                          f"is over {args.max_total_pct}")
    for line in missed:
        print(f"MISS {line}")
    print(f"CHECK ir_drop {' '.join(results)} {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
