#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : small PNG of a level's GDS
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


# Metal colours by GDS layer number, lower metals cool and upper warm
COLOURS = {30: 0x3060c0, 40: 0x30a050, 50: 0xd08020, 60: 0xc03030, 70: 0x9040b0, 80: 0x808080, 90: 0x505050}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--show", default="30,40,50,60,70,80,90",
                        help="GDS layer numbers to draw (metal 3 up by default)")
    args = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout_picture: no single top cell in {args.gds}")

    # Whole hierarchy, with the upper metals only so that the floorplan shows
    view.max_hier()
    shown = {int(layer) for layer in args.show.split(",")}
    for properties in view.each_layer():
        layer = properties.source_layer
        properties.visible = layer in shown
        if layer in COLOURS:
            properties.fill_color = COLOURS[layer]
            properties.frame_color = COLOURS[layer]
            properties.dither_pattern = 2
    view.zoom_fit()

    box = top.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out} ({args.width} x {height}) from {top.name}")


if __name__ == "__main__":
    main()
