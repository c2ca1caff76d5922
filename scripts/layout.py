# ============================================================================
# layout.py : readers of Liberty, LEF and DEF files
# ============================================================================

import gzip
import re


class LayoutError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}           # pin -> direction
        self.clock_pins = set()
        self.sequential = False  # flip-flop, latch or state table
        self.clock_gate = False
        self.memory = False
        self.functions = {}      # output pin -> Boolean function

    def signal_pins(self):
        return [pin for pin, direction in self.pins.items() if direction in ("input", "output", "inout")]


def read_liberty(paths):
    """Cells of the Liberty files: pins, clock pins and kind, by name."""
    cells = {}
    group = re.compile(r"^\s*(cell|pin|pg_pin|bus|ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for path in paths:
        cell = None
        pin = None
        cell_depth = pin_depth = 0
        depth = 0
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = LibertyCell(name)
                        cells[name] = cell
                        cell_depth = depth
                    elif cell is None:
                        raise LayoutError(f"{path}:{number}: {kind} outside a cell")
                    elif kind in ("pin", "bus"):
                        pin = name
                        pin_depth = depth
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                        cell.sequential = True
                    elif kind == "memory":
                        cell.memory = True
                elif cell is not None:
                    stripped = line.strip()
                    if stripped.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                    elif pin is not None and stripped.startswith("direction"):
                        cell.pins[pin] = stripped.split(":")[1].strip(" ;\"")
                    elif pin is not None and re.match(r"clock\s*:\s*true", stripped):
                        cell.clock_pins.add(pin)
                    elif pin is not None and stripped.startswith("function"):
                        cell.functions[pin] = stripped.split(":", 1)[1].strip(' ;"')
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
        if depth != 0:
            raise LayoutError(f"{path}: unbalanced braces")
    if not cells:
        raise LayoutError("no cells in the Liberty files")
    return cells


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Lef:
    def __init__(self):
        self.layers = {}   # name -> {type, direction, width, pitch, offset, order}
        self.vias = {}     # name -> [(layer, rect)]
        self.macros = {}   # name -> {class, width, height, pins: {pin: {direction, use, shapes}}}


def lef_tokens(path):
    with open_text(path) as handle:
        text = handle.read()
    return re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text)


BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SITE", "VIARULE", "NONDEFAULTRULE", "SPACING",
          "ARRAY", "BEGINEXT", "NOISETABLE", "CORRECTIONTABLE")


def block_end(tokens, at, name):
    """Position after 'END name', searching from at."""
    while at < len(tokens) - 1:
        if tokens[at] == "END" and tokens[at + 1] == name:
            return at + 2
        at += 1
    raise LayoutError(f"lef: block {name} has no END")


def statements(tokens, start, end):
    """Statements of a block body, split at ';', with any 'END x' heads kept as words."""
    result = []
    words = []
    for token in tokens[start:end]:
        if token == ";":
            result.append(words)
            words = []
        else:
            words.append(token)
    if words:
        result.append(words)
    return result


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        tokens = [token for token in lef_tokens(path) if not token.startswith("#")]
        at = 0
        while at < len(tokens):
            word = tokens[at]
            if word == "LAYER":
                name = tokens[at + 1]
                end = block_end(tokens, at + 2, name)
                lef_layer(lef, name, statements(tokens, at + 2, end - 2))
                at = end
            elif word == "VIA" and tokens[at + 1] != "RULE":
                name = tokens[at + 1]
                end = block_end(tokens, at + 2, name)
                lef_via(lef, name, statements(tokens, at + 2, end - 2))
                at = end
            elif word == "MACRO":
                name = tokens[at + 1]
                end = block_end(tokens, at + 2, name)
                lef_macro(lef, name, tokens[at + 2:end - 2], path)
                at = end
            elif word in BLOCKS:
                name = tokens[at + 1] if word in ("SITE", "VIARULE", "NONDEFAULTRULE") else word
                if word == "BEGINEXT":
                    name = "ENDEXT"
                    while at < len(tokens) and tokens[at] != name:
                        at += 1
                    at += 1
                    continue
                at = block_end(tokens, at + 2, name)
            elif word == "END" and at + 1 < len(tokens) and tokens[at + 1] == "LIBRARY":
                break
            else:
                while at < len(tokens) and tokens[at] != ";":
                    at += 1
                at += 1
    return lef


def lef_layer(lef, name, body):
    layer = {"type": None, "direction": None, "width": 0.0, "pitch": 0.0, "offset": 0.0,
             "order": len(lef.layers)}
    for words in body:
        if len(words) < 2:
            continue
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words[0] == "WIDTH":
            layer["width"] = float(words[1])
        elif words[0] == "PITCH":
            layer["pitch"] = float(words[1])
        elif words[0] == "OFFSET":
            layer["offset"] = float(words[1])
    lef.layers[name] = layer


def lef_via(lef, name, body):
    shapes = []
    layer = None
    for words in body:
        if words and words[0].upper() == "DEFAULT":
            words = words[1:]
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            numbers = [float(value) for value in words[-4:]]
            shapes.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
    lef.vias[name] = shapes


def lef_macro(lef, name, tokens, path):
    macro = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
    pin = None
    obstruction = False
    layer = None
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "PIN":
            pin = tokens[at + 1]
            macro["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
            obstruction = False
            at += 2
            continue
        if word == "END":
            if pin is not None and at + 1 < len(tokens) and tokens[at + 1] == pin:
                pin = None
                at += 2
            else:
                obstruction = False
                at += 1
            continue
        if word in ("PORT", "OBS"):
            obstruction = word == "OBS"
            if obstruction:
                pin = None
            at += 1
            continue
        end = tokens.index(";", at)
        words = tokens[at:end]
        at = end + 1
        if words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            macro["width"], macro["height"] = float(words[1]), float(words[3])
        elif pin is not None and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and not obstruction:
            numbers = [float(value) for value in words[-4:]]
            macro["pins"][pin]["shapes"].append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                         max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
        elif words[0] == "POLYGON" and pin is not None and not obstruction:
            numbers = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)]
            xs, ys = numbers[0::2], numbers[1::2]
            macro["pins"][pin]["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if macro["width"] <= 0 or macro["height"] <= 0:
        raise LayoutError(f"lef: {path}: macro {name} has no SIZE")
    lef.macros[name] = macro


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def transform(point, orient, width, height):
    """A point of a master in the frame of its placed instance (lower-left origin)."""
    x, y = point
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def place_rect(rect, orient, width, height, origin):
    x0, y0 = transform(rect[0:2], orient, width, height)
    x1, y1 = transform(rect[2:4], orient, width, height)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def turn_pin(rect, orient):
    """A port shape of a DEF pin, turned about the pin's placement point."""
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
        }[orient])
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
            "COMPONENTMASKSHIFT")
STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "PROPERTY")


class Def:
    def __init__(self):
        self.units = None
        self.die = None
        self.design = None
        self.rows = []          # (name, site, x, y, orient, count, step)
        self.tracks = []        # (axis, start, count, step, layers)
        self.components = {}    # name -> {master, status, location, orient}
        self.pins = {}          # name -> {net, direction, use, shapes: [(layer, rect)]}
        self.nets = {}          # name -> {connections, use, rule, routes}
        self.specialnets = {}
        self.vias = {}          # name -> [(layer, rect)]
        self.rules = {}         # name -> {layer: width}
        self.fills = []         # (layer, rect)
        self.sections = set()


def def_items(tokens, start, end):
    """The '- name ... ;' items between two token positions."""
    items = []
    current = None
    for at in range(start, end):
        word = tokens[at]
        if current is None:
            if word == "-":
                current = []
            elif word == ";":
                continue
            else:
                raise LayoutError(f"def: unexpected '{word}' between items")
        elif word == ";":
            items.append(current)
            current = None
        else:
            current.append(word)
    if current is not None:
        raise LayoutError("def: item without ';'")
    return items


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.split()
    layout = Def()
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "END" and at + 1 < len(tokens) and tokens[at + 1] == "DESIGN":
            break
        if word in SECTIONS:
            header_end = tokens.index(";", at)
            end = at
            while True:
                end = tokens.index("END", end + 1)
                if tokens[end + 1] == word:
                    break
            def_section(layout, word, tokens, header_end + 1, end)
            layout.sections.add(word)
            at = end + 2
            continue
        if word not in STATEMENTS:
            raise LayoutError(f"def: {path}: unknown statement '{word}'")
        end = tokens.index(";", at)
        def_statement(layout, tokens[at:end])
        at = end + 1
    else:
        raise LayoutError(f"def: {path} has no END DESIGN")
    if layout.units is None or layout.die is None:
        raise LayoutError(f"def: {path} lacks UNITS or DIEAREA")
    return layout


def def_statement(layout, words):
    if words[0] == "DESIGN":
        layout.design = words[1]
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        layout.units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
        xs, ys = numbers[0::2], numbers[1::2]
        layout.die = (min(xs), min(ys), max(xs), max(ys))
    elif words[0] == "ROW":
        count = int(words[words.index("DO") + 1])
        step = int(words[words.index("STEP") + 1]) if "STEP" in words else 0
        layout.rows.append((words[1], words[2], int(words[3]), int(words[4]), words[5], count, step))
    elif words[0] == "TRACKS":
        layers = words[words.index("LAYER") + 1:] if "LAYER" in words else []
        layout.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), layers))


def def_section(layout, word, tokens, start, end):
    if word == "COMPONENTS":
        for item in def_items(tokens, start, end):
            status = next((w for w in item if w in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")), None)
            location = orient = None
            if status and status != "UNPLACED":
                at = item.index(status)
                location = (int(item[at + 2]), int(item[at + 3]))
                orient = item[at + 5]
            layout.components[item[0]] = {"master": item[1], "status": status,
                                          "location": location, "orient": orient}
    elif word == "PINS":
        for item in def_items(tokens, start, end):
            def_pin(layout, item)
    elif word in ("NETS", "SPECIALNETS"):
        target = layout.nets if word == "NETS" else layout.specialnets
        for item in def_items(tokens, start, end):
            target[item[0]] = def_net(item, special=(word == "SPECIALNETS"))
    elif word == "VIAS":
        for item in def_items(tokens, start, end):
            layout.vias[item[0]] = def_via(item)
    elif word == "NONDEFAULTRULES":
        for item in def_items(tokens, start, end):
            widths = {}
            for at, value in enumerate(item):
                if value == "LAYER" and at + 3 < len(item) and item[at + 2] == "WIDTH":
                    widths[item[at + 1]] = int(item[at + 3])
            layout.rules[item[0]] = widths
    elif word == "FILLS":
        for item in def_items(tokens, start, end):
            if item[0] == "LAYER":
                numbers = [int(value) for value in item if re.match(r"^-?\d+$", value)]
                for index in range(0, len(numbers) - 3, 4):
                    x0, y0, x1, y1 = numbers[index:index + 4]
                    layout.fills.append((item[1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))


def def_pin(layout, item):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    shapes = []
    location = None
    orient = "N"
    at = 1
    while at < len(item):
        word = item[at]
        if word == "NET":
            pin["net"] = item[at + 1]
        elif word == "DIRECTION":
            pin["direction"] = item[at + 1]
        elif word == "USE":
            pin["use"] = item[at + 1]
        elif word == "PORT":
            if shapes:
                ports.append((shapes, location, orient))
            shapes, location, orient = [], None, "N"
        elif word == "LAYER":
            layer = item[at + 1]
            at += 2
            while item[at] != "(":
                at += 1
            x0, y0 = int(item[at + 1]), int(item[at + 2])
            x1, y1 = int(item[at + 5]), int(item[at + 6])
            shapes.append((layer, (x0, y0, x1, y1)))
            at += 8
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            location = (int(item[at + 2]), int(item[at + 3]))
            orient = item[at + 5]
        at += 1
    if shapes:
        ports.append((shapes, location, orient))
    for shapes, location, orient in ports:
        if location is None:
            continue
        for layer, rect in shapes:
            x0, y0, x1, y1 = turn_pin(rect, orient)
            pin["shapes"].append((layer, (x0 + location[0], y0 + location[1], x1 + location[0], y1 + location[1])))
    layout.pins[item[0]] = pin


def def_via(item):
    shapes = []
    if "VIARULE" in item:
        def values(key, count):
            at = item.index(key)
            return [int(value) for value in item[at + 1:at + 1 + count]]
        bottom, cut, top = item[item.index("LAYERS") + 1:item.index("LAYERS") + 4]
        cut_x, cut_y = values("CUTSIZE", 2)
        space_x, space_y = values("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
        rows, columns = values("ROWCOL", 2) if "ROWCOL" in item else (1, 1)
        origin_x, origin_y = values("ORIGIN", 2) if "ORIGIN" in item else (0, 0)
        offsets = values("OFFSET", 4) if "OFFSET" in item else (0, 0, 0, 0)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        array = (-width / 2 + origin_x, -height / 2 + origin_y, width / 2 + origin_x, height / 2 + origin_y)
        shapes.append((cut, array))
        shapes.append((bottom, (array[0] - bottom_x + offsets[0], array[1] - bottom_y + offsets[1],
                                array[2] + bottom_x + offsets[0], array[3] + bottom_y + offsets[1])))
        shapes.append((top, (array[0] - top_x + offsets[2], array[1] - top_y + offsets[3],
                             array[2] + top_x + offsets[2], array[3] + top_y + offsets[3])))
        return shapes
    at = 0
    while at < len(item):
        if item[at] == "RECT":
            layer = item[at + 1]
            at += 2
            if item[at] == "+":
                at += 3
            x0, y0, x1, y1 = int(item[at + 1]), int(item[at + 2]), int(item[at + 5]), int(item[at + 6])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            at += 8
        else:
            at += 1
    return shapes


def def_net(item, special):
    """Connections and routing of a net; each route is a list of path elements."""
    net = {"connections": [], "use": "SIGNAL", "rule": None, "routes": [], "shapes": []}
    at = 1
    while at < len(item) and item[at] == "(":
        close = item.index(")", at)
        net["connections"].append((item[at + 1], item[at + 2]))
        at = close + 1
    while at < len(item):
        word = item[at]
        if word == "+" and at + 1 < len(item):
            key = item[at + 1]
            if key == "USE":
                net["use"] = item[at + 2]
                at += 3
                continue
            if key == "NONDEFAULTRULE":
                net["rule"] = item[at + 2]
                at += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at = def_route(item, at + 2, net, special)
                continue
            if key in ("RECT", "POLYGON"):
                # special shapes: + RECT layer pt pt, + POLYGON layer pts
                layer = item[at + 2]
                at += 3
                if at < len(item) and item[at] == "+" and item[at + 1] == "MASK":
                    at += 3
                points = []
                while at < len(item) and item[at] == "(":
                    close = item.index(")", at)
                    values = item[at + 1:close]
                    previous = points[-1] if points else (0, 0)
                    points.append((previous[0] if values[0] == "*" else int(values[0]),
                                   previous[1] if values[1] == "*" else int(values[1])))
                    at = close + 1
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                net["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
        at += 1
    return net


def def_route(item, at, net, special):
    """Reads paths from a routing keyword until the next '+' that starts another property.

    A path is its first layer, its width (special wiring) and a sequence of
    points, vias and patches in the order written."""
    path = None
    while at < len(item):
        word = item[at]
        if word == "NEW" or path is None:
            if word == "NEW":
                at += 1
            layer = item[at]
            at += 1
            width = None
            if special and at < len(item) and re.match(r"^\d+$", item[at]):
                width = int(item[at])
                at += 1
            while at < len(item) and item[at] in ("TAPER", "TAPERRULE", "STYLE"):
                at += 1 if item[at] == "TAPER" else 2
            path = {"layer": layer, "width": width, "sequence": []}
            net["routes"].append(path)
            last = None
            continue
        if word == "+":
            key = item[at + 1] if at + 1 < len(item) else ""
            if key in ("SHAPE", "STYLE", "MASK"):
                at += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER"):
                path = None
                at += 2
                continue
            return at
        if word == "(":
            close = item.index(")", at)
            values = item[at + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
            last = (x, y)
            path["sequence"].append(("point", x, y, extension))
            at = close + 1
            continue
        if word == "RECT":
            values = [int(value) for value in item[at + 2:at + 6]]
            path["sequence"].append(("rect", last[0] + values[0], last[1] + values[1],
                                     last[0] + values[2], last[1] + values[3]))
            at += 7
            continue
        if word == "VIRTUAL":
            close = item.index(")", at)
            values = item[at + 2:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            path["sequence"].append(("virtual", x, y, None))
            at = close + 1
            continue
        if word == "MASK":
            at += 2
            continue
        if word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            at += 1
            continue
        if last is None:
            raise LayoutError(f"def: net {item[0]}: via {word} before any point")
        path["sequence"].append(("via", word))
        at += 1
    return at


def route_shapes(path, vias, widths, special):
    """Shapes of a path: ('wire', layer, rect, length), ('via', name, cut layer, layers, rect) and
    ('patch', layer, rect), in database units.  vias maps a via to its (layer, rect) list and
    widths a layer to its wire width."""
    shapes = []
    layer = path["layer"]
    last = None
    for element in path["sequence"]:
        kind = element[0]
        if kind in ("point", "virtual"):
            x, y, extension = element[1], element[2], element[3]
            if kind == "point" and last is not None and (x, y) != (last[0], last[1]):
                width = path["width"] if path["width"] is not None else widths.get(layer)
                if width is None:
                    raise LayoutError(f"no width for layer {layer}")
                half = width / 2
                if special:
                    start = end = 0
                else:
                    start = last[2] if last[2] is not None else half
                    end = extension if extension is not None else half
                if x == last[0]:
                    low, high = sorted((y, last[1]))
                    first, second = (start, end) if last[1] <= y else (end, start)
                    rect = (x - half, low - first, x + half, high + second)
                elif y == last[1]:
                    low, high = sorted((x, last[0]))
                    first, second = (start, end) if last[0] <= x else (end, start)
                    rect = (low - first, y - half, high + second, y + half)
                else:
                    raise LayoutError(f"diagonal wire on {layer}")
                shapes.append(("wire", layer, rect, abs(x - last[0]) + abs(y - last[1])))
            last = (x, y, extension)
        elif kind == "rect":
            shapes.append(("patch", layer, element[1:5]))
        elif kind == "via":
            name = element[1]
            if name not in vias:
                raise LayoutError(f"unknown via {name}")
            parts = vias[name]
            metals = [part_layer for part_layer, _ in parts if part_layer in widths]
            cuts = [part_layer for part_layer, _ in parts if part_layer not in widths]
            xs = [rect[0] for _, rect in parts] + [rect[2] for _, rect in parts]
            ys = [rect[1] for _, rect in parts] + [rect[3] for _, rect in parts]
            rect = (last[0] + min(xs), last[1] + min(ys), last[0] + max(xs), last[1] + max(ys))
            shapes.append(("via", name, cuts[0] if cuts else None, parts, rect, (last[0], last[1])))
            others = [metal for metal in dict.fromkeys(metals) if metal != layer]
            if others:
                layer = others[0]
    return shapes
