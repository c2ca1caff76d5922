#!/usr/bin/env python3
# ============================================================================
# check_handoff_views.py : hand-off views against their own layout
# ============================================================================

import argparse
import gzip
import os
import re
import sys

# The timing views print the area to three decimals, summed from the cells'
# areas in single precision, so a top with four partitions is 0.001 um2 off.
# The allowance stays below the smallest cell (0.044 um2).
AREA_TOLERANCE_UM2 = 0.001
AREA_TOLERANCE     = 1e-6


class ViewError(Exception):
    pass


def need_file(path, kind):
    if not os.path.isfile(path):
        raise ViewError(f"no file {path} ({kind})")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_layout(path, areas):
    """Design name, die box in um, signal pins and cell area of a final DEF."""
    need_file(path, "final DEF")
    layout = {"design": None, "die": None, "pins": set(), "area": 0.0, "cells": 0}
    dbu = None
    section = None
    entry = ""

    def close_pin(text):
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            raise ViewError(f"{path}: cannot read PINS entry '{text[:60]}'")
        if not re.search(r"\+\s+USE\s+(POWER|GROUND)\b", text):
            layout["pins"].add(match.group(1))

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section == "PINS":
                if words[0] == "END" and words[1:2] == ["PINS"]:
                    if entry:
                        close_pin(entry)
                    section = "done"
                    break
                if words[0] == "-":
                    if entry:
                        close_pin(entry)
                    entry = line.strip()
                else:
                    entry += " " + line.strip()
                continue
            if section == "COMPONENTS":
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    section = None
                elif words[0] == "-":
                    if len(words) < 3:
                        raise ViewError(f"{path}:{number}: cannot read COMPONENTS line")
                    if words[2] in areas:
                        layout["area"] += areas[words[2]]
                        layout["cells"] += 1
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                layout["design"] = words[1]
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2 or dbu is None:
                    raise ViewError(f"{path}:{number}: cannot read DIEAREA")
                xs = [int(x) / dbu for x, _ in points]
                ys = [int(y) / dbu for _, y in points]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "PINS":
                section = "PINS"

    if layout["design"] is None or layout["die"] is None:
        raise ViewError(f"{path}: no DESIGN or DIEAREA")
    if section != "done":
        raise ViewError(f"{path}: no PINS section")
    if not layout["pins"]:
        raise ViewError(f"{path}: no signal pin")
    if not layout["cells"]:
        raise ViewError(f"{path}: no component with a Liberty cell")
    return layout


def read_areas(paths):
    """Area of every Liberty cell, the first library that has it winning."""
    areas = {}
    for path in paths:
        need_file(path, "Liberty")
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", text):
            area = re.search(r"\barea\s*:\s*([-\d.eE+]+)", text[match.end():match.end() + 4000])
            if not area:
                raise ViewError(f"{path}: cell {match.group(1)} has no area")
            areas.setdefault(match.group(1), float(area.group(1)))
    if not areas:
        raise ViewError("no Liberty cell area")
    return areas


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def lef_view(path, level):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(level)}\s*$(.*?)^\s*END\s+{re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {level} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    x, y = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    pins = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            pins.add(pin.group(1))
    return {"outline": (x, y, x + float(size.group(1)), y + float(size.group(2))), "pins": pins}


def liberty_view(path, level):
    text = read_text(path)
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(level)}\"?\s*\)\s*\{{", text)
    if not cell:
        raise ViewError(f"{path}: no cell {level}")

    # The cell's group, by its braces
    depth, end = 1, cell.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    body = text[cell.end():end]
    area = re.search(r"\barea\s*:\s*([-\d.eE+]+)", body)
    if not area:
        raise ViewError(f"{path}: cell {level} has no area")

    # Bus members are listed one by one; a bus without them cannot be counted
    pins = {name for name in re.findall(r"\bpin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", body)}
    for bus in re.findall(r"\bbus\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", body):
        if not any(name.startswith(bus + "[") for name in pins):
            raise ViewError(f"{path}: bus {bus} of cell {level} lists no pins")
    return {"area": float(area.group(1)), "pins": pins}


def netlist_view(path, level):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(level)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"{path}: no module {level}")
    pins = set()
    for statement in module.group(1).split(";"):
        match = re.match(r"\s*(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$",
                         statement, re.S)
        if not match:
            continue
        names = [name.strip() for name in match.group(4).split(",") if name.strip()]
        if match.group(2) is None:
            pins.update(names)
        else:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            pins.update(f"{name}[{bit}]" for name in names for bit in range(low, high + 1))
    if not pins:
        raise ViewError(f"{path}: module {level} declares no port")
    return {"pins": pins}


def spef_view(path, level):
    names, pins, design, section = {}, set(), None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and not re.match(r"\*\d+$", words[0]):
                if section == "*PORTS":
                    break
                section = None
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                pins.add(names.get(words[0], words[0]))
    if design != level:
        raise ViewError(f"{path}: *DESIGN is {design}, not {level}")
    if not pins:
        raise ViewError(f"{path}: no *PORTS")
    return {"pins": pins}


def gds_view(path, level, tech):
    try:
        import klayout.db as kdb
    except ImportError:
        raise ViewError(f"{path}: the klayout module is not available to read GDS")
    if not tech:
        raise ViewError(f"{path}: no layer technology given for the die area layer")
    need_file(tech, "layer technology")
    layer = re.search(r"DIEAREA\s*:\s*(\d+)/(\d+)", read_text(tech))
    if not layer:
        raise ViewError(f"{tech}: no DIEAREA layer in its layer map")
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(level)
    if cell is None:
        raise ViewError(f"{path}: no cell {level}")
    index = layout.find_layer(int(layer.group(1)), int(layer.group(2)))
    if index is None:
        raise ViewError(f"{path}: no die area shape on {layer.group(1)}/{layer.group(2)}")
    box = cell.dbbox_per_layer(index)
    if box.empty():
        raise ViewError(f"{path}: cell {level} has no die area shape")
    return {"outline": (box.left, box.bottom, box.right, box.top)}


READERS = {".lef": lef_view, ".lib": liberty_view, ".v": netlist_view, ".spef": spef_view}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def outline_text(box):
    return f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um at ({box[0]:.3f}, {box[1]:.3f})"


def compare(view, facts, layout, misses):
    if "outline" in facts:
        if any(abs(a - b) > 0.0005 for a, b in zip(facts["outline"], layout["die"])):
            misses.append(f"{view}: outline {outline_text(facts['outline'])} differs from the layout's "
                          f"{outline_text(layout['die'])}")
    if "pins" in facts:
        if len(facts["pins"]) != len(layout["pins"]):
            misses.append(f"{view}: {len(facts['pins'])} signal pins, the layout has {len(layout['pins'])}")
        else:
            extra = sorted(facts["pins"] - layout["pins"])
            if extra:
                misses.append(f"{view}: pin {extra[0]} is no pin of the layout ({len(extra)} such pins)")
    if "area" in facts:
        if abs(facts["area"] - layout["area"]) > AREA_TOLERANCE_UM2 + AREA_TOLERANCE * layout["area"]:
            misses.append(f"{view}: cell area {facts['area']:.3f} um2 differs from the layout's "
                          f"{layout['area']:.3f} um2")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the final layout of their own product.")
    parser.add_argument("--level", required=True, help="cell name of the views")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the product's layout")
    parser.add_argument("--lib", action="append", default=[], help="Liberty that gives the layout's cell areas")
    parser.add_argument("--tech", help="layer technology with the DIEAREA layer, for GDS views")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("views", nargs="+", help="LEF, Liberty, GDS, Verilog or SPEF views")
    args = parser.parse_args()

    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    misses = []
    try:
        layout = read_layout(args.layout, read_areas(args.lib))
        if layout["design"] != args.level:
            raise ViewError(f"{args.layout} is a layout of {layout['design']}, not {args.level}")
        lines = [f"{args.level}: hand-off views against {args.layout}", "",
                 f"{'outline':<14}{outline_text(layout['die'])}",
                 f"{'signal pins':<14}{len(layout['pins'])}",
                 f"{'cell area':<14}{layout['area']:.3f} um2 ({layout['cells']} cells with timing)", ""]
        for view in args.views:
            need_file(view, "view")
            name = view[:-3] if view.endswith(".gz") else view
            extension = os.path.splitext(name)[1]
            if extension == ".gds":
                facts = gds_view(view, args.level, args.tech)
            elif extension in READERS:
                facts = READERS[extension](view, args.level)
            else:
                raise ViewError(f"{view}: unknown kind of view")
            before = len(misses)
            compare(view, facts, layout, misses)
            checked = ", ".join(kind for kind in ("outline", "pins", "area") if kind in facts)
            lines.append(f"{'match' if len(misses) == before else 'MISS':<7}{view} ({checked})")
    except (ViewError, OSError, ValueError) as error:
        print(f"check_handoff_views: FAIL: {error}")
        return 1

    lines += [""] + [f"miss: {miss}" for miss in misses]
    lines.append(f"{args.level}: {len(args.views)} views, {len(misses)} misses")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
