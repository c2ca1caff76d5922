#!/usr/bin/env python3
# ============================================================================
# rule_report.py : manufacturability rule counts of a routed DEF
# ============================================================================

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout    # noqa: E402

# ----------------------------------------------------------------------------
# The specification's rules
# ----------------------------------------------------------------------------
TRUNK_LAYERS   = ("M1", "M2", "M3", "M4")
TRUNK_CUTS     = ("V1", "V2", "V3", "V4")
PIN_ACCESS_UM  = 0.5
PADDED_PINS    = 5
RESERVED_LAYER = "M7"
M7_ORIGIN_UM   = 0.016
M7_PITCH_UM    = 0.064
M7_WIDTH_UM    = 0.032
RESERVED_EVERY = 4

FILL = re.compile(r"^(FILLER|DECAP)")


class RuleError(Exception):
    pass


# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
def clock_nets(design, cells, lef, clocks, blocks):
    """Clock nets from the clock ports, each marked leaf or not."""
    loads = {}
    for net_name, net in design.nets.items():
        for inst, pin in net["connections"]:
            if inst != "PIN":
                loads.setdefault(net_name, []).append((inst, pin))
    net_of = {}
    for net_name, net in design.nets.items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = net_name

    start = []
    for clock in clocks:
        pin = design.pins.get(clock)
        if pin is None or pin["net"] not in design.nets:
            raise RuleError(f"clock port {clock} is not in the DEF")
        start.append(pin["net"])

    found = {}
    pending = list(start)
    while pending:
        net_name = pending.pop()
        if net_name in found:
            continue
        leaf = False
        for inst, pin in loads.get(net_name, []):
            component = design.components.get(inst)
            if component is None:
                raise RuleError(f"net {net_name}: no component {inst}")
            master = component["master"]
            if master in blocks:
                continue
            cell = cells.get(master)
            if cell is None:
                if FILL.match(master) or master.startswith("TAPCELL"):
                    continue
                raise RuleError(f"no Liberty for {master} ({inst})")
            if cell.pins.get(pin) != "input":
                continue
            if pin in cell.clock_pins and cell.clock_gate:
                outputs = [p for p, d in cell.pins.items() if d == "output"]
            elif pin in cell.clock_pins:
                # flip-flop, latch or SRAM clock pin
                leaf = True
                continue
            elif cell.sequential or cell.clock_gate or lef.macros.get(master, {}).get("class", "").startswith("BLOCK"):
                continue
            else:
                outputs = [p for p, d in cell.pins.items() if d == "output"]
            for output in outputs:
                after = net_of.get((inst, output))
                if after is not None and after not in found:
                    pending.append(after)
        found[net_name] = leaf
    return found


def pin_boxes(design, lef, net_name, units):
    """Pin shapes of a net's instance pins and ports, in database units."""
    boxes = []
    for inst, pin in design.nets[net_name]["connections"]:
        if inst == "PIN":
            boxes += [rect for _, rect in design.pins.get(pin, {}).get("shapes", [])]
            continue
        component = design.components[inst]
        macro = lef.macros.get(component["master"])
        if macro is None or component["location"] is None:
            raise RuleError(f"no LEF or place for {inst} ({component['master']})")
        shapes = macro["pins"].get(pin, {}).get("shapes", [])
        width, height = macro["width"] * units, macro["height"] * units
        for _, rect in shapes:
            scaled = tuple(value * units for value in rect)
            boxes.append(layout.place_rect(scaled, component["orient"], width, height, component["location"]))
    return boxes


def inside(rect, boxes, margin):
    return any(rect[0] >= box[0] - margin and rect[1] >= box[1] - margin
               and rect[2] <= box[2] + margin and rect[3] <= box[3] + margin for box in boxes)


def via_table(design, lef, units):
    vias = {name: [(layer, tuple(value * units for value in rect)) for layer, rect in shapes]
            for name, shapes in lef.vias.items()}
    vias.update(design.vias)
    return vias


def layer_widths(design, lef, units, rule=None):
    widths = {name: layer["width"] * units for name, layer in lef.layers.items() if layer["type"] == "ROUTING"}
    if rule is not None:
        if rule not in design.rules:
            raise RuleError(f"no non-default rule {rule}")
        widths.update(design.rules[rule])
    return widths


def count_trunk(design, lef, cells, clocks, blocks, units):
    nets = clock_nets(design, cells, lef, clocks, blocks)
    vias = via_table(design, lef, units)
    margin = PIN_ACCESS_UM * units
    count = 0
    length = 0.0
    offenders = {}
    by_layer = {}
    counted = {}
    unrouted = []
    for net_name, leaf in nets.items():
        if leaf:
            continue
        net = design.nets[net_name]
        widths = layer_widths(design, lef, units, net["rule"])
        boxes = None
        if not net["routes"]:
            unrouted.append(net_name)
        for path in net["routes"]:
            for shape in layout.route_shapes(path, vias, widths, special=False):
                if shape[0] == "wire":
                    by_layer[shape[1]] = by_layer.get(shape[1], 0.0) + shape[3] / units
                if shape[0] == "via":
                    low = shape[2] in TRUNK_CUTS
                    rect = shape[4]
                else:
                    low = shape[1] in TRUNK_LAYERS
                    rect = shape[2]
                if not low:
                    continue
                if boxes is None:
                    boxes = pin_boxes(design, lef, net_name, units)
                if inside(rect, boxes, margin):
                    continue
                count += 1
                offenders[net_name] = offenders.get(net_name, 0) + 1
                if shape[0] == "wire":
                    length += shape[3] / units
                    counted[shape[1]] = counted.get(shape[1], 0.0) + shape[3] / units
    leaves = sum(1 for leaf in nets.values() if leaf)
    return {"count": count, "length": length, "nets": len(nets), "leaves": leaves,
            "offenders": offenders, "by_layer": by_layer, "counted": counted, "unrouted": unrouted}


# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
def listed_masters(cells):
    return {name for name, cell in cells.items()
            if not cell.sequential and not cell.clock_gate and not cell.memory
            and len(cell.signal_pins()) >= PADDED_PINS}


def count_unpadded(design, lef, cells, units):
    listed = listed_masters(cells)
    if not design.rows:
        raise RuleError("the DEF has no rows")
    site = min(row[6] for row in design.rows if row[6] > 0)
    row_height = None
    rows = {}
    for _, _, x, y, _, count, step in design.rows:
        rows.setdefault(y, []).append((x, x + count * step))
    heights = sorted(rows)
    if len(heights) > 1:
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
    if row_height is None:
        row_height = round(0.27 * units)

    occupied = {y: [] for y in rows}
    for name, component in design.components.items():
        if component["location"] is None or FILL.match(component["master"]):
            continue
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise RuleError(f"no LEF for {component['master']} ({name})")
        x, y = component["location"]
        turned = component["orient"] in ("E", "W", "FE", "FW")
        width = round((macro["height"] if turned else macro["width"]) * units)
        height = round((macro["width"] if turned else macro["height"]) * units)
        for row_y in heights[bisect.bisect_left(heights, y - row_height + 1):bisect.bisect_left(heights, y + height)]:
            occupied[row_y].append((x, x + width))
    starts = {}
    for y in occupied:
        occupied[y].sort()
        starts[y] = [interval[0] for interval in occupied[y]]

    def row_span(x, y):
        for start, end in rows.get(y, []):
            if start <= x < end:
                return start, end
        return None

    unpadded = []
    instances = 0
    sites = 0
    for name, component in design.components.items():
        if component["master"] not in listed or component["location"] is None:
            continue
        instances += 1
        x, y = component["location"]
        width = round(lef.macros[component["master"]]["width"] * units)
        span = row_span(x, y)
        if span is None:
            raise RuleError(f"{name} stands in no row")
        intervals, first = occupied[y], starts[y]
        left = right = True
        if x - site >= span[0]:
            sites += 1
            at = bisect.bisect_left(first, x) - 1
            left = not (at >= 0 and intervals[at][1] > x - site)
        if x + width + site <= span[1]:
            sites += 1
            at = bisect.bisect_left(first, x + width)
            right = not (at < len(intervals) and intervals[at][0] < x + width + site)
        if not (left and right):
            unpadded.append(name)
    return {"count": len(unpadded), "instances": instances, "masters": len(listed),
            "sites": sites, "row_ends": 2 * instances - sites, "names": unpadded}


# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------
def m7_shapes(design, lef, units):
    """Every M7 shape of the DEF: (rect, wire length in um, what)."""
    vias = via_table(design, lef, units)
    shapes = []
    for section, special in ((design.nets, False), (design.specialnets, True)):
        for net_name, net in section.items():
            widths = layer_widths(design, lef, units, net["rule"])
            for path in net["routes"]:
                for shape in layout.route_shapes(path, vias, widths, special):
                    if shape[0] == "via":
                        x, y = shape[5]
                        for layer, rect in shape[3]:
                            if layer == RESERVED_LAYER:
                                shapes.append(((x + rect[0], y + rect[1], x + rect[2], y + rect[3]), 0.0, net_name))
                    elif shape[1] == RESERVED_LAYER:
                        length = shape[3] / units if shape[0] == "wire" else 0.0
                        shapes.append((shape[2], length, net_name))
            for layer, rect in net["shapes"]:
                if layer == RESERVED_LAYER:
                    shapes.append((rect, 0.0, net_name))
    for pin_name, pin in design.pins.items():
        for layer, rect in pin["shapes"]:
            if layer == RESERVED_LAYER:
                shapes.append((rect, 0.0, f"pin {pin_name}"))
    for layer, rect in design.fills:
        if layer == RESERVED_LAYER:
            shapes.append((rect, 0.0, "fill"))
    return shapes


def reserved_lines(design, units):
    """x of every reserved M7 track across the die."""
    origin = design.die[0] + round(M7_ORIGIN_UM * units)
    step = round(RESERVED_EVERY * M7_PITCH_UM * units)

    # A line closer to the edge than half a wire holds no track, as on the
    # router's grid (L4's die ends 8 nm beyond such a line).
    last = design.die[2] - round(M7_WIDTH_UM * units / 2)
    return list(range(origin, last + 1, step))


def count_reserved(design, lef, units, partition):
    shapes = m7_shapes(design, lef, units)
    lines = [] if partition else reserved_lines(design, units)
    if partition:
        counted = shapes
    else:
        origin, step = lines[0], round(RESERVED_EVERY * M7_PITCH_UM * units)
        counted = []
        for rect, length, what in shapes:
            k = -(-(rect[0] - origin) // step)
            if origin + k * step <= rect[2]:
                counted.append((rect, length, what))
    height = (design.die[3] - design.die[1]) / units
    return {"count": len(counted), "length": sum(length for _, length, _ in counted), "shapes": counted,
            "m7_shapes": len(shapes), "tracks": len(lines), "track_length": len(lines) * height}


def check_tracks(design, units, reserved_count, notes, misses):
    """The routed top's M7 grid against the reserved tracks; gives the grid's reserved count."""
    origin = design.die[0] + round(M7_ORIGIN_UM * units)
    pitch = round(M7_PITCH_UM * units)
    tracks = [track for track in design.tracks if track[0] == "X" and RESERVED_LAYER in track[4]]
    if not tracks:
        misses.append("the DEF has no M7 tracks in x")
        return 0
    start, count, step = tracks[0][1], tracks[0][2], tracks[0][3]
    on_grid = -(-count // RESERVED_EVERY)
    notes.append(f"M7 tracks from x = {start / units:.3f} um, pitch {step / units:.3f} um, "
                 f"{count} tracks, {on_grid} of them reserved")
    if start != origin or step != pitch:
        misses.append(f"M7 tracks start at {start / units:.3f} um with pitch {step / units:.3f} um, "
                      f"not at {origin / units:.3f} um with {pitch / units:.3f} um")
    elif on_grid != reserved_count:
        misses.append(f"the M7 grid holds {on_grid} reserved tracks, the die {reserved_count}")
    return on_grid


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Manufacturability rule counts of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--clock", action="append", required=True, help="clock ports")
    parser.add_argument("--block", action="append", default=[], help="masters of hardened partitions")
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--placed", action="store_true", help="a placed DEF: padding alone")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    notes, misses = [], []
    try:
        for path in [args.def_path] + args.lef + args.lib:
            if not os.path.isfile(path):
                raise RuleError(f"no file {path}")
        cells = layout.read_liberty(args.lib)
        lef = layout.read_lef(args.lef)
        design = layout.read_def(args.def_path)
        units = design.units
        routed = any(net["routes"] for net in design.nets.values())
        if not routed and not args.placed:
            raise RuleError(f"{args.def_path} holds no routing")
        padding = count_unpadded(design, lef, cells, units)
        if routed:
            trunk = count_trunk(design, lef, cells, args.clock, set(args.block), units)
            reserved = count_reserved(design, lef, units, args.level == "partition")
            grid_tracks = None
            if args.level == "top":
                grid_tracks = check_tracks(design, units, reserved["tracks"], notes, misses)
    except (RuleError, layout.LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"rule_report: cannot report: {error}")
        return 1

    # counts
    lines = [f"input {args.def_path} ({'routed' if routed else 'placed, padding alone'}), {args.level}",
             "", f"{'Rule':<34} {'Count':>7} {'Wire (um)':>11}   Examined"]
    if routed:
        trunk_nets = trunk["nets"] - trunk["leaves"]
        trunk_wire = sum(trunk["by_layer"].values())
        lines.append(f"{'clock trunk wire below M5':<34} {trunk['count']:>7} {trunk['length']:>11.3f}   "
                     f"{trunk_nets} non-leaf clock nets of {trunk['nets']}, {trunk_wire:.3f} um of wire")
    lines.append(f"{'unpadded listed cells':<34} {padding['count']:>7} {'':>11}   "
                 f"{padding['instances']} listed cells, {padding['sites']} padding sites "
                 f"({padding['row_ends']} sides at a row end)")
    if routed:
        if args.level == "top":
            examined = f"{reserved['tracks']} tracks, {reserved['track_length']:.3f} um"
        else:
            examined = f"no reserved tracks, {reserved['m7_shapes']} M7 shapes"
        lines.append(f"{'wire in the reserved M7 tracks':<34} {reserved['count']:>7} {reserved['length']:>11.3f}   {examined}")

    # non-leaf clock wire by layer
    if routed:
        order = {name: layer["order"] for name, layer in lef.layers.items()}
        lines += ["", "Non-leaf clock wire by layer (wire within pin access is not counted)",
                  f"{'Layer':<8} {'Wire (um)':>11} {'Counted (um)':>13}"]
        for layer_name in sorted(trunk["by_layer"], key=lambda name: order.get(name, len(order))):
            counted = f"{trunk['counted'].get(layer_name, 0.0):.3f}" if layer_name in TRUNK_LAYERS else ""
            lines.append(f"{layer_name:<8} {trunk['by_layer'][layer_name]:>11.3f} {counted:>13}".rstrip())
        lines.append(f"{'total':<8} {trunk_wire:>11.3f} {trunk['length']:>13.3f}")

    lines.append("")
    lines.append(f"note: {padding['masters']} listed masters in the Liberty")
    if routed and args.level == "partition":
        lines.append("note: a partition has no reserved tracks, so every M7 shape is counted")
    lines += [f"note: {note}" for note in notes]

    # Both levels' clock ports drive buffered trees and both levels place
    # adders and wide AND-OR cells, so each must show non-leaf clock nets and
    # listed cells.  Only the top has reserved tracks.
    if padding["instances"] == 0:
        misses.append("no listed cell is placed, so the padding count proves nothing")
    elif padding["sites"] == 0:
        misses.append("no padding site was checked, so the padding count proves nothing")
    if routed:
        if trunk_nets == 0:
            misses.append("no clock net above the leaf level, so the trunk count proves nothing")
        elif trunk_wire == 0.0:
            misses.append("the non-leaf clock nets carry no routed wire, so the trunk count proves nothing")
        for net_name in trunk["unrouted"][:5]:
            misses.append(f"non-leaf clock net {net_name} carries no routed wire")
        if args.level == "top" and (reserved["tracks"] == 0 or not grid_tracks):
            misses.append("no reserved M7 track was examined, so the track count proves nothing")

    # rule misses
    if routed:
        for net_name, count in sorted(trunk["offenders"].items(), key=lambda item: -item[1])[:10]:
            misses.append(f"clock net {net_name}: {count} shapes below M5")
        for rect, _, what in reserved["shapes"][:10]:
            misses.append(f"M7 shape of {what} at x {rect[0] / units:.3f} to {rect[2] / units:.3f} um")
    for name in padding["names"][:10]:
        misses.append(f"listed cell {name} lacks its padding")
    lines += [f"miss: {miss}" for miss in misses]
    failed = bool(misses) or not routed
    lines.append(f"rule_report: {'FAIL' if failed else 'PASS'}" + ("" if routed else " (no routing: trunk and track counts not measured)"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
