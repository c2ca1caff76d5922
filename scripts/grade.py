#!/usr/bin/env python3
# ============================================================================
# grade.py : a speed grade's constraints and design description
# ============================================================================
"""Write a grade's or a product's copy of a func-mode SDC or of a design description.

The copy differs from its base only in the core clock's period (and, for a
description, in the constraints that it names and, with --lanes, in the
define ULC_LANES that it sets for the design and for the bench).  Anything
that cannot be read as expected stops the script with an error.
"""

import argparse
import json
import re
import sys
from pathlib import Path

CLOCK = re.compile(r"^(create_clock\s+-name\s+clk\s+-period\s+)(\S+)(\s+\[get_ports clk\]\s*)$")
BANNER = re.compile(r"^# (\S+) : (.+)$")


def fail(text):
    sys.exit(f"grade: {text}")


def grade_sdc(base, out_name, period_ps, grade):
    lines = base.read_text().splitlines()
    clocks = [number for number, line in enumerate(lines) if CLOCK.match(line)]
    if len(clocks) != 1:
        fail(f"{base}: {len(clocks)} create_clock lines for clk, expected 1")
    if sum(1 for line in lines if re.match(r"^\s*create_clock\b.*\bclk\b", line)) != 1:
        fail(f"{base}: clk is created by a line of another form")

    banner = BANNER.match(lines[1]) if len(lines) > 2 else None
    if not banner or banner.group(1) != base.name or not lines[0].startswith("# ====="):
        fail(f"{base}: no banner with the file's name on its second line")

    graded = list(lines)
    graded[1] = f"# {out_name} : {banner.group(2)}, {grade}"
    match = CLOCK.match(lines[clocks[0]])
    graded[clocks[0]] = f"{match.group(1)}{period_ps:g}{match.group(3)}".rstrip()
    graded.insert(3, f"# Written by scripts/grade.py from {base.name}; only clk's period differs.")
    return "\n".join(graded) + "\n"


def grade_design(base, period_ns, sdc_map, lanes=None):
    try:
        design = json.loads(base.read_text())
    except json.JSONDecodeError as error:
        fail(f"{base}: {error}")

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1 or set(clocks[0]) != {"port", "period_ns", "target_ns"}:
        fail(f"{base}: no single clk entry with period_ns and target_ns")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    named = design.get("flow", {}).get("sdc")
    if named is not None and sdc_map:
        for number, path in enumerate(named):
            if path in sdc_map:
                named[number] = sdc_map[path]
        if not any(path in sdc_map.values() for path in named):
            fail(f"{base}: its flow names none of {sorted(sdc_map)}")

    if lanes is not None:
        if "defines" in design or "defines" in design.get("bench", {}):
            fail(f"{base}: it sets defines already")
        if "bench" not in design:
            fail(f"{base}: no bench to set ULC_LANES for")
        design["defines"] = {"ULC_LANES": str(lanes)}
        design["bench"]["defines"] = {"ULC_LANES": str(lanes)}
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["sdc", "design"])
    parser.add_argument("base", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--grade", default="1.1 GHz grade")
    parser.add_argument("--lanes", type=int, help="a description's ULC_LANES, for the design and the bench")
    parser.add_argument("--sdc", action="append", default=[],
                        help="BASE=GRADED: a constraints file that the description names")
    args = parser.parse_args()

    if not args.base.is_file():
        fail(f"no file {args.base}")
    if args.lanes is not None and (args.kind != "design" or args.lanes < 1):
        fail("--lanes is for a design description, and at least 1")
    if args.kind == "sdc":
        text = grade_sdc(args.base, args.out.name, args.period_ns * 1000, args.grade)
    else:
        sdc_map = dict(item.split("=", 1) for item in args.sdc)
        text = grade_design(args.base, args.period_ns, sdc_map, args.lanes)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)


if __name__ == "__main__":
    main()
