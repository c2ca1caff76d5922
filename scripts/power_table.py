#!/usr/bin/env python3
# ============================================================================
# power_table.py : sign-off power by cell group and unit
# ============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.05
COLUMNS      = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Kit cell families
KIT_CELL      = re.compile(r"^(?P<stem>\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL      = re.compile(r"^(TAPCELL(_WITH_FILLER)?|FILLER(xp5)?|DECAPx\d+|TIEHIx1|TIELOx1)$")
CLOCK_GATE    = re.compile(r"^ICGx")
SEQUENTIAL    = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*x[0-9p]+\w*$")
BUFFER        = re.compile(r"^(BUF|INV|CKINVDC|HB\d)x[0-9p]+\w*$")
COMBINATIONAL = re.compile(r"^(A2O1A1I|A2O1A1O1I|O2A1O1I|AOI?\d+|OAI?\d+|N?AND\d|N?OR\d|XN?OR2"
                           r"|MAJI?|FA|HA)x[0-9p]+\w*$")

# The tree builder names its buffers and dummy loads clkbuf_* and clkload*,
# and the top's balance buffers for the partitions carry clock_balance.
CLOCK_BUFFER  = re.compile(r"^clkbuf_|^clkload|clock_balance")

# Memories named in the memory lines
MEMORY_ROLES = (
    ("weight buffers", re.compile(r"^fakeregfile_32x46$")),
    ("factor banks",   re.compile(r"^fakeram_")),
)

GROUPS = ("macro", "clock", "sequential", "combinational", "physical")
GROUP_TITLES = {
    "macro":         "macros",
    "clock":         "clock tree",
    "sequential":    "sequential",
    "combinational": "combinational",
    "physical":      "physical only",
}


class PowerError(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise PowerError(f"no file {path} ({what})")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_config(path, root):
    """[power] macro_mw, [[macro]] entries and [vars] of a configuration and its includes."""
    settings = {"macro_mw": {}, "macros": {}, "vars": {}}

    def visit(full, chain):
        need_file(full, "configuration")
        if full in chain:
            raise PowerError(f"{full} includes itself")
        try:
            with open(full, "rb") as handle:
                data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise PowerError(f"cannot read {full}: {error}")

        includes = data.get("include", [])
        for included in [includes] if isinstance(includes, str) else includes:
            visit(os.path.normpath(os.path.join(root, included)), chain + [full])

        for macro, value in data.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(value, (int, float)):
                raise PowerError(f"{full}: power.macro_mw.{macro} is not a number")
            if macro in settings["macro_mw"] and settings["macro_mw"][macro] != value:
                raise PowerError(f"{full}: power.macro_mw.{macro} is set twice")
            settings["macro_mw"][macro] = float(value)
        for entry in data.get("macro", []):
            if "name" not in entry:
                raise PowerError(f"{full}: a [[macro]] has no name")
            settings["macros"].setdefault(entry["name"], {}).update(entry)
        settings["vars"].update(data.get("vars", {}))

    visit(os.path.normpath(path), [])
    return settings


def read_report(path):
    need_file(path, "sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        raise PowerError(f"cannot read {path}: not a report")
    return report


def power_figure(report, path):
    figures = report.get("figures")
    value = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise PowerError(f"{path} has no power figure (figures.power_mw)")
    return float(value)


def read_instances(path):
    need_file(path, "instance power")
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise PowerError(f"{path} is empty")

    header = lines[0].split("\t")
    for column in COLUMNS:
        if column not in header:
            raise PowerError(f"{path} has no column '{column}'")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise PowerError(f"{path} line {number}: cannot parse line ({len(fields)} fields, "
                             f"{len(header)} expected)")
        name = fields[index["instance"]]
        cell = fields[index["cell"]]
        if not name or not cell:
            raise PowerError(f"{path} line {number}: cannot parse line (empty instance or cell)")
        try:
            values = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            raise PowerError(f"{path} line {number}: cannot parse line (not a number)")
        if not all(math.isfinite(value) for value in values):
            raise PowerError(f"{path} line {number}: cannot parse line (not a finite number)")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
            raise PowerError(f"{path} line {number}: total_w of {name} is not the sum of its parts")
        if name in seen:
            raise PowerError(f"{path} line {number}: instance {name} is listed twice")
        seen.add(name)
        rows.append((name, cell, internal * 1e3, switching * 1e3, leakage * 1e3))
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return rows


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def cell_group(name, cell, macros):
    match = KIT_CELL.match(cell)
    if not match:
        if cell in macros:
            return "macro"
        raise PowerError(f"unknown cell kind {cell} (instance {name}): neither a kit cell "
                         f"nor a [[macro]] of the configuration")
    stem = match.group("stem")
    leaf = name.rsplit(".", 1)[-1]
    if PHYSICAL.match(stem):
        return "physical"
    if CLOCK_GATE.match(stem):
        return "clock"
    if SEQUENTIAL.match(stem):
        return "sequential"
    if BUFFER.match(stem):
        return "clock" if CLOCK_BUFFER.search(leaf) else "combinational"
    if COMBINATIONAL.match(stem):
        return "combinational"
    raise PowerError(f"unknown cell kind {cell} (instance {name})")


def unit_of(name, group):
    if "." in name:
        return name.split(".", 1)[0]
    return name if group == "macro" else "(level)"


def expand_vars(text, variables):
    return re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), match.group(0))), text)


class MacroPower:
    """Power that the sign-off adds to each macro instance."""

    def __init__(self, settings, root, top_report):
        self.settings = settings
        self.root = root
        self.top_inputs = top_report.get("inputs") if isinstance(top_report.get("inputs"), dict) else {}
        self.blocks = {}

    def added(self, cell):
        if cell in self.settings["macro_mw"]:
            return self.settings["macro_mw"][cell], "power.macro_mw"
        entry = self.settings["macros"].get(cell, {})
        if "report" not in entry and "gds" not in entry:
            return 0.0, "Liberty only"
        block = self.block(cell, entry)
        return block["power_mw"], f"own run {block['path']}"

    def block(self, cell, entry):
        if cell not in self.blocks:
            path = expand_vars(entry.get("report", f"build/signoff/{cell}/report.json"),
                               self.settings["vars"])
            full = os.path.normpath(os.path.join(self.root, path))
            report = read_report(full)
            with open(full, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            self.blocks[cell] = {
                "path":     path,
                "power_mw": power_figure(report, full),
                "verdict":  report.get("verdict", "none"),
                "same":     self.top_inputs.get(path) == digest if path in self.top_inputs else None,
            }
        return self.blocks[cell]


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
def empty_sum():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "added": 0.0}


def add_to(entry, internal, switching, leakage, added):
    entry["cells"] += 1
    entry["internal"] += internal
    entry["switching"] += switching
    entry["leakage"] += leakage
    entry["added"] += added


def total_of(entry):
    return entry["internal"] + entry["switching"] + entry["leakage"] + entry["added"]


def summarize(rows, settings, macro_power):
    groups = {group: empty_sum() for group in GROUPS}
    units = {}
    macros = {}
    for name, cell, internal, switching, leakage in rows:
        group = cell_group(name, cell, settings["macros"])
        added = macro_power.added(cell)[0] if group == "macro" else 0.0
        add_to(groups[group], internal, switching, leakage, added)
        if group == "macro":
            add_to(macros.setdefault(cell, empty_sum()), internal, switching, leakage, added)

        unit = units.setdefault(unit_of(name, group), {"cells": 0, "leakage": 0.0,
                                                       **{key: 0.0 for key in GROUPS}})
        unit["cells"] += 1
        if group == "macro":
            unit["macro"] += internal + switching + leakage + added
        else:
            unit[group] += internal + switching
            unit["leakage"] += leakage
    return groups, units, macros


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def shown(value):
    """Value as printed to three places, without a sign on zero."""
    return 0.0 if abs(value) < 0.0005 else value


def ruled(title, rule):
    return [rule * 78, title, rule * 78]


def group_table(groups, macros, grand):
    line = "{:<26} {:>7} {:>10} {:>10} {:>10} {:>10} {:>10} {:>6}"
    lines = [line.format("group", "cells", "internal", "switching", "leakage", "added", "total", "share")]
    rows = []

    def row(title, entry, leakage=True):
        total = total_of(entry) if leakage else total_of(entry) - entry["leakage"]
        leak = f"{entry['leakage']:.3f}" if leakage else "-"
        added = f"{entry['added']:.3f}" if entry["added"] else "-"
        lines.append(line.format(title, entry["cells"], f"{entry['internal']:.3f}",
                                 f"{entry['switching']:.3f}", leak, added, f"{total:.3f}",
                                 f"{100.0 * total / grand:.1f}%" if grand else "-"))
        rows.append((title, entry, total))

    row(GROUP_TITLES["macro"], groups["macro"])
    for cell in sorted(macros, key=lambda name: -total_of(macros[name])):
        row(f"  {cell}", macros[cell])
    for group in GROUPS[1:]:
        row(GROUP_TITLES[group], groups[group], leakage=False)

    cells_leakage = sum(groups[group]["leakage"] for group in GROUPS[1:])
    cells = sum(groups[group]["cells"] for group in GROUPS[1:])
    leakage_entry = {"cells": cells, "internal": 0.0, "switching": 0.0,
                     "leakage": cells_leakage, "added": 0.0}
    lines.append(line.format("leakage (standard cells)", cells, "-", "-", f"{cells_leakage:.3f}", "-",
                             f"{cells_leakage:.3f}", f"{100.0 * cells_leakage / grand:.1f}%" if grand else "-"))
    rows.append(("leakage (standard cells)", leakage_entry, cells_leakage))

    everything = empty_sum()
    for group in GROUPS:
        for key in everything:
            everything[key] += groups[group][key]
    lines.append(line.format("total", everything["cells"], f"{everything['internal']:.3f}",
                             f"{everything['switching']:.3f}", f"{everything['leakage']:.3f}",
                             f"{everything['added']:.3f}", f"{total_of(everything):.3f}", "100.0%"))
    rows.append(("total", everything, total_of(everything)))
    return lines, rows


def unit_table(units):
    physical = any(unit["physical"] for unit in units.values())
    keys = ["macro", "clock", "sequential", "combinational"] + (["physical"] if physical else []) + ["leakage"]
    titles = {"macro": "macro", "clock": "clock", "sequential": "seq", "combinational": "comb",
              "physical": "phys", "leakage": "leakage"}
    line = "{:<24} {:>7}" + " {:>9}" * len(keys) + " {:>10}"
    lines = [line.format("unit", "cells", *[titles[key] for key in keys], "total")]
    rows = []
    ordered = sorted(units.items(), key=lambda item: (-sum(item[1][key] for key in keys), item[0]))
    for name, unit in ordered:
        total = sum(unit[key] for key in keys)
        lines.append(line.format(name, unit["cells"], *[f"{unit[key]:.3f}" for key in keys], f"{total:.3f}"))
        rows.append((name, unit, total))
    return lines, rows


def memory_lines(macros):
    lines = []
    rows = []
    for role, pattern in MEMORY_ROLES:
        cells = sorted(cell for cell in macros if pattern.match(cell))
        if not cells:
            continue
        entry = empty_sum()
        for cell in cells:
            for key in entry:
                entry[key] += macros[cell][key]
        kinds = ", ".join(f"{macros[cell]['cells']} x {cell}" for cell in cells)
        lines.append(f"{role + ':':<16} {total_of(entry):9.3f} mW   ({kinds})")
        lines.append(f"{'':<16} internal {entry['internal']:.3f}, switching {entry['switching']:.3f}, "
                     f"leakage {entry['leakage']:.3f}, stated {entry['added']:.3f}")
        rows.append((role, entry, total_of(entry)))
    return lines, rows


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by cell group and by unit.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the run")
    parser.add_argument("--report", required=True, help="report.json of the run")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    parser.add_argument("--root", default=".", help="project root of the run, for a block's report")
    parser.add_argument("--config-root", help="tree for the configuration's includes (default: --root)")
    parser.add_argument("--output", help="file for the text report")
    parser.add_argument("--tsv", help="file for the tables as TSV")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_MW, help="largest difference in mW")
    args = parser.parse_args()

    try:
        settings = read_config(args.config, args.config_root or args.root)
        report = read_report(args.report)
        power_mw = power_figure(report, args.report)
        rows = read_instances(args.instances)
        macro_power = MacroPower(settings, args.root, report)
        groups, units, macros = summarize(rows, settings, macro_power)
    except PowerError as error:
        print(f"power_table: FAIL: {error}")
        return 1

    instances_mw = sum(internal + switching + leakage for _, _, internal, switching, leakage in rows)
    added_mw = groups["macro"]["added"]
    rebuilt_mw = instances_mw + added_mw
    difference = rebuilt_mw - power_mw
    passed = abs(difference) <= args.tolerance

    lines = ruled(f"Power of {report.get('name', args.report)} by group and unit (mW)", "=")
    lines += [f"run            {args.report} (verdict {report.get('verdict', 'none')})",
              f"instances      {args.instances} ({len(rows)} rows)",
              f"configuration  {args.config}", ""]

    lines += ruled("By group", "-")
    table, group_rows = group_table(groups, macros, rebuilt_mw)
    lines += table
    lines += ["", "Clock tree: every ICG cell, and the buffers and inverters whose name starts",
              "with clkbuf_ or clkload or holds clock_balance. Leakage of standard cells has",
              "its own row; macros keep theirs. Added is what the sign-off adds to a macro.", ""]

    lines += ruled("By unit", "-")
    table, unit_rows = unit_table(units)
    lines += table
    lines += ["", "A unit is the first hierarchy level of the instance name. Cells that",
              "synthesis flattened carry no hierarchy and count under (level).", ""]

    memory, memory_rows = memory_lines(macros)
    if memory:
        lines += ruled("Memories", "-")
        lines += memory + [""]

    lines += ruled("Totals", "-")
    lines.append(f"{'instances.tsv':<46} {instances_mw:10.3f}")
    for cell in sorted(macros):
        added, source = macro_power.added(cell)
        count = macros[cell]["cells"]
        lines.append(f"{'  added, ' + cell:<30} {count:>3} x {added:8.3f}  {count * added:10.3f}   {source}")
    for cell, block in sorted(macro_power.blocks.items()):
        if block["same"] is None:
            read = "not among the run's inputs"
        else:
            read = "as the run read it" if block["same"] else "changed since the run read it"
        lines.append(f"  {cell} run verdict {block['verdict']}, report {read}")
    lines.append(f"{'reconstruction':<46} {rebuilt_mw:10.3f}")
    lines.append(f"{'sign-off power_mw':<46} {power_mw:10.3f}")
    lines.append(f"{'difference':<46} {shown(difference):10.3f}   (at most {args.tolerance:.3f})")

    figures = report.get("figures", {})
    compared = (("clock_power_mw", ["clock"]), ("sequential_power_mw", ["sequential"]),
                ("combinational_power_mw", ["combinational", "physical"]), ("macro_power_mw", ["macro"]))
    lines += ["", "Sign-off group figures, each with its leakage, against this table:"]
    for figure, keys in compared:
        ours = sum(total_of(groups[key]) for key in keys)
        value = figures.get(figure)
        if isinstance(value, (int, float)) and not isinstance(value, bool):
            lines.append(f"  {figure:<24} {value:10.3f}   table {ours:10.3f}   difference {shown(ours - value):8.3f}")
        else:
            lines.append(f"  {figure:<24} {'-':>10}   table {ours:10.3f}   (not in the report)")

    lines.append("")
    if passed:
        lines.append(f"power_table: PASS (reconstruction {rebuilt_mw:.3f} mW, power_mw {power_mw:.3f} mW)")
    else:
        lines.append(f"power_table: FAIL: reconstruction {rebuilt_mw:.3f} mW differs from power_mw "
                     f"{power_mw:.3f} mW by {abs(difference):.3f} mW (more than {args.tolerance:.3f})")

    text = "\n".join(lines)
    print(text)
    if args.output:
        os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    if args.tsv:
        os.makedirs(os.path.dirname(args.tsv) or ".", exist_ok=True)
        split = ("macro", "clock", "sequential", "combinational", "physical", "leakage")
        with open(args.tsv, "w") as handle:
            handle.write("table\trow\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tadded_mw\t"
                         + "\t".join(f"unit_{key}_mw" for key in split) + "\ttotal_mw\n")
            blank_split = "\t" * len(split)
            for table_name, table_rows in (("group", group_rows), ("memory", memory_rows)):
                for title, entry, total in table_rows:
                    handle.write(f"{table_name}\t{title.strip()}\t{entry['cells']}\t{entry['internal']:.6f}\t"
                                 f"{entry['switching']:.6f}\t{entry['leakage']:.6f}\t{entry['added']:.6f}"
                                 f"{blank_split}\t{total:.6f}\n")
            for name, unit, total in unit_rows:
                handle.write(f"unit\t{name}\t{unit['cells']}\t\t\t\t\t"
                             + "\t".join(f"{unit[key]:.6f}" for key in split) + f"\t{total:.6f}\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
