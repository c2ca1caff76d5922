#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : sizes and hashes of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def id_value(path, lanes):
    """ID register value of the product: the register file's base plus LANES."""
    if not os.path.isfile(path):
        sys.exit(f"handoff_manifest: no file {path}")
    with open(path) as handle:
        match = re.search(r"\bID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*\+\s*32'\(LANES\)\s*;", handle.read())
    if not match:
        sys.exit(f"handoff_manifest: cannot read ID_VALUE as a base plus LANES in {path}")
    value = int(match.group(1).replace("_", ""), 16) + lanes
    return f"0x{value >> 16:04X}_{value & 0xFFFF:04X}"


def func_grades(root, files):
    """Core clock frequency in GHz of every func constraint file, by file."""
    grades = {}
    for name in files:
        if not re.match(r"^(\w+)/\1_func\w*\.sdc$", name):
            continue
        with open(os.path.join(root, name)) as handle:
            text = handle.read()
        period = re.search(r"^create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", text, re.M)
        if not period:
            sys.exit(f"handoff_manifest: {name} creates no clock clk")
        # Written without set_units, in the libraries' unit of ps
        units = re.search(r"^set_units\b.*-time\s+(\S+)", text, re.M)
        scale = {None: 1.0, "ps": 1.0, "ns": 1000.0}.get(units.group(1) if units else None)
        if scale is None:
            sys.exit(f"handoff_manifest: {name} has a time unit of {units.group(1)}")
        grades[name] = 1000.0 / (float(period.group(1)) * scale)
    return grades


def view_figures(entry):
    """Outline, signal pins and cell area from a clean view check report."""
    if "=" not in entry:
        sys.exit(f"handoff_manifest: --views {entry} is not LEVEL=REPORT")
    level, path = entry.split("=", 1)
    if not os.path.isfile(path):
        sys.exit(f"handoff_manifest: no file {path}")
    with open(path) as handle:
        text = handle.read()
    if not re.search(rf"^{re.escape(level)}: \d+ views, 0 misses$", text, re.M):
        sys.exit(f"handoff_manifest: {path} is no clean view check of {level}")
    figures = {}
    for key in ("outline", "signal pins", "cell area"):
        match = re.search(rf"^{key}\s+(.*)$", text, re.M)
        if not match:
            sys.exit(f"handoff_manifest: {path} has no {key} line")
        figures[key] = match.group(1)
    outline = figures["outline"].split(" at ")[0]
    area = figures["cell area"].split(" (")[0]
    return f"{level}: {outline}, {figures['signal pins']} signal pins, cell area {area}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder that the listed paths are relative to")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--product", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--id-source", required=True, help="register file that gives the ID value")
    parser.add_argument("--grade", action="append", type=float, required=True, help="core clock grade in GHz")
    parser.add_argument("--source", action="append", default=[], help="LEVEL: where its views come from")
    parser.add_argument("--views", action="append", default=[], help="LEVEL=REPORT of its view check")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]

    # Every listed view must be there and hold something
    rows = []
    for name in args.files:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: {path} is missing")
        size = os.path.getsize(path)
        if size == 0:
            sys.exit(f"handoff_manifest: {path} is empty")
        rows.append((name, size, sha256(path)))

    # The func constraints must hold every grade of the product and no other
    identity = id_value(args.id_source, args.lanes)
    found = func_grades(args.root, args.files)
    for name, grade in found.items():
        if not any(abs(grade - listed) < 0.005 for listed in args.grade):
            sys.exit(f"handoff_manifest: {name} sets clk to {grade:.2f} GHz, not a grade of the "
                     f"{args.product} product ({', '.join(f'{g:.1f}' for g in args.grade)} GHz)")
    for listed in args.grade:
        if not any(abs(grade - listed) < 0.005 for grade in found.values()):
            sys.exit(f"handoff_manifest: no func constraints at the {listed:.1f} GHz grade")
    layouts = [view_figures(entry) for entry in args.views]

    with open(args.out + ".new", "w") as sink:
        sink.write(f"Phlogopite-ULC hand-off views, release {args.release}\n\n")
        sink.write(f"{'product':<12}{args.product}, LANES {args.lanes}, ID {identity}\n")
        sink.write(f"{'grades':<12}{', '.join(f'{grade:.1f} GHz' for grade in args.grade)}\n")
        sink.write(f"{'commit':<12}{commit}\n")
        for source in args.source:
            sink.write(f"{'level':<12}{source}\n")
        for layout in layouts:
            sink.write(f"{'layout':<12}{layout}\n")
        state = "clean" if not changed else f"{len(changed)} tracked files differ from the commit"
        sink.write(f"{'work tree':<12}{state}\n")
        sink.write(f"{'files':<12}{len(rows)}\n\n")
        width = max(len(name) for name, _, _ in rows)
        sink.write(f"{'file':<{width}}  {'bytes':>12}  sha256\n")
        for name, size, digest in rows:
            sink.write(f"{name:<{width}}  {size:>12}  {digest}\n")
    os.replace(args.out + ".new", args.out)
    print(f"handoff_manifest: {args.out}, {args.product} product, ID {identity}, {len(rows)} files, "
          f"commit {commit[:12]}, work tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
