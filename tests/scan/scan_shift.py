#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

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


def read_chain_file(path):
    """(name, scan_in, scan_out, flops) of each chain in a chain file.

    The scan stitch writes 'chain INDEX scan_in[INDEX] scan_out[INDEX] FLOPS'
    with the chain's elements on indented lines below, which are not read.
    A shorter line 'NAME scan_in scan_out FLOPS' serves hand-written cases.
    """
    chains = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read chain file {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line[:1].isspace() and line.strip():
            continue
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) == 5 and fields[0] == "chain":
            fields = [f"chain_{fields[1]}"] + fields[2:]
        if len(fields) != 4 or not fields[3].isdigit() or int(fields[3]) < 1:
            raise CheckError(f"{path}:{number}: unparsed chain line: {line}")
        chains.append((fields[0], fields[1], fields[2], int(fields[3])))
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


def check_chains(chains, declared):
    """Chains with their port bits, each scan port used once."""
    checked = []
    used = set()
    for name, scan_in, scan_out, length in chains:
        in_port = port_bit(scan_in, declared, "input")
        out_port = port_bit(scan_out, declared, "output")
        for reference in (scan_in, scan_out):
            if reference in used:
                raise CheckError(f"{reference} is in two chains")
            used.add(reference)
        checked.append((name, in_port, out_port, length))
    ports_in = {port for _, (port, _), _, _ in checked}
    ports_out = {port for _, _, (port, _), _ in checked}
    if len(ports_in) != 1 or len(ports_out) != 1:
        raise CheckError("chains must share one scan input and one scan output bus")
    return checked


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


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


def block_chains(body, declared, module, chains):
    """A block's chains as top-level chains, traced from each copy's scan pins to the top's ports."""
    widths = {name: width for name, (_, width, _) in declared.items()}
    cells = instances(body, widths)
    loads = {}
    drivers = {}
    for master, name, pins in cells:
        for pin, nets in pins.items():
            for net in nets:
                (drivers if pin in OUTPUT_PINS else loads).setdefault(net, []).append((master, name, pin, pins))

    def through_buffers(net, upstream):
        for _ in range(32):
            if re.sub(r"\[\d+\]$", "", net) in declared:
                return net
            if upstream:
                found = [entry for entry in drivers.get(net, []) if re.match(r"(BUF|HB)", entry[0])]
            else:
                found = [entry for entry in loads.get(net, []) if re.match(r"(BUF|HB)", entry[0])]
            if len(found) != 1:
                return None
            pins = found[0][3]
            net = (pins.get("A") if upstream else pins.get("Y") or [None])[0]
            if net is None:
                return None
        return None

    copies = [(name, pins) for master, name, pins in cells if master == module]
    if not copies:
        raise CheckError(f"no instance of {module} in the netlist")
    traced = []
    for name, pins in copies:
        for chain, scan_in, scan_out, length in chains:
            ends = []
            for reference, upstream in ((scan_in, True), (scan_out, False)):
                match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", reference)
                nets = pins.get(match.group(1)) if match else None
                if not nets:
                    raise CheckError(f"{name} has no pin {reference}")
                bit = int(match.group(2) or 0)
                if bit >= len(nets):
                    raise CheckError(f"{name}: {reference} is outside its {len(nets)} connections")
                port = through_buffers(nets[len(nets) - 1 - bit], upstream)
                if port is None:
                    raise CheckError(f"{name}/{reference} reaches no top port through buffers")
                ends.append(port)
            traced.append((f"{name}/{chain}", ends[0], ends[1], length))
    return traced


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="the level's own chains, as the scan stitch writes them")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=CHAINS: a hardened block's chain file, for every copy of it")
    parser.add_argument("--source", action="append", default=[],
                        help="more sources, such as macro models or RTL that the netlist instantiates")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--test-mode", help="hierarchical name under dut of the test-mode signal")
    parser.add_argument("--test-mode-register", default=r"u_tap\W+test_mode\b",
                        help="pattern of the test-mode register's instance name")
    parser.add_argument("--scan-enable", default="scan_en")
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
        chains = read_chain_file(args.chains) if args.chains else []
        for entry in args.block:
            module, _, path = entry.partition("=")
            chains += block_chains(body, declared, module, read_chain_file(path))
        if not chains:
            raise CheckError("no chain to shift: give --chains or --block")
        chains = check_chains(chains, declared)
        if args.scan_enable not in declared:
            raise CheckError(f"the netlist has no {args.scan_enable}")
        has_tap = all(port in declared for port in TAP_PORTS)
        if has_tap:
            if args.test_mode:
                probe, inverted = f"dut.{args.test_mode}", False
            else:
                probe, inverted = test_mode_probe(body, args.test_mode_register)
        models = cell_models(args.models, work)
    except CheckError as error:
        print(f"ERROR {error}")
        return 2

    scan_in_port = chains[0][1][0]
    scan_out_port = chains[0][2][0]
    config = [
        f"// generated by tests/scan/scan_shift.py from {args.chains}",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int IN_WIDTH = {declared[scan_in_port][1]};",
        f"localparam int OUT_WIDTH = {declared[scan_out_port][1]};",
        f"localparam int MAX_LENGTH = {max(chain[3] for chain in chains)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain[3]) for chain in chains) + "};",
        "localparam int IN_BIT [CHAINS] = '{" + ", ".join(str(chain[1][1]) for chain in chains) + "};",
        "localparam int OUT_BIT [CHAINS] = '{" + ", ".join(str(chain[2][1]) for chain in chains) + "};",
        "localparam string NAME [CHAINS] = '{" + ", ".join(f'"{chain[0]}"' for chain in chains) + "};",
        f"localparam bit HAS_TAP = {int(has_tap)};",
    ]
    (work / "scan_config.svh").write_text("\n".join(config) + "\n")

    # Every other input is held: resets inactive, data at 0.
    connections = []
    for name, (direction, width, _) in declared.items():
        if name == scan_in_port:
            value = "scan_in"
        elif name == scan_out_port:
            value = "scan_out"
        elif name == args.scan_enable:
            value = "scan_en"
        elif name == "jtag_tck":
            value = "jtag_tck"
        elif name in CLOCK_PORTS:
            value = "clock"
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
