#!/usr/bin/env python3
"""Scan chain definitions of a level, traced in its final netlist.

Each chain is followed from its scan input through scan flops (SI to QN or
Q), lockup latches (D to Q), inverters and buffers, and the scan chains of
hardened blocks, to its scan output. Every element's clock is traced back
through the clock tree, clock gates and inverters to a clock port.
"""
import argparse
import re
import sys

FLOP = "flop"
LOCKUP = "lockup"
INVERTER = "inverter"
BLOCK = "block"


class ChainError(Exception):
    pass


def read_lef_directions(paths):
    """{master: {pin: direction}} from LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ChainError(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                masters.setdefault(master, {})
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                masters[master][pin] = words[1].rstrip(";").lower()
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    return masters


def split_top_level(text, separator):
    """Parts of a connection list, split where no brace or parenthesis is open."""
    parts, depth, current, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end]
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    parts.append(current)
    return parts


class Netlist:
    """One flat module: ports, instances and the nets between them."""

    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            raise ChainError(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ChainError(f"{path}: no module {top}")
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        assigns = []
        statements = match.group(1).split(";")
        # the port list up to the first ')' is the header
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, statement)
            elif keyword == "assign":
                assigns.append(statement)
            else:
                self.instance(statement)
        for statement in assigns:
            target, _, value = statement[len("assign"):].partition("=")
            targets = self.bits(target)
            values = self.bits(value)
            if len(targets) != len(values):
                raise ChainError(f"unparsed assign: {statement}")
            for left, right in zip(targets, values):
                if left is not None and right is not None:
                    self.alias[left] = right

    def declare(self, keyword, statement):
        match = re.fullmatch(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        if not match:
            raise ChainError(f"unparsed declaration: {statement}")
        _, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in split_top_level(names, ","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if width > 1:
                self.widths[name] = (int(high), int(low))
            if keyword != "wire":
                self.ports[name] = (keyword, self.widths.get(name))

    def bits(self, expression):
        """Bit nets of a connection, most significant first; None for a constant."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            return [bit for part in split_top_level(inner, ",") for bit in self.bits(part)]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        match = re.fullmatch(r"(\d+)'[bhd]([0-9a-fA-FxXzZ_]+)", expression)
        if match:
            return [None] * int(match.group(1))
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if re.fullmatch(r"[A-Za-z_][\w$]*", expression):
            if expression in self.widths:
                high, low = self.widths[expression]
                step = -1 if high >= low else 1
                return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
            return [expression]
        raise ChainError(f"unparsed connection: {expression}")

    def instance(self, statement):
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*)\)", statement, re.S)
        if not match:
            raise ChainError(f"unparsed statement: {statement[:200]}")
        master, name, text = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for part in split_top_level(text, ","):
            part = part.strip()
            if not part:
                continue
            connection = re.fullmatch(r"\.\s*(\\\S+|\w+)\s*\((.*)\)", part, re.S)
            if not connection:
                raise ChainError(f"{name}: unparsed connection {part[:200]}")
            pin = connection.group(1).lstrip("\\")
            nets = self.bits(connection.group(2))
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        self.instances[name] = (master.lstrip("\\"), pins)

    def connect(self, directions):
        """Driver and loads of every net, with the pins' directions from the LEF views."""
        self.drivers = {}
        self.loads = {}
        for name, (direction, width) in self.ports.items():
            bits = self.bits(name)
            for bit in bits:
                if direction == "input":
                    self.drivers[self.net(bit)] = ("port", bit)
                else:
                    self.loads.setdefault(self.net(bit), []).append(("port", bit))
        for name, (master, pins) in self.instances.items():
            known = directions.get(master, {})
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.net(net)
                if known.get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 64:
            name = self.alias[name]
            seen += 1
        return name

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None else self.net(net)


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"INV", master) is not None


def latch_phase(master):
    if master.startswith("DLL"):
        return "low"
    if master.startswith("DHL"):
        return "high"
    return None


def flop_edge(master):
    if re.match(r"(SDFH|DFFH|ASYNC_DFFH)", master):
        return "rise"
    if re.match(r"(SDFL|DFFL)", master):
        return "fall"
    return None


def clock_of(netlist, name, pin):
    """Clock port and whether the clock reaches the pin inverted."""
    net = netlist.pin_net(name, pin)
    inverted = False
    for _ in range(256):
        if net is None or net not in netlist.drivers:
            break
        source, source_pin = netlist.drivers[net]
        if source == "port":
            return source_pin, inverted
        master = netlist.master(source)
        if is_buffer(master):
            net = netlist.pin_net(source, "A")
        elif is_inverter(master):
            inverted = not inverted
            net = netlist.pin_net(source, "A")
        elif master.startswith("ICG"):
            net = netlist.pin_net(source, "CLK")
        else:
            raise ChainError(f"the clock of {name}/{pin} comes from {source}/{source_pin} ({master}), not a port")
    raise ChainError(f"the clock of {name}/{pin} does not reach a port")


def flip(edge):
    return {"rise": "fall", "fall": "rise", "low": "high", "high": "low"}[edge]


def chain_ends(netlist, net, blocks, scan_out, depth=0):
    """Next chain elements on a net, through buffers and inverters, with the inverters passed."""
    found = []
    for load, pin in netlist.loads.get(net, []):
        if load == "port":
            if re.fullmatch(scan_out, re.sub(r"\[\d+\]$", "", pin)):
                found.append((("port", pin), []))
            continue
        master = netlist.master(load)
        if master in blocks and pin in blocks[master]:
            found.append(((load, pin), []))
        elif pin == "SI":
            found.append(((load, pin), []))
        elif pin == "D" and latch_phase(master):
            found.append(((load, pin), []))
        elif pin == "A" and (is_buffer(master) or is_inverter(master)) and depth < 64:
            output = netlist.pin_net(load, "Y")
            if output is None:
                continue
            for end, passed in chain_ends(netlist, output, blocks, scan_out, depth + 1):
                found.append((end, ([load] if is_inverter(master) else []) + passed))
    return found


def trace(netlist, scan_in, blocks, scan_out):
    """Elements of the chain that starts at the input port scan_in."""
    net = netlist.net(scan_in)
    polarity = False
    position = 0
    elements = []
    visited = set()
    while True:
        ends = chain_ends(netlist, net, blocks, scan_out)
        if len(ends) != 1:
            names = ", ".join(f"{end[0]}/{end[1]}" for end, _ in ends) or "nothing"
            raise ChainError(f"chain from {scan_in}: after {elements[-1]['instance'] if elements else scan_in} "
                             f"it reaches {names}, not one next element")
        (name, pin), inverters = ends[0]
        for inverter in inverters:
            polarity = not polarity
            elements.append({"kind": INVERTER, "position": position, "clock": "-", "edge": "-", "pin": "Y",
                             "inverts": 1, "polarity": polarity, "instance": inverter})
        if name == "port":
            return elements, pin, position
        if name in visited:
            raise ChainError(f"chain from {scan_in} comes back to {name}")
        visited.add(name)
        master = netlist.master(name)
        if master in blocks:
            chain = blocks[master][pin]
            block_clocks = {element["clock"] for element in chain["elements"] if element["clock"] != "-"}
            clocks = []
            edge = "-"
            for block_clock in sorted(block_clocks):
                port, clock_inverted = clock_of(netlist, name, block_clock)
                clocks.append(port)
                edge = "fall" if clock_inverted else "rise"
            position += chain["flops"]
            polarity ^= chain["inversions"] % 2 == 1
            elements.append({"kind": BLOCK, "position": position, "clock": "+".join(clocks) or "-", "edge": edge,
                             "pin": chain["scan_out"], "inverts": chain["inversions"], "polarity": polarity,
                             "instance": name, "module": master, "scan_in": pin, "flops": chain["flops"]})
            net = netlist.pin_net(name, chain["scan_out"])
            if net is None:
                raise ChainError(f"{name}/{chain['scan_out']} is not connected")
            continue
        port, clock_inverted = clock_of(netlist, name, "CLK")
        if pin == "SI":
            edge = flop_edge(master)
            if edge is None:
                raise ChainError(f"{name} ({master}) takes SI but is no known flop")
            pins = netlist.instances[name][1]
            output = "QN" if pins.get("QN") is not None else "Q"
            position += 1
            kind = FLOP
        else:
            edge = latch_phase(master)
            output = "Q"
            kind = LOCKUP
        turns = 1 if output == "QN" else 0
        polarity ^= turns == 1
        elements.append({"kind": kind, "position": position, "clock": port,
                         "edge": flip(edge) if clock_inverted else edge, "pin": output, "inverts": turns,
                         "polarity": polarity, "instance": name})
        net = netlist.pin_net(name, output)
        if net is None:
            raise ChainError(f"{name}/{output} is not connected")


def read_definition(path):
    """{scan_in pin: chain} of a written definition, for a block's copies."""
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ChainError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            if len(words) != 12 or set(fields) != {"in", "out", "flops", "inversions", "lockups"}:
                raise ChainError(f"{path}:{number}: unparsed chain line: {line}")
            current = {"scan_in": fields["in"], "scan_out": fields["out"], "flops": int(fields["flops"]),
                       "inversions": int(fields["inversions"]), "elements": []}
            chains[fields["in"]] = current
        elif current is not None and words[0] in (FLOP, LOCKUP, INVERTER) and len(words) == 8:
            current["elements"].append({"kind": words[0], "clock": words[2], "instance": words[7]})
        elif current is not None and words[0] == BLOCK and len(words) == 11:
            current["elements"].append({"kind": words[0], "clock": words[2], "instance": words[7]})
        else:
            raise ChainError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise ChainError(f"{path}: no chain")
    return chains


def compare_stitch(path, chains):
    """Differences between the traced chains and the scan stitch's chain file."""
    listed = {}
    current = None
    for line in open(path).read().splitlines():
        if line.startswith("chain "):
            current = line.split()[2]
            listed[current] = []
        elif line[:1].isspace() and line.strip() and current:
            listed[current].append(line.strip().replace("\\", ""))
    differences = []
    for scan_in, elements, _, _ in chains:
        if scan_in not in listed:
            continue
        traced = [element["instance"] for element in elements if element["kind"] in (FLOP, LOCKUP)]
        if traced != listed[scan_in]:
            first = next((index for index, (a, b) in enumerate(zip(traced, listed[scan_in])) if a != b),
                         min(len(traced), len(listed[scan_in])))
            differences.append(f"chain from {scan_in} differs from the stitch's list at element {first + 1}")
    return differences


def format_definition(top, chains):
    lines = [
        f"# {top} scan chains, written by flow/scripts/scan_chains.py from the final netlist (make handoff)",
        "# chain NAME in SCAN_IN out SCAN_OUT flops FLOPS inversions INVERSIONS lockups LOCKUPS",
        "# then one line an element, from the scan input on:",
        "#   flop|lockup|inverter POSITION CLOCK EDGE PIN INVERTS POLARITY INSTANCE",
        "#   block POSITION CLOCK EDGE PIN INVERTS POLARITY INSTANCE MODULE SCAN_IN FLOPS",
        "# POSITION counts flops from the scan input up to the element's output. CLOCK is the clock port and",
        "# EDGE the capturing edge (rise, fall) or a latch's open phase (low, high). PIN is the output that",
        "# carries the chain on, INVERTS the inversions from the element's input to that pin, and POLARITY the",
        "# data there against the bit that entered the scan input (+ equal, - inverted). A block line stands",
        "# for that block's chain from SCAN_IN, given in the block's own definition.",
    ]
    for scan_in, elements, scan_out, flops in chains:
        name = re.sub(r"^.*\[(\d+)\]$", r"\1", scan_in)
        inversions = sum(element["inverts"] for element in elements)
        lockups = sum(1 for element in elements if element["kind"] == LOCKUP)
        lines.append(f"chain {name} in {scan_in} out {scan_out} flops {flops} inversions {inversions} lockups {lockups}")
        for element in elements:
            fields = [element["kind"], str(element["position"]), element["clock"], element["edge"], element["pin"],
                      str(element["inverts"]), "-" if element["polarity"] else "+", element["instance"]]
            if element["kind"] == BLOCK:
                fields += [element["module"], element["scan_in"], str(element["flops"])]
            lines.append("  " + " ".join(fields))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' pin directions (repeat)")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=DEFINITION: a hardened block's own chain definitions")
    parser.add_argument("--scan-in", default="scan_in", help="bus of the scan inputs")
    parser.add_argument("--scan-out", default="scan_out", help="bus of the scan outputs")
    parser.add_argument("--stitch", help="the scan stitch's chain file, compared with the traced order")
    parser.add_argument("--out", help="file to write; default standard output")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        blocks = {}
        for entry in args.block:
            module, _, path = entry.partition("=")
            blocks[module] = read_definition(path)
        netlist = Netlist(args.netlist, args.top)
        netlist.connect(directions)
        if args.scan_in not in netlist.ports or netlist.ports[args.scan_in][0] != "input":
            raise ChainError(f"{args.top} has no input {args.scan_in}")
        inputs = netlist.bits(args.scan_in)
        chains = []
        for scan_in in sorted(inputs, key=lambda bit: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", bit)]):
            elements, scan_out, flops = trace(netlist, scan_in, blocks, args.scan_out)
            if flops == 0:
                raise ChainError(f"the chain from {scan_in} holds no flop")
            chains.append((scan_in, elements, scan_out, flops))
        outputs = [scan_out for _, _, scan_out, _ in chains]
        if len(set(outputs)) != len(outputs):
            raise ChainError("two chains end on one scan output")
        if args.stitch:
            differences = compare_stitch(args.stitch, chains)
            if differences:
                for difference in differences[:10]:
                    print(f"scan_chains: {difference}", file=sys.stderr)
                return 1
    except ChainError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2

    table = format_definition(args.top, chains)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(table)
    else:
        sys.stdout.write(table)
    flops = sum(chain[3] for chain in chains)
    print(f"scan_chains: {len(chains)} chains, {flops} flops", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
