#!/usr/bin/env python3
# ============================================================================
# drop_map.py : supply drop map of a level from a sign-off run's drop tables
# ============================================================================
# The sign-off command gives the worst drop of each supply net.  This script
# reads the tables of instance voltages that its drop analysis leaves in the
# run's ir/ folder (NET.voltage.csv) and shows where the drop lies: a picture
# of the die in bins, each coloured by the worst drop of either net among the
# supply pins in it, with the blocks' outlines from the DEF, and a text report
# of the worst points and of the worst drop on each rail row of a window.
#
# Usage:
#   drop_map.py --ir RUN/ir --def final.def --lef tech.lef --lef block.lef ...
#               --volts 0.7 --png map.png --report map.txt [--window x0 y0 x1 y1]
#
# Any table that is missing, empty, or has a line that cannot be read fails
# the script; nothing is skipped.

import argparse
import csv
import re
import struct
import sys
import zlib

NETS = ("VDD", "VSS")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_voltages(path, net, volts):
    """(x, y, drop in V, instance) of every supply pin in a voltage table."""
    points = []
    try:
        with open(path, newline="") as source:
            reader = csv.reader(source)
            header = next(reader, None)
            if header is None or tuple(header) != COLUMNS:
                raise MapError(f"{path}: header is {header}, not {','.join(COLUMNS)}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS):
                    raise MapError(f"{path}:{number}: {len(row)} fields, not {len(COLUMNS)}")
                try:
                    x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    raise MapError(f"{path}:{number}: unreadable line {row}")
                drop = volts - voltage if net == "VDD" else voltage
                points.append((x, y, drop, row[0]))
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}")
    if not points:
        raise MapError(f"{path}: no supply pin")
    return points


def read_sizes(lef_paths):
    """Macro sizes in um from LEF files."""
    sizes = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise MapError(f"{path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_blocks(def_path, sizes):
    """Die box and the outlines of the fixed blocks in a DEF, in um."""
    try:
        text = open(def_path).read()
    except OSError as error:
        raise MapError(f"{def_path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise MapError(f"{def_path}: no units or die area")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        blocks.append((name, (x0, y0, x0 + width, y0 + height)))
    return die_box, blocks


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[row] for v in pixel) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as sink:
        sink.write(b"\x89PNG\r\n\x1a\n")
        sink.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        sink.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        sink.write(chunk(b"IEND", b""))


def draw(points, die, blocks, bin_um, scale_v, zoom):
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) / bin_um) + 1
    rows = int((y1 - y0) / bin_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        i, j = int((x - x0) / bin_um), int((y - y0) / bin_um)
        if 0 <= i < columns and 0 <= j < rows and (worst[j][i] is None or drop > worst[j][i]):
            worst[j][i] = drop
    width, height = columns * zoom, rows * zoom
    pixels = [[(90, 90, 90)] * width for _ in range(height)]
    for j in range(rows):
        for i in range(columns):
            if worst[j][i] is None:
                continue
            value = colour(worst[j][i] / scale_v)
            for dy in range(zoom):
                row = pixels[height - 1 - (j * zoom + dy)]
                for dx in range(zoom):
                    row[i * zoom + dx] = value
    for _, (bx0, by0, bx1, by1) in blocks:
        left, right = int((bx0 - x0) / bin_um * zoom), min(width - 1, int((bx1 - x0) / bin_um * zoom))
        low, high = int((by0 - y0) / bin_um * zoom), min(height - 1, int((by1 - y0) / bin_um * zoom))
        for i in range(left, right + 1):
            pixels[height - 1 - low][i] = pixels[height - 1 - high][i] = (255, 255, 255)
        for j in range(low, high + 1):
            pixels[height - 1 - j][left] = pixels[height - 1 - j][right] = (255, 255, 255)
    return pixels, width, height


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(tables, volts, window, scale_v, bin_um):
    lines = [f"supply {volts:.3f} V; picture: bins of {bin_um:g} um, worst of VDD and VSS, "
             f"colour scale 0 to {scale_v * 1000:.1f} mV, grey where no cell pin lies"]
    for net in NETS:
        points = tables[net]
        worst = max(points, key=lambda point: point[2])
        lines.append(f"{net}: worst drop {worst[2] * 1000:.3f} mV ({worst[2] / volts * 100:.3f}%) "
                     f"at x {worst[0]:.3f}, y {worst[1]:.3f} um, {worst[3]}; {len(points)} supply pins")
    for net in NETS:
        lines.append(f"{net}: ten worst points")
        for x, y, drop, name in sorted(tables[net], key=lambda point: -point[2])[:10]:
            lines.append(f"  {drop * 1000:7.3f} mV  x {x:8.3f}  y {y:8.3f}  {name}")
    if window:
        wx0, wy0, wx1, wy1 = window
        for net in NETS:
            rails = {}
            for x, y, drop, _ in tables[net]:
                if wx0 <= x <= wx1 and wy0 <= y <= wy1:
                    key = round(y, 3)
                    rails[key] = max(rails.get(key, 0.0), drop)
            if not rails:
                raise MapError(f"no {net} pin in the window {window}")
            lines.append(f"{net}: worst drop on each rail row within x {wx0:g}-{wx1:g}, y {wy0:g}-{wy1:g} um")
            for y in sorted(rails):
                lines.append(f"  y {y:8.3f}  {rails[y] * 1000:7.3f} mV")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Supply drop map from a sign-off run's drop tables.")
    parser.add_argument("--ir", required=True, help="the run's ir/ folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the blocks' sizes")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a bin")
    parser.add_argument("--scale-mv", type=float, default=6.0, help="drop at the top of the colour scale")
    parser.add_argument("--window", type=float, nargs=4, help="x0 y0 x1 y1 of the rail table, in um")
    args = parser.parse_args()
    try:
        tables = {net: read_voltages(f"{args.ir}/{net}.voltage.csv", net, args.volts) for net in NETS}
        die, blocks = read_blocks(args.def_path, read_sizes(args.lef))
        scale_v = args.scale_mv / 1000.0
        pixels, width, height = draw(tables["VDD"] + tables["VSS"], die, blocks, args.bin, scale_v, args.zoom)
        lines = report(tables, args.volts, args.window, scale_v, args.bin)
    except MapError as error:
        print(f"drop_map: {error}", file=sys.stderr)
        return 1
    write_png(args.png, pixels, width, height)
    with open(args.report, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
