#!/usr/bin/env python3
"""The top testbench's BIST run on final netlists, with the kit's cell models and the macro model."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "scan"))
from scan_shift import CheckError, cell_models  # noqa: E402

SIMULATE = ROOT / "tools" / "sim_netlist.sh"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="final netlists, the top's first")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--test", default="tap", help="the bench's run (+test=NAME); tap runs the BIST through the TAP")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--macro-model", default=str(ROOT / "tb" / "models" / "fakeregfile_128x64.sv"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        try:
            bench = json.loads(Path(args.design).read_text())["bench"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f"cannot read the bench from {args.design}: {error}")
        sources = [Path(args.macro_model)] + [Path(netlist) for netlist in args.netlist]
        sources += [ROOT / name for name in bench["files"]]
        missing = [str(path) for path in sources if not path.exists()]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")
        files = [f"+incdir+{ROOT / folder}" for folder in bench.get("inc") or []]
        files += [f"-v {model}" for model in cell_models(args.models, work)]
        files += [str(ROOT / "rtl" / "tvp_pkg.sv")] + [str(path.resolve()) for path in sources]
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        return 2
    (work / "files.f").write_text("\n".join(files) + "\n")

    command = [str(SIMULATE), str(work / "files.f"), bench["top"], str(args.seed), f"+test={args.test}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=7200, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR simulation did not run: {error}")
        return 2
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    lines = [line.strip() for line in run.stdout.splitlines()]
    errors = 0
    for line in lines:
        if line.upper().startswith("ERROR"):
            errors += 1
            if errors <= 10:
                print(line[:200])
        elif line.startswith("FIGURE ") or line.startswith("BENCH"):
            print(line)
    verdicts = [line for line in lines if line.startswith("BENCH")]
    if not verdicts:
        print(f"ERROR the bench ended without a verdict (exit {run.returncode}), see {work / 'simulation.log'}")
        print(run.stderr.strip()[-2000:])
        return 2
    passed = verdicts[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in verdicts)
    passed = passed and run.returncode == 0
    print(f"CHECK bist_netlist {args.test} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
