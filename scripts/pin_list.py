#!/usr/bin/env python3
"""Signal pins of a DEF as a list that the top's floorplan places again.

Writes one line a pin: name, layer, centre x and y and size in um.  Supply
pins are left out.  Any pin that is not placed, has no box or more than
one, or a line of the PINS section that cannot be read, fails the run.

With --list, moves a pin list onto another die instead: every pin keeps its
edge and its order along the edge.  North and south pins move by --shift-x,
west and east pins by --shift-y, and north and east pins follow the die's
far edges.  A shift off the layers' track pitches, or a pin that is on no
edge of the first die, fails the run.
"""

import argparse
import hashlib
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"pin list: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"no file {path}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no UNITS or PINS section")
    dbu = int(units.group(1))
    pins = []
    for record in section.group(2).split(";"):
        record = " ".join(record.split())
        if not record:
            continue
        start = PIN_START.match(record)
        if not start:
            fail(f"cannot read pin record '{record[:60]}'")
        name = start.group(1)
        if "+ SPECIAL" in record or re.search(r"\+\s*USE\s+(POWER|GROUND)", record):
            continue
        boxes = LAYER.findall(record)
        placed = PLACED.findall(record)
        if len(boxes) != 1 or len(placed) != 1:
            fail(f"pin {name} has {len(boxes)} boxes and {len(placed)} places")
        layer, x0, y0, x1, y1 = boxes[0]
        px, py, orient = placed[0]
        if orient != "N":
            fail(f"pin {name} is placed {orient}, not N")
        x0, y0, x1, y1, px, py = (int(v) for v in (x0, y0, x1, y1, px, py))
        centre_x = (px + (x0 + x1) / 2) / dbu
        centre_y = (py + (y0 + y1) / 2) / dbu
        pins.append((name, layer, centre_x, centre_y, (x1 - x0) / dbu, (y1 - y0) / dbu))
    if not pins:
        fail(f"{path} has no signal pin")
    return pins


# Track pitches that a shift must keep: along the north and south edges the
# M5 pitch, along the west and east edges both M4's and M6's
SHIFT_X_STEP = 0.048
SHIFT_Y_STEP = 0.192
EDGE_REACH   = 0.2


def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"no file {path}")
    pins = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            fail(f"{path}:{number}: cannot read pin line")
        try:
            pins.append((words[0], words[1], *(float(word) for word in words[2:])))
        except ValueError:
            fail(f"{path}:{number}: cannot read pin line")
    if not pins:
        fail(f"{path} has no pin")
    return pins


def whole_steps(value, step, name):
    steps = round(value / step)
    if abs(steps * step - value) > 1e-6:
        fail(f"{name} {value} um is no whole number of {step} um track pitches")


def move_pins(pins, die, new_die, shift_x, shift_y):
    width, height = die
    new_width, new_height = new_die
    whole_steps(shift_x, SHIFT_X_STEP, "--shift-x")
    whole_steps(shift_y, SHIFT_Y_STEP, "--shift-y")
    moved = []
    for name, layer, x, y, pin_width, pin_height in pins:
        if x < EDGE_REACH:
            x, y = x, y + shift_y
        elif x > width - EDGE_REACH:
            x, y = new_width - (width - x), y + shift_y
        elif y < EDGE_REACH:
            x, y = x + shift_x, y
        elif y > height - EDGE_REACH:
            x, y = x + shift_x, new_height - (height - y)
        else:
            fail(f"pin {name} at {x:.4f} {y:.4f} is on no edge of the {width} x {height} um die")
        if not (0 <= x <= new_width and 0 <= y <= new_height):
            fail(f"pin {name} moves off the {new_width} x {new_height} um die")
        moved.append((name, layer, x, y, pin_width, pin_height))
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--list", dest="list_path", help="a pin list to move onto another die")
    parser.add_argument("--die", nargs=2, type=float, metavar=("W", "H"), help="the list's die, in um")
    parser.add_argument("--new-die", nargs=2, type=float, metavar=("W", "H"), help="the die to move onto, in um")
    parser.add_argument("--shift-x", type=float, default=0.0, help="shift of north and south pins, in um")
    parser.add_argument("--shift-y", type=float, default=0.0, help="shift of west and east pins, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.def_path:
        pins = read_pins(args.def_path)
        digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
        header = [f"# Generated by scripts/pin_list.py from a DEF with sha256", f"# {digest}; do not edit."]
    else:
        if not args.die or not args.new_die:
            fail("--list needs --die and --new-die")
        pins = move_pins(read_list(args.list_path), args.die, args.new_die, args.shift_x, args.shift_y)
        digest = hashlib.sha256(open(args.list_path, "rb").read()).hexdigest()
        header = [f"# Generated by scripts/pin_list.py from {args.list_path} with sha256",
                  f"# {digest},",
                  "# moved from a die of {:g} x {:g} um onto one of {:g} x {:g} um, north and south pins by {:g} um,".format(
                      *args.die, *args.new_die, args.shift_x),
                  f"# west and east pins by {args.shift_y:g} um; do not edit."]
    with open(args.out, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write("# name layer x_um y_um width_um height_um\n")
        for pin in sorted(pins):
            out.write("{} {} {:.4f} {:.4f} {:.4f} {:.4f}\n".format(*pin))
    print(f"pin list: {len(pins)} signal pins")


if __name__ == "__main__":
    main()
