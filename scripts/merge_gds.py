#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : routed DEF and kit cell layouts into one GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


class MergeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_design(def_path, tech_path, lef_paths):
    """The DEF's wires, vias and pins, with every cell left as an empty
    ghost cell, on the layers of the kit's KLayout technology."""
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF relative to the flow's folder; the full
    # list is given here with absolute paths instead.
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False
    # 2: no LEF geometry for any cell, its layout comes from a GDS file
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MergeError(f"{def_path}: {len(tops)} top cells")
    return layout, tops[0]


def read_cells(layout, gds_paths):
    """Fills the ghost cells from the kit's GDS files, by cell name."""
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_paths:
        layout.read(path, options)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_cells(layout, top, empty_names):
    """Every cell under the top has a layout, except the listed macros, which
    stay empty cells.  Returns the counts of drawn and empty masters."""
    drawn = 0
    empty = []
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in empty_names:
            cell.ghost_cell = False
            empty.append(cell.name)
        elif cell.is_empty() or cell.is_ghost_cell():
            missing.append(cell.name)
        else:
            drawn += 1
    if missing:
        raise MergeError(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")
    for name in empty_names:
        if name not in empty:
            raise MergeError(f"{name} is listed as empty but not used")
    return drawn, len(empty)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--empty", action="append", default=[], help="macro left as an empty cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout, top = read_design(args.def_path, args.tech, args.lef)
        read_cells(layout, args.gds)

        # library cells that the design does not use
        for cell in list(layout.top_cells()):
            if cell.cell_index() != top.cell_index():
                cell.prune_cell()

        drawn, empty = check_cells(layout, top, set(args.empty))
    except MergeError as error:
        print(f"merge_gds: {error}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    # No write time in the library and cell headers, so that a rebuilt GDS
    # repeats byte for byte.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    box = top.dbbox()
    print(f"merge_gds: {args.out}: top {top.name}, {drawn} drawn masters, {empty} empty, "
          f"{box.width():.3f} x {box.height():.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
