#!/usr/bin/env python3
# ============================================================================
# spare_clips.py : DRC deck on clips of spare clusters or ECO nets
# ============================================================================

import argparse
import concurrent.futures
import math
import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout       # noqa: E402
import spare_map    # noqa: E402


class ClipError(Exception):
    def __init__(self, *faults):
        super().__init__("\n".join(faults))
        self.faults = list(faults)


TURNED = ("E", "W", "FE", "FW")
MOST_WORKERS = 4


# ----------------------------------------------------------------------------
# Spare cells of the DEF
# ----------------------------------------------------------------------------
def read_spares(def_path):
    """Name, cluster, master, lower-left corner in um and orientation of
    every spare cell of the DEF, read by the spare map's reader."""
    spares = spare_cells(read_design(def_path), def_path)
    if not spares:
        raise ClipError(f"no spare cell in {def_path} (no instance named spare_cNN_KIND)")
    return spares


def read_design(def_path):
    try:
        return spare_map.read_def(def_path)
    except (spare_map.SpareError, layout.LayoutError) as error:
        raise ClipError(str(error))


def spare_cells(design, def_path):
    spares = []
    for name, (master, status, x, y, orient) in design.components.items():
        found = spare_map.SPARE.match(name)
        if not found:
            continue
        if status not in ("PLACED", "FIXED", "COVER"):
            raise ClipError(f"spare cell {name} is not placed in {def_path}")
        spares.append((name, found.group(1), master, x / design.units, y / design.units, orient))
    return spares


# ----------------------------------------------------------------------------
# Listed nets and their wires
# ----------------------------------------------------------------------------
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_KEYS = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET",
            "FREQUENCY", "XTALK", "FIXEDBUMP")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
KEYWORDS = ("NEW", "+", "(", ")", ";", "*", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE") + ORIENTS
NAME = re.compile(r"^[A-Za-z_][\w.\[\]$-]*$")
NUMBER = re.compile(r"^-?\d+$")


def read_net_list(path):
    """Listed net names in order, one a line, and the lines that are not;
    '#' starts a comment."""
    if not os.path.isfile(path):
        raise ClipError(f"no file {path}")
    names = []
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 1 or any(mark in words[0] for mark in "();*"):
                faults.append(f"{path}:{number}: cannot read net line, expected one net name: {line.strip()}")
            elif words[0] in names:
                faults.append(f"{path}:{number}: net {words[0]} is listed twice")
            else:
                names.append(words[0])
    if not names and not faults:
        raise ClipError(f"{path} lists no net")
    return names, faults


def bare(name):
    """A net name without the DEF's escapes, as a report may print it."""
    return name.replace("\\", "")


def read_routes(path, names):
    """Routing of the listed nets in DEF units by listed name, None for a
    net that the DEF lacks, and the DEF's units per um.  Only the listed
    nets' statements are read word by word; every other statement of the
    NETS section is skipped up to its ';'."""
    wanted = {bare(name): name for name in names}
    routes = {}
    units = None
    state = "outside"
    current = None
    faults = []
    with layout.open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if state == "skip" and ";" not in line:
                continue
            if "#" in line:
                line = line[:line.index("#")]
            words = line.split()
            if state == "outside":
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
                    units = float(words[3])
                elif words[:1] == ["NETS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise ClipError(f"{path}:{number}: cannot read section header: {line.strip()}")
                    state = "nets"
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if state == "nets" and words == ["END", "NETS"]:
                state = "done"
                break
            for word in words:
                if state == "skip":
                    if word == ";":
                        state = "nets"
                elif state == "nets":
                    if word != "-":
                        faults.append(f"{path}:{number}: cannot read NETS line: {line.strip()}")
                        break
                    state = "name"
                elif state == "name":
                    if bare(word) in wanted:
                        current = (word, [])
                        state = "net"
                    else:
                        state = "skip"
                elif word == ";":
                    name = wanted[bare(current[0])]
                    if name in routes:
                        faults.append(f"{path}:{number}: net {current[0]} appears twice")
                    else:
                        try:
                            routes[name] = net_wires(current[0], current[1], path)
                        except ClipError as error:
                            faults += error.faults
                    state = "nets"
                else:
                    current[1].append((word, number))
    if state == "outside":
        faults.append(f"{path} has no NETS section")
    elif state != "done":
        faults.append(f"{path}: the NETS section has no END NETS")
    if units is None:
        faults.append(f"{path} has no UNITS DISTANCE MICRONS")
    if faults:
        raise ClipError(*faults)
    return {name: routes.get(name) for name in names}, units


def net_wires(name, tokens, path):
    """Segments (layer, x0, y0, x1, y1), vias (name, x, y) and patches
    (layer, box) of one net's statement, in DEF units.  A word that does not
    fit the routing statements is a fault, with its line."""
    wires = {"segments": [], "vias": [], "patches": []}

    def fault(at, reason="cannot read the routing of"):
        number = tokens[min(at, len(tokens) - 1)][1] if tokens else 0
        text = " ".join(token for token, line in tokens if line == number)
        return ClipError(f"{path}:{number}: {reason} net {name}: {text}")

    def word(at):
        return tokens[at][0] if at < len(tokens) else ";"

    def point(at, last):
        values = []
        at += 1
        while word(at) != ")":
            if word(at) == ";" or len(values) == 3:
                raise fault(at)
            values.append(word(at))
            at += 1
        if len(values) < 2 or any(not NUMBER.match(value) for value in values[2:]):
            raise fault(at)
        place = []
        for axis, value in enumerate(values[:2]):
            if value == "*" and last is not None:
                place.append(last[axis])
            elif NUMBER.match(value):
                place.append(int(value))
            else:
                raise fault(at)
        return tuple(place), at + 1

    # connections
    at = 0
    while word(at) == "(":
        close = at + 1
        while word(close) not in (")", ";"):
            close += 1
        if word(close) != ")" or close - at < 3:
            raise fault(at)
        at = close + 1

    # properties
    while at < len(tokens):
        if word(at) != "+":
            raise fault(at)
        key = word(at + 1)
        at += 2
        if key in NET_KEYS:
            at += 1
        elif key == "PROPERTY":
            while at < len(tokens) and word(at) != "+":
                at += 1
        elif key not in ROUTING:
            raise fault(at - 1)
        else:
            # one path a statement, each begun by ROUTED or NEW
            while True:
                layer = word(at)
                if layer in KEYWORDS or not NAME.match(layer):
                    raise fault(at)
                at += 1
                if word(at) == "TAPER":
                    at += 1
                elif word(at) == "TAPERRULE":
                    at += 2
                if word(at) == "STYLE":
                    at += 2
                if word(at) != "(":
                    raise fault(at)
                last = None
                lone = True
                while at < len(tokens) and word(at) not in ("NEW", "+"):
                    if word(at) == "MASK":
                        if not NUMBER.match(word(at + 1)):
                            raise fault(at)
                        at += 2
                    elif word(at) == "(":
                        place, at = point(at, last)
                        if last is not None and place != last:
                            if place[0] != last[0] and place[1] != last[1]:
                                raise fault(at - 1, "diagonal wire in the routing of")
                            wires["segments"].append((layer, *last, *place))
                            lone = False
                        last = place
                    elif word(at) == "VIRTUAL":
                        if last is None or word(at + 1) != "(":
                            raise fault(at)
                        last, at = point(at + 1, last)
                    elif word(at) == "RECT":
                        if last is None or word(at + 1) != "(" or word(at + 6) != ")" \
                                or any(not NUMBER.match(word(at + index)) for index in range(2, 6)):
                            raise fault(at)
                        left, bottom, right, top = (int(word(at + index)) for index in range(2, 6))
                        wires["patches"].append((layer, (last[0] + min(left, right), last[1] + min(bottom, top),
                                                         last[0] + max(left, right), last[1] + max(bottom, top))))
                        lone = False
                        at += 7
                    elif word(at) not in KEYWORDS and NAME.match(word(at)) and last is not None:
                        # The path goes on at the via's other layer, which
                        # only the via's definition gives, so it is not kept.
                        wires["vias"].append((word(at), *last))
                        layer = None
                        lone = False
                        at += 1
                        if word(at) in ORIENTS:
                            at += 1
                    else:
                        raise fault(at)
                if lone and last is not None:
                    wires["segments"].append((layer, *last, *last))
                if word(at) != "NEW":
                    break
                at += 1
    return wires


def wire_length(wires):
    return sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in wires["segments"])


def used_spares(design, spares, names):
    """Spare cells other than tie cells that a listed net reaches, where
    that net is no spare tie net."""
    kinds = {entry[0]: spare_map.SPARE.match(entry[0]).group(2) for entry in spares}
    listed = {bare(name) for name in names}
    used = set()
    for net, connections in design.nets.items():
        if bare(net) not in listed or any(kinds.get(instance) == "tie" for instance, _ in connections):
            continue
        used |= {instance for instance, _ in connections if instance in kinds}
    return [entry for entry in spares if entry[0] in used]


def read_layer_map(path):
    """GDS layer and datatype of each routing layer, from the layer map of
    the kit's KLayout technology."""
    if not os.path.isfile(path):
        raise ClipError(f"no file {path}")
    technology = db.Technology()
    technology.load(path)
    # Each step of the chain is held, since KLayout frees a temporary
    # options object with the configuration read from it.
    options = technology.load_layout_options
    config = options.lefdef_config
    layers = {}
    for line in config.layer_map.to_string().splitlines():
        found = re.match(r"^(\w+) : (\d+)/(\d+)$", line.strip())
        if found:
            layers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if not layers:
        raise ClipError(f"{path} maps no DEF layer to a GDS layer")
    return layers


def missing_wires(gds, top, routes, units, layers, gds_path):
    """Wires of the listed nets that the GDS lacks: the middle of every
    segment must lie on a shape of its layer, which also shows that the GDS
    was streamed from the DEF."""
    missing = []
    checked = 0
    for net, wires in routes.items():
        for layer, x0, y0, x1, y1 in (wires or {}).get("segments", []):
            if layer is None or (x0, y0) == (x1, y1):
                continue
            if layer not in layers:
                missing.append(f"layer {layer} of net {net} is not in the technology's layer map")
                continue
            index = gds.find_layer(*layers[layer])
            x = round((x0 + x1) / 2 / units / gds.dbu)
            y = round((y0 + y1) / 2 / units / gds.dbu)
            probe = db.Box(x - 1, y - 1, x + 1, y + 1)
            if index is None or db.Region(top.begin_shapes_rec_touching(index, probe)).is_empty():
                missing.append(f"{gds_path} has no {layer} shape under net {net} at "
                               f"{x * gds.dbu:.3f} {y * gds.dbu:.3f}")
            checked += 1
    return missing, checked


# ----------------------------------------------------------------------------
# Windows along the nets
# ----------------------------------------------------------------------------
def net_pieces(wires, size):
    """Boxes of a net's wires, vias and patches cut at the lines of a grid
    of the given size, each with its grid square, in DEF units."""
    pieces = []
    for _, x0, y0, x1, y1 in wires["segments"]:
        low, high = (min(x0, x1), max(x0, x1)) if y0 == y1 else (min(y0, y1), max(y0, y1))
        cuts = [low] + list(range((low // size + 1) * size, high, size)) + [high]
        for start, end in zip(cuts, cuts[1:]):
            box = db.Box(start, y0, end, y0) if y0 == y1 else db.Box(x0, start, x0, end)
            pieces.append(box)
    for _, x, y in wires["vias"]:
        pieces.append(db.Box(x, y, x, y))
    for _, box in wires["patches"]:
        pieces.append(db.Box(*box))
    return [((box.center().x // size, box.center().y // size), box) for box in pieces]


def net_windows(routes, units, window, border):
    """Windows over every listed net's wires: the wires in one square of a
    grid of the window size, two windows merged where the merged window with
    its border is no larger than the two apart and no wider than a window.
    Each is (box, {net: [piece boxes]}), in DEF units."""
    size = round(window * units)
    rim = 2 * round(border * units)
    squares = {}
    for net, wires in routes.items():
        if not wires:
            continue
        for square, box in net_pieces(wires, size):
            squares.setdefault(square, {}).setdefault(net, []).append(box)
    windows = []
    for square in sorted(squares, key=lambda square: (square[1], square[0])):
        box = db.Box()
        for boxes in squares[square].values():
            for piece in boxes:
                box += piece
        windows.append([box, squares[square]])

    def area(box):
        return (box.width() + rim) * (box.height() + rim)

    merged = True
    while merged:
        merged = False
        for first in range(len(windows)):
            second = first + 1
            while second < len(windows):
                union = windows[first][0] + windows[second][0]
                if union.width() <= size and union.height() <= size \
                        and area(union) <= area(windows[first][0]) + area(windows[second][0]):
                    windows[first][0] = union
                    for net, boxes in windows.pop(second)[1].items():
                        windows[first][1].setdefault(net, []).extend(boxes)
                    merged = True
                else:
                    second += 1
    return windows


def to_um(box, units, grid=0.001):
    """A DEF box in um, widened outward to the grid."""
    scale = units * grid
    return db.DBox(math.floor(box.left / scale + 1e-9) * grid, math.floor(box.bottom / scale + 1e-9) * grid,
                   math.ceil(box.right / scale - 1e-9) * grid, math.ceil(box.top / scale - 1e-9) * grid)


# ----------------------------------------------------------------------------
# Clips
# ----------------------------------------------------------------------------
def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ClipError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def spare_boxes(layout, top, spares, gds_path):
    """Footprint of every spare cell, from its instance in the ECO's GDS.
    Each must stand where the DEF places it, which also shows that the GDS
    was streamed from that DEF."""
    masters = {}
    for name, cluster, master, x, y, orient in spares:
        cell = layout.cell(master)
        if cell is None:
            raise ClipError(f"{gds_path} has no cell {master}, the master of {name}")
        masters[cell.cell_index()] = master
    placed = {}
    for instance in top.each_inst():
        master = masters.get(instance.cell_index)
        if master is not None:
            placed.setdefault(master, []).append((instance.dbbox(), instance.dcplx_trans))

    # The kit's cells draw their rails 22 nm past the row, so the instance's
    # box is matched to the DEF's corner by its centre, within 50 nm.
    boxes = {}
    for name, cluster, master, x, y, orient in spares:
        size = layout.cell(master).dbbox()
        width, height = (size.height(), size.width()) if orient in TURNED else (size.width(), size.height())
        centre = db.DPoint(x + width / 2, y + height / 2)
        found = [(box, trans) for box, trans in placed.get(master, [])
                 if abs(box.center().x - centre.x) < 0.05 and abs(box.center().y - centre.y) < 0.05]
        if not found:
            raise ClipError(f"{name} ({master}) is not in {gds_path} at {x:.3f} {y:.3f}, where the DEF places it")
        boxes[name] = (master, *found[0])
    return boxes


def clip_boxes(spares, boxes, margin):
    """Box of each cluster's cells grown by the margin, on a 1 nm grid."""
    clusters = {}
    for name, cluster, *_ in spares:
        box = clusters.setdefault(cluster, db.DBox())
        clusters[cluster] = box + boxes[name][1]
    grid = 0.001
    clips = {}
    for cluster, box in sorted(clusters.items()):
        box = box.enlarged(margin, margin)
        clips[cluster] = db.DBox(round(box.left / grid - 0.5) * grid, round(box.bottom / grid - 0.5) * grid,
                                 round(box.right / grid + 0.5) * grid, round(box.top / grid + 0.5) * grid)
    return clips


def cut_clips(layout, top, clips, halo, folder, side, prefix="c", noun="cluster"):
    """Flat shapes of every layer under the top cell, cut to each clip grown
    by the halo, one GDS a clip."""
    written = {}
    layers = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    for cluster, clip in clips.items():
        area = clip.enlarged(halo, halo).to_itype(layout.dbu)
        out = db.Layout()
        out.dbu = layout.dbu
        cell = out.create_cell(f"clip_{prefix}{cluster}_{side}")
        shapes = 0
        for index in layers:
            region = db.Region(top.begin_shapes_rec_touching(index, area)) & db.Region(area)
            if region.is_empty():
                continue
            cell.shapes(out.layer(layout.get_info(index))).insert(region)
            shapes += region.count()
        if not shapes:
            raise ClipError(f"the {side} clip of {noun} {cluster} holds no shape")
        path = os.path.abspath(os.path.join(folder, f"{prefix}{cluster}_{side}.gds"))
        out.write(path)
        written[cluster] = path
    return written


def cut_masters(layout, masters, folder):
    """Each spare master alone, flattened, one GDS a master."""
    written = {}
    for master in sorted(masters):
        cell = layout.cell(master)
        out = db.Layout()
        out.dbu = layout.dbu
        top = out.create_cell(f"lone_{master}")
        for index in layout.layer_indexes():
            region = db.Region(cell.begin_shapes_rec(index))
            if not region.is_empty():
                top.shapes(out.layer(layout.get_info(index))).insert(region)
        path = os.path.abspath(os.path.join(folder, f"cell_{master}.gds"))
        out.write(path)
        written[master] = path
    return written


# ----------------------------------------------------------------------------
# DRC runs
# ----------------------------------------------------------------------------
def threaded_deck(deck_path, folder, threads):
    """Copy of the kit's deck in the work folder with its thread count set,
    since the deck asks for eight threads of its own."""
    with open(deck_path) as handle:
        text = handle.read()
    text, count = re.subn(r"^threads\(\d+\)$", f"threads({threads})", text, flags=re.M)
    if count != 1:
        raise ClipError(f"{deck_path}: {count} threads() lines, where one was expected")
    for variable in ("$in_gds", "$report_file"):
        if variable not in text:
            raise ClipError(f"{deck_path} does not read {variable}")
    path = os.path.abspath(os.path.join(folder, f"deck_threads{threads}.lydrc"))
    with open(path, "w") as handle:
        handle.write(text)
    return path


def marker_box(value):
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def run_deck(job):
    """One clip through the deck.  Returns (job, markers, error), markers as
    (rule, left, bottom, right, top) in um."""
    klayout, deck, gds, report, log, timeout = job[2:]
    if os.path.exists(report):
        os.remove(report)
    # The deck takes a relative path from its own folder, so every path
    # is given in full.
    command = [klayout, "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    try:
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return job, None, f"DRC run timed out after {timeout} s (log {os.path.relpath(log)})"
    except OSError as error:
        return job, None, f"DRC run could not start: {error}"
    if status != 0:
        return job, None, f"DRC run failed with exit code {status} (log {os.path.relpath(log)})"

    # KLayout can end with exit code 0 after an error in the deck, such as a
    # report it could not write, so the log is read too.
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith("ERROR")]
    if errors:
        return job, None, f"DRC run failed: {errors[0]} (log {os.path.relpath(log)})"
    if not os.path.isfile(report):
        return job, None, f"DRC run wrote no report {os.path.relpath(report)} (log {os.path.relpath(log)})"

    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        return job, None, f"cannot read the DRC report {report}: {error}"
    if not any(True for _ in database.each_category()):
        return job, None, f"the DRC report {report} holds no rule"
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            box = marker_box(value)
            if box is None:
                return job, None, f"{report}: unreadable marker of {rule}: {value}"
            markers.append((rule, box.left, box.bottom, box.right, box.top))
    return job, markers, None


def deck_jobs(clips, start_clips, eco_clips, lone_cells, args, deck, prefix):
    """Both clips of every key, then each master alone."""
    jobs = []
    for key in clips:
        for side, written in (("start", start_clips), ("eco", eco_clips)):
            stem = os.path.abspath(os.path.join(args.work, f"{prefix}{key}_{side}"))
            jobs.append((key, side, args.klayout, deck, written[key], stem + ".lyrdb", stem + ".log", args.timeout))
    for master, path in lone_cells.items():
        stem = path[:-len(".gds")]
        jobs.append((master, "cell", args.klayout, deck, path, stem + ".lyrdb", stem + ".log", args.timeout))
    return jobs


def run_jobs(jobs, workers, noun):
    """Markers by (key, side) and of each master alone, and the runs that
    failed."""
    markers = {}
    cell_markers = {}
    misses = []
    context = multiprocessing.get_context("spawn")
    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=workers, mp_context=context) as pool:
            for job, found, error in pool.map(run_deck, jobs):
                if error and job[1] == "cell":
                    misses.append(f"master {job[0]} alone: {error}")
                elif error:
                    misses.append(f"{noun} {job[0]} {job[1]} clip: {error}")
                elif job[1] == "cell":
                    cell_markers[job[0]] = found
                else:
                    markers[(job[0], job[1])] = found
    except Exception as error:
        misses.append(f"the DRC runs stopped: {type(error).__name__}: {error}")
    return markers, cell_markers, misses


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Both layouts are flattened and cut at exactly the same box, the clip
# grown by a halo, so a shape that the ECO left alone is cut the same way on
# both sides.  A marker that the cut makes (a wire cut short, a via cut in
# two, an active edge on the cut line) stands at the same place in both
# clips and is matched like any other.  It would differ only where the ECO
# changed a shape that crosses the cut line, as the spare cells of a
# neighbouring cluster do, so the cut runs a halo beyond the clip and only
# markers that touch the clip itself are judged, on both sides alike.
def judged(markers, clip):
    """Markers that touch the clip; the rest lie in the halo."""
    return [marker for marker in markers
            if marker[1] <= clip.right and marker[3] >= clip.left
            and marker[2] <= clip.top and marker[4] >= clip.bottom]


def compare(start, eco, tolerance):
    """ECO markers without a start marker of the same rule within the
    tolerance on every side, and start markers left over."""
    left_over = {}
    for marker in sorted(start):
        left_over.setdefault(marker[0], []).append(marker)
    new = []
    for marker in sorted(eco):
        candidates = left_over.get(marker[0], [])
        for index, other in enumerate(candidates):
            if all(abs(a - b) <= tolerance for a, b in zip(marker[1:], other[1:])):
                del candidates[index]
                break
        else:
            new.append(marker)
    gone = [marker for markers in left_over.values() for marker in markers]
    return new, gone


def rule_label(rule):
    """First word of a rule's name.  One rule of the deck has its name and
    description joined into one category name, which shows its name twice,
    and one has a blank name."""
    words = rule.split()
    if not words:
        return "(unnamed)"
    doubled = re.match(r"^(.+)\1$", words[0])
    return doubled.group(1) if doubled else words[0]


def counts(markers):
    found = {}
    for marker in markers:
        found[marker[0]] = found.get(marker[0], 0) + 1
    return found


def place_of(marker, boxes, cluster_cells, cell_markers, tolerance):
    """Spare cell under the marker's centre, and whether its master alone
    has the same marker there."""
    centre = db.DPoint((marker[1] + marker[3]) / 2, (marker[2] + marker[4]) / 2)
    cells = [name for name in cluster_cells if boxes[name][1].contains(centre)]
    where = f"in {', '.join(cells)}" if cells else "outside the spare cells"
    own = False
    for name in cells:
        master, _, trans = boxes[name]
        for other in cell_markers.get(master, []):
            if other[0] != marker[0]:
                continue
            placed = trans * db.DBox(*other[1:])
            if all(abs(a - b) <= tolerance for a, b in
                   zip(marker[1:], (placed.left, placed.bottom, placed.right, placed.top))):
                own = True
    if own:
        where += " (also on the master alone)"
    return where, own


def read_waivers(path, level):
    """Waivers of the level: (rule, box, reason).  A line holds the level,
    the rule, left, bottom, right and top in um, and the reason; '#' starts
    a comment."""
    if not os.path.isfile(path):
        raise ClipError(f"no file {path}")
    waivers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split(None, 6)
            try:
                if len(words) < 7:
                    raise ValueError
                box = tuple(float(value) for value in words[2:6])
            except ValueError:
                raise ClipError(f"{path}:{number}: cannot read the waiver")
            if words[0] == level:
                waivers.append((words[1], box, words[6]))
    return waivers


def waived(marker, waivers):
    """Reason of the waiver whose box holds the marker, if any."""
    for rule, box, reason in waivers:
        if rule_label(marker[0]) == rule and box[0] <= marker[1] and box[1] <= marker[2] \
                and marker[3] <= box[2] and marker[4] <= box[3]:
            return reason
    return None


def box_text(box):
    return " ".join(f"{value:.3f}" for value in box)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def finish_report(lines, failed, report):
    lines.append(f"spare_clips: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if report:
        with open(report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


def cannot_check(error):
    faults = error.faults if isinstance(error, ClipError) else [str(error)]
    return [f"spare_clips: cannot check: {fault}" for fault in faults]


# ----------------------------------------------------------------------------
# Clips along the listed nets
# ----------------------------------------------------------------------------
def marker_nets(marker, window, tolerance):
    """Nets of the window whose wire or via lies nearest the marker."""
    box = db.DBox(*marker[1:])

    def gap(piece):
        across = max(piece.left - box.right, box.left - piece.right, 0)
        along = max(piece.bottom - box.top, box.bottom - piece.top, 0)
        return math.hypot(across, along)

    distances = {net: min(gap(piece) for piece in pieces) for net, pieces in window.items()}
    nearest = min(distances.values())
    return [net for net, distance in distances.items() if distance <= nearest + tolerance]


def check_nets(args):
    started = time.time()
    lines = []
    misses = []

    # ------------------------------------------------------------------
    # Inputs, wires and windows
    # ------------------------------------------------------------------
    try:
        if not 1 <= args.workers <= MOST_WORKERS:
            raise ClipError(f"--workers {args.workers}: from 1 to {MOST_WORKERS}")
        if not args.tech:
            raise ClipError("--nets needs --tech, the kit's KLayout technology")
        for path in (args.nets, args.def_path, args.eco_gds, args.start_gds, args.deck, args.tech):
            if not os.path.isfile(path):
                raise ClipError(f"no file {path}")
        inputs = {path: os.stat(path).st_mtime for path in (args.nets, args.def_path, args.eco_gds, args.start_gds)}
        waivers = read_waivers(args.waivers, args.level) if args.waivers else []
        names, faults = read_net_list(args.nets)
        try:
            routes, units = read_routes(args.def_path, names)
        except ClipError as error:
            raise ClipError(*faults, *error.faults)
        if faults:
            raise ClipError(*faults)
        design = read_design(args.def_path)
        used = used_spares(design, spare_cells(design, args.def_path), names)
        layers = read_layer_map(args.tech)

        windows = net_windows(routes, units, args.window, args.margin + args.halo)
        if not windows:
            raise ClipError(f"no listed net has a routed wire in {args.def_path}")
        keys = [f"w{index:03d}" for index in range(len(windows))]
        clips = {key: to_um(box, units).enlarged(args.margin, args.margin) for key, (box, _) in zip(keys, windows)}
        nets_of = {key: {net: [to_um(piece, units) for piece in pieces] for net, pieces in window.items()}
                   for key, (_, window) in zip(keys, windows)}
        os.makedirs(args.work, exist_ok=True)
        deck = threaded_deck(args.deck, args.work, 1)

        eco_layout, eco_top = read_layout(args.eco_gds)
        absent, probed = missing_wires(eco_layout, eco_top, routes, units, layers, args.eco_gds)
        if absent:
            more = [f"and {len(absent) - 10} more wires"] if len(absent) > 10 else []
            raise ClipError(*absent[:10], *more)
        boxes = spare_boxes(eco_layout, eco_top, used, args.eco_gds) if used else {}
        eco_clips = cut_clips(eco_layout, eco_top, clips, args.halo, args.work, "eco", "", "window")
        lone_cells = cut_masters(eco_layout, {entry[0] for entry in boxes.values()}, args.work)
        eco_name, eco_die = eco_top.name, eco_top.dbbox()
        del eco_layout, eco_top

        # same design and die on both sides
        start_layout, start_top = read_layout(args.start_gds)
        if start_top.name != eco_name or start_top.dbbox() != eco_die:
            raise ClipError(f"the start's top cell {start_top.name} {start_top.dbbox()} is not the ECO's "
                            f"{eco_name} {eco_die}")
        start_clips = cut_clips(start_layout, start_top, clips, args.halo, args.work, "start", "", "window")
        del start_layout, start_top
    except (ClipError, OSError, RuntimeError) as error:
        lines += cannot_check(error)
        return finish_report(lines, True, args.report)
    cut_at = time.time()

    routed = [name for name in names if routes[name] and any(routes[name].values())]
    for name in names:
        if routes[name] is None:
            misses.append(f"net {name} is listed but not in {args.def_path}")
        elif name not in routed:
            misses.append(f"net {name} has no routed wire in {args.def_path}")
    lines += [f"input: ECO {args.eco_gds} and {args.def_path}, start {args.start_gds}, level {args.level or '-'}",
              f"deck {args.deck}, run by {args.klayout} in a copy set to one thread, {args.workers} clips at once",
              f"{len(names)} nets listed in {args.nets}, {len(routed)} routed, in {len(clips)} windows: the wires "
              f"in each {args.window:g} um square, grown by {args.margin:g} um and cut {args.halo:g} um beyond",
              f"markers that touch a grown window match by rule within {args.tolerance:g} um; "
              f"{len(used)} used spare cells for the master-alone rule",
              f"{probed} wire segments of the listed nets found in the ECO GDS on their layers"]

    # ------------------------------------------------------------------
    # DRC of every clip
    # ------------------------------------------------------------------
    jobs = deck_jobs(clips, start_clips, eco_clips, lone_cells, args, deck, "")
    markers, cell_markers, failed = run_jobs(jobs, args.workers, "window")
    misses += failed
    drc_at = time.time()

    # ------------------------------------------------------------------
    # Windows
    # ------------------------------------------------------------------
    # Adjacent windows overlap by twice the margin, so a marker there is
    # judged in both; new markers are listed once.
    lines += ["", "Windows (grown window in um: left bottom right top; markers that touch it)",
              f"{'Window':<6}  {'Clip':<35} {'Start':>6} {'ECO':>6} {'New':>5} {'Gone':>5}  Nets"]
    results = {}
    totals = {}
    news = []
    halo_start = halo_eco = 0
    for key, clip in clips.items():
        clip_text = box_text((clip.left, clip.bottom, clip.right, clip.top))
        nets_text = " ".join(sorted(nets_of[key]))
        if (key, "start") not in markers or (key, "eco") not in markers:
            lines.append(f"{key:<6}  {clip_text:<35} {'-':>6} {'-':>6} {'-':>5} {'-':>5}  {nets_text} (DRC run failed)")
            continue
        start = judged(markers[(key, "start")], clip)
        eco = judged(markers[(key, "eco")], clip)
        halo_start += len(markers[(key, "start")]) - len(start)
        halo_eco += len(markers[(key, "eco")]) - len(eco)
        new, gone = compare(start, eco, args.tolerance)
        results[key] = (start, eco, new, gone)
        for rule, number in counts(start).items():
            totals.setdefault(rule, [0, 0, 0, 0])[0] += number
        for rule, number in counts(eco).items():
            totals.setdefault(rule, [0, 0, 0, 0])[1] += number
        for rule, number in counts(gone).items():
            totals[rule][3] += number
        lines.append(f"{key:<6}  {clip_text:<35} {len(start):>6} {len(eco):>6} {len(new):>5} {len(gone):>5}  "
                     f"{nets_text}")
        for marker in new:
            for entry in news:
                if entry[0][0] == marker[0] and all(abs(a - b) <= args.tolerance
                                                    for a, b in zip(marker[1:], entry[0][1:])):
                    entry[1].append(key)
                    break
            else:
                news.append((marker, [key], set()))
    for marker, where_keys, nets in news:
        pieces = {}
        for key in where_keys:
            for net, own in nets_of[key].items():
                pieces.setdefault(net, []).extend(own)
        nets.update(marker_nets(marker, pieces, args.tolerance))

    # ------------------------------------------------------------------
    # New markers
    # ------------------------------------------------------------------
    # As for the clusters: a new marker that a used spare's master shows by
    # itself, or one of a rule that the start clips break too, is listed;
    # one of a rule that every start clip keeps clean is a miss unless
    # waived.
    start_rules = {rule for rule, total in totals.items() if total[0]}
    verdicts = {}
    every = []
    if news:
        wide = max(len(rule_label(marker[0])) for marker, _, _ in news)
        lines += ["", "New markers (box in um: left bottom right top)",
                  f"{'Rule':<{wide}}  {'Box':<35}  {'Windows':<11}  Nets and place"]
    for marker, where_keys, nets in news:
        totals[marker[0]][2] += 1
        where, own = place_of(marker, boxes, list(boxes), cell_markers, args.tolerance)
        reason = None if own else waived(marker, waivers)
        if own:
            verdict = "own"
        elif marker[0] in start_rules:
            where += " (a rule that the start clips break too)"
            verdict = "start rule"
        elif reason:
            where += f" (waived: {reason})"
            verdict = "waived"
        else:
            verdict = "miss"
            misses.append(f"new {rule_label(marker[0])} marker on net {', '.join(sorted(nets))} at "
                          f"{box_text(marker[1:])} (window {', '.join(where_keys)}), {where}")
        every.append(verdict)
        for net in nets:
            verdicts.setdefault(net, []).append(verdict)
        lines.append(f"{rule_label(marker[0]):<{wide}}  {box_text(marker[1:]):<35}  {' '.join(where_keys):<11}  "
                     f"{' '.join(sorted(nets))}, {where}")

    if totals:
        wide = max(len(rule_label(rule)) for rule in totals)
        lines += ["", "Markers by rule over all windows (new markers listed once)",
                  f"{'Rule':<{wide}} {'Start':>7} {'ECO':>7} {'New':>5} {'Gone':>5}"]
        for rule, (start, eco, new, gone) in totals.items():
            lines.append(f"{rule_label(rule):<{wide}} {start:>7} {eco:>7} {new:>5} {gone:>5}")

    # ------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------
    # A window with several nets counts for each of them; a new marker
    # counts for the nets whose wire or via lies nearest it.
    lines += ["", "Nets (markers of the net's windows; explained: on the master alone, in a start rule or waived)",
              f"{'Net':<22} {'Wire um':>8} {'Windows':>7} {'Start':>6} {'ECO':>6} {'New':>5} {'Explained':>9} "
              f"{'Misses':>6}"]
    sums = [0, 0, 0, 0, 0]
    for name in names:
        if name not in routed:
            state = "not in the DEF" if routes[name] is None else "no routed wire"
            lines.append(f"{name:<22} {'-':>8} {'-':>7} {'-':>6} {'-':>6} {'-':>5} {'-':>9} {'-':>6}  {state}")
            continue
        own = [key for key in clips if name in nets_of[key]]
        compared = [key for key in own if key in results]
        start = sum(len(results[key][0]) for key in compared)
        eco = sum(len(results[key][1]) for key in compared)
        found = verdicts.get(name, [])
        missed = found.count("miss")
        note = f"  {len(own) - len(compared)} windows not compared" if len(compared) != len(own) else ""
        lines.append(f"{name:<22} {wire_length(routes[name]) / units:>8.2f} {len(own):>7} {start:>6} {eco:>6} "
                     f"{len(found):>5} {len(found) - missed:>9} {missed:>6}{note}")
        for index, value in enumerate((wire_length(routes[name]) / units, start, eco, len(found), missed)):
            sums[index] += value
    lines.append(f"{'sum over nets':<22} {sums[0]:>8.2f} {'':>7} {sums[1]:>6} {sums[2]:>6} {sums[3]:>5} "
                 f"{sums[3] - sums[4]:>9} {sums[4]:>6}")

    # ------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------
    lines += ["",
              f"{'nets listed':<22} {len(names):>8}",
              f"{'nets routed':<22} {len(routed):>8}",
              f"{'windows':<22} {len(clips):>8}",
              f"{'windows compared':<22} {len(results):>8}",
              f"{'DRC runs':<22} {len(jobs):>8}   {len(markers) + len(cell_markers)} wrote a readable report "
              f"({2 * len(clips)} clips, {len(lone_cells)} masters alone)",
              f"{'markers start':<22} {sum(total[0] for total in totals.values()):>8}   over the windows",
              f"{'markers ECO':<22} {sum(total[1] for total in totals.values()):>8}   over the windows",
              f"{'new markers':<22} {len(news):>8}",
              f"{'  on the master alone':<22} {every.count('own'):>8}   the same marker at the same place in the "
              f"master by itself",
              f"{'  in a start rule':<22} {every.count('start rule'):>8}   of a rule that the start clips break too",
              f"{'  waived':<22} {every.count('waived'):>8}   by --waivers, with their reasons above",
              f"{'  in a clean rule':<22} {every.count('miss'):>8}   misses",
              f"{'windows with new':<22} {len({key for _, where_keys, _ in news for key in where_keys}):>8}",
              f"{'gone markers':<22} {sum(total[3] for total in totals.values()):>8}",
              f"{'halo markers start':<22} {halo_start:>8}   in the halo alone, not judged",
              f"{'halo markers ECO':<22} {halo_eco:>8}   in the halo alone, not judged",
              f"{'time':<22} {drc_at - started:>8.1f} s  (cut {cut_at - started:.1f} s, DRC {drc_at - cut_at:.1f} s)"]
    for path, stamp in inputs.items():
        if not os.path.isfile(path) or os.stat(path).st_mtime != stamp:
            misses.append(f"{path} was rewritten during the check, so it must be run again")
    if len(results) != len(clips) and not misses:
        misses.append(f"only {len(results)} of {len(clips)} windows were compared")
    lines += [f"miss: {miss}" for miss in misses]
    return finish_report(lines, bool(misses), args.report)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="DRC deck on clips around every spare cluster, or along "
                                                 "listed nets, ECO against start.")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's final DEF")
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--start-gds", required=True, help="GDS of the layout that the ECO started from")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    parser.add_argument("--work", required=True, help="folder for the clips, DRC reports and logs")
    parser.add_argument("--level", help="name of the level in the report")
    parser.add_argument("--margin", type=float, default=2.0, help="growth of each cluster's box or net window, um")
    parser.add_argument("--tolerance", type=float, default=0.005, help="match of a marker's box, um")
    parser.add_argument("--halo", type=float, default=1.0, help="cut beyond the clip on every side, um")
    parser.add_argument("--workers", type=int, default=MOST_WORKERS, help=f"DRC runs at once, at most {MOST_WORKERS}")
    parser.add_argument("--timeout", type=int, default=900, help="limit of one DRC run, s")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--waivers", help="file of waived markers: level, rule, box in um and the reason")
    parser.add_argument("--nets", help="clip along these nets' wires instead of around the clusters: "
                                       "a file of net names, one a line")
    parser.add_argument("--tech", help="the kit's KLayout technology, for its DEF-to-GDS layer map (with --nets)")
    parser.add_argument("--window", type=float, default=10.0, help="largest window along the nets, um square")
    args = parser.parse_args()
    if args.nets:
        return check_nets(args)

    started = time.time()
    lines = []

    def finish(failed):
        return finish_report(lines, failed, args.report)

    # ------------------------------------------------------------------
    # Inputs and clips
    # ------------------------------------------------------------------
    try:
        if not 1 <= args.workers <= MOST_WORKERS:
            raise ClipError(f"--workers {args.workers}: from 1 to {MOST_WORKERS}")
        for path in (args.def_path, args.eco_gds, args.start_gds, args.deck):
            if not os.path.isfile(path):
                raise ClipError(f"no file {path}")
        inputs = {path: os.stat(path).st_mtime for path in (args.def_path, args.eco_gds, args.start_gds)}
        waivers = read_waivers(args.waivers, args.level) if args.waivers else []
        spares = read_spares(args.def_path)
        os.makedirs(args.work, exist_ok=True)
        deck = threaded_deck(args.deck, args.work, 1)

        eco_layout, eco_top = read_layout(args.eco_gds)
        boxes = spare_boxes(eco_layout, eco_top, spares, args.eco_gds)
        clips = clip_boxes(spares, boxes, args.margin)
        eco_clips = cut_clips(eco_layout, eco_top, clips, args.halo, args.work, "eco")
        lone_cells = cut_masters(eco_layout, {entry[0] for entry in boxes.values()}, args.work)
        eco_name, eco_die = eco_top.name, eco_top.dbbox()
        del eco_layout, eco_top

        # same design and die on both sides
        start_layout, start_top = read_layout(args.start_gds)
        if start_top.name != eco_name or start_top.dbbox() != eco_die:
            raise ClipError(f"the start's top cell {start_top.name} {start_top.dbbox()} is not the ECO's "
                            f"{eco_name} {eco_die}")
        start_clips = cut_clips(start_layout, start_top, clips, args.halo, args.work, "start")
        del start_layout, start_top
    except (ClipError, OSError, RuntimeError) as error:
        lines += cannot_check(error)
        return finish(True)
    cut_at = time.time()

    cells = {}
    for name, cluster, *_ in spares:
        cells.setdefault(cluster, []).append(name)
    lines += [f"input: ECO {args.eco_gds} and {args.def_path}, start {args.start_gds}, level {args.level or '-'}",
              f"deck {args.deck}, run by {args.klayout} in a copy set to one thread, {args.workers} clips at once",
              f"{len(spares)} spare cells in {len(clips)} clusters; clip = the cells' box grown by {args.margin:g} um, "
              f"cut {args.halo:g} um beyond it; markers that touch the clip match by rule within {args.tolerance:g} um"]

    # ------------------------------------------------------------------
    # DRC of every clip
    # ------------------------------------------------------------------
    # Each spare master is run alone too, so that the report can tell a
    # marker of the kit's own cell layout from one of the placement or the
    # tie nets.  Either kind fails.
    jobs = deck_jobs(clips, start_clips, eco_clips, lone_cells, args, deck, "c")
    markers, cell_markers, misses = run_jobs(jobs, args.workers, "cluster")
    drc_at = time.time()

    # ------------------------------------------------------------------
    # Clusters
    # ------------------------------------------------------------------
    lines += ["", "Clusters (clip box in um: left bottom right top; per rule: start/ECO markers)",
              f"{'Cluster':>7}  {'Clip':<31} {'Start':>6} {'ECO':>6} {'New':>5} {'Gone':>5}  By rule"]
    news = []
    totals = {}
    halo_start = halo_eco = 0
    for cluster, clip in clips.items():
        clip_text = box_text((clip.left, clip.bottom, clip.right, clip.top))
        if (cluster, "start") not in markers or (cluster, "eco") not in markers:
            lines.append(f"{cluster:>7}  {clip_text:<31} {'-':>6} {'-':>6} {'-':>5} {'-':>5}  DRC run failed")
            continue
        start = judged(markers[(cluster, "start")], clip)
        eco = judged(markers[(cluster, "eco")], clip)
        halo_start += len(markers[(cluster, "start")]) - len(start)
        halo_eco += len(markers[(cluster, "eco")]) - len(eco)
        new, gone = compare(start, eco, args.tolerance)
        start_counts, eco_counts, new_counts, gone_counts = counts(start), counts(eco), counts(new), counts(gone)
        rules = list(dict.fromkeys([marker[0] for marker in start] + [marker[0] for marker in eco]))
        by_rule = []
        for rule in rules:
            entry = f"{rule_label(rule)} {start_counts.get(rule, 0)}/{eco_counts.get(rule, 0)}"
            if rule in new_counts:
                entry += f" +{new_counts[rule]}"
            by_rule.append(entry)
            total = totals.setdefault(rule, [0, 0, 0, 0, 0])
            total[0] += start_counts.get(rule, 0)
            total[1] += eco_counts.get(rule, 0)
            total[2] += new_counts.get(rule, 0)
            total[3] += gone_counts.get(rule, 0)
            total[4] += 1 if rule in new_counts else 0
        lines.append(f"{cluster:>7}  {clip_text:<31} {len(start):>6} {len(eco):>6} {len(new):>5} {len(gone):>5}  "
                     + (", ".join(by_rule) or "no marker"))
        for marker in new:
            news.append((cluster, marker, *place_of(marker, boxes, cells[cluster], cell_markers, args.tolerance)))

    # A new marker that the master shows by itself belongs to the kit's
    # cell, and one in a rule that the start layout breaks in its clips too
    # is of a kind that the layout already has; both are listed.  A new
    # marker of a rule that every start clip keeps clean is a miss.
    start_rules = {rule for rule, total in totals.items() if total[0]}
    known = 0
    waived_count = 0
    if news:
        wide = max(len(rule_label(marker[0])) for _, marker, _, _ in news)
        lines += ["", "New markers (box in um: left bottom right top)",
                  f"{'Cluster':>7}  {'Rule':<{wide}}  {'Box':<31}  Place"]
        for cluster, marker, where, own in news:
            reason = None if own else waived(marker, waivers)
            if not own and marker[0] in start_rules:
                where += " (a rule that the start clips break too)"
                known += 1
            elif reason:
                where += f" (waived: {reason})"
                waived_count += 1
            lines.append(f"{cluster:>7}  {rule_label(marker[0]):<{wide}}  {box_text(marker[1:]):<31}  {where}")
            if not own and marker[0] not in start_rules and not reason:
                misses.append(f"new {rule_label(marker[0])} marker in cluster {cluster} at {box_text(marker[1:])}, {where}")

    if totals:
        wide = max(len(rule_label(rule)) for rule in totals)
        lines += ["", "Markers by rule over all clips (clusters: those with a new marker of the rule)",
                  f"{'Rule':<{wide}} {'Start':>7} {'ECO':>7} {'New':>5} {'Gone':>5} {'Clusters':>8}"]
        for rule, (start, eco, new, gone, clusters) in totals.items():
            lines.append(f"{rule_label(rule):<{wide}} {start:>7} {eco:>7} {new:>5} {gone:>5} {clusters:>8}")

    # ------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------
    compared = len([cluster for cluster in clips if (cluster, "start") in markers and (cluster, "eco") in markers])
    new_total = sum(total[2] for total in totals.values())
    own_total = sum(1 for entry in news if entry[3])
    lines += ["",
              f"{'clusters':<22} {len(clips):>8}",
              f"{'clusters compared':<22} {compared:>8}",
              f"{'DRC runs':<22} {len(jobs):>8}   {len(markers) + len(cell_markers)} wrote a readable report "
              f"({2 * len(clips)} clips, {len(lone_cells)} masters alone)",
              f"{'markers start':<22} {sum(total[0] for total in totals.values()):>8}",
              f"{'markers ECO':<22} {sum(total[1] for total in totals.values()):>8}",
              f"{'new markers':<22} {new_total:>8}",
              f"{'  on the master alone':<22} {own_total:>8}   the same marker at the same place in the master by itself",
              f"{'  in a start rule':<22} {known:>8}   of a rule that the start clips break too",
              f"{'  waived':<22} {waived_count:>8}   by --waivers, with their reasons above",
              f"{'  in a clean rule':<22} {new_total - own_total - known - waived_count:>8}   misses",
              f"{'clusters with new':<22} {len({entry[0] for entry in news}):>8}",
              f"{'gone markers':<22} {sum(total[3] for total in totals.values()):>8}",
              f"{'halo markers start':<22} {halo_start:>8}   in the halo alone, not judged",
              f"{'halo markers ECO':<22} {halo_eco:>8}   in the halo alone, not judged",
              f"{'time':<22} {drc_at - started:>8.1f} s  (cut {cut_at - started:.1f} s, DRC {drc_at - cut_at:.1f} s)"]
    for path, stamp in inputs.items():
        if not os.path.isfile(path) or os.stat(path).st_mtime != stamp:
            misses.append(f"{path} was rewritten during the check, so it must be run again")
    if compared != len(clips) and not misses:
        misses.append(f"only {compared} of {len(clips)} clusters were compared")
    lines += [f"miss: {miss}" for miss in misses]
    return finish(bool(misses))


if __name__ == "__main__":
    sys.exit(main())
