#!/usr/bin/env python3
# ============================================================================
# spare_clips.py : DRC deck on clips around every spare cluster
# ============================================================================

import argparse
import concurrent.futures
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
    pass


TURNED = ("E", "W", "FE", "FW")
MOST_WORKERS = 4


# ----------------------------------------------------------------------------
# Spare cells of the DEF
# ----------------------------------------------------------------------------
def read_spares(def_path):
    """Name, cluster, master, lower-left corner in um and orientation of
    every spare cell of the DEF, read by the spare map's reader."""
    try:
        design = spare_map.read_def(def_path)
    except (spare_map.SpareError, layout.LayoutError) as error:
        raise ClipError(str(error))
    spares = []
    for name, (master, status, x, y, orient) in design.components.items():
        found = spare_map.SPARE.match(name)
        if not found:
            continue
        if status not in ("PLACED", "FIXED", "COVER"):
            raise ClipError(f"spare cell {name} is not placed in {def_path}")
        spares.append((name, found.group(1), master, x / design.units, y / design.units, orient))
    if not spares:
        raise ClipError(f"no spare cell in {def_path} (no instance named spare_cNN_KIND)")
    return spares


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


def cut_clips(layout, top, clips, halo, folder, side):
    """Flat shapes of every layer under the top cell, cut to each clip grown
    by the halo, one GDS a clip."""
    written = {}
    layers = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    for cluster, clip in clips.items():
        area = clip.enlarged(halo, halo).to_itype(layout.dbu)
        out = db.Layout()
        out.dbu = layout.dbu
        cell = out.create_cell(f"clip_c{cluster}_{side}")
        shapes = 0
        for index in layers:
            region = db.Region(top.begin_shapes_rec_touching(index, area)) & db.Region(area)
            if region.is_empty():
                continue
            cell.shapes(out.layer(layout.get_info(index))).insert(region)
            shapes += region.count()
        if not shapes:
            raise ClipError(f"the {side} clip of cluster {cluster} holds no shape")
        path = os.path.abspath(os.path.join(folder, f"c{cluster}_{side}.gds"))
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
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="DRC deck on clips around every spare cluster, ECO against start.")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's final DEF")
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--start-gds", required=True, help="GDS of the layout that the ECO started from")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    parser.add_argument("--work", required=True, help="folder for the clips, DRC reports and logs")
    parser.add_argument("--level", help="name of the level in the report")
    parser.add_argument("--margin", type=float, default=2.0, help="growth of each cluster's box, um")
    parser.add_argument("--tolerance", type=float, default=0.005, help="match of a marker's box, um")
    parser.add_argument("--halo", type=float, default=1.0, help="cut beyond the clip on every side, um")
    parser.add_argument("--workers", type=int, default=MOST_WORKERS, help=f"DRC runs at once, at most {MOST_WORKERS}")
    parser.add_argument("--timeout", type=int, default=900, help="limit of one DRC run, s")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--waivers", help="file of waived markers: level, rule, box in um and the reason")
    args = parser.parse_args()

    started = time.time()
    lines = []

    def finish(failed):
        lines.append(f"spare_clips: {'FAIL' if failed else 'PASS'}")
        text = "\n".join(lines)
        print(text)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(text + "\n")
        return 1 if failed else 0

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
        lines.append(f"spare_clips: cannot check: {error}")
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
    jobs = []
    for cluster in clips:
        for side, written in (("start", start_clips), ("eco", eco_clips)):
            stem = os.path.abspath(os.path.join(args.work, f"c{cluster}_{side}"))
            jobs.append((cluster, side, args.klayout, deck, written[cluster],
                         stem + ".lyrdb", stem + ".log", args.timeout))
    for master, path in lone_cells.items():
        stem = path[:-len(".gds")]
        jobs.append((master, "cell", args.klayout, deck, path, stem + ".lyrdb", stem + ".log", args.timeout))
    markers = {}
    cell_markers = {}
    misses = []
    context = multiprocessing.get_context("spawn")
    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=args.workers, mp_context=context) as pool:
            for job, found, error in pool.map(run_deck, jobs):
                if error and job[1] == "cell":
                    misses.append(f"master {job[0]} alone: {error}")
                elif error:
                    misses.append(f"cluster {job[0]} {job[1]} clip: {error}")
                elif job[1] == "cell":
                    cell_markers[job[0]] = found
                else:
                    markers[(job[0], job[1])] = found
    except Exception as error:
        misses.append(f"the DRC runs stopped: {type(error).__name__}: {error}")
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
