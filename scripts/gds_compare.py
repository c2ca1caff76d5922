#!/usr/bin/env python3
# ============================================================================
# gds_compare.py : compares two GDS files as layouts and as bytes
# ============================================================================
# Tells whether two GDS files hold the same layout (cells, shapes, instances,
# texts and layers, by KLayout's layout comparison) and, where their bytes
# differ, which GDS records differ: the write times in the library and
# structure headers (BGNLIB, BGNSTR) are listed apart from all other records.
#
# Usage:
#   gds_compare.py A.gds B.gds [--times-only]
#
# Exit 0 when the layouts are equal (and, with --times-only, when every
# differing record is a write time); 1 otherwise or when a file cannot be
# read.

import argparse
import struct
import sys

import klayout.db as db

BGNLIB = 0x0102
BGNSTR = 0x0502


def records(path):
    """(record type, payload) of every record of a GDS file."""
    try:
        data = open(path, "rb").read()
    except OSError as error:
        raise SystemExit(f"gds_compare: {path}: {error.strerror}")
    found, offset = [], 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"gds_compare: {path}: truncated record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"gds_compare: {path}: bad record length {length} at byte {offset}")
        found.append((kind, data[offset + 4:offset + length]))
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    return found


def stamp(payload):
    values = struct.unpack(">12h", payload[:24])
    return "%04d-%02d-%02d %02d:%02d:%02d" % values[:6]


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files as layouts and as records.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--times-only", action="store_true",
                        help="fail unless every differing record is a write time")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds_compare: {path}: {error}", file=sys.stderr)
            return 1
        layouts.append(layout)
    same_layout = db.LayoutDiff().compare(layouts[0], layouts[1], 0)
    tops = [", ".join(cell.name for cell in layout.top_cells()) for layout in layouts]
    print(f"layout: {'equal' if same_layout else 'DIFFERENT'} (top {tops[0]} / {tops[1]}, "
          f"{layouts[0].cells()} / {layouts[1].cells()} cells)")

    first, second = records(args.first), records(args.second)
    failed = not same_layout
    if len(first) != len(second):
        print(f"records: {len(first)} / {len(second)}, the files differ in structure")
        failed = True
    else:
        times, others = 0, 0
        for (kind_a, body_a), (kind_b, body_b) in zip(first, second):
            if kind_a == kind_b and body_a == body_b:
                continue
            if kind_a == kind_b and kind_a in (BGNLIB, BGNSTR):
                times += 1
                if times <= 2:
                    print(f"write time differs: {stamp(body_a)} / {stamp(body_b)}")
            else:
                others += 1
        print(f"records: {len(first)}, differing: {times} write times, {others} others")
        if args.times_only and others:
            failed = True
        if not times and not others:
            print("bytes: equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
