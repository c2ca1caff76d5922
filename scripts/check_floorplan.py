#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed partition against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
TARGETS = {
    "utilization": 54.0,     # percent, after the scan swap, taps included
    "utilization_margin": 2.0,
    "pin_edge": "right",     # the spine edge at R0
    "scan_chains": 4,
    "top_layer": "M6",
}

# Spare flip-flops, which stay out of the chains
SPARE_FLOP = re.compile(r"^spare_c\d+_dff(_\d+)?$")

# Targets of the top level
TOP_TARGETS = {
    "aspect": (1.99, 2.01),  # die width over height
    "channel": 12.0,         # widest plain channel, microns
    "top_layer": "M7",       # signals and clocks
    "supply_layer": "M9",
    "reserved_layer": "M7",
    "reserved_every": 4,
    # The floorplan moves a partition by less than an M4 track (0.048 um) to
    # put its pins on the tracks, so it may stand that far from its corner.
    "corner_tolerance": 0.048,
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Pin edge of a macro in the die frame, from its edge in the LEF frame and
# the DEF orientation
TURN = {
    "N":  {"left": "left", "right": "right", "bottom": "bottom", "top": "top"},
    "FN": {"left": "right", "right": "left", "bottom": "bottom", "top": "top"},
    "S":  {"left": "right", "right": "left", "bottom": "top", "top": "bottom"},
    "FS": {"left": "left", "right": "right", "bottom": "top", "top": "bottom"},
    "E":  {"left": "top", "right": "bottom", "bottom": "left", "top": "right"},
    "W":  {"left": "bottom", "right": "top", "bottom": "right", "top": "left"},
    "FE": {"left": "bottom", "right": "top", "bottom": "left", "top": "right"},
    "FW": {"left": "top", "right": "bottom", "bottom": "right", "top": "left"},
}

# Cells that pass a signal on unchanged or inverted, which repair may put
# into a chain
REPEATER = re.compile(r"^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_config(paths):
    """The flow's settings: 'set name value' lines of Tcl files, later files
    over earlier ones (the level's settings, then its product's)."""
    settings = {}
    for path in paths:
        read_config_file(path, settings)
    for name in ("utilization", "core_margin", "macro_halo", "pin_edge", "pin_layer",
                 "signal_layers", "clock_layers", "top_layer", "scan_chains",
                 "weight_buffer", "pin_region_fbc", "pin_region_psum"):
        if name not in settings:
            raise CheckError(f"config: {name} is not set in {', '.join(paths)}")
    return settings


def read_config_file(path, settings):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^set\s+(\w+)\s+(.+)$", line)
            if not match:
                continue
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value


def read_lef(paths):
    """Size, class and signal pin boxes of every macro of the LEF files."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise CheckError(f"lef: macro {name} without SIZE or CLASS in {path}")
            pins = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    pins.append(tuple(float(v) for v in rect.groups()))
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).strip(),
                "pins": pins,
            }
    if not macros:
        raise CheckError("lef: no macros read")
    return macros


def sections(tokens):
    """Splits DEF tokens into top-level statements and named sections."""
    index = 0
    found = {"statements": [], "sections": {}}
    while index < len(tokens):
        word = tokens[index]
        if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                    "GROUPS", "REGIONS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                    "FILLS", "SCANCHAINS", "STYLES"):
            end = tokens.index("END", index)
            while tokens[end + 1] != word:
                end = tokens.index("END", end + 1)
            body = tokens[index + 1:end]
            if word != "PROPERTYDEFINITIONS":
                body = body[body.index(";") + 1:]
            found["sections"][word] = body
            index = end + 2
            continue
        end = tokens.index(";", index) if ";" in tokens[index:index + 200] else index
        found["statements"].append(tokens[index:end + 1])
        index = end + 1
    return found


def items(body):
    """The '- name ... ;' items of a DEF section."""
    result = []
    current = None
    for word in body:
        if word == "-" and current is None:
            current = []
        elif word == ";" and current is not None:
            result.append(current)
            current = None
        elif current is not None:
            current.append(word)
    return result


def read_def(path):
    with open(path) as handle:
        tokens = handle.read().split()
    if "DESIGN" not in tokens:
        raise CheckError(f"def: {path} has no DESIGN statement")
    parts = sections(tokens)
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "layers": set(), "wire": {}, "unrouted": 0}
    for statement in parts["statements"]:
        if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(statement[3])
        elif statement and statement[0] == "DIEAREA":
            numbers = [float(v) for v in statement if re.match(r"^-?\d+(\.\d+)?$", v)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif statement and statement[0] == "ROW":
            x, y = float(statement[3]), float(statement[4])
            count = int(statement[statement.index("DO") + 1])
            step = float(statement[statement.index("STEP") + 1]) if "STEP" in statement else 0.0
            design["rows"].append((x, y, x + count * step))
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"def: {path} lacks UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = tuple(v / scale for v in design["die"])

    for item in items(parts["sections"].get("COMPONENTS", [])):
        name, master = item[0], item[1]
        status = next((w for w in item if w in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")), None)
        location = None
        orient = None
        if status and status != "UNPLACED":
            at = item.index(status)
            location = (float(item[at + 2]) / scale, float(item[at + 3]) / scale)
            orient = item[at + 5]
        design["components"][name] = {"master": master, "status": status,
                                      "location": location, "orient": orient}

    for item in items(parts["sections"].get("PINS", [])):
        pin = {"name": item[0], "layer": None, "location": None, "use": "SIGNAL"}
        for at, word in enumerate(item):
            if word == "LAYER":
                pin["layer"] = item[at + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (float(item[at + 2]) / scale, float(item[at + 3]) / scale)
            elif word == "USE":
                pin["use"] = item[at + 1]
            elif word == "NET":
                pin["net"] = item[at + 1]
        design["pins"][pin["name"]] = pin
        if pin["layer"]:
            design["layers"].add(pin["layer"])

    for section in ("NETS", "SPECIALNETS"):
        for item in items(parts["sections"].get(section, [])):
            name = item[0]
            connections = []
            at = 1
            while at < len(item) and item[at] == "(":
                connections.append((item[at + 1], item[at + 2]))
                at += 4
            for position, word in enumerate(item):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(item):
                    layer = item[position + 1]
                    if layer in LAYER_ORDER:
                        design["layers"].add(layer)
            if section == "NETS":
                design["nets"][name] = connections
                lengths = wire_lengths(item, scale)
                for layer, length in lengths.items():
                    design["wire"][layer] = design["wire"].get(layer, 0.0) + length
                if not lengths and len(connections) > 1:
                    design["unrouted"] += 1
    return design


def wire_lengths(item, scale):
    """Routed wire of one DEF net by layer, in microns, from its path points."""
    lengths = {}
    layer, last = None, None
    at = 0
    while at < len(item):
        word = item[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and at + 1 < len(item):
            layer, last = item[at + 1], None
            if layer not in LAYER_ORDER:
                raise CheckError(f"def: routed wire on unknown layer {layer}")
            at += 2
            continue
        if word == "RECT":
            at += 7
            continue
        if word == "VIRTUAL":
            last = None
            at += 5
            continue
        if word == "(" and layer is not None:
            x, y = item[at + 1], item[at + 2]
            if last is None and "*" in (x, y):
                raise CheckError("def: a path's first point repeats a coordinate")
            point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
            last = point
            at = item.index(")", at) + 1
            continue
        if word == "+" and at + 1 < len(item) and item[at + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer, last = None, None
        at += 1
    return lengths


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def box_of(component, lef):
    master = lef[component["master"]]
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        return (x, y, x + master["height"], y + master["width"])
    return (x, y, x + master["width"], y + master["height"])


def overlaps(a, b, tolerance=1e-6):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def layer_index(layer):
    if layer not in LAYER_ORDER:
        raise CheckError(f"unknown layer {layer}")
    return LAYER_ORDER.index(layer)


def core_box(design, settings):
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def utilization(design, lef, settings):
    """Cells, taps and macros over the core, in percent; fillers and decaps left out."""
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            raise CheckError(f"lef: no size for {component['master']} ({name})")
        if master["class"].startswith("CORE SPACER") or master["class"].startswith("CORE ANTENNA"):
            continue
        used += master["width"] * master["height"]
    if used <= 0.0:
        raise CheckError("def: no cells to measure utilization on")
    return 100.0 * used / core_area


def check_utilization(design, lef, settings, misses, notes):
    value = utilization(design, lef, settings)
    target = TARGETS["utilization"]
    margin = TARGETS["utilization_margin"]
    notes.append(f"utilization at the floorplan {value:.2f} % (target {target:.0f} +- {margin:.0f})")
    if abs(value - target) > margin:
        misses.append(f"utilization {value:.2f} % is outside {target:.0f} +- {margin:.0f} %")
    if abs(float(settings["utilization"]) - target) > 1e-9:
        misses.append(f"the flow sizes the core for {settings['utilization']} %, not {target:.0f} %")


# The target holds at the floorplan.  The routed figure is given beside it,
# since placement, the clock tree and repair add cells afterwards.
def check_routed_utilization(floorplan, routed, lef, settings, misses, notes):
    if routed["die"] != floorplan["die"]:
        misses.append(f"the routed die {routed['die']} differs from the floorplan's {floorplan['die']}")
        return
    value = utilization(routed, lef, settings)
    notes.append(f"utilization after routing {value:.2f} % (fillers and decaps left out, no target)")


def check_macros(design, lef, settings, misses, notes):
    core = core_box(design, settings)
    halo_x, halo_y = (float(v) for v in settings["macro_halo"])
    macros = {n: c for n, c in design["components"].items() if lef[c["master"]]["class"].startswith("BLOCK")}
    buffers = {n: c for n, c in macros.items() if c["master"] == settings["weight_buffer"]}
    if not buffers:
        misses.append(f"no {settings['weight_buffer']} in the design")
        return
    boxes = {}
    for name, component in macros.items():
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            misses.append(f"macro {name} is not placed")
            continue
        box = box_of(component, lef)
        boxes[name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            misses.append(f"macro {name} leaves the core")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                misses.append(f"macros {first} and {second} overlap")

    # keep-outs: no standard cell inside a halo
    intruders = 0
    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    for name, component in design["components"].items():
        if name in macros or component["location"] is None:
            continue
        box = box_of(component, lef)
        if any(overlaps(box, halo) for halo in halos):
            intruders += 1
            if intruders <= 5:
                misses.append(f"cell {name} lies in the keep-out of a macro")
    if intruders > 5:
        misses.append(f"{intruders} cells in all lie in macro keep-outs")

    # orientation: each pin edge faces the lanes between the two columns
    centres = {n: (boxes[n][0] + boxes[n][2]) / 2 for n in buffers if n in boxes}
    if not centres:
        return
    middle = (min(centres.values()) + max(centres.values())) / 2
    columns = {"west": 0, "east": 0}
    for name, centre in centres.items():
        master = lef[buffers[name]["master"]]
        edge = pin_edge(master)
        facing = TURN[buffers[name]["orient"]][edge]
        wanted = "right" if centre < middle else "left"
        columns["west" if centre < middle else "east"] += 1
        if facing != wanted:
            misses.append(f"weight buffer {name} at {buffers[name]['orient']} has its pins on the {facing}, away from its lane")
    notes.append(f"weight buffers: {columns['west']} west, {columns['east']} east")
    if abs(columns["west"] - columns["east"]) > 1 or min(columns.values()) == 0:
        misses.append(f"weight buffers are not in two facing columns ({columns['west']} and {columns['east']})")


def pin_edge(master):
    """The edge of the macro (LEF frame) that holds its signal pins."""
    if not master["pins"]:
        raise CheckError("lef: weight buffer without signal pins")
    distances = {"left": 0.0, "right": 0.0, "bottom": 0.0, "top": 0.0}
    for x0, y0, x1, y1 in master["pins"]:
        distances["left"] = max(distances["left"], x0)
        distances["right"] = max(distances["right"], master["width"] - x1)
        distances["bottom"] = max(distances["bottom"], y0)
        distances["top"] = max(distances["top"], master["height"] - y1)
    edge, distance = min(distances.items(), key=lambda item: item[1])
    if distance > 0.5:
        raise CheckError("lef: the weight buffer's signal pins are not on one edge")
    return edge


def check_pins(design, settings, misses, notes):
    x0, y0, x1, y1 = design["die"]
    edge = settings["pin_edge"]
    if edge != TARGETS["pin_edge"]:
        misses.append(f"the flow puts pins on the {edge} edge, not the {TARGETS['pin_edge']}")
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    if not signal:
        misses.append("the design has no signal pins")
        return
    tolerance = 0.5
    height = y1 - y0
    off_edge = []
    for name, pin in signal.items():
        if pin["location"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        sides = {"left": abs(x - x0), "right": abs(x1 - x), "bottom": abs(y - y0), "top": abs(y1 - y)}
        side = min(sides, key=sides.get)
        if side != TARGETS["pin_edge"] or sides[side] > tolerance:
            off_edge.append(name)
        for prefix, region in (("fbc_", settings["pin_region_fbc"]), ("psum_", settings["pin_region_psum"])):
            low, high = (float(v) * height + y0 for v in region)
            if name.startswith(prefix) and not (low - tolerance <= y <= high + tolerance):
                misses.append(f"pin {name} at y {y:.2f} is outside its region {low:.2f}-{high:.2f}")
    for name in off_edge[:5]:
        misses.append(f"pin {name} is not on the {TARGETS['pin_edge']} edge")
    if len(off_edge) > 5:
        misses.append(f"{len(off_edge)} pins in all are off the {TARGETS['pin_edge']} edge")
    notes.append(f"{len(signal)} signal pins, {len(signal) - len(off_edge)} on the {TARGETS['pin_edge']} edge")


def check_chains(design, settings, misses, notes):
    chains = int(settings["scan_chains"])
    if chains != TARGETS["scan_chains"]:
        misses.append(f"the flow stitches {chains} chains, not {TARGETS['scan_chains']}")
    components = design["components"]
    scan = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    # Spare flip-flops stay out of the chains until an ECO uses them
    spares = [n for n, c in components.items() if re.match(r"^DFF[HL]Q", c["master"]) and SPARE_FLOP.match(n)]
    plain = [n for n, c in components.items() if re.match(r"^DFF[HL]Q", c["master"]) and not SPARE_FLOP.match(n)]
    if spares:
        notes.append(f"{len(spares)} spare flip-flops, in no chain")
    for name in plain[:5]:
        misses.append(f"flip-flop {name} ({components[name]['master']}) was not swapped for a scan flip-flop")

    # loads of each net by instance pin, and the net of each instance pin
    loads = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    def follow(net, seen):
        """Flops whose SI this net reaches through repeaters, and ports reached."""
        flops, ports = [], []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                ports.append(pin)
            elif inst in scan and pin == "SI":
                flops.append(inst)
            elif inst in components and REPEATER.match(components[inst]["master"]) and pin == "A":
                out = net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    more_flops, more_ports = follow(out, seen)
                    flops += more_flops
                    ports += more_ports
        return flops, ports

    inputs = sorted(p for p in design["pins"] if p.startswith(settings.get("scan_in", "scan_in")))
    outputs = {p for p in design["pins"] if p.startswith(settings.get("scan_out", "scan_out"))}
    on_chain = {}
    lengths = []
    for port in inputs:
        net = design["pins"][port].get("net")
        if net is None:
            misses.append(f"scan input {port} is not connected")
            continue
        chain = []
        seen = {net}
        ending = None
        while True:
            flops, ports = follow(net, seen)
            if len(flops) > 1:
                misses.append(f"chain from {port} forks into {len(flops)} flip-flops after {len(chain)}")
                break
            if not flops:
                reached = [p for p in ports if p in outputs]
                if len(reached) == 1:
                    ending = reached[0]
                else:
                    misses.append(f"chain from {port} ends after {len(chain)} flip-flops at no scan output")
                break
            flop = flops[0]
            if flop in on_chain:
                misses.append(f"flip-flop {flop} is on the chains of {on_chain[flop]} and {port}")
                break
            on_chain[flop] = port
            chain.append(flop)
            net = net_of.get((flop, "QN"))
            if net is None:
                misses.append(f"chain from {port} stops at {flop}, whose QN is open")
                break
            seen.add(net)
        if ending:
            lengths.append(len(chain))
    if len(lengths) != TARGETS["scan_chains"]:
        misses.append(f"{len(lengths)} complete chains, not {TARGETS['scan_chains']}")
    missing = sorted(scan - set(on_chain))
    for name in missing[:5]:
        misses.append(f"scan flip-flop {name} is on no chain")
    if len(missing) > 5:
        misses.append(f"{len(missing)} scan flip-flops in all are on no chain")
    notes.append(f"{len(scan)} scan flip-flops, chains of {', '.join(str(n) for n in lengths) or 'none'}")


def check_routing(design, top, misses, notes):
    """Routed signal and clock wire of a final layout, by layer."""
    wire = design["wire"]
    if not wire:
        misses.append("the layout holds no routed signal wire")
        return
    limit = layer_index(top)
    for layer in sorted(wire, key=layer_index):
        if layer_index(layer) > limit:
            misses.append(f"routed signal wire on {layer} ({wire[layer]:.1f} um), above {top}")
    lengths = ", ".join(f"{layer} {wire[layer]:.1f}" for layer in sorted(wire, key=layer_index))
    notes.append(f"routed signal wire (um): {lengths}")
    if design["unrouted"]:
        misses.append(f"{design['unrouted']} nets of two or more pins carry no routed wire")


def check_layers(design, settings, misses, notes):
    top = TARGETS["top_layer"]
    limit = layer_index(top)
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        if layer_index(high) > limit:
            misses.append(f"{name} {settings[name]} reaches above {top}")
        if layer_index(low) < layer_index("M1"):
            misses.append(f"{name} {settings[name]} is not a layer range")
    if settings["top_layer"] != top:
        misses.append(f"the flow's top layer is {settings['top_layer']}, not {top}")
    if layer_index(settings["pin_layer"]) > limit:
        misses.append(f"pins on {settings['pin_layer']}, above {top}")
    above = sorted(layer for layer in design["layers"] if layer_index(layer) > limit)
    if above:
        misses.append(f"the design has shapes on {', '.join(above)}, above {top}")
    notes.append(f"layers in use: {', '.join(sorted(design['layers'], key=layer_index)) or 'none'}")


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
def read_top_config(paths):
    """'set name value' commands of Tcl files, values in braces over lines,
    later files over earlier ones (the level's settings, then its product's)."""
    settings = {}
    for path in paths:
        read_top_config_file(path, settings)
    for name in ("partition", "bank_wide", "bank_narrow", "partitions", "banks", "pin_groups",
                 "pin_layers_vertical", "pin_layers_horizontal", "signal_layers", "clock_layers",
                 "top_layer", "reserved_layer", "reserved_every", "scan_chains", "scan_in", "scan_out",
                 "partition_chains"):
        if name not in settings:
            raise CheckError(f"config: {name} is not set in {', '.join(paths)}")
    return settings


def read_top_config_file(path, settings):
    with open(path) as handle:
        lines = [line.split("#", 1)[0] if not line.lstrip().startswith("#") else "" for line in handle]
    text = "\n".join(lines)
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            value = text[start + 1:end - 1]
        else:
            value = text[start:].split("\n", 1)[0].strip()
        settings[match.group(1)] = value


def tcl_groups(value):
    """Words and braced groups of a Tcl list, one level deep."""
    return [word if word else group for group, word in re.findall(r"\{([^{}]*)\}|([^\s{}]+)", value)]


def read_wiring(path):
    """M7 blockages, and special wiring and vias with their layer, from a DEF."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    blockages = []
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block:
        for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+)\s.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block.group(1)):
            blockages.append((layer, float(x0) / scale, float(y0) / scale, float(x1) / scale, float(y1) / scale))
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for item in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", item)
            if not name:
                continue
            if "VIARULE" in item:
                cut = [float(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", item).groups()]
                spacing = [float(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", item).groups()]
                enclosure = [float(v) for v in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", item).groups()]
                rows, cols = [int(v) for v in re.search(r"ROWCOL (\d+) (\d+)", item).groups()] if "ROWCOL" in item else (1, 1)
                bottom, _, top = re.search(r"LAYERS (\S+) (\S+) (\S+)", item).groups()
                width = cols * cut[0] + (cols - 1) * spacing[0]
                height = rows * cut[1] + (rows - 1) * spacing[1]
                vias[name.group(1)] = {
                    bottom: (width / 2 + enclosure[0], height / 2 + enclosure[1]),
                    top: (width / 2 + enclosure[2], height / 2 + enclosure[3]),
                }
            else:
                shapes = {}
                for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                    shapes[layer] = (max(abs(float(x0)), abs(float(x1))), max(abs(float(y0)), abs(float(y1))))
                vias[name.group(1)] = shapes
    shapes = []
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for layer, width, points, via in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)(\S+)?", special.group(1)):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            resolved, last = [], None
            for x, y in coordinates:
                point = (float(last[0] if x == "*" else x), float(last[1] if y == "*" else y))
                resolved.append(point)
                last = point
            half = float(width) / 2
            if via and via != ";" and not via.startswith("+") and not via.startswith("("):
                shapes.append(("via", via, resolved[-1]))
            if len(resolved) >= 2:
                (x0, y0), (x1, y1) = resolved[0], resolved[-1]
                if x0 == x1:
                    shapes.append(("rect", layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
                else:
                    shapes.append(("rect", layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
    tracks = {}
    for origin, step, layer in re.findall(r"^TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault(layer, (float(origin) / scale, float(step) / scale))
    return {"scale": scale, "blockages": blockages, "vias": vias, "shapes": shapes, "tracks": tracks}


def read_tech_vias(paths):
    """Half extents of each fixed via of the technology LEF, by layer, in microns."""
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA (\S+)(?: DEFAULT| Default)?\s*$(.*?)^END \1", text, re.S | re.M):
            shapes = {}
            for layer, body in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", match.group(2)):
                for x0, y0, x1, y1 in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body):
                    shapes[layer] = (max(abs(float(x0)), abs(float(x1))), max(abs(float(y0)), abs(float(y1))))
            vias[match.group(1)] = shapes
    return vias


def read_layer_widths(paths):
    """Minimum width of each routing layer of the technology LEF, in microns."""
    widths = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if width and re.search(r"^\s*TYPE ROUTING ;", body, re.M):
                widths[name] = float(width.group(1))
    return widths


def check_top_outline(design, misses, notes):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    low, high = TOP_TARGETS["aspect"]
    notes.append(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.4f}")
    if not low <= aspect <= high:
        misses.append(f"die aspect {aspect:.4f} is outside {low}-{high}")


def check_top_macros(design, lef, settings, misses, notes):
    components = design["components"]
    boxes, facing = {}, {}
    for name, component in components.items():
        master = lef.get(component["master"])
        if master is None or not master["class"].startswith("BLOCK"):
            continue
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            misses.append(f"macro {name} is not placed")
            continue
        boxes[name] = box_of(component, lef)
        facing[name] = TURN[component["orient"]][pin_edge(master)]
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2

    # partitions in their corners, pin edges toward the spine
    words = tcl_groups(settings["partitions"])
    for name, corner, orientation in zip(words[0::3], words[1::3], words[2::3]):
        if name not in boxes:
            misses.append(f"partition {name} is not placed")
            continue
        box = boxes[name]
        vertical, horizontal = corner.split("-")
        tolerance = TOP_TARGETS["corner_tolerance"]
        at_x = -1e-6 <= (box[0] - x0 if horizontal == "west" else x1 - box[2]) < tolerance
        at_y = -1e-6 <= (box[1] - y0 if vertical == "south" else y1 - box[3]) < tolerance
        if not (at_x and at_y):
            misses.append(f"partition {name} is not in the {corner} corner")
        wanted = "right" if horizontal == "west" else "left"
        if facing[name] != wanted:
            misses.append(f"partition {name} at {components[name]['orient']} has its pins on the {facing[name]}, away from the spine")
    for name in boxes:
        if components[name]["master"] == settings["partition"] and name not in words[0::3]:
            misses.append(f"partition {name} has no corner in the flow's settings")

    # banks: pins toward the centre of the spine
    banks = [n for n in boxes if components[n]["master"] in (settings["bank_wide"], settings["bank_narrow"])]
    if not banks:
        misses.append("no factor bank in the design")
    for name in banks:
        box = boxes[name]
        wanted = "right" if (box[0] + box[2]) / 2 < middle else "left"
        if facing[name] != wanted:
            misses.append(f"bank RAM {name} at {components[name]['orient']} has its pins on the {facing[name]}, away from the spine's centre")

    # plain channels between neighbouring macros; the centre strip between the
    # inner banks holds logic and is left out
    limit = TOP_TARGETS["channel"]
    west = [n for n in banks if (boxes[n][0] + boxes[n][2]) / 2 < middle]
    east = [n for n in banks if n not in west]
    west_inner = {n for n in west if abs(boxes[n][2] - max(boxes[m][2] for m in west)) < 1e-3}
    east_inner = {n for n in east if abs(boxes[n][0] - min(boxes[m][0] for m in east)) < 1e-3}
    widest = 0.0
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if first >= second:
                continue
            for low, high, span_a, span_b, axis in (
                    (a[2], b[0], (a[1], a[3]), (b[1], b[3]), "x"), (b[2], a[0], (a[1], a[3]), (b[1], b[3]), "x"),
                    (a[3], b[1], (a[0], a[2]), (b[0], b[2]), "y"), (b[3], a[1], (a[0], a[2]), (b[0], b[2]), "y")):
                gap = high - low
                if gap <= 1e-6 or min(span_a[1], span_b[1]) - max(span_a[0], span_b[0]) <= 1e-6:
                    continue
                between = False
                for other in names:
                    if other in (first, second):
                        continue
                    o = boxes[other]
                    if axis == "x" and o[0] >= low - 1e-6 and o[2] <= high + 1e-6 and o[3] > max(span_a[0], span_b[0]) and o[1] < min(span_a[1], span_b[1]):
                        between = True
                    if axis == "y" and o[1] >= low - 1e-6 and o[3] <= high + 1e-6 and o[2] > max(span_a[0], span_b[0]) and o[0] < min(span_a[1], span_b[1]):
                        between = True
                if between or {first, second} & west_inner and {first, second} & east_inner:
                    if not between:
                        notes.append(f"centre strip {gap:.3f} um between {first} and {second}")
                    continue
                widest = max(widest, gap)
                if gap > limit + 1e-6:
                    misses.append(f"channel of {gap:.3f} um between {first} and {second} is over {limit:.0f} um")
    notes.append(f"{len(boxes)} macros, widest plain channel {widest:.3f} um")


def check_top_pins(design, settings, misses, notes):
    x0, y0, x1, y1 = design["die"]
    groups = tcl_groups(settings["pin_groups"])
    edges = {}
    for edge, patterns in zip(groups[0::2], groups[1::2]):
        for pattern in patterns.split():
            edges[pattern] = edge
    layers = {"top": settings["pin_layers_vertical"].split(), "bottom": settings["pin_layers_vertical"].split(),
              "left": tcl_groups(settings["pin_layers_horizontal"]), "right": tcl_groups(settings["pin_layers_horizontal"])}
    wrong = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bus = re.sub(r"\[\d+\]$", "", name)
        wanted = next((edge for pattern, edge in edges.items() if re.fullmatch(pattern.replace("*", ".*"), bus)), None)
        if wanted is None:
            misses.append(f"pin {name} belongs to no edge in the flow's settings")
            continue
        if pin["location"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        sides = {"left": abs(x - x0), "right": abs(x1 - x), "bottom": abs(y - y0), "top": abs(y1 - y)}
        side = min(sides, key=sides.get)
        if side != wanted or sides[side] > 0.5 or pin["layer"] not in layers[wanted]:
            wrong += 1
            if wrong <= 5:
                misses.append(f"pin {name} is on the {side} edge on {pin['layer']}, not the {wanted} edge on {'/'.join(layers[wanted])}")
    if wrong > 5:
        misses.append(f"{wrong} pins in all are off their edge or layer")
    notes.append(f"{len(design['pins'])} pins, {wrong} off their edge or layer")


def check_top_layers(design, wiring, tech_vias, widths, settings, misses, notes):
    top = TOP_TARGETS["top_layer"]
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        if layer_index(high) > layer_index(top):
            misses.append(f"{name} {settings[name]} reaches above {top}")
    if layer_index(settings["clock_layers"].split("-")[0]) < layer_index("M5"):
        misses.append(f"clock_layers {settings['clock_layers']} start below M5")
    if settings["top_layer"] != top:
        misses.append(f"the flow's top layer is {settings['top_layer']}, not {top}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layer_index(pin["layer"]) > layer_index(top):
            misses.append(f"signal pin {name} is on {pin['layer']}, above {top}")
    supply = {shape[1] for shape in wiring["shapes"] if shape[0] == "rect"}
    above = sorted(layer for layer in supply if layer_index(layer) > layer_index(TOP_TARGETS["supply_layer"]))
    if above:
        misses.append(f"supply wiring on {', '.join(above)}, above {TOP_TARGETS['supply_layer']}")
    notes.append(f"supply layers: {', '.join(sorted(supply, key=layer_index)) or 'none'}")

    # reserved tracks: blocked, and crossed by no supply shape
    layer = settings["reserved_layer"]
    every = int(settings["reserved_every"])
    if layer != TOP_TARGETS["reserved_layer"] or every != TOP_TARGETS["reserved_every"]:
        misses.append(f"the flow reserves every {every}th track of {layer}")
    x0, y0, x1, y1 = design["die"]
    if layer not in wiring["tracks"]:
        raise CheckError(f"def: no vertical tracks on {layer}")
    origin, pitch = wiring["tracks"][layer]
    origin -= x0
    step = every * pitch
    # A line is reserved where a minimum wire on it lies inside the die, as
    # on the router's grid; one within half a wire of the edge is not.
    if layer not in widths:
        raise CheckError(f"lef: no width for {layer}")
    count = int((x1 - x0 - origin - widths[layer] / 2) / step + 1e-9) + 1
    lines = [x0 + origin + k * step for k in range(count)]
    blocked = set()
    for blockage in wiring["blockages"]:
        if blockage[0] != layer or blockage[2] > y0 + 1e-3 or blockage[4] < y1 - 1e-3:
            continue
        for k, line in enumerate(lines):
            if blockage[1] <= line <= blockage[3]:
                blocked.add(k)
    if len(blocked) != len(lines):
        misses.append(f"{len(lines) - len(blocked)} of {len(lines)} reserved {layer} tracks carry no full-height blockage")
    crossing = 0
    scale = wiring["scale"]
    for shape in wiring["shapes"]:
        if shape[0] == "rect":
            if shape[1] != layer:
                continue
            left, right = shape[2][0] / scale, shape[2][2] / scale
        else:
            extents = wiring["vias"].get(shape[1]) or tech_vias.get(shape[1])
            if extents is None:
                raise CheckError(f"def: via {shape[1]} is not defined")
            if layer not in extents:
                continue
            half = extents[layer][0] / (scale if shape[1] in wiring["vias"] else 1.0)
            left, right = shape[2][0] / scale - half, shape[2][0] / scale + half
        k = round((left - x0 - origin) / step)
        if any(left <= x0 + origin + j * step <= right for j in (k - 1, k, k + 1)):
            crossing += 1
            if crossing <= 5:
                misses.append(f"supply shape on {layer} at x {left:.3f}-{right:.3f} lies on a reserved track")
    if crossing > 5:
        misses.append(f"{crossing} supply shapes in all lie on reserved tracks")
    notes.append(f"{len(lines)} reserved {layer} tracks from x {origin:.3f} um at {step:.3f} um, {len(blocked)} blocked, {crossing} crossed")


def check_top_chains(design, settings, misses, notes):
    components = design["components"]
    scan = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    loads, net_of = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    def step(net, seen):
        """Loads that the net reaches through repeaters."""
        reached = []
        for inst, pin in loads.get(net, []):
            if inst in components and REPEATER.match(components[inst]["master"]) and pin == "A":
                out = net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    reached += step(out, seen)
            else:
                reached.append((inst, pin))
        return reached

    scan_in, scan_out = settings["scan_in"], settings["scan_out"]
    per_row = int(settings["partition_chains"])
    words = tcl_groups(settings["partitions"])
    for name in words[0::3]:
        row = int(re.search(r"(\d+)$", name).group(1))
        for bit in range(per_row):
            chain = per_row * row + bit
            start = design["pins"].get(f"{scan_in}[{chain}]", {}).get("net")
            if (name, f"{scan_in}[{bit}]") not in step(start, {start}):
                misses.append(f"{scan_in}[{chain}] does not reach {name}/{scan_in}[{bit}]")
            out = net_of.get((name, f"{scan_out}[{bit}]"))
            if ("PIN", f"{scan_out}[{chain}]") not in step(out, {out}):
                misses.append(f"{name}/{scan_out}[{bit}] does not reach {scan_out}[{chain}]")

    groups = tcl_groups(settings["scan_chains"])
    on_chain, lengths = set(), []
    for clock, chains in zip(groups[0::2], groups[1::2]):
        for chain in chains.split():
            net = design["pins"].get(f"{scan_in}[{chain}]", {}).get("net")
            seen, length, last = {net}, 0, None
            while True:
                reached = step(net, seen)
                flops = [inst for inst, pin in reached if inst in scan and pin == "SI"]
                if len(flops) != 1:
                    ends = [pin for inst, pin in reached if inst == "PIN"]
                    if flops or f"{scan_out}[{chain}]" not in ends:
                        misses.append(f"chain {chain} ({clock}) breaks after {length} flip-flops")
                    break
                last = flops[0]
                if last in on_chain:
                    misses.append(f"flip-flop {last} is on two chains")
                    break
                on_chain.add(last)
                length += 1
                net = net_of.get((last, "QN"))
                seen.add(net)
            if last and re.search(r"\.first\$", last):
                misses.append(f"chain {chain} ends on {last}, a synchronizer's first stage")
            lengths.append(f"{chain}:{length}")
    missing = sorted(scan - on_chain)
    for name in missing[:5]:
        misses.append(f"scan flip-flop {name} is on no chain")
    if len(missing) > 5:
        misses.append(f"{len(missing)} scan flip-flops in all are on no chain")
    notes.append(f"{len(scan)} scan flip-flops, chains {', '.join(lengths)}")


def check_top(args, misses, notes):
    settings = read_top_config(args.config)
    lef = read_lef(args.lef)
    tech_vias = read_tech_vias(args.lef[:1])
    widths = read_layer_widths(args.lef[:1])
    placed = read_def(args.placed)
    wiring = read_wiring(args.placed)
    check_top_outline(placed, misses, notes)
    check_top_macros(placed, lef, settings, misses, notes)
    check_top_pins(placed, settings, misses, notes)
    check_top_layers(placed, wiring, tech_vias, widths, settings, misses, notes)
    check_top_chains(placed, settings, misses, notes)
    if args.routed:
        check_routing(placed, TOP_TARGETS["top_layer"], misses, notes)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed or routed partition or top against its floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap and taps")
    parser.add_argument("--placed", required=True, help="DEF after placement and stitching")
    parser.add_argument("--config", action="append", required=True,
                        help="the level's layout settings (Tcl), then its product's; later over earlier")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--report", help="file for the figures")
    parser.add_argument("--level", choices=("partition", "top"), default="partition")
    parser.add_argument("--routed", action="store_true", help="the placed DEF is the routed final layout")
    args = parser.parse_args()

    misses, notes = [], []
    try:
        if args.level == "top":
            check_top(args, misses, notes)
            return finish(misses, notes, args.report)
        settings = read_config(args.config)
        lef = read_lef(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_utilization(floorplan, lef, settings, misses, notes)
        check_macros(placed, lef, settings, misses, notes)
        check_pins(placed, settings, misses, notes)
        check_chains(placed, settings, misses, notes)
        check_layers(placed, settings, misses, notes)
        if args.routed:
            check_routed_utilization(floorplan, placed, lef, settings, misses, notes)
            check_routing(placed, TARGETS["top_layer"], misses, notes)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 1
    return finish(misses, notes, args.report)


def finish(misses, notes, report):
    lines = [f"note: {note}" for note in notes] + [f"miss: {miss}" for miss in misses]
    lines.append(f"check_floorplan: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    text = "\n".join(lines)
    print(text)
    if report:
        with open(report, "w") as handle:
            handle.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
