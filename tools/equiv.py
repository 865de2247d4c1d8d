#!/usr/bin/env python3
"""Equivalence of a level's netlist to its RTL with eqcheck, or to an earlier
netlist of the level (--golden-netlist) register by register.

    tools/equiv.py LEVEL NETLIST WORK --lib FILE... [--budget S] [--threads N]

Exit 0 only for a proof; 1 for a difference; 2 for no answer, a time-out, a
refused input or a missing file.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SYNTH_EXE = os.environ.get("SYNTH_EXE") or "gatesyn"
EQUIV_EXE = os.environ.get("EQUIV_EXE") or "eqcheck"

# findings of the reference that tell of an x in the RTL
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


class Refused(Exception):
    pass


def design_of(level):
    for path in ("design.json", os.path.join("designs", level + ".json")):
        full = os.path.join(ROOT, path)
        if os.path.isfile(full):
            with open(full) as handle:
                design = json.load(handle)
            if design.get("top") == level:
                return path, design
    raise Refused(f"no design file names {level} as its top")


def header_span(text, top):
    match = re.search(r"^\s*module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
    if not match:
        raise Refused(f"the netlist has no module {top}")
    end = text.index(");", match.end())
    return match.end(), end


def port_names(text, top, direction):
    start, _ = header_span(text, top)
    body_end = text.find("endmodule", start)
    body = text[start:body_end]
    names = []
    pattern = r"^\s*%s\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);" % direction
    for match in re.finditer(pattern, body, re.M):
        names += [name.strip() for name in match.group(1).split(",")]
    return names


def remove_ports(text, top, ports):
    """Turns output ports of the top module into wires."""
    start, end = header_span(text, top)
    header = text[start:end]
    for port in ports:
        header, count = re.subn(r"(,\s*)?\b%s\b(\s*,)?" % re.escape(port),
                                lambda m: "," if m.group(1) and m.group(2) else "",
                                header, count=1)
        if count != 1:
            raise Refused(f"the netlist's {top} has no port {port}")
    text = text[:start] + header + text[end:]
    body_end = text.find("endmodule", start)
    body = text[start:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+wire)?(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              r"\1wire\3 %s;" % port, body, count=1, flags=re.M)
        if count != 1:
            raise Refused(f"no output declaration of {port} in the netlist")
    return text[:start] + body + text[body_end:]


def box_pin_width(boxes_text, box, pin):
    match = re.search(r"module\s+%s\b.*?endmodule" % re.escape(box), boxes_text, re.S)
    if not match:
        return None
    declared = re.search(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?%s\s*;" % re.escape(pin), match.group(0), re.M)
    if not declared:
        return None
    return abs(int(declared.group(1)) - int(declared.group(2))) + 1 if declared.group(1) else 1


def tie_box_pins(text, box, pins, widths):
    """Connects the named input pins of every instance of a box to 0."""
    count = 0
    for start in [m.start() for m in re.finditer(r"^\s*\\?%s\s+\S+\s*\(" % re.escape(box), text, re.M)][::-1]:
        end = text.index(");", start)
        instance = text[start:end]
        for pin in pins:
            instance, found = re.subn(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin),
                                      ".%s(%d'b0)" % (pin, widths[pin]), instance, count=1)
            if found != 1:
                raise Refused(f"an instance of {box} has no connection of {pin}")
        text = text[:start] + instance + text[end:]
        count += 1
    return text, count


def tie_cell_pins(text, pin):
    """Connects the named input pin of every cell to 0."""
    return re.subn(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin), ".%s(1'b0)" % pin, text)


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                              timeout=timeout).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--lib", action="append", default=[], help="Liberty, cells first")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-out", action="append", default=None)
    parser.add_argument("--box-tie", action="append", default=[],
                        help="input pin of every black box tied to 0 in both designs")
    parser.add_argument("--golden-netlist", help="earlier netlist of the level, in place of the RTL")
    parser.add_argument("--tie-cell-pin", action="append", default=[],
                        help="scan data pin of the cells, tied to 0 where scan_en is held at 0")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free")
    parser.add_argument("--budget", type=int, default=1800, help="seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    scan_outputs = args.scan_out or ["scan_out"]

    design_path, design = design_of(args.level)
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    boxes = [macro["name"] for macro in design.get("macros", []) if "design" in macro]
    if not clocks:
        raise Refused(f"{design_path} lists no clock")
    for path in [args.netlist] + rtl + args.lib + ([args.golden_netlist] if args.golden_netlist else []):
        if not os.path.isfile(path):
            raise Refused(f"missing input: {path}")
    if not args.lib:
        raise Refused("no Liberty given")
    for tool in (SYNTH_EXE, EQUIV_EXE):
        if not shutil.which(tool):
            raise Refused(f"{tool} is not installed")

    # The checker refuses a path through a link and inputs in its own
    # folder, so it runs in the resolved folder with the inputs one below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # netlist copy without the scan outputs
    with open(args.netlist) as handle:
        netlist = handle.read()
    inputs_of_netlist = port_names(netlist, args.level, "input")
    netlist = remove_ports(netlist, args.level, scan_outputs)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    # reference
    reference = os.path.join(inputs, "ref.v")
    command = [SYNTH_EXE, "ref", "--top", args.level, "-o", reference,
               "--findings", os.path.join(work, "ref.findings"), "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in boxes:
        command += ["--blackbox", box]
    for port in scan_outputs:
        command += ["--remove-port", port]
    for folder in design.get("inc", []):
        command += ["-I", os.path.join(ROOT, folder)]
    command += rtl
    if run(command, os.path.join(work, "ref.log"), cwd=ROOT) != 0 or not os.path.isfile(reference):
        raise Refused(f"no reference written, see {work}/ref.log")
    findings = {}
    with open(os.path.join(work, "ref.findings")) as handle:
        for line in handle:
            words = line.split()
            if words:
                findings.setdefault(words[0], []).append(" ".join(words[1:]))
    if "stop" in findings:
        raise Refused("the reference stopped: " + "; ".join(findings["stop"]))
    x_places = [f"{kind} {place}" for kind in X_FINDINGS for place in findings.get(kind, [])]
    boxes_file = reference + ".boxes"
    if not os.path.isfile(boxes_file):
        raise Refused("the reference wrote no box list")

    # An earlier netlist as the golden, with the reference kept only for
    # its box list
    golden = reference
    if args.golden_netlist:
        with open(args.golden_netlist) as handle:
            text = handle.read()
        text = remove_ports(text, args.level, scan_outputs)
        golden = os.path.join(inputs, "golden.v")
        with open(golden, "w") as handle:
            handle.write(text)

    # A box's scan inputs are tied in both designs: scan stitching joins
    # them to lockup latches, while the RTL joins them to ports, and under
    # scan_en = 0 only the box's scan multiplexers read them, which the
    # box's own check proves with the same constant.
    tied = []
    if args.box_tie and boxes:
        with open(boxes_file) as handle:
            boxes_text = handle.read()
        for box in boxes:
            widths = {pin: box_pin_width(boxes_text, box, pin) for pin in args.box_tie}
            missing = [pin for pin, width in widths.items() if width is None]
            if missing:
                raise Refused(f"the box {box} has no input {' '.join(missing)}")
            counts = []
            for path in (golden, os.path.join(inputs, "net.v")):
                with open(path) as handle:
                    text = handle.read()
                text, count = tie_box_pins(text, box, args.box_tie, widths)
                with open(path, "w") as handle:
                    handle.write(text)
                counts.append(count)
            if counts[0] != counts[1] or counts[0] == 0:
                raise Refused(f"{box}: {counts[0]} instances in the reference, {counts[1]} in the netlist")
            tied.append(f"{' '.join(args.box_tie)} of {counts[0]} {box}")

    # job
    constants = {}
    if args.scan_enable in inputs_of_netlist:
        constants[args.scan_enable] = 0

    # With scan_en held at 0 the scan flops' multiplexers never pass their
    # scan data pin, so tying it cuts only the chains, whose lockup latches
    # would otherwise stand unpaired.
    cut = []
    for pin in args.tie_cell_pin:
        if args.scan_enable not in constants:
            raise Refused(f"--tie-cell-pin {pin} needs {args.scan_enable} held at 0")
        for path in (golden, os.path.join(inputs, "net.v")):
            with open(path) as handle:
                text = handle.read()
            text, count = tie_cell_pins(text, pin)
            with open(path, "w") as handle:
                handle.write(text)
            cut.append(f"{count} {pin} pins in {os.path.basename(path)}")
    lines = [
        "input_paths:",
        f"  - ['in/{os.path.basename(golden)}', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        "liberty_files: " + quoted(args.lib),
    ]
    if args.golden_netlist:
        lines.append("registers: paired")
    else:
        lines += ["mode: replace", "golden_x: " + args.golden_x, "coarse_cells: true"]
    lines += [
        "clock: " + quoted(clocks),
    ]
    # With several clocks the pulse and crossing guard can't be met by
    # independent clocks; crossings are the sign-off's to judge.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # check, with a guard past the checker's own budget
    began = time.time()
    try:
        code = run([EQUIV_EXE, "--config", "job.yaml"], os.path.join(work, "eqcheck.out"),
                   cwd=work, timeout=args.budget + 120)
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.time() - began

    report = {}
    report_path = os.path.join(work, "report.json")
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
    verdict = report.get("verdict", "NO REPORT")
    comparison = report.get("comparison", {})
    counted = report.get("counted", {})
    undecided = sum(design.get("compare_points", {}).get(key, 0)
                    for design in report.get("designs", []) for key in ("open", "broken"))

    summary = [
        f"level       {args.level} ({design_path})",
        f"netlist     {args.netlist}",
        f"golden      " + (f"{args.golden_netlist} (registers paired)" if args.golden_netlist else "RTL"),
        f"clocks      {' '.join(clocks)}" + (" (control rule off)" if len(clocks) > 1 else ""),
        f"black boxes {' '.join(boxes) or 'none'}",
        f"held        {', '.join(f'{k}={v}' for k, v in constants.items()) or 'nothing'}",
        f"removed     {' '.join(scan_outputs)}",
        f"tied to 0   {', '.join(tied + cut) or 'nothing'}",
        f"x of RTL    {'binding' if args.golden_x == 'free' else 'any value'}"
        + (f" ({'; '.join(x_places)})" if x_places else "")
        + (" (not read: the golden is a netlist)" if args.golden_netlist else ""),
        f"points      {comparison.get('compare_points_compared', 0)} of "
        f"{comparison.get('compare_points_comparable', 0)} compared, {undecided} open, "
        f"{comparison.get('differences_found', 0)} different",
        f"outputs     {counted.get('outputs_compared', 0)}, box pins {counted.get('box_pins_compared', 0)}, "
        f"stores {counted.get('stores', [])}",
        f"time        {seconds:.0f} s (budget {args.budget} s, {args.threads} threads)",
        f"work        {work}",
    ]
    for difference in comparison.get("differences", [])[:8]:
        summary.append(f"difference  {difference.get('golden')} in frame {difference.get('frames')}")
    if report.get("why"):
        summary.append(f"why         {report['why']}")
    if report.get("claim"):
        summary.append(f"claim       {report['claim']}")

    if code is None:
        result, status = "TIME-OUT", 2
    elif code == 0 and verdict == "EQUIVALENT" and report.get("end") == "pass" and undecided == 0:
        result, status = "EQUIVALENT", 0
    elif code == 1:
        result, status = "NOT EQUIVALENT", 1
    else:
        result, status = f"NO PROOF ({verdict}, exit {code})", 2
    summary.append(f"verdict     {result}")
    text = "\n".join(summary) + "\n"
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Refused as error:
        print(f"equivalence: {error}\nverdict     NO PROOF (input)", file=sys.stderr)
        sys.exit(2)
