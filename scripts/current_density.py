#!/usr/bin/env python3
# Supply current density against the technology LEF's DC limit, from the IR
# check's segment currents and the layout that the same sign-off run exported.
# Usage: python3 scripts/current_density.py build/signoff/stereo_chip

import argparse
import collections
import csv
import math
import os
import re
import sys

EPSILON = 0.0051
BUCKET = 20.0
VIA_REACH = 10.0


class CheckError(Exception):
    pass


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.ref", *parts)


def default_cell_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return [
        kit_path("sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        kit_path("sg13g2_io", "lef", "sg13g2_io.lef"),
        kit_path("sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
        # the bond pad abstract ships with the flow's platform, not the kit
        os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef"),
    ]


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# lef

def lef_tokens(path):
    text = read_text(path)
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if not token.startswith("#")]


class Lef:
    def __init__(self):
        self.layers = []
        self.layer_type = {}
        self.limit = {}
        self.limit_form = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            keyword = tokens[index].upper()
            if keyword == "LAYER":
                index = self.read_layer(tokens, index + 1, path)
            elif keyword == "VIA":
                index = self.read_via(tokens, index + 1, path)
            elif keyword == "MACRO":
                index = self.read_macro(tokens, index + 1, path)
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
                index = skip_to_end(tokens, index + 2, tokens[index + 1], path)
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = skip_to_end(tokens, index + 1, keyword, path)
            elif keyword == "BEGINEXT":
                while index < len(tokens) and tokens[index].upper() != "ENDEXT":
                    index += 1
                index += 1
            elif keyword == "END":
                index += 2
            else:
                index = next_statement(tokens, index)

    def read_layer(self, tokens, index, path):
        name = tokens[index]
        index += 1
        if name not in self.layers:
            self.layers.append(name)
        while True:
            if index >= len(tokens):
                raise CheckError(f"{path}: layer {name} has no END")
            keyword = tokens[index].upper()
            if keyword == "END" and tokens[index + 1] == name:
                return index + 2
            end = next_statement(tokens, index)
            statement = tokens[index:end - 1]
            if keyword == "TYPE":
                self.layer_type[name] = statement[1].upper()
            elif keyword == "DCCURRENTDENSITY":
                # The kit states cut layers per cut (a Via1 cut carries the
                # 0.4 mA of a minimum Metal2 wire), not per um2 of cut area.
                if len(statement) == 3 and statement[1].upper() == "AVERAGE":
                    self.limit[name] = float(statement[2])
                    self.limit_form[name] = "value"
                else:
                    # a WIDTH or CUTAREA table is not read, so its layer fails as one without a limit
                    self.limit_form[name] = " ".join(statement[1:4]) + " ..."
            index = end

    def read_via(self, tokens, index, path):
        name = tokens[index]
        index += 1
        shapes = []
        layer = None
        generated = False
        while True:
            if index >= len(tokens):
                raise CheckError(f"{path}: via {name} has no END")
            keyword = tokens[index].upper()
            if keyword == "END" and tokens[index + 1] == name:
                break
            end = next_statement(tokens, index)
            statement = tokens[index:end - 1]
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                values = [float(value) for value in statement[-4:]]
                shapes.append((layer, rectangle(*values)))
            elif keyword in ("VIARULE", "POLYGON"):
                generated = True
            index = end
        if not generated:
            self.vias[name] = shapes
        return index + 2

    def read_macro(self, tokens, index, path):
        name = tokens[index]
        index += 1
        macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
        while True:
            if index >= len(tokens):
                raise CheckError(f"{path}: macro {name} has no END")
            keyword = tokens[index].upper()
            if keyword == "END" and tokens[index + 1] == name:
                break
            if keyword == "PIN":
                index = self.read_pin(tokens, index + 1, macro, path)
                continue
            if keyword == "OBS":
                index = skip_to_end(tokens, index + 1, None, path)
                continue
            end = next_statement(tokens, index)
            statement = tokens[index:end - 1]
            if keyword == "SIZE":
                macro["size"] = (float(statement[1]), float(statement[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(statement[1]), float(statement[2]))
            index = end
        self.macros[name] = macro
        return index + 2

    def read_pin(self, tokens, index, macro, path):
        name = tokens[index]
        index += 1
        shapes = []
        layer = None
        while True:
            if index >= len(tokens):
                raise CheckError(f"{path}: pin {name} has no END")
            keyword = tokens[index].upper()
            if keyword == "END" and index + 1 < len(tokens) and tokens[index + 1] == name:
                break
            if keyword in ("PORT", "END"):
                index += 1
                continue
            end = next_statement(tokens, index)
            statement = tokens[index:end - 1]
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                if "ITERATE" in statement:
                    raise CheckError(f"{path}: pin {name} uses RECT ITERATE, which is not handled")
                values = [float(value) for value in statement[-4:]]
                shapes.append((layer, rectangle(*values)))
            elif keyword == "POLYGON":
                shapes.append((layer, "polygon"))
            index = end
        macro["pins"][name] = shapes
        return index + 2

    def cut_between(self, lower, upper):
        routing = [name for name in self.layers if self.layer_type.get(name) == "ROUTING"]
        if lower not in routing or upper not in routing:
            return None
        first, last = sorted((self.layers.index(lower), self.layers.index(upper)))
        if routing.index(self.layers[last]) - routing.index(self.layers[first]) != 1:
            return None
        cuts = [name for name in self.layers[first + 1:last] if self.layer_type.get(name) == "CUT"]
        return cuts[0] if len(cuts) == 1 else None


def next_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def skip_to_end(tokens, index, name, path):
    while index < len(tokens):
        if tokens[index].upper() == "END" and (name is None or (index + 1 < len(tokens) and tokens[index + 1] == name)):
            return index + (1 if name is None else 2)
        index += 1
    raise CheckError(f"{path}: block {name} has no END")


def rectangle(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# def

def orient_function(orient):
    functions = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orient not in functions:
        raise CheckError(f"unknown orientation {orient}")
    return functions[orient]


def transform(rect, function, dx, dy):
    x0, y0 = function(rect[0], rect[1])
    x1, y1 = function(rect[2], rect[3])
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def def_sections(path, wanted):
    sections = {}
    units = None
    current = None
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                word = stripped.split(" ", 1)[0]
                if word in wanted and stripped.endswith(";"):
                    current = word
                    lines = []
            elif stripped == f"END {current}":
                sections[current] = " ".join(lines)
                current = None
            else:
                lines.append(stripped)
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    for name in wanted:
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")
    return units, sections


def def_statements(section):
    for statement in section.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens[1:]


def def_vias(section, units, lef):
    vias = {}
    for tokens in def_statements(section):
        name = tokens[0]
        fields = collections.defaultdict(list)
        key = None
        for token in tokens[1:]:
            if token == "+":
                key = None
            elif key is None:
                key = token
                fields[key].append([])
            else:
                fields[key][-1].append(token)
        if "PATTERN" in fields:
            raise CheckError(f"via {name} uses PATTERN, which is not handled")
        shapes = []
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"][0]
            cut_x, cut_y = (int(value) / units for value in fields["CUTSIZE"][0])
            space_x, space_y = (int(value) / units for value in fields["CUTSPACING"][0])
            enclosure = [int(value) / units for value in fields["ENCLOSURE"][0]]
            rows, columns = (int(value) for value in fields["ROWCOL"][0]) if "ROWCOL" in fields else (1, 1)
            origin_x, origin_y = (int(value) / units for value in fields["ORIGIN"][0]) if "ORIGIN" in fields else (0.0, 0.0)
            offsets = [int(value) / units for value in fields["OFFSET"][0]] if "OFFSET" in fields else [0.0] * 4
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for row in range(rows):
                for column in range(columns):
                    x = -half_x + column * (cut_x + space_x)
                    y = -half_y + row * (cut_y + space_y)
                    shapes.append((cut, (x + origin_x, y + origin_y, x + cut_x + origin_x, y + cut_y + origin_y)))
            for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
                    (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
                shapes.append((layer, (-half_x - enclose_x + origin_x + offset_x, -half_y - enclose_y + origin_y + offset_y,
                                       half_x + enclose_x + origin_x + offset_x, half_y + enclose_y + origin_y + offset_y)))
        elif "RECT" in fields:
            for values in fields["RECT"]:
                numbers = [int(value) / units for value in values if re.fullmatch(r"-?\d+", value)]
                shapes.append((values[0], rectangle(*numbers[:4])))
        else:
            raise CheckError(f"via {name}: neither VIARULE nor RECT")
        for layer, _ in shapes:
            if layer not in lef.layer_type:
                raise CheckError(f"via {name}: layer {layer} is not in the technology LEF")
        vias[name] = shapes
    return vias


def special_net(section, net, units):
    for tokens in def_statements(section):
        if tokens[0] != net:
            continue
        connections = []
        wires = []
        vias = []
        index = 1
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        layer = None
        width = 0.0
        points = []
        routing = False

        def flush():
            for (x0, y0, extension0), (x1, y1, extension1) in zip(points, points[1:]):
                half = width / 2
                if y0 == y1:
                    low, high = sorted(((x0, extension0), (x1, extension1)))
                    wires.append((layer, (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)))
                elif x0 == x1:
                    low, high = sorted(((y0, extension0), (y1, extension1)))
                    wires.append((layer, (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])))
                else:
                    raise CheckError(f"{net}: diagonal special wire on {layer}")
            points.clear()

        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                flush()
                layer = tokens[index + 1]
                width = int(tokens[index + 2]) / units
                routing = True
                index += 3
            elif token == "+":
                keyword = tokens[index + 1]
                if routing and keyword in ("SHAPE", "MASK", "STYLE"):
                    if keyword == "STYLE":
                        raise CheckError(f"{net}: STYLE special wires are not handled")
                    index += 3
                elif keyword in ("ROUTED", "FIXED", "COVER"):
                    index += 1
                elif keyword in ("RECT", "POLYGON"):
                    raise CheckError(f"{net}: + {keyword} in a special net is not handled")
                else:
                    flush()
                    routing = False
                    index += 2
            elif token == "(" and routing:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0]) / units
                y = points[-1][1] if values[1] == "*" else int(values[1]) / units
                extension = int(values[2]) / units if len(values) > 2 else 0.0
                points.append((x, y, extension))
                index = close + 1
                if index < len(tokens) and tokens[index] not in ("(", "+", "NEW"):
                    if tokens[index] == "DO":
                        raise CheckError(f"{net}: via arrays (DO ... BY) are not handled")
                    vias.append((tokens[index], x, y))
                    index += 1
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        raise CheckError(f"{net}: rotated vias are not handled")
            else:
                index += 1
        flush()
        return connections, wires, vias
    raise CheckError(f"net {net} is not in SPECIALNETS")


def components(section, units):
    placed = {}
    for tokens in def_statements(section):
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                location = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
                placed[tokens[0]] = (tokens[1], location, tokens[index + 5])
                break
    return placed


def block_pins(section, net, units):
    shapes = []
    for tokens in def_statements(section):
        if "NET" not in tokens or tokens[tokens.index("NET") + 1] != net:
            continue
        layers = []
        for index, token in enumerate(tokens):
            if token == "PORT":
                if layers:
                    raise CheckError(f"block pin {tokens[0]}: a port without a placement")
            elif token == "LAYER":
                opening = tokens.index("(", index)
                numbers = [int(value) / units for value in tokens[opening + 1:opening + 7] if value not in "()"]
                layers.append((tokens[index + 1], rectangle(*numbers)))
            elif token == "POLYGON":
                raise CheckError(f"block pin {tokens[0]}: polygon shapes are not handled")
            elif token in ("PLACED", "FIXED", "COVER"):
                location = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
                function = orient_function(tokens[index + 5])
                for layer, rect in layers:
                    shapes.append((layer, transform(rect, function, *location), f"block pin {tokens[0]}"))
                layers = []
    return shapes


def instance_pins(connections, placed, lef):
    wildcard = {pin for instance, pin in connections if instance == "*"}
    explicit = collections.defaultdict(set)
    for instance, pin in connections:
        if instance not in ("*", "PIN"):
            explicit[instance].add(pin)
    shapes = []
    missing = set()
    for instance, (master, location, orient) in placed.items():
        macro = lef.macros.get(master)
        if macro is None:
            if instance in explicit or wildcard:
                missing.add(master)
            continue
        pins = [pin for pin in macro["pins"] if pin in wildcard or pin in explicit.get(instance, ())]
        if not pins:
            continue
        function = orient_function(orient)
        width, height = macro["size"]
        outline = transform((0.0, 0.0, width, height), function, 0.0, 0.0)
        shift_x = location[0] - outline[0]
        shift_y = location[1] - outline[1]
        origin_x, origin_y = macro["origin"]
        for pin in pins:
            for layer, rect in macro["pins"][pin]:
                if rect == "polygon":
                    raise CheckError(f"{master} pin {pin}: polygon shapes are not handled")
                moved = (rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y)
                shapes.append((layer, transform(moved, function, shift_x, shift_y), f"pin {master}/{pin}"))
    # masters without a view only matter if a segment is later found in no shape
    return shapes, missing


# geometry

class ShapeIndex:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, layer, rect, label):
        for bx in range(int(math.floor(rect[0] / BUCKET)), int(math.floor(rect[2] / BUCKET)) + 1):
            for by in range(int(math.floor(rect[1] / BUCKET)), int(math.floor(rect[3] / BUCKET)) + 1):
                self.buckets[(layer, bx, by)].append((rect, label))

    def near(self, layer, x0, y0, x1, y1):
        found = {}
        for bx in range(int(math.floor(min(x0, x1) / BUCKET)), int(math.floor(max(x0, x1) / BUCKET)) + 1):
            for by in range(int(math.floor(min(y0, y1) / BUCKET)), int(math.floor(max(y0, y1) / BUCKET)) + 1):
                for entry in self.buckets.get((layer, bx, by), ()):
                    found[id(entry)] = entry
        return list(found.values())


def contains(rect, x, y):
    return rect[0] - EPSILON <= x <= rect[2] + EPSILON and rect[1] - EPSILON <= y <= rect[3] + EPSILON


def segment_width(index, layer, x0, y0, x1, y1):
    """Width of metal under the segment, or None where no shape covers it.

    As in the solver, a shape's width is its extent across the segment's main
    direction. The segment is cut where it crosses shape edges, each piece
    takes the widest shape that covers it, and the segment takes its
    narrowest piece.
    """
    dx = x1 - x0
    dy = y1 - y0
    along_x = abs(dx) > abs(dy)
    candidates = [(rect, rect[3] - rect[1] if along_x else rect[2] - rect[0], label)
                  for rect, label in index.near(layer, x0, y0, x1, y1)]
    stops = {0.0, 1.0}
    for rect, _, _ in candidates:
        for edge, start, step in ((rect[0], x0, dx), (rect[2], x0, dx), (rect[1], y0, dy), (rect[3], y0, dy)):
            if abs(step) > EPSILON / 10:
                fraction = (edge - start) / step
                if 0.0 < fraction < 1.0:
                    stops.add(fraction)
    stops = sorted(stops)
    narrowest = None
    for low, high in zip(stops, stops[1:]):
        middle = (low + high) / 2
        x = x0 + middle * dx
        y = y0 + middle * dy
        widest = None
        for rect, width, label in candidates:
            if contains(rect, x, y) and (widest is None or width > widest[0]):
                widest = (width, label)
        if widest is None:
            return None
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


def distance_to_rect(rect, x0, y0, x1, y1):
    """Shortest distance between a segment and a rectangle."""
    low, high = 0.0, 1.0
    clipped = True
    for start, step, minimum, maximum in ((x0, x1 - x0, rect[0], rect[2]), (y0, y1 - y0, rect[1], rect[3])):
        if step == 0:
            if not minimum <= start <= maximum:
                clipped = False
            continue
        first, second = sorted(((minimum - start) / step, (maximum - start) / step))
        low, high = max(low, first), min(high, second)
    if clipped and low <= high:
        return 0.0

    def point_distance(x, y):
        return math.hypot(max(rect[0] - x, 0.0, x - rect[2]), max(rect[1] - y, 0.0, y - rect[3]))

    def corner_distance(x, y):
        length = (x1 - x0) ** 2 + (y1 - y0) ** 2
        fraction = 0.0 if length == 0 else min(1.0, max(0.0, ((x - x0) * (x1 - x0) + (y - y0) * (y1 - y0)) / length))
        return math.hypot(x - x0 - fraction * (x1 - x0), y - y0 - fraction * (y1 - y0))

    corners = ((rect[0], rect[1]), (rect[0], rect[3]), (rect[2], rect[1]), (rect[2], rect[3]))
    return min([point_distance(x0, y0), point_distance(x1, y1)] + [corner_distance(x, y) for x, y in corners])


def via_instances(net_vias, via_views, lef):
    instances = collections.defaultdict(list)
    for name, x, y in net_vias:
        shapes = via_views.get(name) or lef.vias.get(name)
        if shapes is None:
            raise CheckError(f"via {name} is defined neither in the DEF nor in the technology LEF")
        cut_layers = {layer for layer, _ in shapes if lef.layer_type.get(layer) == "CUT"}
        if len(cut_layers) != 1:
            raise CheckError(f"via {name}: {len(cut_layers)} cut layers")
        cut = cut_layers.pop()
        count = sum(1 for layer, _ in shapes if layer == cut)
        outline = (min(rect[0] for _, rect in shapes) + x, min(rect[1] for _, rect in shapes) + y,
                   max(rect[2] for _, rect in shapes) + x, max(rect[3] for _, rect in shapes) + y)
        instances[cut].append({"name": name, "x": x, "y": y, "cuts": count, "outline": outline, "current": 0.0})
    return instances


# check

def check_net(folder, net, lef, via_views, placed, pin_section, special_section, units, scale):
    connections, wires, net_vias = special_net(special_section, net, units)
    index = ShapeIndex()
    for layer, rect in wires:
        index.add(layer, rect, "special wire")
    pin_shapes, missing_views = instance_pins(connections, placed, lef)
    for layer, rect, label in pin_shapes + block_pins(pin_section, net, units):
        index.add(layer, rect, label)
    vias = via_instances(net_vias, via_views, lef)
    for cut, entries in vias.items():
        for entry in entries:
            for layer, rect in via_views.get(entry["name"]) or lef.vias[entry["name"]]:
                if lef.layer_type.get(layer) == "ROUTING":
                    moved = (rect[0] + entry["x"], rect[1] + entry["y"], rect[2] + entry["x"], rect[3] + entry["y"])
                    index.add(layer, moved, "via metal")
    via_index = ShapeIndex()
    for cut, entries in vias.items():
        for entry in entries:
            via_index.add(cut, entry["outline"], entry)

    path = os.path.join(folder, "ir", f"{net}.current.csv")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    worst_wire = {}
    unmatched_wire = []
    unmatched_via = []
    farthest_via = 0.0
    rows = 0
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != expected:
            raise CheckError(f"{path}: unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{line}: cannot parse {','.join(row)!r}")
            rows += 1
            for layer in (layer0, layer1):
                if lef.layer_type.get(layer) != "ROUTING":
                    raise CheckError(f"{path}:{line}: {layer} is not a routing layer of the technology LEF")
            milliamps = abs(current) * 1000.0
            if layer0 == layer1:
                found = segment_width(index, layer0, x0, y0, x1, y1)
                if found is None:
                    unmatched_wire.append(line)
                    continue
                width, label = found
                density = milliamps * scale / width
                key = (layer0, "pin" if label.startswith("pin ") else "wire")
                if key not in worst_wire or density > worst_wire[key]["density"]:
                    worst_wire[key] = {"density": density, "milliamps": milliamps * scale, "width": width,
                                       "label": label, "where": (x0, y0, x1, y1)}
            else:
                cut = lef.cut_between(layer0, layer1)
                if cut is None:
                    raise CheckError(f"{path}:{line}: no single cut layer between {layer0} and {layer1}")
                # the solver moves via nodes onto nearby grid nodes, so the
                # edge goes to the via of that cut layer nearest to it
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                best = None
                reach = VIA_REACH
                for rect, entry in via_index.near(cut, min(x0, x1) - reach, min(y0, y1) - reach,
                                                  max(x0, x1) + reach, max(y0, y1) + reach):
                    distance = distance_to_rect(rect, x0, y0, x1, y1)
                    if distance <= reach:
                        key = (distance, math.hypot(entry["x"] - middle[0], entry["y"] - middle[1]))
                        if best is None or key < best[0]:
                            best = (key, entry)
                if best is None:
                    unmatched_via.append(line)
                    continue
                best[1]["current"] += milliamps * scale
                farthest_via = max(farthest_via, best[0][0])

    # a via's current is taken as evenly shared by its cuts
    worst_via = {}
    for cut, entries in vias.items():
        for entry in entries:
            per_cut = entry["current"] / entry["cuts"]
            if cut not in worst_via or per_cut > worst_via[cut]["per_cut"]:
                worst_via[cut] = dict(entry, per_cut=per_cut)
    return rows, worst_wire, worst_via, unmatched_wire, unmatched_via, missing_views, farthest_via


def main():
    parser = argparse.ArgumentParser(description="supply current density against the technology LEF's DC limit")
    parser.add_argument("folder", help="sign-off output folder, for example build/signoff/stereo_chip")
    parser.add_argument("--fraction", type=float, default=0.70, help="allowed fraction of the DC limit")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current, for a higher power")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tech-lef", default=None)
    parser.add_argument("--lef", nargs="*", default=None, help="cell, pad and macro LEFs")
    arguments = parser.parse_args()

    failures = []
    try:
        lef = Lef()
        lef.read(arguments.tech_lef or kit_path("sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
        for path in arguments.lef if arguments.lef is not None else default_cell_lefs():
            lef.read(path)
        def_path = os.path.join(arguments.folder, "layout", "final.def")
        units, sections = def_sections(def_path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
        via_views = def_vias(sections["VIAS"], units, lef)
        placed = components(sections["COMPONENTS"], units)
        results = {}
        for net in arguments.nets:
            results[net] = check_net(arguments.folder, net, lef, via_views, placed,
                                     sections["PINS"], sections["SPECIALNETS"], units, arguments.scale)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    print(f"limit: {arguments.fraction:.0%} of DCCURRENTDENSITY AVERAGE, in mA per um of width for wires and pins "
          f"and mA per cut for vias; currents times {arguments.scale:g}")
    print(f"{'net':<4} {'layer':<10} {'kind':<5} {'current_mA':>10} {'width_or_cuts':>13} "
          f"{'density':>9} {'limit':>6} {'ratio':>7}  where")
    for net, (rows, worst_wire, worst_via, unmatched_wire, unmatched_via, missing_views, farthest_via) in results.items():
        lines = []
        for layer in lef.layers:
            for kind in ("wire", "pin"):
                if (layer, kind) in worst_wire:
                    worst = worst_wire[(layer, kind)]
                    lines.append((layer, kind, worst["milliamps"], f"{worst['width']:.3f} um", worst["density"],
                                  "({:.2f}, {:.2f})-({:.2f}, {:.2f}) in {}".format(*worst["where"], worst["label"])))
            if layer in worst_via:
                worst = worst_via[layer]
                lines.append((layer, "via", worst["current"], f"{worst['cuts']} cuts", worst["per_cut"],
                              f"{worst['name']} at ({worst['x']:.2f}, {worst['y']:.2f})"))
        for layer, kind, milliamps, size, density, where in lines:
            if layer not in lef.limit:
                failures.append(f"{net} {layer}: no DCCURRENTDENSITY value ({lef.limit_form.get(layer, 'none')})")
                print(f"{net:<4} {layer:<10} {kind:<5} {milliamps:>10.4f} {size:>13} {density:>9.4f} {'-':>6} {'-':>7}  {where}")
                continue
            limit = lef.limit[layer]
            ratio = density / limit
            print(f"{net:<4} {layer:<10} {kind:<5} {milliamps:>10.4f} {size:>13} {density:>9.4f} "
                  f"{limit:>6.2f} {ratio:>7.1%}  {where}")
            if ratio > arguments.fraction:
                failures.append(f"{net} {layer} {kind} at {ratio:.1%} of the limit, above {arguments.fraction:.0%}")
        if unmatched_wire:
            failures.append(f"{net}: {len(unmatched_wire)} wire segments lie in no shape of the net "
                            f"(first at line {unmatched_wire[0]} of ir/{net}.current.csv)")
        if unmatched_via:
            failures.append(f"{net}: {len(unmatched_via)} via segments lie in no via of the net "
                            f"(first at line {unmatched_via[0]} of ir/{net}.current.csv)")
        if (unmatched_wire or unmatched_via) and missing_views:
            failures.append(f"{net}: no LEF view for {', '.join(sorted(missing_views))}")
        print(f"{net}: {rows} segments and vias read, via edges matched within {farthest_via:.2f} um")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: every supply wire and via of {' and '.join(arguments.nets)} within "
          f"{arguments.fraction:.0%} of the DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
