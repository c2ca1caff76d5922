#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst setup and hold paths, by level and flat
# ============================================================================

import argparse
import os
import re
import sys

COUNT = 10

# Time units of the reports.  The sign-off command's timing sessions set ns,
# and flat_timing.tcl sets ps.
SIGNOFF_SCALE = 1000.0
FLAT_SCALE    = 1.0

FIELDS     = ("Startpoint", "Endpoint", "Path Group", "Path Type")
FIELD      = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):\s*(\S.*?)\s*$")
SLACK      = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
SLACK_WORD = re.compile(r"(^|\s)slack\s*(\(|$)")


class PathError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def read_paths(path, scale):
    """Every path of a full path report: start, end, group, type and slack in ps."""
    if not os.path.isfile(path):
        raise PathError(f"no file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise PathError(f"{path}: no paths")
    paths = []
    for index, first in enumerate(starts):
        last = starts[index + 1] if index + 1 < len(starts) else len(lines)
        found = {}
        for line in lines[first:last]:
            match = FIELD.match(line)
            if match and match.group(1) not in found:
                found[match.group(1)] = match.group(2)
                continue
            match = SLACK.match(line)
            if match:
                if "slack" in found:
                    raise PathError(f"{path}:{first + 1}: a path with two slack lines")
                found["slack"] = float(match.group(1)) * scale
            elif SLACK_WORD.search(line) and "slack" not in found:
                raise PathError(f"{path}: cannot read the slack line '{line.strip()}'")
        missing = [name for name in FIELDS + ("slack",) if name not in found]
        if missing:
            raise PathError(f"{path}:{first + 1}: a path without {', '.join(missing)}")
        if found["Path Type"] not in ("max", "min"):
            raise PathError(f"{path}:{first + 1}: path type '{found['Path Type']}'")
        paths.append({"start": found["Startpoint"].split()[0], "end": found["Endpoint"].split()[0],
                      "group": found["Path Group"], "type": found["Path Type"], "slack": found["slack"]})
    return paths


def section(paths, kind, path):
    chosen = [item for item in paths if item["type"] == kind]
    if not chosen:
        raise PathError(f"{path}: no {kind} paths")
    return chosen


# ----------------------------------------------------------------------------
# Excerpt
# ----------------------------------------------------------------------------
def carried(paths):
    groups = {}
    for item in paths:
        groups.setdefault(item["group"], []).append(item)
    return groups


def worst_lines(paths, count):
    """The count worst paths of a report, with what the report leaves unsaid."""
    groups = carried(paths)
    ordered = sorted(paths, key=lambda item: item["slack"])[:count]
    text = [f"  paths in the report by group: {', '.join(f'{group} {len(items)}' for group, items in sorted(groups.items()))}"]

    # A group cut short may hide paths, though none worse than its last one
    # carried, so only the lines up to that slack are sure of their rank.
    short = {group: items for group, items in groups.items() if len(items) < count}
    if short:
        limit = min(max(item["slack"] for item in items) for items in short.values())
        sure = sum(1 for item in ordered if item["slack"] <= limit)
        text.append(f"  note: the report carries fewer than {count} paths of group {', '.join(sorted(short))}, "
                    f"so only the first {sure} lines are sure to be the worst overall")
    return text + table(ordered)


def table(paths, labels=None):
    labels = labels or [""] * len(paths)
    head = "Check" if any(labels) else ""
    width_label = max(len(head), *(len(label) for label in labels))
    width_group = max(len("Group"), *(len(item["group"]) for item in paths))
    width_start = max(len("Startpoint"), *(len(item["start"]) for item in paths))
    rows = [(head, "Slack (ps)", "Group", "Startpoint", "Endpoint")]
    rows += [(label, f"{item['slack']:+.1f}", item["group"], item["start"], item["end"])
             for label, item in zip(labels, paths)]
    lines = []
    for label, slack, group, start, end in rows:
        line = f"  {label:<{width_label}}  " if width_label else "  "
        lines.append(f"{line}{slack:>10}  {group:<{width_group}}  {start:<{width_start}}  {end}")
    return lines


def excerpt(name, reports, count):
    """Setup at SS and hold at FF in func, and the worst of each in shift."""
    lines = []
    for title, (path, scale, kind) in (("func, setup at SS", reports["func_setup"]),
                                        ("func, hold at FF", reports["func_hold"])):
        paths = section(read_paths(path, scale), kind, path)
        lines += ["", f"{name}, {title} ({path})"] + worst_lines(paths, count)
    shift, sources = [], []
    for (path, scale, kind) in (reports["shift_setup"], reports["shift_hold"]):
        paths = section(read_paths(path, scale), kind, path)
        shift.append(min(paths, key=lambda item: item["slack"]))
        sources.append(path)
    lines += ["", f"{name}, shift, worst paths ({', '.join(sources)})"]
    return lines + table(shift, ["setup at SS", "hold at FF"])


def signoff_reports(directory):
    """The sign-off command's reports: MODE/CORNER/setup.rpt and hold.rpt."""
    def report(mode, corner, check):
        kind = "max" if check == "setup" else "min"
        return os.path.join(directory, mode, corner, f"{check}.rpt"), SIGNOFF_SCALE, kind
    return {"func_setup": report("func", "SS", "setup"), "func_hold": report("func", "FF", "hold"),
            "shift_setup": report("shift", "SS", "setup"), "shift_hold": report("shift", "FF", "hold")}


def flat_reports(directory):
    """The flat sessions' reports, setup and hold paths in each file."""
    def report(mode, corner, kind):
        return os.path.join(directory, f"timing_{mode}_{corner}_paths.rpt"), FLAT_SCALE, kind
    return {"func_setup": report("func", "slow", "max"), "func_hold": report("func", "fast", "min"),
            "shift_setup": report("shift", "slow", "max"), "shift_hold": report("shift", "fast", "min")}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Excerpt of the worst setup and hold paths.")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=DIR",
                        help="a level and the sign-off command's timing folder of it")
    parser.add_argument("--flat", help="folder of the flat timing path reports")
    parser.add_argument("--count", type=int, default=COUNT)
    parser.add_argument("--report", help="file for the excerpt")
    args = parser.parse_args()

    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    lines = [f"Worst paths, up to {args.count} a section, slack in ps"]
    try:
        if not args.signoff and not args.flat:
            raise PathError("no reports named")
        for entry in args.signoff:
            if "=" not in entry:
                raise PathError(f"--signoff {entry} is not LEVEL=DIR")
            name, directory = entry.split("=", 1)
            lines += excerpt(name, signoff_reports(directory), args.count)
        if args.flat:
            lines += excerpt("flat", flat_reports(args.flat), args.count)
    except (PathError, OSError, ValueError) as error:
        print(f"worst_paths: FAIL: {error}")
        return 1

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
