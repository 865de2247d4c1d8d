#!/usr/bin/env python3
"""Pin order of a level, read from its layout's DEF.

Writes one line a signal pin: edge, place along the edge, position in um,
layer, direction, name, bus and bit. South and north edges run from west to
east, east and west edges from south to north.
"""
import argparse
import re
import sys

EDGES = ("south", "east", "north", "west")

# DEF orientations as the map of a pin shape's offset (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def read_pins(path):
    """Design name, die box in um and {pin: (edge, position, layer, direction)} of a DEF."""
    try:
        with open(path) as handle:
            header = []
            for line in handle:
                header.append(line)
                if line.startswith("PINS "):
                    break
            section = []
            for line in handle:
                if line.startswith("END PINS"):
                    break
                section.append(line)
            else:
                raise PinError(f"{path}: no PINS section")
    except OSError as error:
        raise PinError(f"cannot read {path}: {error}")
    text = "".join(header)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    missing = [name for name, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)) if not found]
    if missing:
        raise PinError(f"{path}: no {', '.join(missing)} before the PINS section")
    scale = float(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for entry in "".join(section).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        shape = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not (direction and shape and placed):
            raise PinError(f"{path}: pin {name} has no direction, shape or placement")
        orient = placed.group(3)
        if orient not in ORIENTATIONS:
            raise PinError(f"{path}: pin {name} has orientation {orient}")
        low_x, low_y, high_x, high_y = (int(value) for value in shape.groups()[1:])
        offset = ORIENTATIONS[orient]((low_x + high_x) / 2, (low_y + high_y) / 2)
        x = (int(placed.group(1)) + offset[0]) / scale
        y = (int(placed.group(2)) + offset[1]) / scale
        distances = {"south": y - box[1], "east": box[2] - x, "north": box[3] - y, "west": x - box[0]}
        edge = min(EDGES, key=lambda side: distances[side])
        position = x if edge in ("south", "north") else y
        pins[name] = (edge, round(position, 3), shape.group(1), direction.group(1).lower())
    if not pins:
        raise PinError(f"{path}: no signal pin")
    return design.group(1), box, pins


def ordered(pins):
    """(edge, place, name) of every pin, edge by edge and along each edge."""
    rows = []
    for edge in EDGES:
        names = sorted((name for name, entry in pins.items() if entry[0] == edge), key=lambda name: (pins[name][1], name))
        rows += [(edge, place, name) for place, name in enumerate(names, 1)]
    return rows


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), match.group(2)) if match else (name, "-")


def format_table(design, box, pins):
    lines = [
        f"# {design} pin order, written by flow/scripts/pin_order.py from the layout's DEF (make handoff)",
        f"# die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um; position in um along the edge from the die's lower left corner",
        "# south and north from west to east, east and west from south to north",
    ]
    counts = {edge: sum(1 for entry in pins.values() if entry[0] == edge) for edge in EDGES}
    lines.append("# pins: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))
    lines.append("# edge place position layer direction pin bus bit")
    for edge, place, name in ordered(pins):
        _, position, layer, direction = pins[name]
        bus, bit = bus_bit(name)
        lines.append(f"{edge} {place} {position:.3f} {layer} {direction} {name} {bus} {bit}")
    return "\n".join(lines) + "\n"


def read_table(path):
    """{pin: (edge, position, layer, direction)} and the edge order of a written pin order."""
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 8 or words[0] not in EDGES or not words[1].isdigit():
            raise PinError(f"{path}:{number}: unparsed line: {line}")
        try:
            position = float(words[2])
        except ValueError:
            raise PinError(f"{path}:{number}: unparsed position: {line}")
        if words[5] in pins:
            raise PinError(f"{path}:{number}: pin {words[5]} is listed twice")
        pins[words[5]] = (words[0], position, words[3], words[4], int(words[1]))
    if not pins:
        raise PinError(f"{path}: no pin")
    return pins


def compare(listed, placed, tolerance=0.0005):
    """Differences between a written pin order and the pins of a layout."""
    differences = []
    for name in sorted(set(placed) - set(listed)):
        differences.append(f"{name} is in the layout but not in the pin order")
    for name in sorted(set(listed) - set(placed)):
        differences.append(f"{name} is in the pin order but not in the layout")
    places = {name: (edge, place) for edge, place, name in ordered(placed)}
    for name in sorted(set(listed) & set(placed)):
        edge, position, layer, direction, place = listed[name]
        real = placed[name]
        if (edge, layer, direction) != (real[0], real[2], real[3]) or abs(position - real[1]) > tolerance \
                or place != places[name][1]:
            differences.append(f"{name}: the pin order has {edge} {place} at {position:.3f} on {layer}, "
                               f"the layout {real[0]} {places[name][1]} at {real[1]:.3f} on {real[2]}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="file to write; default standard output")
    args = parser.parse_args()
    try:
        design, box, pins = read_pins(args.def_file)
    except PinError as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 2
    table = format_table(design, box, pins)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(table)
    else:
        sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
