#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist, against its chain definitions."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HARNESS = ROOT / "tb" / "scan" / "tvp_scan_shift_tb.sv"
SIMULATE = ROOT / "tools" / "sim_netlist.sh"
CLOCK_PORTS = ("core_clk", "fabric_clk", "jtag_tck")
TAP_PORTS = ("jtag_tck", "jtag_tms", "jtag_tdi", "jtag_trst_n")
VT_SUFFIXES = ("_L", "_SL")


class CheckError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def module_text(text, top):
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"no module {top} in the netlist")
    return match.group(1)


def ports(body):
    """{name: (direction, width)} from the declarations of a netlist's module."""
    found = {}
    for match in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        direction, _, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                raise CheckError(f"unparsed port declaration: {match.group(0)}")
            found[name] = (direction, width, int(low) if low is not None else 0)
    if not found:
        raise CheckError("the top module declares no ports")
    return found


def port_bit(reference, declared, direction):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", reference)
    if not match:
        raise CheckError(f"unparsed port reference {reference}")
    name, bit = match.group(1), match.group(2)
    if name not in declared or declared[name][0] != direction:
        raise CheckError(f"{reference} is no {direction} of the netlist")
    width, low = declared[name][1], declared[name][2]
    if bit is None:
        if width != 1:
            raise CheckError(f"{reference} names a bus without a bit")
        return name, 0
    if not low <= int(bit) < low + width:
        raise CheckError(f"{reference} is outside {name}[{low + width - 1}:{low}]")
    return name, int(bit) - low


class Miss(Exception):
    """The definition disagrees with the netlist."""


ELEMENT_KINDS = ("flop", "lockup", "inverter", "block")


def read_definition(path):
    """Chains of a definition file, as flow/scripts/scan_chains.py writes them.

    Each chain line gives its scan ports and counts, and the lines below it
    its elements from the scan input on. A file whose positions, polarities
    or counts don't add up can't be read.
    """
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read chain definitions {path}: {error}")
    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        where = f"{path}:{number}"
        if words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            if len(words) != 12 or set(fields) != {"in", "out", "flops", "inversions", "lockups"} \
                    or not all(fields[key].isdigit() for key in ("flops", "inversions", "lockups")):
                raise CheckError(f"{where}: unparsed chain line: {line}")
            chains.append({"name": words[1], "scan_in": fields["in"], "scan_out": fields["out"],
                           "flops": int(fields["flops"]), "inversions": int(fields["inversions"]),
                           "lockups": int(fields["lockups"]), "elements": [], "where": where})
            continue
        size = 11 if words[0] == "block" else 8
        if not chains or words[0] not in ELEMENT_KINDS or len(words) != size or not words[1].isdigit() \
                or not words[5].isdigit() or words[6] not in "+-" or (size == 11 and not words[10].isdigit()):
            raise CheckError(f"{where}: unparsed line: {line}")
        element = {"kind": words[0], "position": int(words[1]), "clock": words[2], "edge": words[3],
                   "pin": words[4], "inverts": int(words[5]), "polarity": words[6] == "-", "instance": words[7],
                   "where": where}
        if size == 11:
            element.update({"module": words[8], "block_scan_in": words[9], "flops": int(words[10])})
        chains[-1]["elements"].append(element)
    if not chains:
        raise CheckError(f"{path}: no chain")

    for chain in chains:
        position = 0
        polarity = False
        for element in chain["elements"]:
            if element["kind"] == "flop":
                position += 1
            elif element["kind"] == "block":
                position += element["flops"]
            polarity ^= element["inverts"] % 2 == 1
            if element["position"] != position or element["polarity"] != polarity:
                raise CheckError(f"{element['where']}: position or polarity does not follow from the lines above")
        inversions = sum(element["inverts"] for element in chain["elements"])
        lockups = sum(1 for element in chain["elements"] if element["kind"] == "lockup")
        if (position, inversions, lockups) != (chain["flops"], chain["inversions"], chain["lockups"]) or position < 1:
            raise CheckError(f"{chain['where']}: the chain's counts do not match its elements")
    return chains


def check_ports(chains, declared):
    """Chains with their port bits, each scan port used once."""
    checked = []
    used = set()
    for chain in chains:
        try:
            in_port = port_bit(chain["scan_in"], declared, "input")
            out_port = port_bit(chain["scan_out"], declared, "output")
        except CheckError as error:
            raise Miss(str(error))
        for reference in (chain["scan_in"], chain["scan_out"]):
            if reference in used:
                raise Miss(f"{reference} is in two chains")
            used.add(reference)
        checked.append((chain, in_port, out_port))
    if len({port for _, (port, _), _ in checked}) != 1 or len({port for _, _, (port, _) in checked}) != 1:
        raise CheckError("chains must share one scan input and one scan output bus")
    return checked


def escaped(name):
    return "\\" + name + " "


def check_element(element, cells, where):
    """The netlist holds the element's instance, of its kind, with its output pin."""
    name = element["instance"]
    if name not in cells:
        raise Miss(f"{where}: {name} is not in the netlist")
    master, pins = cells[name]
    kinds = {
        "flop": "SI" in pins and re.match(r"SDF", master),
        "lockup": re.match(r"(DLL|DHL)", master),
        "inverter": re.match(r"INV", master),
    }
    if not kinds[element["kind"]]:
        raise Miss(f"{where}: {name} is a {master}, no {element['kind']}")
    if element["pin"] not in pins:
        raise Miss(f"{where}: {name} has no pin {element['pin']}")
    if (element["kind"], element["edge"]) not in (("flop", "rise"), ("lockup", "low"), ("inverter", "-")):
        raise CheckError(f"{where}: {element['kind']} on {element['edge']} is not supported by the shift harness")


def cells_and_slots(chains, cells, clocks, blocks, block_cells):
    """Probes of every listed cell and the clock of every flop position.

    A probe is (hierarchical output, slot, polarity, name) and a flop's slot
    is the chain's base plus its position; base itself holds the scan input.
    A block's cells are listed from its own definition, under its instance.
    """
    probes = []
    slot_clock = []
    bases = []
    for chain in chains:
        base = len(slot_clock)
        bases.append(base)
        slot_clock.append(-1)
        polarity = False
        for element in chain["elements"]:
            if element["kind"] != "block":
                check_element(element, cells, element["where"])
                if element["kind"] == "flop":
                    if element["clock"] not in clocks:
                        raise Miss(f"{element['where']}: {element['clock']} is no clock port of the netlist")
                    slot_clock.append(clocks.index(element["clock"]))
                probes.append((f"dut.{escaped(element['instance'])}.{element['pin']}", base + element["position"],
                               element["polarity"], element["instance"]))
                polarity = element["polarity"]
                continue

            # a block's chain, from its own definition
            module = element["module"]
            instance = element["instance"]
            if module not in blocks:
                raise CheckError(f"{element['where']}: no definition of {module}'s chains (--block)")
            if instance not in cells or cells[instance][0] != module:
                raise Miss(f"{element['where']}: {instance} is no {module} in the netlist")
            if element["clock"] not in clocks:
                raise Miss(f"{element['where']}: {element['clock']} is no clock port of the netlist")
            inner = next((entry for entry in blocks[module] if entry["scan_in"] == element["block_scan_in"]), None)
            if inner is None:
                raise Miss(f"{element['where']}: {module} has no chain from {element['block_scan_in']}")
            if (inner["flops"], inner["inversions"], inner["scan_out"]) != (element["flops"], element["inverts"], element["pin"]):
                raise Miss(f"{element['where']}: {module}'s definition gives {inner['flops']} flops, "
                           f"{inner['inversions']} inversions and {inner['scan_out']} for this chain")
            first = element["position"] - element["flops"]
            for cell in inner["elements"]:
                if cell["kind"] == "block":
                    raise CheckError(f"{cell['where']}: blocks inside blocks are not supported")
                check_element(cell, block_cells[module], cell["where"])
                if cell["kind"] == "flop":
                    slot_clock.append(clocks.index(element["clock"]))
                probes.append((f"dut.{escaped(instance)}.{escaped(cell['instance'])}.{cell['pin']}",
                               base + first + cell["position"], polarity ^ cell["polarity"],
                               f"{instance}/{cell['instance']}"))
            polarity = element["polarity"]
    return probes, slot_clock, bases


def sv_list(values):
    """An unpacked array literal, a few values a line."""
    values = [str(value) for value in values]
    rows = [", ".join(values[index:index + 24]) for index in range(0, len(values), 24)]
    return "'{\n    " + ",\n    ".join(rows) + "}"


def net_bits(expression, widths):
    """Net names of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        parts, depth, current = [], 0, ""
        for char in inner:
            depth += {"{": 1, "}": -1}.get(char, 0)
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        return [bit for part in parts for bit in net_bits(part, widths)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    match = re.fullmatch(r"[A-Za-z_][\w$]*", expression)
    if match and widths.get(expression, 1) > 1:
        width = widths[expression]
        return [f"{expression}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [re.sub(r"\s+", "", expression)]


def instances(body, widths):
    """(master, name, {pin: [nets]}) of every instance in a module body."""
    found = []
    for match in re.finditer(r"(?:^|(?<=;))\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*?)\)\s*;", body, re.S):
        master, name, text = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\\\S+|\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", text):
            pins[pin.group(1).lstrip("\\")] = net_bits(pin.group(2), widths)
        found.append((master.lstrip("\\"), name.lstrip("\\"), pins))

    # a netlist's assign joins two nets, as a buffer would
    for match in re.finditer(r"\bassign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.S):
        targets = net_bits(match.group(1), widths)
        values = net_bits(match.group(2), widths)
        if len(targets) != len(values):
            raise CheckError(f"unparsed assign: {match.group(0)}")
        for number, (target, value) in enumerate(zip(targets, values)):
            found.append(("BUF_ASSIGN", f"assign_{match.start()}_{number}", {"A": [value], "Y": [target]}))
    return found


def test_mode_probe(body, pattern):
    """Hierarchical reference to the TEST_MODE register's output, and whether it is inverted."""
    found = []
    for match in re.finditer(r"(?:^|(?<=;))\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*?)\)\s*;", body, re.S):
        master, instance, pins = match.groups()
        if not re.search(pattern, instance.lstrip("\\")):
            continue
        if not re.match(r"(S?DFF|ASYNC_DFF|DFF)", master):
            continue
        connected = set(re.findall(r"\.(\w+)\s*\(\s*[^)\s]", pins))
        if "QN" in connected:
            found.append((instance, "QN", True))
        elif "Q" in connected:
            found.append((instance, "Q", False))
    if len(found) != 1:
        names = ", ".join(instance for instance, _, _ in found) or "none"
        raise CheckError(f"expected one test-mode register matching {pattern}, found {names}")
    instance, pin, inverted = found[0]
    if instance.startswith("\\"):
        instance = instance + " "
    return f"dut.{instance}.{pin}", inverted


def cell_models(source, work):
    """The kit's models, with copies renamed for the other threshold voltages."""
    files = []
    for path in sorted(Path(source).glob("*.v")):
        if path.name == "dff.v":
            continue
        text = path.read_text()
        files.append(str(path))
        for suffix in VT_SUFFIXES:
            copy = work / f"{path.stem}{suffix}.v"
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t{suffix}"))
            files.append(str(copy))
    if not files:
        raise CheckError(f"no cell models in {source}")
    return files


def block_instances(sources, module):
    """Instances of a hardened block's module, from the sources that hold its netlist."""
    for source in sources:
        try:
            text = Path(source).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {source}: {error}")
        if not re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\b", text):
            continue
        body = module_text(strip_comments(text), module)
        widths = {name: width for name, (_, width, _) in ports(body).items()}
        return {name: (master, pins) for master, name, pins in instances(body, widths)}
    raise CheckError(f"no source holds the module {module} (--source)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain definitions")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=DEFINITION: a hardened block's own chain definitions, for its copies")
    parser.add_argument("--source", action="append", default=[],
                        help="more sources, such as macro models or the netlists of hardened blocks")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--test-mode", help="hierarchical name under dut of the test-mode signal")
    parser.add_argument("--test-mode-register", default=r"u_tap\W+test_mode\b",
                        help="pattern of the test-mode register's instance name")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--rounds", type=int, default=8, help="pulses of each clock port alone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        try:
            text = strip_comments(Path(args.netlist).read_text())
        except OSError as error:
            raise CheckError(f"cannot read netlist: {error}")
        body = module_text(text, args.top)
        declared = ports(body)
        widths = {name: width for name, (_, width, _) in declared.items()}
        cells = {name: (master, pins) for master, name, pins in instances(body, widths)}
        chains = read_definition(args.chains)
        blocks = {}
        block_cells = {}
        for entry in args.block:
            module, _, path = entry.partition("=")
            blocks[module] = read_definition(path)
            block_cells[module] = block_instances(args.source, module)
        if args.scan_enable not in declared:
            raise CheckError(f"the netlist has no {args.scan_enable}")
        has_tap = all(port in declared for port in TAP_PORTS)
        if has_tap:
            if args.test_mode:
                probe, inverted = f"dut.{args.test_mode}", False
            else:
                probe, inverted = test_mode_probe(body, args.test_mode_register)
        clocks = [port for port in CLOCK_PORTS if port in declared]
        if not clocks:
            raise CheckError(f"the netlist has none of the clock ports {', '.join(CLOCK_PORTS)}")
        checked = check_ports(chains, declared)
        probes, slot_clock, bases = cells_and_slots(chains, cells, clocks, blocks, block_cells)
        models = cell_models(args.models, work)
    except Miss as error:
        print(f"MISS {error}")
        print(f"CHECK scan_shift {args.top} FAIL")
        return 1
    except CheckError as error:
        print(f"ERROR {error}")
        return 2

    scan_in_port = checked[0][1][0]
    scan_out_port = checked[0][2][0]
    config = [
        f"// generated by tests/scan/scan_shift.py from {args.chains}",
        f"localparam int CHAINS = {len(checked)};",
        f"localparam int IN_WIDTH = {declared[scan_in_port][1]};",
        f"localparam int OUT_WIDTH = {declared[scan_out_port][1]};",
        f"localparam int MAX_LENGTH = {max(chain['flops'] for chain, _, _ in checked)};",
        "localparam int LENGTH [CHAINS] = " + sv_list(chain["flops"] for chain, _, _ in checked) + ";",
        "localparam bit INVERT [CHAINS] = " + sv_list(chain["inversions"] % 2 for chain, _, _ in checked) + ";",
        "localparam int IN_BIT [CHAINS] = " + sv_list(in_port[1] for _, in_port, _ in checked) + ";",
        "localparam int OUT_BIT [CHAINS] = " + sv_list(out_port[1] for _, _, out_port in checked) + ";",
        "localparam string NAME [CHAINS] = " + sv_list(f'"{chain["name"]}"' for chain, _, _ in checked) + ";",
        f"localparam bit HAS_TAP = {int(has_tap)};",
        f"localparam int CLOCKS = {len(clocks)};",
        "localparam string CLOCK_NAME [CLOCKS] = " + sv_list(f'"{port}"' for port in clocks) + ";",
        "localparam bit CLOCK_IS_TCK [CLOCKS] = " + sv_list(int(port == "jtag_tck") for port in clocks) + ";",
        f"localparam int ROUNDS = {args.rounds};",
        f"localparam int SLOTS = {len(slot_clock)};",
        "localparam int BASE [CHAINS] = " + sv_list(bases) + ";",
        "localparam int SLOT_CLOCK [SLOTS] = " + sv_list(slot_clock) + ";",
    ]
    (work / "scan_config.svh").write_text("\n".join(config) + "\n")

    listing = [
        f"// generated by tests/scan/scan_shift.py from {args.chains}",
        f"localparam int CELLS = {len(probes)};",
        "localparam int CELL_SLOT [CELLS] = " + sv_list(slot for _, slot, _, _ in probes) + ";",
        "localparam bit CELL_POLARITY [CELLS] = " + sv_list(int(polarity) for _, _, polarity, _ in probes) + ";",
        "wire [CELLS-1:0] cell_value;",
    ]
    listing += [f"assign cell_value[{index}] = {path};" for index, (path, _, _, _) in enumerate(probes)]
    (work / "scan_cells.svh").write_text("\n".join(listing) + "\n")
    names = [name for _, _, _, name in probes]
    (work / "cells.txt").write_text("\n".join(f"{index} {name}" for index, name in enumerate(names)) + "\n")

    # Every other input is held: resets inactive, data at 0.
    connections = []
    for name, (direction, width, _) in declared.items():
        if name == scan_in_port:
            value = "scan_in"
        elif name == scan_out_port:
            value = "scan_out"
        elif name == args.scan_enable:
            value = "scan_en"
        elif name in clocks:
            value = f"port_clock[{clocks.index(name)}]"
        elif has_tap and name in ("jtag_tms", "jtag_tdi", "jtag_trst_n"):
            value = name
        elif direction != "input":
            value = ""
        elif name.endswith("_n"):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'b0"
        connections.append(f"    .{name}({value})")
    dut = [f"// generated by tests/scan/scan_shift.py from {args.netlist}",
           f"{args.top} dut (", ",\n".join(connections), ");"]
    if has_tap:
        dut.append(f"assign test_mode = {'~' if inverted else ''}{probe};")
    (work / "scan_dut.svh").write_text("\n".join(dut) + "\n")

    file_list = [f"+incdir+{work}"] + [f"-v {model}" for model in models]
    file_list += [str(Path(source).resolve()) for source in args.source]
    file_list += [str(Path(args.netlist).resolve()), str(HARNESS)]
    (work / "files.f").write_text("\n".join(file_list) + "\n")

    command = [str(SIMULATE), str(work / "files.f"), "tvp_scan_shift_tb", str(args.seed)]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR simulation did not run: {error}")
        return 2
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    verdict = None
    for line in run.stdout.splitlines():
        line = line.strip()
        if line.startswith("FIGURE "):
            print(line)
        elif line in ("SCAN PASS", "SCAN FAIL"):
            verdict = line
        elif line.upper().startswith("ERROR") or " error" in line.lower():
            cell = re.search(r"cell (\d+):", line)
            if cell and int(cell.group(1)) < len(names):
                line += f" ({names[int(cell.group(1))]})"
            print(line)
    if verdict is None:
        print(f"ERROR the simulation ended without a verdict (exit {run.returncode}), see {work / 'simulation.log'}")
        print(run.stderr.strip()[-2000:])
        return 2
    passed = verdict == "SCAN PASS" and run.returncode == 0
    print(f"CHECK scan_shift {args.top} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
