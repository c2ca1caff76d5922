#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : share of SLVT cells in a netlist or DEF
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout    # noqa: E402
import netlist   # noqa: E402

# The specification's limit, in percent of the standard cells
SLVT_LIMIT = 28.0

FLAVOUR  = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of(path):
    """Master name of every instance of the layout or netlist."""
    if path.endswith(".def") or path.endswith(".def.gz"):
        design = layout.read_def(path)
        if "COMPONENTS" not in design.sections:
            raise layout.LayoutError(f"{path} has no COMPONENTS")
        return [component["master"] for component in design.components.values()]
    modules = netlist.read_netlists([path])
    return [master for module in modules.values() for master, _, _ in module.instances
            if master not in modules]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("input", help="netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest share in percent")
    parser.add_argument("--report", help="file for the figures")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.input):
            raise OSError(f"no file {args.input}")
        masters = masters_of(args.input)
    except (OSError, layout.LayoutError, netlist.NetlistError, ValueError, IndexError) as error:
        print(f"check_slvt: cannot check: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = other = 0
    for master in masters:
        match = FLAVOUR.search(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            other += 1
    cells = sum(counts.values())

    lines = [f"input {args.input}", f"{'flavour':<8} {'cells':>8} {'share':>7}"]
    for flavour in ("R", "L", "SL"):
        share = 100.0 * counts[flavour] / cells if cells else 0.0
        lines.append(f"{flavour:<8} {counts[flavour]:>8} {share:>6.1f}%")
    lines.append(f"{'total':<8} {cells:>8}")
    lines.append(f"not counted: {other} macros and blocks, {physical} tap, filler and decap cells")
    if cells == 0:
        lines.append("check_slvt: FAIL (no standard cells)")
        passed = False
    else:
        share = 100.0 * counts["SL"] / cells
        passed = share <= args.limit
        if not passed:
            lines.append(f"miss: SLVT share {share:.2f} % is over {args.limit:.0f} %")
        lines.append(f"check_slvt: {'PASS' if passed else 'FAIL'} (SLVT {share:.2f} %, limit {args.limit:.0f} %)")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
