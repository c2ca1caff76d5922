#!/usr/bin/env python3
# ============================================================================
# release_sums.py : rebuilt final DEFs and GDS files against their released sums
# ============================================================================
# A layout is named RELEASE/NAME for its final DEF (FOLDER/NAME/final.def)
# or RELEASE/NAME.gds for its final GDS (FOLDER/NAME/final.gds).

import argparse
import hashlib
import os
import re
import sys

SUM = re.compile(r"[0-9a-f]{64}")
RELEASE = re.compile(r"[0-9]+\.[0-9]+")
LAYOUT = re.compile(r"([0-9]+\.[0-9]+)/([A-Za-z0-9_]+(?:\.gds)?)")
ROW = "{:<14} {:<8} {:<64} {:<64} {}\n"


def fail(message):
    sys.exit(f"old releases: {message}")


def parse_builds(builds):
    folders = {}
    for folder, *layouts in builds:
        if not layouts:
            fail(f"no layouts given for the build folder {folder}")
        for layout in layouts:
            match = LAYOUT.fullmatch(layout)
            if not match:
                fail(f"'{layout}' is not RELEASE/LAYOUT")
            key = (match.group(2), match.group(1))
            if key in folders:
                fail(f"{layout} is given twice")
            folders[key] = folder
    return folders


def read_list(path, released, notes):
    if not os.path.exists(path):
        fail(f"no expected list {path}")
    try:
        with open(path, encoding="ascii") as source:
            lines = source.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    listed = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 3 or not SUM.fullmatch(fields[0]) or not RELEASE.fullmatch(fields[2]):
            notes.append(f"{path}:{number}: cannot read line '{line}'")
            continue
        digest, layout, release = fields
        if (layout, release) not in released:
            notes.append(f"{path}:{number}: {layout} {release} is no released layout")
            continue
        listed.setdefault((layout, release), []).append(digest)
    if not listed:
        notes.append(f"{path} holds no sum of a released layout")
    return listed


def rebuilt_sum(path, label, notes):
    if not os.path.exists(path):
        notes.append(f"{label}: no final {os.path.splitext(path)[1][1:].upper()} at {path}")
        return "missing"
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        notes.append(f"{label}: cannot read {path}: {error}")
        return "unreadable"
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="released sums, one 'sum layout release' a line")
    parser.add_argument("--build", required=True, nargs="+", action="append", metavar="FOLDER RELEASE/LAYOUT",
                        help="a build folder and the released layouts that it holds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # A stale report must not outlive a failed run
    if os.path.lexists(args.report):
        os.remove(args.report)

    folders = parse_builds(args.build)
    notes = []
    listed = read_list(args.list, folders, notes)

    # One row a released layout
    rows = [ROW.format("layout", "release", "expected", "rebuilt", "result")]
    passed = True
    for (layout, release), folder in folders.items():
        label = f"{layout} {release}"
        sums = listed.get((layout, release), [])
        name, kind = (layout[:-len(".gds")], "gds") if layout.endswith(".gds") else (layout, "def")
        rebuilt = rebuilt_sum(os.path.join(folder, name, f"final.{kind}"), label, notes)
        if not sums:
            expected = "unlisted"
            notes.append(f"{label} is not listed in {args.list}")
        elif len(sums) > 1:
            expected = f"listed {len(sums)} times"
            notes.append(f"{label} is listed {len(sums)} times in {args.list}")
        else:
            expected = sums[0]
            if rebuilt != expected and rebuilt not in ("missing", "unreadable"):
                notes.append(f"{label}: rebuilt sum differs from the released one")
        result = "same" if rebuilt == expected else "DIFFERS"
        passed = passed and result == "same"
        rows.append(ROW.format(layout, release, expected, rebuilt, result))

    passed = passed and not notes
    if not passed:
        rows.append("\n")
        rows.extend(note + "\n" for note in notes)
        rows.append(f"old releases: DIFFERS from {args.list}\n")
    else:
        rows.append("old releases: every listed layout has its released sum\n")

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as sink:
        sink.writelines(rows)
    sys.stdout.writelines(rows)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
