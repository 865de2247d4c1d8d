#!/usr/bin/env python3
"""Hold-buffer area and SLVT share of one level's final netlist."""

import argparse
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


class CheckError(Exception):
    pass


def read_lef(path, masters):
    """Add each MACRO's class and area (um2) from a LEF file."""
    name = None
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            name = words[1]
            masters[name] = {"class": None, "area": None}
        elif name and words[0] == "CLASS":
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE":
            match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
            if not match:
                raise CheckError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
            masters[name]["area"] = float(match.group(1)) * float(match.group(2))
        elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
            if masters[name]["area"] is None or masters[name]["class"] is None:
                raise CheckError(f"{path}: MACRO {name} has no SIZE or CLASS")
            name = None


def tokens(text):
    """Identifiers, escaped names and punctuation of a structural netlist, with line numbers."""
    pattern = re.compile(
        r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
        r"|(?P<escaped>\\\S+)|(?P<word>[A-Za-z_][\w$]*)"
        r"|(?P<number>\d*'[bBoOdDhH][\w?]+|\d+)|(?P<punct>[()\[\]{};:,.=#'+-])",
        re.S,
    )
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise CheckError(f"line {line}: unexpected text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            yield line, kind, value
        line += value.count("\n")
        position = match.end()


def read_netlist(path):
    """{module: [(instance, master)]} of a structural Verilog netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    modules = {}
    current = None
    statement = []
    for line, kind, value in tokens(text):
        if current is None:
            if value == "module":
                statement = [(line, kind, value)]
                current = ""
                continue
            raise CheckError(f"{path}:{line}: '{value}' outside a module")
        if value == "endmodule" and not statement:
            current = None
            continue
        statement.append((line, kind, value))
        if value != ";":
            continue
        first_line, first_kind, first = statement[0]
        if first == "module":
            current = statement[1][2].lstrip("\\")
            modules[current] = []
        elif first in KEYWORDS:
            pass
        elif first_kind in ("word", "escaped"):
            rest = statement[1:]
            if rest and rest[0][2] == "#":
                depth = 0
                for index, (_, _, item) in enumerate(rest[1:], 1):
                    depth += {"(": 1, ")": -1}.get(item, 0)
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            if len(rest) < 3 or rest[0][1] not in ("word", "escaped") or rest[1][2] != "(":
                raise CheckError(f"{path}:{first_line}: unparsed statement starting '{first}'")
            modules[current].append((rest[0][2].lstrip("\\"), first.lstrip("\\")))
        else:
            raise CheckError(f"{path}:{first_line}: unparsed statement starting '{first}'")
        statement = []
    if current is not None or statement:
        raise CheckError(f"{path}: ends inside a module")
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def leaf_cells(modules, top, prefix=""):
    """(instance path, master) of every leaf cell under top."""
    for instance, master in modules[top]:
        if master in modules:
            yield from leaf_cells(modules, master, prefix + instance + "/")
        else:
            yield prefix + instance, master


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--hold-name", default=r"hold\d+",
                        help="leaf instance names that the hold repair gives its cells")
    parser.add_argument("--hold-master", default=r"(BUF|HB)\w*",
                        help="masters that the hold repair inserts")
    parser.add_argument("--max-hold-pct", type=float, default=7.0)
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    parser.add_argument("--slvt-suffix", default="_SL")
    args = parser.parse_args()

    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        modules = read_netlist(args.netlist)
        top = args.top
        if top is None:
            used = {master for cells in modules.values() for _, master in cells}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise CheckError(f"{args.netlist}: top is not clear ({', '.join(tops)}): give --top")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"{args.netlist}: no module {top}")

        hold_name = re.compile(args.hold_name)
        hold_master = re.compile(args.hold_master)
        cell_count = 0
        cell_area = 0.0
        hold_count = 0
        hold_area = 0.0
        slvt_count = 0
        block_count = 0
        physical_count = 0
        for path, master in leaf_cells(modules, top):
            if master not in masters:
                raise CheckError(f"{path}: master {master} is in no LEF given")
            kind = masters[master]["class"]
            area = masters[master]["area"]
            if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
                block_count += 1
                continue
            if kind in ("CORE SPACER", "CORE WELLTAP"):
                physical_count += 1
                continue
            if not kind.startswith("CORE"):
                raise CheckError(f"{path}: master {master} has LEF class {kind}")
            cell_count += 1
            cell_area += area
            if master.endswith(args.slvt_suffix):
                slvt_count += 1
            if hold_name.fullmatch(path.rsplit("/", 1)[-1]) and hold_master.fullmatch(master):
                hold_count += 1
                hold_area += area
        if cell_count == 0:
            raise CheckError(f"{args.netlist}: no standard cell under {top}")
    except CheckError as error:
        print(f"ERROR {error}")
        return 2

    hold_pct = 100.0 * hold_area / cell_area
    slvt_pct = 100.0 * slvt_count / cell_count
    print(f"LEVEL {top}")
    print(f"FIGURE cell_count {cell_count}")
    print(f"FIGURE cell_area_um2 {cell_area:.2f}")
    print(f"FIGURE macro_count {block_count}")
    print(f"FIGURE physical_cell_count {physical_count}")
    print(f"FIGURE hold_buffer_count {hold_count}")
    print(f"FIGURE hold_buffer_area_um2 {hold_area:.2f}")
    print(f"FIGURE hold_buffer_area_pct {hold_pct:.2f}")
    print(f"FIGURE slvt_cell_count {slvt_count}")
    print(f"FIGURE slvt_cell_pct {slvt_pct:.2f}")

    missed = []
    if hold_pct >= args.max_hold_pct:
        missed.append(f"hold_buffer_area_pct {hold_pct:.2f} is not under {args.max_hold_pct}")
    if slvt_pct > args.max_slvt_pct:
        missed.append(f"slvt_cell_pct {slvt_pct:.2f} is over {args.max_slvt_pct}")
    for line in missed:
        print(f"MISS {line}")
    print(f"CHECK cell_mix {top} {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
