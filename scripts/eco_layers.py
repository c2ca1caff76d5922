#!/usr/bin/env python3
# ============================================================================
# eco_layers.py : what a metal-only ECO changed, from the start and ECO DEFs
# ============================================================================
"""Compares two DEFs of one design, the start of an ECO and its result.

The components (every cell with its master, place, orientation and status),
the pins and the special nets must be equal: a metal-only ECO changes no
base layer. Every net whose connections or routing differ is listed, and
must be among the nets that the ECO names as routed anew. The report gives
the metal and via layers that the old and new wires of those nets use,
each of which is a mask that the ECO changes.

Fails on an unreadable DEF, a changed component, pin or special net, a
changed net that the ECO did not list, a listed net without a change, or
a DEF without a NETS section.
"""

import argparse
import re
import sys


class DefError(Exception):
    pass


def read_def(path):
    """Sections of a DEF: components and pins as text by name, special nets
    as one text, nets as (connections, routing statements)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"no file {path} ({error.strerror})")
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise DefError(f"{path}: no {name} section")
        sections[name] = (int(match.group(1)), match.group(2))

    def statements(body, section, count):
        items = {}
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            if not statement.startswith("- "):
                raise DefError(f"{path}: cannot read {section} statement '{statement[:60]}'")
            name = statement.split()[1]
            items[name] = statement
        if len(items) != count:
            raise DefError(f"{path}: {section} declares {count} items and holds {len(items)}")
        return items

    components = statements(sections["COMPONENTS"][1], "COMPONENTS", sections["COMPONENTS"][0])
    pins = statements(sections["PINS"][1], "PINS", sections["PINS"][0])
    nets = {}
    for name, statement in statements(sections["NETS"][1], "NETS", sections["NETS"][0]).items():
        head, _, routing = statement.partition("+ ROUTED")
        connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        nets[name] = (connections, " ".join(routing.split()))
    return components, pins, sections["SPECIALNETS"][1], nets


def layers_of(routing):
    """Metal layers and vias named in a net's routing statements."""
    metals = set(re.findall(r"(?:^|NEW )(M\d+)\b", routing))
    vias = set(re.findall(r"\)\s+([A-Za-z]\w*)(?=\s|$)", routing)) - {"RECT", "NEW", "MASK"}
    return metals, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the ECO's start DEF")
    parser.add_argument("--eco", required=True, help="the ECO's result DEF")
    parser.add_argument("--nets", required=True, help="the nets that the ECO routed anew, one a line")
    parser.add_argument("--report", help="report file (default: standard output only)")
    args = parser.parse_args()

    lines = []
    misses = []

    def say(text=""):
        lines.append(text)

    try:
        start = read_def(args.start)
        eco = read_def(args.eco)
        try:
            with open(args.nets) as handle:
                listed = {line.strip() for line in handle if line.strip()}
        except OSError as error:
            raise DefError(f"no file {args.nets} ({error.strerror})")
        if not listed:
            raise DefError(f"{args.nets} lists no net")
    except DefError as error:
        print(f"eco_layers: cannot compare: {error}")
        print("eco_layers: FAIL")
        return 1

    start_cells, start_pins, start_special, start_nets = start
    eco_cells, eco_pins, eco_special, eco_nets = eco
    say(f"start {args.start}: {len(start_cells)} components, {len(start_nets)} nets")
    say(f"ECO   {args.eco}: {len(eco_cells)} components, {len(eco_nets)} nets")

    # Base layers: cells, pins and the supply nets stay as they are
    changed_cells = sorted(name for name in set(start_cells) | set(eco_cells)
                           if start_cells.get(name) != eco_cells.get(name))
    for name in changed_cells[:10]:
        misses.append(f"component {name} differs")
    if len(changed_cells) > 10:
        misses.append(f"and {len(changed_cells) - 10} more components differ")
    changed_pins = sorted(name for name in set(start_pins) | set(eco_pins)
                          if start_pins.get(name) != eco_pins.get(name))
    for name in changed_pins:
        misses.append(f"pin {name} differs")
    if " ".join(start_special.split()) != " ".join(eco_special.split()):
        misses.append("the special nets differ")
    say(f"components changed          {len(changed_cells)}")
    say(f"pins changed                {len(changed_pins)}")

    # Signal nets
    changed = sorted(name for name in set(start_nets) | set(eco_nets)
                     if start_nets.get(name) != eco_nets.get(name))
    for name in changed:
        if name not in listed:
            misses.append(f"net {name} changed and is not listed as routed anew")
    for name in sorted(listed - set(changed)):
        misses.append(f"listed net {name} has not changed")
    new = [name for name in changed if name not in start_nets]
    say(f"nets changed                {len(changed)} ({len(new)} new)")
    say(f"nets listed as routed anew  {len(listed)}")

    metals_old, vias_old, metals_new, vias_new = set(), set(), set(), set()
    say()
    say(f"{'Net':28s} {'old wire':28s} new wire")
    for name in changed:
        old_metals, old_vias = layers_of(start_nets[name][1]) if name in start_nets else (set(), set())
        new_metals, new_vias = layers_of(eco_nets[name][1]) if name in eco_nets else (set(), set())
        if name in eco_nets and not eco_nets[name][1]:
            misses.append(f"net {name} has no routing in the ECO")
        metals_old |= old_metals
        vias_old |= old_vias
        metals_new |= new_metals
        vias_new |= new_vias
        say(f"{name:28s} {' '.join(sorted(old_metals)) or '-':28s} {' '.join(sorted(new_metals)) or '-'}")

    def natural(items):
        return sorted(items, key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item)])

    say()
    say(f"metal layers changed        {' '.join(natural(metals_old | metals_new))}")
    say(f"vias by name                {' '.join(natural(vias_old | vias_new))}")

    say()
    for miss in misses:
        say(f"MISS {miss}")
    say(f"eco_layers: {'FAIL' if misses else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
