#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : small PNG of a level's GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Metal colours by GDS layer number, lower metals cool and upper warm
COLOURS = {19: 0x7080a0, 20: 0x80a080, 30: 0x3060c0, 40: 0x30a050, 50: 0xd08020, 60: 0xc03030,
           70: 0x9040b0, 80: 0x808080, 90: 0x505050}

# Registers by unit, and the marks drawn over the layout
UNIT_COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a6324,
                0x469990, 0x800000, 0x808000, 0x000075]
MACRO_COLOUR = 0x000000
PIN_COLOUR = 0xd00000
SPARE_COLOUR = 0x000000
ECO_COLOUR = 0xe00000
MARK_LAYER = 1000

# Supply pins are straps; a signal pin is far smaller than this, in um2
SIGNAL_PIN_AREA = 1.0


def layer_numbers(text):
    return {int(layer) for layer in text.split(",") if layer}


# ----------------------------------------------------------------------------
# Macros, instances and pins
# ----------------------------------------------------------------------------
def macro_sizes(lef_paths):
    """Width and height of every CLASS BLOCK macro of the LEF files."""
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"CLASS\s+BLOCK", body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if lef_paths and not sizes:
        sys.exit(f"layout_picture: no block macro in {', '.join(lef_paths)}")
    return sizes


def def_components(def_path):
    """Instance name, master and lower-left corner in um of every placed
    component of the DEF."""
    components = []
    scale = 1000.0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if units:
                scale = float(units.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                name = found.group(1).replace("\\", "")
                components.append((name, found.group(2), int(found.group(3)) / scale, int(found.group(4)) / scale))
    if not components:
        sys.exit(f"layout_picture: no placed component in {def_path}")
    return components


def short_name(instance):
    """lane 2 for g_lane[2].u_weights.u_regfile, bank 0 for
    u_factor_store.g_bank[0].u_ram.u_wide, row0 for u_row0."""
    parts = instance.split(".")
    indexed = [part for part in parts if re.search(r"\[\d+\]$", part)]
    part = indexed[-1] if indexed else parts[0]
    part = re.sub(r"^[gu]_", "", part)
    return re.sub(r"\[(\d+)\]$", r" \1", part)


def macro_boxes(top, sizes):
    """(master, footprint) of every macro instance anywhere under the top."""
    boxes = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        name = iterator.inst_cell().name
        if name in sizes:
            width, height = sizes[name]
            transform = iterator.dtrans() * iterator.inst_dtrans()
            boxes.append((name, transform * db.DBox(0, 0, width, height)))
        iterator.next()
    return boxes


def signal_pins(layout, top):
    """Pin shapes of the top cell itself, supply straps left out."""
    pins = []
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != 251:
            continue
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                box = shape.dbbox()
                if box.area() < SIGNAL_PIN_AREA:
                    pins.append(box)
    return pins


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def add_mark_layer(view, layout, top, number, colour, shapes, texts, text_size, fill, width):
    index = layout.layer(db.LayerInfo(number, 0))
    for shape in shapes:
        top.shapes(index).insert(shape)
    for text, point, rotation in texts:
        label = db.DText(text, db.DTrans(rotation, False, point.x, point.y))
        label.size = text_size
        label.halign = db.DText.HAlignCenter
        label.valign = db.DText.VAlignCenter
        top.shapes(index).insert(label)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--show", default="30,40,50,60,70,80,90",
                        help="GDS layer numbers to draw (metal 3 up by default)")
    parser.add_argument("--faint", default="", help="GDS layer numbers to draw faintly")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros to outline")
    parser.add_argument("--def", dest="def_path", help="the level's DEF, to label its macros and colour its registers")
    parser.add_argument("--spares", action="store_true", help="draw each spare-cell cluster of the DEF as a black box")
    parser.add_argument("--eco-nets", help="file of nets that an ECO routed anew, drawn in red with the spares they join")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout_picture: no single top cell in {args.gds}")
    die = top.dbbox()
    scale = args.width / die.width()

    # Kit layers: full colour, faint or hidden
    view.max_hier()
    shown = layer_numbers(args.show)
    faint = layer_numbers(args.faint)
    for properties in view.each_layer():
        layer = properties.source_layer
        properties.visible = (layer in shown or layer in faint) and properties.source_datatype not in (2, 251)
        if layer in COLOURS:
            properties.fill_color = COLOURS[layer]
            properties.frame_color = COLOURS[layer]
            properties.dither_pattern = 2
        if layer in faint:
            properties.dither_pattern = 9
            properties.transparent = True
            properties.frame_color = properties.fill_color | 0xd0d0d0
            properties.fill_color = properties.fill_color | 0xd0d0d0

    # Registers of the level, coloured by the unit that holds them
    sizes = macro_sizes(args.lef)
    marks = []
    unit_labels = []
    names = {}
    if args.def_path:
        units = {}
        for name, master, x, y in def_components(args.def_path):
            names[(master, round(x, 3), round(y, 3))] = name
            if "." not in name:
                continue
            cell = layout.cell(master)
            if cell is None or master in sizes:
                continue
            size = cell.dbbox()
            units.setdefault(short_name(name.split(".")[0]), []).append(
                db.DBox(x, y, x + size.width(), y + size.height()))
        for number, (unit, boxes) in enumerate(sorted(units.items())):
            if len(boxes) < 20:
                continue
            colour = UNIT_COLOURS[number % len(UNIT_COLOURS)]
            centre = db.DPoint(sum(box.center().x for box in boxes) / len(boxes),
                               sum(box.center().y for box in boxes) / len(boxes))
            marks.append((MARK_LAYER + 10 + number, colour, boxes, [], True))
            unit_labels.append((unit, centre, 0))

    # Macros outlined and labelled by instance, where the DEF names them
    outlines = []
    labels = []
    for master, box in macro_boxes(top, sizes):
        outlines.append(box)
        name = names.get((master, round(box.left, 3), round(box.bottom, 3)))
        if name:
            labels.append((short_name(name), box.center(), 1 if box.height() > box.width() else 0))
    if args.def_path and outlines and not labels:
        sys.exit(f"layout_picture: no macro of {args.def_path} found in {args.gds}")
    marks.append((MARK_LAYER, MACRO_COLOUR, outlines, labels + unit_labels, False))

    # Spare-cell clusters, each as the box of its cells grown by 1 um
    if args.spares:
        if not args.def_path:
            sys.exit("layout_picture: --spares needs --def")
        clusters = {}
        for name, master, x, y in def_components(args.def_path):
            found = re.match(r"^spare_c(\d+)_", name)
            cell = layout.cell(master)
            if not found or cell is None:
                continue
            size = cell.dbbox()
            box = db.DBox(x, y, x + size.width(), y + size.height())
            clusters[found.group(1)] = clusters.get(found.group(1), box) + box
        if not clusters:
            sys.exit(f"layout_picture: no spare cell in {args.def_path}")
        marks.append((MARK_LAYER + 2, SPARE_COLOUR, [box.enlarged(1.0, 1.0) for box in clusters.values()], [], True))

    # An ECO's nets in red, each wire widened to a few pixels, and the used
    # spares (the spares that a listed net reaches, tie nets aside) as red
    # boxes grown by 1 um
    eco_segments = 0
    if args.eco_nets:
        if not args.def_path:
            sys.exit("layout_picture: --eco-nets needs --def")
        sys.path.insert(0, __file__.rsplit("/", 1)[0])
        import spare_clips
        try:
            names, faults = spare_clips.read_net_list(args.eco_nets)
            if faults:
                raise spare_clips.ClipError(*faults)
            routes, units = spare_clips.read_routes(args.def_path, names)
        except spare_clips.ClipError as error:
            sys.exit(f"layout_picture: cannot read the ECO nets: {error}")
        half = 1.5 / scale
        wires = []
        for name, route in routes.items():
            if route is None:
                sys.exit(f"layout_picture: net {name} is not in {args.def_path}")
            for layer, x0, y0, x1, y1 in route["segments"]:
                wires.append(db.DBox(min(x0, x1) / units - half, min(y0, y1) / units - half,
                                     max(x0, x1) / units + half, max(y0, y1) / units + half))
        eco_segments = len(wires)
        design = spare_clips.read_design(args.def_path)
        spares = spare_clips.spare_cells(design, args.def_path)
        used = {entry[0] for entry in spare_clips.used_spares(design, spares, names)}
        boxes = []
        for name, master, x, y in def_components(args.def_path):
            cell = layout.cell(master)
            if name in used and cell is not None:
                size = cell.dbbox()
                boxes.append(db.DBox(x, y, x + size.width(), y + size.height()).enlarged(1.0, 1.0))
        marks.append((MARK_LAYER + 3, ECO_COLOUR, wires + boxes, [], True))

    # Signal pins as ticks into the die, a few pixels long
    tick = 8 / scale
    ticks = []
    for box in signal_pins(layout, top):
        centre = box.center()
        if min(centre.x - die.left, die.right - centre.x) < min(centre.y - die.bottom, die.top - centre.y):
            inward = -tick if die.right - centre.x < centre.x - die.left else tick
            ticks.append(db.DBox(centre.x, centre.y - 0.5 / scale, centre.x + inward, centre.y + 0.5 / scale))
        else:
            inward = -tick if die.top - centre.y < centre.y - die.bottom else tick
            ticks.append(db.DBox(centre.x - 0.5 / scale, centre.y, centre.x + 0.5 / scale, centre.y + inward))
    marks.append((MARK_LAYER + 1, PIN_COLOUR, ticks, [], True))

    for number, colour, shapes, texts, fill in marks:
        add_mark_layer(view, layout, top, number, colour, shapes, texts, 12 / scale, fill, 1 if fill else 3)

    view.zoom_fit()
    height = max(1, int(args.width * die.height() / die.width()))
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out} ({args.width} x {height}) from {top.name}, "
          f"{len(outlines)} macros, {len(ticks)} signal pins"
          + (f", {len(clusters)} spare clusters" if args.spares else "")
          + (f", {eco_segments} ECO wire segments" if args.eco_nets else ""))


if __name__ == "__main__":
    main()
