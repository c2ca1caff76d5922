#!/usr/bin/env python3
# ============================================================================
# power_split.py : flattened logic's power by the unit it feeds
# ============================================================================
"""Power of cells that synthesis flattened, by the unit whose registers they feed.

Reads a level's gate netlist and the sign-off run's instances.tsv.  Every
standard cell whose name carries no hierarchy is followed forward through
other such cells to the registers, macros and ports that it reaches, and its
power is shared equally among the units of those endpoints (the first level
of their instance names; ports count as "ports").  Clock-tree cells are left
out.  A cell of the table that is not in the netlist, or a netlist line that
cannot be read, fails the run.
"""

import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload)|clock_balance")


def fail(text):
    sys.exit(f"power split: {text}")


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else None


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"no file {path}")
    body = text[text.index(");", text.index("module ")) + 2:]
    cells, drivers, loads = {}, {}, collections.defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign", "module", "endmodule", "inout"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = master
        for pin, net in CONNECTION.findall(pins):
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)
    if not cells:
        fail(f"{path} has no cell")
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+);", text, re.M):
        outputs.add(match.group(1))
    return cells, drivers, loads, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    args = parser.parse_args()

    cells, drivers, loads, outputs = read_netlist(args.netlist)
    fanout = collections.defaultdict(list)
    for net, driver in drivers.items():
        fanout[driver].extend(loads.get(net, []))
        if net.split("[")[0] in outputs:
            fanout[driver].append("ports.")

    reached = {}

    def endpoints(start):
        found, seen, stack = set(), {start}, [start]
        while stack:
            cell = stack.pop()
            for load in fanout.get(cell, []):
                unit = unit_of(load)
                if unit is not None:
                    found.add(unit)
                elif load not in seen:
                    seen.add(load)
                    stack.append(load)
        return found

    power = collections.defaultdict(float)
    total = 0.0
    try:
        rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    except OSError:
        fail(f"no file {args.instances}")
    for row in rows:
        name = row["instance"].lstrip("\\")
        if unit_of(name) is not None or CLOCK_TREE.search(name):
            continue
        watts = float(row["total_w"])
        if watts == 0.0:
            continue
        if name not in cells:
            fail(f"{name} of the table is not in the netlist")
        units = reached.setdefault(name, endpoints(name))
        total += watts
        if not units:
            power["(none)"] += watts
            continue
        for unit in units:
            power[unit] += watts / len(units)

    print(f"{'unit':<20} {'mW':>9}")
    for unit, watts in sorted(power.items(), key=lambda item: -item[1]):
        print(f"{unit:<20} {watts * 1000:9.3f}")
    print(f"{'total':<20} {total * 1000:9.3f}")


if __name__ == "__main__":
    main()
