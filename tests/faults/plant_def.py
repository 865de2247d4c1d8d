#!/usr/bin/env python3
"""Plants a deliberate fault in a placed DEF, in place: a cell taken out.

The cell's output net is merged into its input net, so that every load of
the output now hangs on the input, and the cell's other pins are left off
their nets. The instance pattern works as in plant_netlist.py and must match
exactly one component.
"""

import argparse
import os
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^[ \t]*- (\S+)(.*?);[ \t]*\n", re.M | re.S)
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class FaultError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise FaultError(f"no {name} section")
    return match


def plain(name):
    return name.replace("\\", "")


def remove(text, pattern, input_pin, output_pin):
    wanted = re.compile("".join({"*": ".*", "?": "."}.get(char, re.escape(char)) for char in pattern))

    # the component
    components = section(text, "COMPONENTS")
    found = [match for match in STATEMENT.finditer(components.group(2)) if wanted.fullmatch(plain(match.group(1)))]
    if len(found) != 1:
        names = ", ".join(plain(match.group(1)) for match in found[:5]) or "none"
        raise FaultError(f"{pattern} matches {len(found)} components ({names}), not one")
    instance = found[0].group(1)
    body = components.group(2)
    body = body[:found[0].start()] + body[found[0].end():]
    text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) - 1} ;\n" + body
            + "END COMPONENTS\n" + text[components.end():])

    # its nets
    nets = section(text, "NETS")
    statements = list(STATEMENT.finditer(nets.group(2)))
    touched = {}
    for match in statements:
        for term in TERM.finditer(match.group(2)):
            if term.group(1) == instance:
                touched.setdefault(term.group(2), match)
    for pin in (input_pin, output_pin):
        if pin not in touched:
            raise FaultError(f"{plain(instance)}.{pin} is on no net")
    source, target = touched[input_pin], touched[output_pin]
    moved = " ".join(term.group(0) for term in TERM.finditer(target.group(2)) if term.group(1) != instance)
    if not moved:
        raise FaultError(f"nothing reads {plain(instance)}.{output_pin}")

    pieces = []
    for match in statements:
        if match is target:
            continue
        statement = match.group(0)
        if match is source:
            statement = statement.replace(f"( {instance} {input_pin} )", moved)
        statement = re.sub(rf"\(\s*{re.escape(instance)}\s+\S+\s*\)\s?", "", statement)
        pieces.append(statement)
    text = (text[:nets.start()] + f"NETS {int(nets.group(1)) - 1} ;\n" + "".join(pieces)
            + "END NETS\n" + text[nets.end():])

    # a pin on the merged net now names the input's net
    text = re.sub(rf"(\+ NET ){re.escape(target.group(1))}(?=\s)", rf"\g<1>{source.group(1)}", text)
    return text, f"{plain(instance)} removed, {plain(target.group(1))} merged into {plain(source.group(1))}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--remove", nargs=3, required=True, metavar=("INSTANCE", "INPUT", "OUTPUT"))
    args = parser.parse_args()

    path = Path(args.def_file)
    try:
        text, done = remove(path.read_text(), *args.remove)
    except (FaultError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    # A new file replaces the old, so that a link is never written through
    scratch = path.with_name(path.name + ".fault")
    scratch.write_text(text)
    os.replace(scratch, path)
    print(f"FAULT {path}: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
