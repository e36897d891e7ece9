"""A small LEF and DEF reader: sizes, rows, instances, supply wiring and pin shapes."""

import dataclasses
import re

from common import CannotRun


@dataclasses.dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = dataclasses.field(default_factory=dict)      # pin: [(layer, x0, y0, x1, y1)] in um
    supplies: set = dataclasses.field(default_factory=set)


@dataclasses.dataclass
class Library:
    macros: dict = dataclasses.field(default_factory=dict)
    sites: dict = dataclasses.field(default_factory=dict)     # site: (kind, width, height)
    layers: dict = dataclasses.field(default_factory=dict)    # layer: {"type", "width", "current"}
    vias: dict = dataclasses.field(default_factory=dict)      # fixed via: [(layer, x0, y0, x1, y1)]
    current_layer: str = ""


_OPENERS = {"MACRO", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING",
            "BEGINEXT", "MANUFACTURINGGRID_BLOCK"}
_UNNAMED = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


def _tokens(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return text.replace(";", " ; ").split()


def read_lef(paths, library=None):
    """Macros with their class, size and pin shapes; sites; layers with width and current limit; fixed vias."""
    library = library or Library()
    for path in paths:
        tokens = _tokens(path)
        stack = []           # (kind, name)
        index = 0
        while index < len(tokens):
            # Keywords are matched in capitals: the kit writes some, such as Via, in mixed case.
            word = tokens[index].upper()
            kind = stack[-1][0] if stack else ""
            if word == "END":
                name = stack[-1][1] if stack else None
                index += 2 if name and index + 1 < len(tokens) and tokens[index + 1] == name else 1
                if stack:
                    stack.pop()
                continue
            top_level = not stack
            if top_level and word in _OPENERS and (word in _UNNAMED or tokens[index + 2:index + 3] != [";"]):
                name = word if word in _UNNAMED else tokens[index + 1]
                stack.append((word, name))
                index += 1 if word in _UNNAMED else 2
                while index < len(tokens) and tokens[index].upper() in ("DEFAULT", "GENERATE"):
                    index += 1
                if word == "MACRO":
                    library.macros[name] = Macro(name)
                elif word == "LAYER":
                    library.layers.setdefault(name, {"type": "", "width": 0.0, "current": None})
                elif word == "VIA":
                    library.vias[name] = []
                continue
            if kind == "MACRO" and word in ("PIN", "OBS"):
                stack.append((word, tokens[index + 1] if word == "PIN" else None))
                index += 2 if word == "PIN" else 1
                if word == "PIN":
                    library.macros[stack[-2][1]].pins[stack[-1][1]] = []
                continue
            if kind == "PIN" and word == "PORT":
                stack.append(("PORT", None))
                index += 1
                continue
            end = index
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            if end > index:
                _statement(library, stack, tokens[index:end])
            index = end + 1
    return library


def _statement(library, stack, words):
    kinds = [kind for kind, _ in stack]
    names = dict(stack)
    key = words[0].upper()
    if kinds[-1:] == ["PORT"] or kinds[-1:] == ["VIA"]:
        if key == "LAYER":
            library.current_layer = words[1]
        elif key == "RECT" and kinds[-1] == "PORT":
            macro = library.macros[names["MACRO"]]
            macro.pins[names["PIN"]].append((library.current_layer, *(float(value) for value in words[-4:])))
        elif key == "RECT":
            library.vias[names["VIA"]].append((library.current_layer, *(float(value) for value in words[-4:])))
    elif kinds == ["MACRO"]:
        macro = library.macros[names["MACRO"]]
        if key == "CLASS":
            macro.kind = " ".join(words[1:])
        elif key == "SIZE":
            macro.width, macro.height = float(words[1]), float(words[3])
    elif kinds == ["MACRO", "PIN"] and key == "USE" and words[1] in ("POWER", "GROUND"):
        library.macros[names["MACRO"]].supplies.add(names["PIN"])
    elif kinds == ["SITE"]:
        kind, width, height = library.sites.get(names["SITE"], ("", 0.0, 0.0))
        if key == "CLASS":
            kind = words[1]
        elif key == "SIZE":
            width, height = float(words[1]), float(words[3])
        library.sites[names["SITE"]] = (kind, width, height)
    elif kinds == ["LAYER"]:
        layer = library.layers[names["LAYER"]]
        if key == "TYPE":
            layer["type"] = words[1]
        elif key == "WIDTH":
            layer["width"] = float(words[1])
        elif key == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            layer["current"] = float(words[2])


@dataclasses.dataclass
class Design:
    units: int = 1000
    rows: list = dataclasses.field(default_factory=list)          # (site, x, y, columns, rows, step_x, step_y)
    instances: dict = dataclasses.field(default_factory=dict)     # name: (master, x, y, orientation, status)
    pins: list = dataclasses.field(default_factory=list)          # (net, layer, x0, y0, x1, y1) in um
    vias: dict = dataclasses.field(default_factory=dict)          # via: {"layers", "cuts", "shapes"}
    wires: list = dataclasses.field(default_factory=list)         # (net, layer, x0, y0, x1, y1) in um
    placed_vias: list = dataclasses.field(default_factory=list)   # (net, via, x, y) in um
    connections: dict = dataclasses.field(default_factory=dict)   # net: [(instance or *, pin)]


def _sections(path, wanted):
    """The text of each wanted DEF section, skipping the rest line by line."""
    found, current, lines = {}, None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted:
                    current, lines = words[0], [line]
                    if words[0] in ("UNITS", "DIEAREA", "ROW"):
                        found.setdefault(current, []).append(line)
                        current = None
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                found[current] = "".join(lines)
                current = None
            else:
                lines.append(line)
    return found


def _points(words, start, units):
    """Coordinates of DEF points ( x y ) from words[start], with * repeating the last value, and the index after them."""
    points, last = [], [0, 0]
    index = start
    while index < len(words) and words[index] == "(":
        values = words[index + 1:index + 3]
        point = [last[i] if value == "*" else int(value) for i, value in enumerate(values)]
        points.append((point[0] / units, point[1] / units))
        last = point
        index = words.index(")", index) + 1
    return points, index


def read_def(path, library, sections=("UNITS", "ROW", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS"), nets=None):
    text = _sections(path, set(sections))
    design = Design()
    for line in text.get("UNITS", []):
        design.units = int(line.split()[3])
    units = design.units
    for line in text.get("ROW", []):
        words = line.split()
        columns, count, step = int(words[7]), int(words[9]), (int(words[11]), int(words[12]))
        design.rows.append((words[2], int(words[3]) / units, int(words[4]) / units, columns, count, step[0] / units, step[1] / units))
    for statement in text.get("VIAS", "").split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        _read_via(design, words, units)
    for statement in text.get("COMPONENTS", "").split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = next((word for word in ("PLACED", "FIXED", "COVER") if word in words), None)
        if status is None:
            design.instances[words[1]] = (words[2], None, None, None, "UNPLACED")
            continue
        at = words.index(status)
        design.instances[words[1]] = (words[2], int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5], status)
    for statement in text.get("PINS", "").split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "+ NET" not in " ".join(words):
            continue
        net = words[words.index("NET") + 1]
        if nets is not None and net not in nets:
            continue
        _read_pin(design, net, words, units)
    for statement in text.get("SPECIALNETS", "").split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or (nets is not None and words[1] not in nets):
            continue
        _read_special_net(design, library, words, units)
    return design


def _read_via(design, words, units):
    name, shapes, layers, cuts = words[1], [], None, 0
    options = dict()
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                points, index = _points(words, index + 3, units)
                shapes.append((layer, *points[0], *points[1]))
                continue
            options[key] = words[index + 2:index + 8]
        index += 1
    if "VIARULE" in options:
        cut_x, cut_y = (int(value) / units for value in options["CUTSIZE"][:2])
        bottom, cut, top = options["LAYERS"][:3]
        space_x, space_y = (int(value) / units for value in options["CUTSPACING"][:2])
        enclosure = [int(value) / units for value in options["ENCLOSURE"][:4]]
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"])[:2])
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        origin = [int(value) / units for value in options.get("ORIGIN", ["0", "0"])[:2]]
        offset = [int(value) / units for value in options.get("OFFSET", ["0", "0", "0", "0"])[:4]]
        if "PATTERN" in options:
            raise CannotRun(f"via {name} has a cut pattern, which this reader does not take")
        layers = (bottom, cut, top)
        cuts = rows * columns
        for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            shapes.append((layer, origin[0] + dx - width / 2 - ex, origin[1] + dy - height / 2 - ey,
                           origin[0] + dx + width / 2 + ex, origin[1] + dy + height / 2 + ey))
        shapes.append((cut, origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2))
    design.vias[name] = {"layers": layers, "cuts": cuts, "shapes": shapes}


def _read_pin(design, net, words, units):
    """The shapes of each port of a DEF pin, placed."""
    layer_shapes, at, orientation = [], None, "N"
    index = 0
    while index < len(words):
        if words[index] == "PORT":
            if layer_shapes and at is not None:
                _place_pin_shapes(design, net, layer_shapes, at, orientation)
            layer_shapes, at, orientation = [], None, "N"
        elif words[index] == "LAYER":
            points, after = _points(words, index + 2, units)
            layer_shapes.append((words[index + 1], *points[0], *points[1]))
            index = after
            continue
        elif words[index] in ("FIXED", "PLACED", "COVER"):
            points, after = _points(words, index + 1, units)
            at, orientation = points[0], words[after]
        index += 1
    if layer_shapes and at is not None:
        _place_pin_shapes(design, net, layer_shapes, at, orientation)


def _place_pin_shapes(design, net, shapes, at, orientation):
    for layer, x0, y0, x1, y1 in shapes:
        a = _rotate((x0, y0), orientation)
        b = _rotate((x1, y1), orientation)
        design.pins.append((net, layer, min(a[0], b[0]) + at[0], min(a[1], b[1]) + at[1],
                            max(a[0], b[0]) + at[0], max(a[1], b[1]) + at[1]))


def _rotate(point, orientation):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def _read_special_net(design, library, words, units):
    net = words[1]
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(tuple(words[index + 1:close]))
        index = close + 1
    design.connections[net] = connections
    layer, width = None, 0.0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(words):
            layer, width = words[index + 1], int(words[index + 2]) / units
            index += 3
            if word == "SHIELD":
                index += 1
            continue
        if word == "RECT" and index + 1 < len(words):
            points, after = _points(words, index + 2, units)
            (x0, y0), (x1, y1) = points[:2]
            design.wires.append((net, words[index + 1], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index = after
            continue
        if word == "POLYGON":
            raise CannotRun(f"{net} has a polygon, which this reader does not take")
        if word == "(" and layer:
            points, index = _points(words, index, units)
            previous = points[0]
            for point in points[1:]:
                half = width / 2
                design.wires.append((net, layer, min(previous[0], point[0]) - half, min(previous[1], point[1]) - half,
                                     max(previous[0], point[0]) + half, max(previous[1], point[1]) + half))
                previous = point
            if index < len(words) and words[index] not in ("NEW", "+", "(") and (words[index] in design.vias or words[index] in library.vias):
                design.placed_vias.append((net, words[index], *points[-1]))
                index += 1
                if index < len(words) and words[index] == "DO":
                    raise CannotRun(f"{net} has an array of vias (DO), which this reader does not take")
            continue
        index += 1


def via_definition(design, library, name):
    """A via of the DEF, or a fixed via of the LEF in the same form: layers, cut count and shapes."""
    if name in design.vias:
        return design.vias[name]
    shapes = library.vias.get(name)
    if not shapes:
        raise CannotRun(f"the via {name} is defined neither in the DEF nor in a LEF")
    order = list(library.layers)
    layers = sorted({shape[0] for shape in shapes}, key=order.index)
    if len(layers) != 3 or library.layers[layers[1]]["type"] != "CUT":
        raise CannotRun(f"the via {name} does not join two metals by one cut layer")
    cuts = [shape for shape in shapes if shape[0] == layers[1]]
    box = (min(c[1] for c in cuts), min(c[2] for c in cuts), max(c[3] for c in cuts), max(c[4] for c in cuts))
    metals = [shape for shape in shapes if shape[0] != layers[1]]
    return {"layers": tuple(layers), "cuts": len(cuts), "shapes": metals + [(layers[1], *box)]}


def instance_box(design, library, name):
    master, x, y, orientation, _ = design.instances[name]
    macro = library.macros[master]
    turned = orientation in ("W", "E", "FW", "FE")
    width, height = (macro.height, macro.width) if turned else (macro.width, macro.height)
    return (x, y, x + width, y + height)


def instance_shapes(design, library, name, pin):
    """A macro pin's shapes placed in the design, in um."""
    master, x, y, orientation, _ = design.instances[name]
    macro = library.macros[master]
    shapes = []
    for layer, x0, y0, x1, y1 in macro.pins.get(pin, []):
        corners = [_rotate(point, orientation) for point in ((0, 0), (macro.width, macro.height))]
        shift = (min(c[0] for c in corners), min(c[1] for c in corners))
        a, b = _rotate((x0, y0), orientation), _rotate((x1, y1), orientation)
        shapes.append((layer, min(a[0], b[0]) - shift[0] + x, min(a[1], b[1]) - shift[1] + y,
                       max(a[0], b[0]) - shift[0] + x, max(a[1], b[1]) - shift[1] + y))
    return shapes

