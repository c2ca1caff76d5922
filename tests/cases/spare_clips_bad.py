#!/usr/bin/env python3
# ============================================================================
# spare_clips_bad.py : start and ECO layouts of the clip check's bad cases
# ============================================================================
# Writes spare_clips_bad_start.gds and spare_clips_bad_eco.gds into the
# folder given, for the spare cells of spare_clips_bad.def.  The masters are
# outlines on the boundary layer alone, which the deck does not read, as is
# the die's outline, so only the M2 and M3 shapes below give markers.  With the check's default margin
# and halo, cluster 00's clip ends at x = 4.378 um and its cut at 5.378 um.
#   - a long wire under both clusters, on both sides
#   - a wire that starts 10 nm inside cluster 00's cut, on both sides
#   - the same on the ECO side only, as a neighbouring cluster's new shapes
#   - two M3 pads 10 nm apart in cluster 01, on both sides, a marker that
#     matches
#   - on the ECO side only, a pad 10 nm above the long wire in cluster 00,
#     the one new marker, of an M2 rule that the start keeps clean
# The pads are 40 nm squares because the deck's M2 spacing rules leave out
# any shape with an edge of 36 nm or less, such as the end of a wire.
#
# It also writes spare_clips_nets_start.gds and spare_clips_nets_eco.gds
# for the wires of spare_clips_nets_bad.def, 18 nm wide, with both spare
# cells of cluster 00 on both sides.  With the default window of 10 um,
# net_a lies in three windows, the second of which also holds the tie net.
#   - net_a's M2 wire and M3 riser, on both sides
#   - the tie net at y = 4.509 um on the ECO side and 108 nm lower on the
#     start side, as a net routed anew
#   - two M3 pads 10 nm apart beside net_a in the first window, on both
#     sides, a marker that matches
#   - on the ECO side only, a pad 10 nm above net_a at x = 15 um in the
#     second window, the one new marker

import os
import sys

import klayout.db as db

M2 = (20, 0)
M3 = (30, 0)
BOUNDARY = (100, 0)
DIE = (0, 0, 10.0, 5.0)
MASTERS = {"TIELOx1_ASAP7_75t_SL": (0.216, 0.27), "INVx1_ASAP7_75t_SL": (0.162, 0.27)}
PLACES = [("TIELOx1_ASAP7_75t_SL", 2.000, 1.890), ("INVx1_ASAP7_75t_SL", 2.216, 1.890),
          ("TIELOx1_ASAP7_75t_SL", 7.000, 1.890), ("INVx1_ASAP7_75t_SL", 7.216, 1.890),
          ("INVx1_ASAP7_75t_SL", 5.000, 1.890)]

# M2 boxes in um: left, bottom, right, top
SHARED = [(0.500, 1.000, 9.500, 1.018),
          (5.368, 3.000, 6.000, 3.018)]
SHARED_M3 = [(7.000, 2.500, 7.040, 2.540),
             (7.000, 2.550, 7.040, 2.590)]
ECO_ONLY = [(5.370, 3.500, 6.000, 3.518),
            (2.000, 1.028, 2.040, 1.068)]

# Net case, in um
NETS_DIE = (0, 0, 30.0, 6.0)
NETS_PLACES = [("TIELOx1_ASAP7_75t_SL", 12.000, 1.890), ("INVx1_ASAP7_75t_SL", 12.216, 1.890),
               ("INVx1_ASAP7_75t_SL", 25.000, 1.890), ("INVx1_ASAP7_75t_SL", 27.000, 1.890)]
NETS_M2 = [(0.991, 1.000, 25.009, 1.018)]
NETS_M3 = [(24.991, 1.000, 25.009, 4.009),
           (5.000, 2.500, 5.040, 2.540),
           (5.000, 2.550, 5.040, 2.590)]
NETS_START_M2 = [(12.091, 4.392, 14.109, 4.410)]
NETS_ECO_M2 = [(12.091, 4.500, 14.109, 4.518),
               (15.000, 1.028, 15.040, 1.068)]


def write(path, shapes, spares, upper_shapes=SHARED_M3, die=DIE, places=PLACES, name="spare_clips_bad"):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    metal = layout.layer(*M2)
    for box in shapes:
        top.shapes(metal).insert(db.DBox(*box))
    upper = layout.layer(*M3)
    for box in upper_shapes:
        top.shapes(upper).insert(db.DBox(*box))
    boundary = layout.layer(*BOUNDARY)
    top.shapes(boundary).insert(db.DBox(*die))
    if spares:
        for master, (width, height) in MASTERS.items():
            layout.create_cell(master).shapes(boundary).insert(db.DBox(0, 0, width, height))
        for master, x, y in places:
            top.insert(db.DCellInstArray(layout.cell(master).cell_index(), db.DTrans(x, y)))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_clips_bad.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "spare_clips_bad_start.gds"), SHARED, False)
    write(os.path.join(folder, "spare_clips_bad_eco.gds"), SHARED + ECO_ONLY, True)

    # net case
    for side, own in (("start", NETS_START_M2), ("eco", NETS_ECO_M2)):
        write(os.path.join(folder, f"spare_clips_nets_{side}.gds"), NETS_M2 + own, True,
              NETS_M3, NETS_DIE, NETS_PLACES, "spare_clips_nets")


if __name__ == "__main__":
    main()
