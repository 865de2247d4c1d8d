#!/usr/bin/env python3
"""Plants a deliberate fault in a flat gate-level netlist, in place.

Instances are named by patterns on their unescaped names, in which * and ?
are the only wildcards (brackets stand for themselves), and each pattern
must match exactly one instance, so that a rebuilt netlist whose
names moved stops the fault instead of leaving it unplanted. A pin may name
one bit of a bus connection (scan_in[4]).
"""

import argparse
import os
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class FaultError(Exception):
    pass


def split_top(text):
    """Items of a concatenation's body, split at commas outside braces."""
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        depth += {"{": 1, "}": -1}.get(char, 0)
        if char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return items


class Netlist:
    def __init__(self, text):
        self.text = text
        self.wires = []

    def instances(self):
        for match in INSTANCE.finditer(self.text):
            if match.group(1) not in NOT_CELLS:
                yield match

    def find(self, pattern):
        wanted = re.compile("".join({"*": ".*", "?": "."}.get(char, re.escape(char)) for char in pattern))
        found = [match for match in self.instances() if wanted.fullmatch(match.group(2).lstrip("\\"))]
        if len(found) != 1:
            names = ", ".join(match.group(2).lstrip("\\") for match in found[:5]) or "none"
            raise FaultError(f"{pattern} matches {len(found)} instances ({names}), not one")
        return found[0]

    def pins(self, match):
        """{pin: (start, end)} of each connection's text, as offsets in the netlist."""
        body_start = match.start(3)
        body = match.group(3)
        found = {}
        for pin in PIN.finditer(body):
            depth, index = 1, pin.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            found[pin.group(1)] = (body_start + pin.end(), body_start + index - 1)
        return found

    def connection(self, pattern, pin):
        """The instance's name, and the offsets of the text that connects pin, or one bit of it."""
        match = self.find(pattern)
        name = match.group(2).lstrip("\\")
        bit = None
        parts = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if parts:
            pin, bit = parts.group(1), int(parts.group(2))
        pins = self.pins(match)
        if pin not in pins:
            raise FaultError(f"{name} has no connection on {pin}")
        start, end = pins[pin]
        if bit is None:
            return name, start, end
        text = self.text[start:end].strip()
        if not text.startswith("{"):
            raise FaultError(f"{name}.{pin} is not a concatenation, so bit {bit} can't be picked")
        open_at = self.text.index("{", start) + 1
        items = split_top(self.text[open_at:self.text.rindex("}", start, end)])
        if bit >= len(items):
            raise FaultError(f"{name}.{pin} has {len(items)} bits, not {bit + 1}")
        # the first item is the most significant bit
        offset = open_at + sum(len(item) + 1 for item in items[:len(items) - 1 - bit])
        item = items[len(items) - 1 - bit]
        lead = len(item) - len(item.lstrip())
        return name, offset + lead, offset + len(item.rstrip())

    def net(self, pattern, pin):
        name, start, end = self.connection(pattern, pin)
        net = self.text[start:end].strip()
        if not net or net.startswith("{"):
            raise FaultError(f"{name}.{pin} carries no single net")
        return net

    def replace(self, start, end, text):
        self.text = self.text[:start] + text + self.text[end:]

    def new_wire(self, stem):
        """A fresh net, declared by finish()."""
        name = f"fault_{stem}_{len(self.wires) + 1}"
        self.wires.append(name)
        return name

    def finish(self):
        declarations = list(re.finditer(r"^[ \t]*wire\b[^;]*;[ \t]*\n", self.text, re.M))
        if not declarations:
            raise FaultError("the netlist declares no wires")
        at = declarations[-1].end()
        self.replace(at, at, "".join(f" wire {name};\n" for name in self.wires))

    def rename_net(self, old, new):
        """Every connection and assign of net old takes net new."""
        pattern = re.escape(old) + (r"(?=\s)" if old.startswith("\\") else r"(?![\w$\[])")
        uses = 0

        def swap(match):
            nonlocal uses
            uses += 1
            return new + (" " if new.startswith("\\") else "")

        # only inside connections and assigns, never in declarations
        pieces = re.split(r"(^[ \t]*(?:wire|input|output|inout)\b[^;]*;)", self.text, flags=re.M)
        for index in range(0, len(pieces), 2):
            pieces[index] = re.sub(r"(?<![\w$\\])" + pattern, swap, pieces[index])
        self.text = "".join(pieces)
        return uses

    # the faults

    def tie(self, pattern, pin, value):
        name, start, end = self.connection(pattern, pin)
        self.replace(start, end, f"1'b{value}")
        return f"{name}.{pin} tied to {value}"

    def open(self, pattern, pin):
        name, start, end = self.connection(pattern, pin)
        wire = self.new_wire("open")
        self.replace(start, end, wire)
        return f"{name}.{pin} left unconnected"

    def remove(self, pattern, input_pin, output_pin):
        match = self.find(pattern)
        name = match.group(2).lstrip("\\")
        source = self.net(pattern, input_pin)
        target = self.net(pattern, output_pin)
        self.replace(match.start(), match.end(), "")
        uses = self.rename_net(target, source)
        if not uses:
            raise FaultError(f"nothing read {target} from {name}.{output_pin}")
        return f"{name} removed, its {uses} loads on {source}"

    def invert(self, pattern, output_pin, source_pattern, source_pin):
        name, start, end = self.connection(pattern, output_pin)
        target = self.text[start:end].strip()
        source = self.net(source_pattern, source_pin)
        wire = self.new_wire("cut")
        self.replace(start, end, wire)
        match = self.find(pattern)
        cell = f" INVx1_ASAP7_75t_R fault_inverter_{len(self.wires)} (.A({source}), .Y({target}));\n"
        self.replace(match.end(), match.end(), cell)
        return f"{target}, from {name}.{output_pin}, now driven by an inverter of {source}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--tie", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "VALUE"),
                        help="connect an input pin, or one bit of it, to 0 or 1")
    parser.add_argument("--open", nargs=2, action="append", default=[], metavar=("INSTANCE", "PIN"),
                        help="leave a pin, or one bit of it, unconnected")
    parser.add_argument("--remove", nargs=3, action="append", default=[], metavar=("INSTANCE", "INPUT", "OUTPUT"),
                        help="take out a cell, its output's loads moving to its input's net")
    parser.add_argument("--invert", nargs=4, action="append", default=[],
                        metavar=("INSTANCE", "OUTPUT", "SOURCE", "SOURCE_PIN"),
                        help="drive an output's net from an inverter of another pin's net instead")
    args = parser.parse_args()

    path = Path(args.netlist)
    try:
        netlist = Netlist(path.read_text())
        done = []
        for pattern, pin, value in args.tie:
            if value not in ("0", "1"):
                raise FaultError(f"--tie takes 0 or 1, not {value}")
            done.append(netlist.tie(pattern, pin, value))
        done += [netlist.open(*entry) for entry in args.open]
        done += [netlist.remove(*entry) for entry in args.remove]
        done += [netlist.invert(*entry) for entry in args.invert]
        if not done:
            raise FaultError("no fault was asked for")
        netlist.finish()
    except (FaultError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    # A new file replaces the old, so that a link is never written through
    scratch = path.with_name(path.name + ".fault")
    scratch.write_text(netlist.text)
    os.replace(scratch, path)
    for line in done:
        print(f"FAULT {path}: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
