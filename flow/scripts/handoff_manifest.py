#!/usr/bin/env python3
"""Manifest of the hand-off: each file's size and sha256, and what it was built from."""
import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True, help="folder that the listed files are relative to")
    parser.add_argument("--build", required=True, help="build folder that the layouts came from")
    parser.add_argument("--input", action="append", default=[], help="a layout file that was read")
    parser.add_argument("--file", action="append", default=[], help="a hand-off file, relative to --root")
    parser.add_argument("--tools", default="", help="versions of the tools, separated by ';'")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, RuntimeError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 2

    lines = ["# Tahoma-TVP hand-off manifest, written by flow/scripts/handoff_manifest.py (make handoff)",
             f"# commit {commit}"]
    if changed:
        lines.append(f"# tree dirty: {len(changed)} files differ from the commit, so these views are not of it alone")
        lines += [f"#   {line}" for line in changed]
    else:
        lines.append("# tree clean")
    lines.append(f"# layouts from {os.path.abspath(args.build)}")
    lines.append(f"# written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")
    for tool in filter(None, (entry.strip() for entry in args.tools.split(";"))):
        lines.append(f"# tool {tool}")

    lines.append("#")
    lines.append("# layouts read: sha256, bytes, path")
    for path in args.input:
        if not os.path.exists(path):
            print(f"handoff_manifest: no {path}", file=sys.stderr)
            return 2
        lines.append(f"# {sha256(path)} {os.path.getsize(path)} {os.path.abspath(path)}")

    lines.append("#")
    lines.append("# files, relative to this folder: bytes and path, then sha256 and path as sha256sum -c reads them")
    rows = []
    for name in args.file:
        path = os.path.join(args.root, name)
        if not os.path.exists(path):
            print(f"handoff_manifest: no {path}", file=sys.stderr)
            return 2
        size = os.path.getsize(path)
        rows.append((sha256(path), size, name))
        lines.append(f"# {size:>11} {name}")
    lines += [f"{digest}  {name}" for digest, _, name in rows]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(size for _, size, _ in rows)
    print(f"handoff: {len(rows)} files, {total / 1e6:.1f} MB, commit {commit[:12]}"
          + (f", tree dirty ({len(changed)} files)" if changed else ", tree clean"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
