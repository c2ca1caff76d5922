#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare-cell clusters of a routed DEF
# ============================================================================

import argparse
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout    # noqa: E402

# ----------------------------------------------------------------------------
# Naming convention of the spare cells
# ----------------------------------------------------------------------------
KINDS   = ("nand2", "nor2", "inv", "buf", "aoi21", "oai21", "aoi22", "xor2", "dff", "tie")
SPARE   = re.compile(r"^spare_c(\d{2,})_(" + "|".join(KINDS) + r")(?:_(\d+))?$")
MASTERS = {"nand2": r"^NAND2x", "nor2": r"^NOR2x", "inv": r"^INVx", "buf": r"^BUFx",
           "aoi21": r"^AOI21x", "oai21": r"^OAI21x", "aoi22": r"^AOI22x", "xor2": r"^XOR2x", "dff": r"^(DFF|SDF)",
           "tie": r"^TIELO"}

REGISTER = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENTS  = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SKIPPED  = ("PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "REGIONS", "GROUPS",
            "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS", "BEGINEXT")


class SpareError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
# Only the units, components and net connections are read.  Routing is
# skipped line by line, which keeps a 35 MB DEF to a few seconds.
class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.components = {}    # name -> (master, status, x, y, orient)
        self.nets = {}          # name -> [(instance, pin)]
        self.declared = {}      # section -> count in its header
        self.lines = 0


def component(words):
    """Master, status, place and orientation of one COMPONENTS statement, or None."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";" or words[1].startswith("+") or words[2].startswith("+"):
        return None
    master = words[2]
    status, x, y, orient = None, None, None, None
    at = 3
    end = len(words) - 1
    while at < end:
        if words[at] != "+" or at + 1 >= end:
            return None
        key = words[at + 1]
        at += 2
        if key in ("PLACED", "FIXED", "COVER"):
            if at + 4 >= end or words[at] != "(" or words[at + 3] != ")" or words[at + 4] not in ORIENTS:
                return None
            try:
                x, y = int(words[at + 1]), int(words[at + 2])
            except ValueError:
                return None
            status, orient = key, words[at + 4]
            at += 5
        elif key == "UNPLACED":
            status = key
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            at += 1
        elif key in ("HALO", "ROUTEHALO", "PROPERTY"):
            while at < end and words[at] != "+":
                at += 1
        else:
            return None
    return master, status, x, y, orient


def read_def(path):
    design = Design()
    section = None
    statement = []
    first_line = 0
    net = None
    state = "start"
    with layout.open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            design.lines = number

            # routing of a net
            if state == "skip" and ";" not in line:
                continue
            if "#" in line:
                line = line[:line.index("#")]

            # top-level statements and skipped sections
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS"):
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise SpareError(f"{path}:{number}: cannot read section header: {line.strip()}")
                    section = words[0]
                    design.declared[section] = int(words[1])
                    state = "start"
                elif words[0] in SKIPPED:
                    section = "END EXT" if words[0] == "BEGINEXT" else "END " + words[0]
                elif words[0] == "DESIGN" and len(words) >= 2:
                    design.name = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    design.units = float(words[3])
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if section.startswith("END"):
                if line.strip().startswith(section):
                    section = None
                continue

            # components, one statement at a time
            if section == "COMPONENTS":
                words = line.split()
                if not words:
                    continue
                if not statement and words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                if not statement:
                    first_line = number
                statement += words
                if statement[-1] != ";":
                    if ";" in statement:
                        raise SpareError(f"{path}:{first_line}: cannot read COMPONENTS line: {' '.join(statement)}")
                    continue
                parsed = component(statement)
                if parsed is None:
                    raise SpareError(f"{path}:{first_line}: cannot read COMPONENTS line: {' '.join(statement)}")
                if statement[1] in design.components:
                    raise SpareError(f"{path}:{first_line}: component {statement[1]} appears twice")
                design.components[statement[1]] = parsed
                statement = []
                continue

            # net connections up to the first property
            for word in line.split():
                if state == "skip":
                    if word == ";":
                        state = "start"
                elif state == "start":
                    if word == "-":
                        state = "name"
                    elif word == "END":
                        state = "end"
                    else:
                        raise SpareError(f"{path}:{number}: cannot read NETS line: {line.strip()}")
                elif state == "end":
                    if word != "NETS":
                        raise SpareError(f"{path}:{number}: cannot read NETS line: {line.strip()}")
                    section = None
                    state = "start"
                elif state == "name":
                    net = []
                    if word in design.nets:
                        raise SpareError(f"{path}:{number}: net {word} appears twice")
                    design.nets[word] = net
                    state = "connections"
                elif state == "connections":
                    if word == "(":
                        pair = []
                        state = "pin"
                    elif word == "+":
                        state = "skip"
                    elif word == ";":
                        state = "start"
                    else:
                        raise SpareError(f"{path}:{number}: cannot read NETS line: {line.strip()}")
                elif state == "pin":
                    if word == ")":
                        if len(pair) < 2:
                            raise SpareError(f"{path}:{number}: cannot read NETS line: {line.strip()}")
                        net.append((pair[0], pair[1]))
                        state = "connections"
                    else:
                        pair.append(word)
        else:
            raise SpareError(f"{path} has no END DESIGN")

    for name, found in (("COMPONENTS", design.components), ("NETS", design.nets)):
        if name not in design.declared:
            raise SpareError(f"{path} has no {name} section")
        if design.declared[name] != len(found):
            raise SpareError(f"{path}: {name} declares {design.declared[name]}, read {len(found)}")
    if design.units is None:
        raise SpareError(f"{path} has no UNITS DISTANCE MICRONS")
    for net_name, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN" and instance not in design.components:
                raise SpareError(f"{path}: net {net_name} reaches {instance}, which is no component")
    return design


# ----------------------------------------------------------------------------
# Used-spare list
# ----------------------------------------------------------------------------
def read_used(path):
    """Spares an ECO has used: instance -> (net of its output, role, line)."""
    if not os.path.isfile(path):
        raise SpareError(f"no used-spare list {path}")
    used = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 3 or any(mark in word for word in words[:2] for mark in "();"):
                faults.append(f"{path}:{number}: cannot read used-spare line, expected instance, net and role: "
                              f"{line.strip()}")
            elif words[0] in used:
                faults.append(f"{path}:{number}: {words[0]} is listed twice (first on line {used[words[0]][2]})")
            else:
                used[words[0]] = (words[1], " ".join(words[2:]), number)
    if faults:
        raise SpareError("\n".join(faults))
    return used


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
def unit_of(name):
    """Design unit of an instance: its first hierarchy level, else its own stem.

    Generate scopes (g_lane[2]) are joined to the instance below them, so the
    lanes stay apart."""
    plain = name.replace("\\", "").split("$")[0]
    levels = re.split(r"[./]", plain)
    if len(levels) == 1:
        stem = re.sub(r"(\[\d+\])+$", "", plain)
        return re.sub(r"_reg$", "", stem) or "(top)"
    parts = [levels[0]]
    for level in levels[1:-1]:
        if not parts[-1].startswith("g_"):
            break
        parts.append(level)
    return ".".join(parts)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def centre(entry, macro, units):
    """Centre of a placed cell, in um."""
    _, _, x, y, orient = entry
    width, height = macro["width"], macro["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def nearest(point, candidates):
    """Closest of (name, x, y, ...) candidates to a point, with its distance."""
    best, best_distance = None, math.inf
    px, py = point
    for candidate in candidates:
        distance = math.hypot(candidate[1] - px, candidate[2] - py)
        if distance < best_distance:
            best, best_distance = candidate, distance
    return best, best_distance


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of every master, technology first")
    parser.add_argument("--level", help="name of the level in the report")
    parser.add_argument("--max-distance", type=float, help="farthest register from every cluster centre, um")
    parser.add_argument("--min-share", type=float, help="least spare cells per design cell, percent")
    parser.add_argument("--max-share", type=float, help="most spare cells per design cell, percent")
    parser.add_argument("--used", help="spares an ECO has used: instance, net of its output and role a line")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--debug", action="store_true", help="counts and times of the reading")
    args = parser.parse_args()

    started = time.time()
    try:
        for path in [args.def_path] + args.lef:
            if not os.path.isfile(path):
                raise SpareError(f"no file {path}")
        used = read_used(args.used) if args.used else {}
        lef = layout.read_lef(args.lef)
        read_lef_at = time.time()
        design = read_def(args.def_path)
        read_def_at = time.time()
        missing = sorted({entry[0] for entry in design.components.values()} - set(lef.macros))
        if missing:
            raise SpareError(f"no LEF for {len(missing)} masters, {', '.join(missing[:5])}")
    except (SpareError, layout.LayoutError, OSError, ValueError, IndexError) as error:
        print(f"spare_map: cannot map: {error}")
        return 1

    units = design.units
    level = args.level or design.name
    misses = []
    lines = [f"input {args.def_path}, level {level} (DEF design {design.name})",
             f"read {len(design.components)} components and {len(design.nets)} nets, "
             f"as the section headers declare"]
    if args.used:
        lines.append(f"used-spare list {args.used}, {len(used)} spares")
    if args.debug:
        lines.append(f"debug: {design.lines} lines, LEF {read_lef_at - started:.2f} s, "
                     f"DEF {read_def_at - read_lef_at:.2f} s")

    # net of every instance pin
    net_of = {}
    for net_name, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net_name

    # ------------------------------------------------------------------
    # Classify the components
    # ------------------------------------------------------------------
    spares = {}       # name -> (cluster, kind)
    registers = []    # (name, x, y, unit)
    design_cells = physical = blocks = unplaced = 0
    for name, entry in design.components.items():
        master = entry[0]
        macro = lef.macros[master]
        placed = entry[1] in ("PLACED", "FIXED", "COVER")
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2))
            if not placed:
                misses.append(f"spare cell {name} is not placed")
            if not re.match(MASTERS[match.group(2)], master):
                misses.append(f"spare cell {name} has master {master}, which is no {match.group(2)}")
            continue
        if name.startswith("spare_"):
            misses.append(f"{name} does not follow the spare naming convention (spare_cNN_KIND)")
            continue
        if not placed:
            unplaced += 1
            continue
        if not macro["class"].startswith("CORE"):
            blocks += 1
            continue
        if macro["class"] in ("CORE SPACER", "CORE WELLTAP") or PHYSICAL.match(master):
            physical += 1
            continue
        design_cells += 1
        if REGISTER.match(master):
            x, y = centre(entry, macro, units)
            registers.append((name, x, y, unit_of(name)))

    lines.append(f"design cells {design_cells} placed standard cells, {len(registers)} of them registers; "
                 f"not counted: {physical} filler, decap and tap cells, {blocks} macros and blocks, "
                 f"{unplaced} unplaced")
    if not spares:
        misses.insert(0, "no spare cell in the DEF (no instance named spare_cNN_KIND)")
    if not registers:
        misses.append("no register in the DEF, so nearest units and distances are not measured")

    # listed spares
    for name, (_, _, number) in sorted(used.items(), key=lambda item: item[1][2]):
        if name not in design.components:
            misses.append(f"{args.used}:{number}: listed {name} is no spare cell and no component of the DEF")
        elif name not in spares:
            misses.append(f"{args.used}:{number}: listed {name} is no spare cell "
                          f"({design.components[name][0]}, not named spare_cNN_KIND)")
        elif spares[name][1] == "tie":
            misses.append(f"{args.used}:{number}: listed {name} is the tie cell of cluster {spares[name][0]}, "
                          f"which must keep driving its tie net")
    in_use = {name for name in used if name in spares and spares[name][1] != "tie"}

    # ------------------------------------------------------------------
    # Clusters
    # ------------------------------------------------------------------
    clusters = {}
    for name in sorted(spares):
        clusters.setdefault(spares[name][0], []).append(name)
    points = {}
    for name in spares:
        entry = design.components[name]
        if entry[2] is not None:
            points[name] = centre(entry, lef.macros[entry[0]], units)
    centres = []      # (cluster, x, y)
    spread = {}
    for cluster in sorted(clusters):
        placed = [points[name] for name in clusters[cluster] if name in points]
        if not placed:
            continue
        cx = sum(point[0] for point in placed) / len(placed)
        cy = sum(point[1] for point in placed) / len(placed)
        centres.append((cluster, cx, cy))
        spread[cluster] = max(math.hypot(x - cx, y - cy) for x, y in placed)
        kinds = {spares[name][1] for name in clusters[cluster]}
        lacking = [kind for kind in KINDS if kind not in kinds]
        if lacking:
            misses.append(f"cluster {cluster} lacks {', '.join(lacking)}")

    # ------------------------------------------------------------------
    # Tie nets, spare inputs and outputs
    # ------------------------------------------------------------------
    def signal_pins(master, direction):
        return [pin for pin, data in lef.macros[master]["pins"].items()
                if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]

    tie_nets = {}     # cluster -> set of nets
    for name, (cluster, kind) in spares.items():
        if kind != "tie":
            continue
        for pin in signal_pins(design.components[name][0], "OUTPUT"):
            net_name = net_of.get((name, pin))
            if net_name is None:
                misses.append(f"tie cell {name} drives no net")
            else:
                tie_nets.setdefault(cluster, set()).add(net_name)

    for cluster, nets in sorted(tie_nets.items()):
        for net_name in sorted(nets):
            for instance, pin in design.nets[net_name]:
                if spares.get(instance, (None,))[0] != cluster:
                    where = f"port {pin}" if instance == "PIN" else f"{instance} {pin}"
                    misses.append(f"tie net {net_name} of cluster {cluster} also reaches {where}")

    every_tie_net = set().union(*tie_nets.values())
    used_inputs = {}  # name -> pin=net list of a used spare
    for name in sorted(spares):
        cluster, kind = spares[name]
        master = design.components[name][0]
        if kind == "tie":
            continue

        # used spare: inputs on signal nets, output on the listed net alone
        if name in in_use:
            listed = used[name][0]
            used_inputs[name] = []
            for pin in signal_pins(master, "INPUT"):
                net_name = net_of.get((name, pin))
                used_inputs[name].append(f"{pin}={net_name or '-'}")
                if net_name is None:
                    misses.append(f"used spare input {name} {pin} is unconnected")
                elif net_name in every_tie_net:
                    misses.append(f"used spare input {name} {pin} is still on tie net {net_name}")
            for pin in signal_pins(master, "OUTPUT") + signal_pins(master, "INOUT"):
                net_name = net_of.get((name, pin))
                if net_name != listed:
                    found = f"net {net_name}" if net_name else "no net"
                    misses.append(f"used spare output {name} {pin} drives {found}, not {listed} as listed")
                    continue
                others = [connection for connection in design.nets[net_name] if connection != (name, pin)]
                if not others:
                    misses.append(f"used spare output {name} {pin} drives net {net_name}, which reaches no other pin")
                for instance, other in others:
                    if instance != "PIN" and lef.macros[design.components[instance][0]]["pins"].get(
                            other, {}).get("direction") == "OUTPUT":
                        misses.append(f"net {net_name} of used spare {name} has a second driver, {instance} {other}")
            continue

        # unused spare: as release 1.2 placed it
        unlisted = f", and {name} is not listed as used" if args.used else ""
        expected = tie_nets.get(cluster, set())
        for pin in signal_pins(master, "INPUT"):
            net_name = net_of.get((name, pin))
            if net_name is None:
                misses.append(f"spare input {name} {pin} is unconnected{unlisted}")
            elif net_name not in expected:
                tie = ", ".join(sorted(expected)) or "none"
                misses.append(f"spare input {name} {pin} is on net {net_name}, not on the tie net of "
                              f"cluster {cluster} ({tie}){unlisted}")
        for pin in signal_pins(master, "OUTPUT") + signal_pins(master, "INOUT"):
            net_name = net_of.get((name, pin))
            if net_name is not None and len(design.nets[net_name]) > 1:
                others = len(design.nets[net_name]) - 1
                misses.append(f"spare output {name} {pin} shares net {net_name} with "
                              f"{others} other pin{'s' if others > 1 else ''}{unlisted}")

    # ------------------------------------------------------------------
    # Spare rows
    # ------------------------------------------------------------------
    wide = max([len(name) for name in spares] + [len("Spare flip-flop")])
    if spares:
        lines += ["", "Spare cells (x and y at the lower-left corner; distances between cell centres)",
                  f"{'Instance':<{wide}} {'Cell':<24} {'Cluster':>7} {'x (um)':>10} {'y (um)':>10}  Nearest unit"]
    nearest_register = {}
    for name in sorted(spares, key=lambda spare: (spares[spare][0], spare)):
        entry = design.components[name]
        x = f"{entry[2] / units:.3f}" if entry[2] is not None else "-"
        y = f"{entry[3] / units:.3f}" if entry[3] is not None else "-"
        unit = "-"
        if name in points and registers:
            register, distance = nearest(points[name], registers)
            nearest_register[name] = (register, distance)
            unit = register[3]
        lines.append(f"{name:<{wide}} {entry[0]:<24} {spares[name][0]:>7} {x:>10} {y:>10}  {unit}")

    # ------------------------------------------------------------------
    # Clock leaf of each spare flip-flop
    # ------------------------------------------------------------------
    flops = [name for name in sorted(spares) if spares[name][1] == "dff"]
    leaves = []
    for name in flops:
        if name not in nearest_register:
            misses.append(f"spare flip-flop {name} has no nearest register")
            continue
        register, distance = nearest_register[name]
        master = design.components[register[0]][0]
        clock_pins = [pin for pin, data in lef.macros[master]["pins"].items()
                      if data["direction"] == "INPUT" and data["use"] == "CLOCK"]
        net_name = next((net_of[(register[0], pin)] for pin in clock_pins if (register[0], pin) in net_of), None)
        driver = None
        if net_name is None:
            misses.append(f"register {register[0]} near {name} has no clock pin on a net")
            net_name = "-"
        else:
            for instance, pin in design.nets[net_name]:
                if instance == "PIN":
                    driver = driver or f"port {pin}"
                elif lef.macros[design.components[instance][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver = f"{instance} ({design.components[instance][0]})"
                    break
            if driver is None:
                misses.append(f"clock net {net_name} of {register[0]} has no driver")
        leaves.append((name, register[0], distance, net_name, driver or "-"))
    if leaves:
        register_wide = max([len("Nearest register")] + [len(leaf[1]) for leaf in leaves])
        net_wide = max([len("Clock net")] + [len(leaf[3]) for leaf in leaves])
        lines += ["", "Clock leaf of each spare flip-flop (the driver of its nearest register's clock pin)",
                  f"{'Spare flip-flop':<{wide}} {'Nearest register':<{register_wide}} {'um':>7}  "
                  f"{'Clock net':<{net_wide}}  Driver"]
        for name, register, distance, net_name, driver in leaves:
            lines.append(f"{name:<{wide}} {register:<{register_wide}} {distance:>7.2f}  {net_name:<{net_wide}}  {driver}")

    # ------------------------------------------------------------------
    # Summaries
    # ------------------------------------------------------------------
    if clusters:
        lines += ["", "Clusters (centre is the mean of the cells' centres; spread is the farthest cell from it)",
                  f"{'Cluster':>7} {'Cells':>6} {'Centre x':>10} {'Centre y':>10} {'Spread':>8}"]
        for cluster, cx, cy in centres:
            lines.append(f"{cluster:>7} {len(clusters[cluster]):>6} {cx:>10.3f} {cy:>10.3f} {spread[cluster]:>8.3f}")
        for cluster in sorted(set(clusters) - {entry[0] for entry in centres}):
            lines.append(f"{cluster:>7} {len(clusters[cluster]):>6} {'-':>10} {'-':>10} {'-':>8}")

        lines += ["", "Cell types", f"{'Kind':<7} {'Cells':>6}  Masters"]
        for kind in KINDS:
            names = [name for name in spares if spares[name][1] == kind]
            masters = sorted({design.components[name][0] for name in names})
            lines.append(f"{kind:<7} {len(names):>6}  {' '.join(masters) or '-'}")

    # ------------------------------------------------------------------
    # Used and unused spares
    # ------------------------------------------------------------------
    if args.used:
        rows = []
        for name in sorted(in_use, key=lambda spare: (spares[spare][0], spare)):
            master = design.components[name][0]
            outputs = [net_of.get((name, pin)) for pin in signal_pins(master, "OUTPUT") + signal_pins(master, "INOUT")]
            rows.append((name, master, spares[name][0], ", ".join(net or "-" for net in outputs) or "-",
                         " ".join(used_inputs[name]), used[name][1]))
        lines += ["", f"Used spares (the net each output drives, as read from the DEF; roles from {args.used})"]
        if rows:
            net_wide = max([len("Output net")] + [len(row[3]) for row in rows])
            input_wide = max([len("Inputs")] + [len(row[4]) for row in rows])
            lines.append(f"{'Instance':<{wide}} {'Cell':<24} {'Cluster':>7}  {'Output net':<{net_wide}}  "
                         f"{'Inputs':<{input_wide}}  Role")
            for name, master, cluster, net_name, inputs, role in rows:
                lines.append(f"{name:<{wide}} {master:<24} {cluster:>7}  {net_name:<{net_wide}}  "
                             f"{inputs:<{input_wide}}  {role}")
        else:
            lines.append("no usable spare cell is listed")

        lines += ["", "Spares left unused, by kind", f"{'Kind':<7} {'Cells':>6} {'Used':>6} {'Unused':>7}"]
        for kind in KINDS:
            names = [name for name in spares if spares[name][1] == kind]
            taken = len([name for name in names if name in in_use])
            lines.append(f"{kind:<7} {len(names):>6} {taken:>6} {len(names) - taken:>7}")
        lines.append(f"{'total':<7} {len(spares):>6} {len(in_use):>6} {len(spares) - len(in_use):>7}")

    # Used spares stay in the ratio.  It is a rule on the cells release 1.2
    # placed, and a metal-only ECO adds, removes and moves none of them.
    share = 100.0 * len(spares) / design_cells if design_cells else 0.0
    lines += ["", f"{'spare cells':<22} {len(spares):>8}",
              f"{'design cells':<22} {design_cells:>8}   placed standard cells, not spare, fill or tap",
              f"{'spare ratio':<22} {share:>8.2f} %  spare cells to design cells"]
    if args.min_share is not None and spares and share < args.min_share:
        misses.append(f"spare ratio {share:.2f} % is under {args.min_share:g} %")
    if args.max_share is not None and spares and share > args.max_share:
        misses.append(f"spare ratio {share:.2f} % is over {args.max_share:g} %")

    # ------------------------------------------------------------------
    # Reach of the clusters
    # ------------------------------------------------------------------
    if centres and registers:
        reach = []
        for register in registers:
            cluster, distance = nearest((register[1], register[2]), centres)
            reach.append((distance, register[0], cluster[0]))
        reach.sort(reverse=True)
        distance, register, cluster = reach[0]
        lines.append(f"{'farthest register':<22} {distance:>8.3f} um {register} from cluster {cluster}")
        if args.max_distance is not None:
            far = [item for item in reach if item[0] > args.max_distance]
            for distance, register, cluster in far[:10]:
                misses.append(f"register {register} is {distance:.3f} um from the nearest cluster centre "
                              f"(cluster {cluster}), over {args.max_distance:g} um")
            if len(far) > 10:
                misses.append(f"{len(far)} registers in all are over {args.max_distance:g} um from every cluster")

    if args.debug:
        by_unit = {}
        for register in registers:
            by_unit[register[3]] = by_unit.get(register[3], 0) + 1
        lines.append("debug: registers by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))
        lines.append(f"debug: {len(spares)} spare cells in {len(clusters)} clusters, {len(net_of)} net pins, "
                     f"{time.time() - started:.2f} s in all")
    lines += [f"miss: {miss}" for miss in misses]
    failed = bool(misses)
    lines.append(f"spare_map: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
