#!/usr/bin/env python3
# ---------------------------------------------------------------------------
#  current_density.py    supply current density and IR drop at peak load
# ---------------------------------------------------------------------------

import argparse
import bisect
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10.0
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
HEADERS = {"END", "MACRO", "PIN", "PORT", "OBS", "LAYER", "VIA", "VIARULE", "SITE", "UNITS",
           "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE", "BEGINEXT"}


class Miss(Exception):
    pass


# ---------------------------------------------------------------------------
#  LEF
# ---------------------------------------------------------------------------

def lef_statements(path):
    """LEF statements as token lists; block headers and END lines stand alone."""
    text = Path(path).read_text()
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text).replace(";", " ; ")
    pending = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if not pending and words[0].upper() in HEADERS and words[-1] != ";":
            yield words
            continue
        pending += words
        if pending[-1] == ";":
            yield pending
            pending = []
    if pending:
        raise Miss(f"{path}: the file ends inside '{' '.join(pending[:6])}'")


def read_tech_lef(path):
    """Layers in order, with type and DC current limit, and the fixed vias."""
    layers, vias = {}, {}
    order = []
    section, name = None, None
    for statement in lef_statements(path):
        head = statement[0].upper()
        if section is None:
            if head == "LAYER" and len(statement) == 2:
                section, name = "layer", statement[1]
                layers[name] = {"type": None, "limit": None, "width": None, "pitch": None, "rpersq": None,
                                "level": len(order)}
                order.append(name)
            elif head == "VIA" and len(statement) >= 2 and statement[-1] != ";":
                section, name = "via", statement[1]
                vias[name] = {"shapes": [], "layer": None}
            elif head in ("VIARULE", "SITE", "SPACING", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS"):
                section, name = "skip", statement[1] if len(statement) > 1 and statement[1] != ";" else head
            continue
        if head == "END" and len(statement) == 2 and (statement[1] == name or section == "skip"):
            section, name = None, None
            continue
        if section == "layer":
            if head == "TYPE":
                layers[name]["type"] = statement[1].upper()
            elif head == "WIDTH" and len(statement) == 3:
                layers[name]["width"] = float(statement[1])
            elif head == "PITCH":
                layers[name]["pitch"] = float(statement[1])
            elif head == "RESISTANCE" and len(statement) == 4 and statement[1].upper() == "RPERSQ":
                layers[name]["rpersq"] = float(statement[2])
            elif head == "DCCURRENTDENSITY":
                if len(statement) != 4 or statement[1].upper() != "AVERAGE":
                    raise Miss(f"{path}: DCCURRENTDENSITY of {name} is not a single average value: {' '.join(statement)}")
                layers[name]["limit"] = float(statement[2])
        elif section == "via":
            if head == "LAYER":
                vias[name]["layer"] = statement[1]
            elif head == "RECT":
                numbers = [float(value) for value in statement[1:5]]
                vias[name]["shapes"].append((vias[name]["layer"], *numbers))
    return layers, vias


def read_macros(paths, wanted):
    """Supply pin rectangles of the wanted macros, in the macro's own frame."""
    macros = {}
    for path in paths:
        section, name, pin, layer = None, None, None, None
        for statement in lef_statements(path):
            head = statement[0].upper()
            if section is None:
                if head == "MACRO" and len(statement) == 2:
                    name = statement[1]
                    section = "macro" if name in wanted and name not in macros else "skip"
                    if section == "macro":
                        macros[name] = {"size": None, "origin": (0.0, 0.0), "pins": {}, "class": None}
                continue
            if head == "END" and len(statement) == 2 and statement[1] == name:
                section = None
                continue
            if section != "macro":
                continue
            macro = macros[name]
            if head == "SIZE":
                macro["size"] = (float(statement[1]), float(statement[3]))
            elif head == "CLASS" and pin is None:
                macro["class"] = statement[1].upper()
            elif head == "ORIGIN":
                macro["origin"] = (float(statement[1]), float(statement[2]))
            elif head == "PIN":
                pin = statement[1]
                macro["pins"][pin] = {"rects": []}
            elif head == "END" and len(statement) == 2 and statement[1] == pin:
                pin = None
            elif pin and head == "LAYER":
                layer = statement[1]
            elif pin and head == "RECT":
                offset = 1 if statement[1].upper() == "MASK" else 0
                numbers = [float(value) for value in statement[1 + 2 * offset:5 + 2 * offset]]
                macro["pins"][pin]["rects"].append((layer, *numbers))
            elif pin and head in ("POLYGON", "VIA"):
                raise Miss(f"{path}: pin {pin} of {name} has a {head}, which is not read")
    for name in wanted:
        if name not in macros or macros[name]["size"] is None:
            raise Miss(f"no LEF gives the macro {name}")
    return macros


def place(point, orient, size, at):
    """A point of a macro's frame in the die, DEF orientation rules."""
    x, y = point
    width, height = size
    local = {"N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
             "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x)}[orient]
    return local[0] + at[0], local[1] + at[1]


def rotate(point, orient):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def box(a, b):
    return min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])


# ---------------------------------------------------------------------------
#  DEF
# ---------------------------------------------------------------------------

def def_sections(path, wanted):
    """Statements of the wanted sections, each a token list ending before ';'."""
    sections = {name: [] for name in wanted}
    current, statement, units = None, [], None
    with open(path) as stream:
        for line in stream:
            if current is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] in wanted:
                    current = words[0]
                continue
            if line.startswith("END " + current) or line.strip() == "END " + current:
                current = None
                continue
            for token in line.split():
                if token == ";":
                    sections[current].append(statement)
                    statement = []
                else:
                    statement.append(token)
    if units is None:
        raise Miss(f"{path} gives no UNITS DISTANCE MICRONS")
    return units, sections


def points(words, index, count, units):
    """count groups '( x y )' from words[index]; the points in um and the index after them."""
    found = []
    for _ in range(count):
        if words[index] != "(" or words[index + 3] != ")":
            raise Miss(f"cannot read a point at '{' '.join(words[index:index + 4])}'")
        found.append((float(words[index + 1]) / units, float(words[index + 2]) / units))
        index += 4
    return found, index


def def_vias(statements, units, tech_vias):
    """Each via's shapes (layer, x0, y0, x1, y1) in um around its origin."""
    vias = {}
    for statement in statements:
        name, words = statement[1], statement[2:]
        shapes, fields = [], {}
        index = 0
        while index < len(words):
            if words[index] != "+":
                raise Miss(f"via {name}: cannot read '{' '.join(words[index:index + 4])}'")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                corners, index = points(words, index + 1, 2, units)
                shapes.append((words[index - 9], *box(*corners)))
            else:
                values = []
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                fields[key] = values
        if "VIARULE" in fields:
            if "PATTERN" in fields:
                raise Miss(f"via {name}: a cut PATTERN is not read")
            number = lambda key, count: [float(value) / units for value in fields.get(key, ["0"] * count)]
            cut_x, cut_y = number("CUTSIZE", 2)
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = number("CUTSPACING", 2)
            enclosure = number("ENCLOSURE", 4)
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin = number("ORIGIN", 2)
            offset = number("OFFSET", 4)
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            left, low = origin[0] - span_x / 2, origin[1] - span_y / 2
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (cut_x + space_x)
                    y = low + row * (cut_y + space_y)
                    shapes.append((cut, x, y, x + cut_x, y + cut_y))
            for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                           (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                shapes.append((layer, left - grow_x + shift_x, low - grow_y + shift_y,
                               left + span_x + grow_x + shift_x, low + span_y + grow_y + shift_y))
        if not shapes:
            raise Miss(f"via {name} has no shapes")
        vias[name] = shapes
    for name, via in tech_vias.items():
        vias.setdefault(name, via["shapes"])
    return vias


def read_layout(path, nets, tech_layers, tech_vias, macro_paths):
    """Each supply net's own metal, the supply pins of its cells, macros and pads, its via cuts,
    its followpin rails, and each connected instance's master class and supply pin shapes."""
    units, sections = def_sections(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
    vias = def_vias(sections["VIAS"], units, tech_vias)

    # Supply nets' special wiring and connections
    metal = {net: [] for net in nets}
    pins = {net: [] for net in nets}
    cuts = {net: [] for net in nets}
    rails = {net: [] for net in nets}
    cells = {net: {} for net in nets}
    members = {net: [] for net in nets}
    found = set()
    for statement in sections["SPECIALNETS"]:
        if len(statement) < 2 or statement[1] not in nets:
            continue
        net = statement[1]
        found.add(net)
        index = 2
        while index < len(statement) and statement[index] == "(":
            close = statement.index(")", index)
            members[net].append(tuple(statement[index + 1:index + 3]))
            index = close + 1
        read_wiring(net, statement[index:], units, vias, tech_layers, metal[net], cuts[net], rails[net])
    if missing := [net for net in nets if net not in found]:
        raise Miss(f"{path} has no special net {', '.join(missing)}")

    # Block pins
    for statement in sections["PINS"]:
        if "NET" not in statement or statement[statement.index("NET") + 1] not in nets:
            continue
        net = statement[statement.index("NET") + 1]
        shapes, index = [], 0
        while index < len(statement):
            word = statement[index]
            if word == "LAYER":
                corners, index = points(statement, index + 2, 2, units)
                shapes.append((statement[index - 9], corners))
            elif word in ("PLACED", "FIXED", "COVER"):
                (at,), index = points(statement, index + 1, 1, units)
                orient = statement[index]
                for layer, corners in shapes:
                    corners = [rotate(corner, orient) for corner in corners]
                    corners = [(x + at[0], y + at[1]) for x, y in corners]
                    metal[net].append((layer, *box(*corners)))
                shapes = []
            else:
                index += 1

    # Cell, macro and pad supply pins
    placed = {}
    for statement in sections["COMPONENTS"]:
        for key in ("PLACED", "FIXED", "COVER"):
            if key in statement:
                index = statement.index(key)
                placed[statement[1]] = (statement[2], float(statement[index + 2]) / units,
                                        float(statement[index + 3]) / units, statement[index + 5])
    named = {instance for net in nets for instance, _ in members[net]}
    wanted = {placed[instance][0] for instance in named if instance in placed}
    if "*" in named:
        wanted |= {master for master, *_ in placed.values()}
    macros = read_macros(macro_paths, wanted)
    for net in nets:
        connected = defaultdict(set)
        for instance, pin in members[net]:
            if instance == "*":
                for name, (master, *_) in placed.items():
                    if pin in macros[master]["pins"]:
                        connected[name].add(pin)
            elif instance in placed:
                connected[instance].add(pin)
        for instance, names in connected.items():
            master, x, y, orient = placed[instance]
            if orient not in ORIENTS:
                raise Miss(f"{instance} has the orientation {orient}")
            macro = macros[master]
            shapes = []
            for pin in names:
                if pin not in macro["pins"]:
                    raise Miss(f"{master} has no pin {pin}")
                for layer, *numbers in macro["pins"][pin]["rects"]:
                    shifted = [numbers[0] + macro["origin"][0], numbers[1] + macro["origin"][1],
                               numbers[2] + macro["origin"][0], numbers[3] + macro["origin"][1]]
                    corners = [place(shifted[0:2], orient, macro["size"], (x, y)),
                               place(shifted[2:4], orient, macro["size"], (x, y))]
                    shapes.append((layer, *box(*corners)))
            pins[net].extend(shapes)
            cells[net][instance.replace("\\", "")] = (macro["class"], names, shapes)
    return metal, pins, cuts, rails, cells


def read_wiring(net, words, units, vias, tech_layers, metal, cuts, rails):
    """Paths, rectangles and vias of one special net; followpin shapes also go to rails."""
    index = 0
    layer, width, last, shape = None, 0.0, None, None
    start = len(metal)
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2
                if key == "SHIELD":
                    index += 1
                rails.extend(metal[start:] if shape == "FOLLOWPIN" else [])
                layer, width, last, shape, start = words[index], float(words[index + 1]) / units, None, None, len(metal)
                index += 2
            elif key == "RECT":
                corners, index = points(words, index + 3, 2, units)
                metal.append((words[index - 9], *box(*corners)))
            elif key == "POLYGON":
                raise Miss(f"{net} has a POLYGON, which is not read")
            elif key == "SHAPE":
                shape = words[index + 2]
                index += 3
            elif key in ("STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                index += 3
            else:
                raise Miss(f"{net}: cannot read '+ {key}'")
        elif word == "NEW":
            rails.extend(metal[start:] if shape == "FOLLOWPIN" else [])
            layer, width, last, shape, start = words[index + 1], float(words[index + 2]) / units, None, None, len(metal)
            index += 3
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None:
                if last[0] != x and last[1] != y:
                    raise Miss(f"{net}: a diagonal path on {layer} at ({x}, {y})")
                half = width / 2
                if last[1] == y:
                    metal.append((layer, min(last[0], x), y - half, max(last[0], x), y + half))
                else:
                    metal.append((layer, x - half, min(last[1], y), x + half, max(last[1], y)))
            last = (x, y)
            index = close + 1
        elif word in vias:
            count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
            index += 1
            if index < len(words) and words[index] == "DO":
                count_x, count_y = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = float(words[index + 5]) / units, float(words[index + 6]) / units
                index += 7
            for column in range(count_x):
                for row in range(count_y):
                    origin = (last[0] + column * step_x, last[1] + row * step_y)
                    shapes = [(layer, numbers[0] + origin[0], numbers[1] + origin[1], numbers[2] + origin[0], numbers[3] + origin[1])
                              for layer, *numbers in vias[word]]
                    if unknown := [shape[0] for shape in shapes if shape[0] not in tech_layers]:
                        raise Miss(f"via {word} uses the layer {unknown[0]}, which the technology LEF lacks")
                    holes = [shape for shape in shapes if tech_layers[shape[0]]["type"] == "CUT"]
                    metal.extend(shape for shape in shapes if tech_layers[shape[0]]["type"] != "CUT")
                    if len({shape[0] for shape in holes}) != 1:
                        raise Miss(f"via {word} does not have exactly one cut layer")
                    cuts.append((holes[0][0], [shape[1:] for shape in holes]))
        else:
            raise Miss(f"{net}: cannot read '{' '.join(words[index:index + 4])}'")
    rails.extend(metal[start:] if shape == "FOLLOWPIN" else [])


# ---------------------------------------------------------------------------
#  Geometry
# ---------------------------------------------------------------------------

class Grid:
    def __init__(self, shapes):
        self.sections = {}
        self.cells = defaultdict(list)
        for shape in shapes:
            for key in self.keys(*shape):
                self.cells[key].append(shape)

    @staticmethod
    def keys(x0, y0, x1, y1):
        for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                yield i, j

    def near(self, x0, y0, x1, y1):
        seen = set()
        for key in self.keys(x0, y0, x1, y1):
            for shape in self.cells.get(key, ()):
                if shape not in seen:
                    seen.add(shape)
                    yield shape


def section(grid, x, y, along_x):
    """Width of metal through (x, y) across a current flowing along x (or y): the shapes that cross
    the line through the point there, joined outward from it where they touch."""
    where, middle = (x, y) if along_x else (y, x)
    known = grid.sections.setdefault((along_x, where), [])
    for start, end in known:
        if start <= middle <= end:
            return end - start
    low, high, margin = middle - BUCKET, middle + BUCKET, BUCKET
    while True:
        window = (where, low, where, high) if along_x else (low, where, high, where)
        shapes = (shape for key in grid.keys(*window) for shape in grid.cells.get(key, ()))
        if along_x:
            crossing = sorted((y0, y1) for x0, y0, x1, y1 in shapes if x0 <= where <= x1)
        else:
            crossing = sorted((x0, x1) for x0, y0, x1, y1 in shapes if y0 <= where <= y1)
        blocks = []
        for start, end in crossing:
            if blocks and start <= blocks[-1][1]:
                blocks[-1][1] = max(blocks[-1][1], end)
            else:
                blocks.append([start, end])
        held = [block for block in blocks if block[0] <= middle <= block[1]]
        if not held:
            return 0.0
        start, end = held[0]
        if low < start and end < high:
            known.append((start, end))
            return end - start
        margin *= 4
        low, high = start - margin, end + margin


def covers(grid, point):
    return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in grid.near(*point, *point))


def narrowest(grid, start, end, within=None):
    """The narrowest metal along a segment, sampled at its ends, middle and shape edges.
    With within, only the points that lie on that grid's metal count."""
    along_x = abs(end[0] - start[0]) >= abs(end[1] - start[1])
    axis = 0 if along_x else 1
    low, high = sorted((start[axis], end[axis]))
    stops = {low, high, (low + high) / 2}
    for shape in grid.near(*box(start, end)):
        for edge in (shape[axis], shape[axis + 2]):
            if low < edge < high:
                stops.update((edge - 1e-3, edge + 1e-3))
    widths = []
    for stop in stops:
        share = 0.0 if high == low else (stop - start[axis]) / (end[axis] - start[axis])
        other = start[1 - axis] + share * (end[1 - axis] - start[1 - axis])
        point = (stop, other) if along_x else (other, stop)
        if within is not None and not covers(within, point):
            continue
        width = section(grid, point[0], point[1], along_x)
        if width > 0:
            widths.append(width)
    return min(widths) if widths else None


# ---------------------------------------------------------------------------
#  Current files
# ---------------------------------------------------------------------------

def read_currents(path, layers):
    """Rows of sign-off's current file: (line, layer0, point0, layer1, point1, amperes)."""
    if not path.is_file():
        raise Miss(f"{path} does not exist")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise Miss(f"{path}: the header is {header}, not {','.join(HEADER)}")
        for line, row in enumerate(reader, 2):
            if len(row) != 7:
                raise Miss(f"{path}:{line}: {len(row)} fields, not 7")
            try:
                numbers = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise Miss(f"{path}:{line}: cannot read '{','.join(row)}'") from None
            if not all(math.isfinite(value) for value in numbers):
                raise Miss(f"{path}:{line}: a value is not finite")
            for layer in (row[0], row[3]):
                if layer not in layers:
                    raise Miss(f"{path}:{line}: the layer {layer} is not in the technology LEF")
                if layers[layer]["limit"] is None:
                    raise Miss(f"{path}:{line}: the technology LEF gives {layer} no DCCURRENTDENSITY")
            rows.append((line, row[0], tuple(numbers[0:2]), row[3], tuple(numbers[2:4]), abs(numbers[4])))
    if not rows:
        raise Miss(f"{path} holds no segment")
    return rows


def cut_layer(layers, lower, upper):
    """The cut layer between two routing layers next to each other."""
    first, second = sorted((lower, upper), key=lambda name: layers[name]["level"])
    between = [name for name, layer in layers.items()
               if layers[first]["level"] < layer["level"] < layers[second]["level"]]
    if layers[first]["type"] != "ROUTING" or layers[second]["type"] != "ROUTING" \
            or len(between) != 1 or layers[between[0]]["type"] != "CUT":
        raise Miss(f"a via from {lower} to {upper} does not join neighbouring routing layers")
    return between[0]


def judge(net, rows, metal, pins, cuts, layers, scale, share, results):
    """Worst use of the limit on each layer, and the wire rows and vias at or over the allowed share."""
    everything = metal + pins
    grids = {layer: Grid([shape[1:] for shape in everything if shape[0] == layer]) for layer in {shape[0] for shape in everything}}
    routing = {layer: Grid([shape[1:] for shape in metal if shape[0] == layer]) for layer in {shape[0] for shape in metal}}
    minimum = {name: layer.get("width") for name, layer in layers.items()}
    vias = defaultdict(list)
    for row in rows:
        if row[1] != row[3]:
            vias[cut_layer(layers, row[1], row[3])].append(row)

    # The solver splits a large via into a resistor for each cut and merges nearby nodes, so its rows do
    # not map onto cuts. Each via row is given to the via nearest to it, and a via's current is the sum of
    # its rows, shared evenly by its cuts.
    sums = {}
    for layer, via_rows in vias.items():
        placed = defaultdict(list)
        for index, (cut, holes) in enumerate(cuts):
            if cut == layer:
                outline = (min(hole[0] for hole in holes), min(hole[1] for hole in holes),
                           max(hole[2] for hole in holes), max(hole[3] for hole in holes))
                for key in Grid.keys(*outline):
                    placed[key].append((index, outline, len(holes)))
        for line, layer0, start, layer1, end, amperes in via_rows:
            middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
            near = [via for key in Grid.keys(middle[0] - BUCKET, middle[1] - BUCKET, middle[0] + BUCKET, middle[1] + BUCKET)
                    for via in placed.get(key, ())]
            gap = lambda via: math.hypot(max(via[1][0] - middle[0], 0, middle[0] - via[1][2]),
                                         max(via[1][1] - middle[1], 0, middle[1] - via[1][3]))
            if not near or gap(best := min(near, key=gap)) > BUCKET:
                raise Miss(f"{net} line {line}: no {layer} via of {net} lies near ({start[0]:g}, {start[1]:g})")
            index, outline, count = best
            total = sums.setdefault(index, [layer, outline, count, 0.0, 0])
            total[3] += 1e3 * amperes * scale
            total[4] += 1
    for layer, outline, count, milliamps, rows_of_via in sums.values():
        origin = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
        use = milliamps / count / layers[layer]["limit"]
        entry = results.setdefault(layer, {"kind": "via", "rows": 0, "measured": 0, "worst": 0.0, "over": 0, "where": None})
        entry["rows"] += rows_of_via
        entry["measured"] += 1
        entry["over"] += use >= share
        if use > entry["worst"]:
            entry["worst"], entry["where"] = use, f"{net} ({origin[0]:g}, {origin[1]:g}), {count} cuts"

    # Upper bounds at the layer's narrowest wire
    candidates = defaultdict(list)
    for line, layer, start, other, end, amperes in rows:
        if layer == other:
            milliamps = 1e3 * amperes * scale
            bound = milliamps / minimum[layer] / layers[layer]["limit"] if minimum[layer] else math.inf
            candidates[layer].append((bound, line, start, end, milliamps))

    # Rows are measured from the highest bound down, until no bound left can reach the worst use or the limit.
    # Only the points of a row that lie on the net's own wiring count. A row with none lies inside a cell's,
    # macro's or pad's supply pin, and is shown apart without a verdict.
    for layer, entries in candidates.items():
        entries.sort(key=lambda entry: -entry[0])
        own = results.setdefault(layer, {"kind": "wire", "rows": 0, "measured": 0, "worst": 0.0, "over": 0, "where": None})
        inside = results.setdefault(("pins", layer), {"kind": "wire", "rows": 0, "measured": 0, "worst": 0.0, "over": 0, "where": None})
        before = inside["measured"]
        for bound, line, start, end, milliamps in entries:
            if bound <= own["worst"] and bound < share:
                break
            entry = own
            if layer not in grids:
                raise Miss(f"{net} line {line}: {net} has no metal on {layer}")
            width = narrowest(grids[layer], start, end, routing[layer]) if layer in routing else None
            if width is None:
                entry, width = inside, narrowest(grids[layer], start, end)
            if width is None:
                raise Miss(f"{net} line {line}: the segment ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g}) "
                           f"lies on no shape of {net} on {layer}")
            use = milliamps / width / layers[layer]["limit"]
            entry["measured"] += 1
            entry["over"] += use >= share
            if use > entry["worst"]:
                entry["worst"], entry["where"] = use, f"{net} ({start[0]:g}, {start[1]:g}), {width:.3g} um"
        own["rows"] += len(entries) - (inside["measured"] - before)
        inside["rows"] += inside["measured"] - before


# ---------------------------------------------------------------------------
#  Followpin rails
# ---------------------------------------------------------------------------

POWERS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGES = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_powers(path):
    """Each instance's total power in watts from the power stage's table."""
    if not path.is_file():
        raise Miss(f"{path} does not exist")
    powers = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != POWERS:
            raise Miss(f"{path}: the header is {header}, not {' '.join(POWERS)}")
        for line, row in enumerate(reader, 2):
            if len(row) != len(POWERS):
                raise Miss(f"{path}:{line}: {len(row)} fields, not {len(POWERS)}")
            try:
                watts = float(row[5])
            except ValueError:
                raise Miss(f"{path}:{line}: cannot read '{' '.join(row)}'") from None
            if not math.isfinite(watts):
                raise Miss(f"{path}:{line}: the power {row[5]} is not finite")

            # Antenna diodes can show a small negative internal power. A load is taken as its magnitude,
            # so that it never lowers a span's bound.
            powers[row[0].replace("\\", "")] = abs(watts)
    if not powers:
        raise Miss(f"{path} holds no instance")
    return powers


def read_voltages(path):
    """Sign-off's voltage file: each instance's nodes as (terminal, layer, x, y, volts)."""
    if not path.is_file():
        raise Miss(f"{path} does not exist")
    nodes = defaultdict(list)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGES:
            raise Miss(f"{path}: the header is {header}, not {','.join(VOLTAGES)}")
        for line, row in enumerate(reader, 2):
            if len(row) != len(VOLTAGES):
                raise Miss(f"{path}:{line}: {len(row)} fields, not {len(VOLTAGES)}")
            try:
                numbers = [float(value) for value in row[3:6]]
            except ValueError:
                raise Miss(f"{path}:{line}: cannot read '{','.join(row)}'") from None
            if not all(math.isfinite(value) for value in numbers):
                raise Miss(f"{path}:{line}: a value is not finite")
            nodes[row[0].replace("\\", "")].append((row[1], row[2], *numbers))
    if not nodes:
        raise Miss(f"{path} holds no node")
    return nodes


def read_volts(path):
    """The supply voltage that sign-off's grid script gives the solver."""
    if not path.is_file():
        raise Miss(f"{path} does not exist, so the supply voltage is unknown (give --volts)")
    found = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("set ::so::volts "):
                match = re.fullmatch(r'set ::so::volts "?([-+\d.eE]+)"?', line.strip())
                if not match:
                    raise Miss(f"{path}: cannot read '{line.strip()}'")
                found.append(float(match[1]))
    if len(found) != 1 or not found[0] > 0:
        raise Miss(f"{path} sets ::so::volts {len(found)} times, not once to a positive value")
    return found[0]


class Rails:
    """One net's followpin rails, with touching pieces of one height joined."""

    def __init__(self, shapes):
        pieces = defaultdict(list)
        for layer, x0, y0, x1, y1 in shapes:
            if y1 - y0 > x1 - x0:
                raise Miss(f"the followpin on {layer} at ({x0:g}, {y0:g}) is not horizontal")
            pieces[(layer, y0, y1)].append((x0, x1))
        self.rails = []
        for (layer, y0, y1), spans in sorted(pieces.items()):
            spans.sort()
            low, high = spans[0]
            for x0, x1 in spans[1:]:
                if x0 > high + 1e-6:
                    self.rails.append((layer, low, y0, high, y1))
                    low = x0
                high = max(high, x1)
            self.rails.append((layer, low, y0, high, y1))
        self.rows = defaultdict(list)
        for index, (layer, x0, y0, x1, y1) in enumerate(self.rails):
            for key in range(math.floor(y0), math.floor(y1) + 1):
                self.rows[key].append(index)
        self.levels = {}

    def overlapping(self, layer, x0, y0, x1, y1):
        """Rails that share an area with a rectangle."""
        found = set()
        for key in range(math.floor(y0), math.floor(y1) + 1):
            for index in self.rows.get(key, ()):
                rail = self.rails[index]
                if rail[0] == layer and min(x1, rail[3]) - max(x0, rail[1]) > 1e-6 \
                        and min(y1, rail[4]) - max(y0, rail[2]) > 1e-6:
                    found.add(index)
        return found

    def holding(self, layer, point):
        """The rail that a point lies on, or None."""
        x, y = point
        if (layer, y) not in self.levels:
            self.levels[(layer, y)] = [index for index in self.rows.get(math.floor(y), ())
                                       if self.rails[index][0] == layer
                                       and self.rails[index][2] - 1e-6 <= y <= self.rails[index][4] + 1e-6]
        for index in self.levels[(layer, y)]:
            if self.rails[index][1] - 1e-6 <= x <= self.rails[index][3] + 1e-6:
                return index
        return None


def split_rows(rows, rails, spans):
    """Wire rows with both ends on one rail in a span that holds cells, apart from every other row.
    No terminal connection bridges a span without cells, so the rows there are left to the wire check."""
    other, on_rails = [], []
    for row in rows:
        line, layer, start, other_layer, end, amperes = row
        index = rails.holding(layer, start) if layer == other_layer else None
        if index is not None and rails.holding(layer, end) == index:
            edges, pieces = spans[index]
            middle = (start[0] + end[0]) / 2
            span = pieces[min(max(bisect.bisect_right(edges, middle) - 1, 0), len(pieces) - 1)]
            if span["cells"]:
                on_rails.append((span, row))
                continue
        other.append(row)
    return other, on_rails


def rail_spans(net, rails, cuts, cells, powers, nodes, volts, layers):
    """Each rail's spans between neighbouring via stacks and from its ends to the first stack,
    with the load of the cells on the span and the voltage step between its stacks."""

    # Via stacks on each rail
    above = {}
    for layer in {rail[0] for rail in rails.rails}:
        upper = [name for name, entry in layers.items()
                 if entry["type"] == "ROUTING" and entry["level"] > layers[layer]["level"]]
        if not upper or layers[layer]["rpersq"] is None:
            raise Miss(f"the technology LEF gives {layer} no layer above or no RESISTANCE RPERSQ")
        above[layer] = cut_layer(layers, layer, min(upper, key=lambda name: layers[name]["level"]))
    stacks = defaultdict(set)
    for cut, holes in cuts:
        x = (min(hole[0] for hole in holes) + max(hole[2] for hole in holes)) / 2
        y = (min(hole[1] for hole in holes) + max(hole[3] for hole in holes)) / 2
        for layer in (layer for layer, name in above.items() if name == cut):
            index = rails.holding(layer, (x, y))
            if index is not None:
                stacks[index].add(round(x, 4))

    # Cells on each rail
    loads = defaultdict(list)
    for name, (kind, pin_names, shapes) in cells.items():
        reach = {}
        for layer, x0, y0, x1, y1 in shapes:
            for index in rails.overlapping(layer, x0, y0, x1, y1):
                low, high = reach.get(index, (x0, x1))
                reach[index] = (min(low, x0), max(high, x1))
        if not reach:
            if kind == "CORE":
                raise Miss(f"{net}: no supply pin of the cell {name} lies on a followpin of {net}")
            continue
        if name not in powers:
            raise Miss(f"{net}: the power table has no row for {name}")
        for index, (low, high) in reach.items():
            loads[index].append((low, high, powers[name] / volts, name, pin_names))

    spans = {}
    for index, (layer, x0, y0, x1, y1) in enumerate(rails.rails):
        if not stacks[index]:
            raise Miss(f"{net}: the rail on {layer} at y {(y0 + y1) / 2:g} from x {x0:g} to {x1:g} has no via stack")
        width = y1 - y0
        edges = sorted({round(x0, 4), round(x1, 4), *stacks[index]})

        # Terminal nodes of the rail's cells
        points = sorted((node[2], node[4]) for *_, name, pin_names in loads[index]
                        for node in nodes.get(name, ()) if node[0] in pin_names and node[1] == layer)
        places = [point[0] for point in points]

        def voltage(edge):
            """Voltage of the node nearest to a stack, between the stacks next to it."""
            low = edges[edge - 1] if edge > 0 else -math.inf
            high = edges[edge + 1] if edge + 1 < len(edges) else math.inf
            first, last = bisect.bisect_right(places, low), bisect.bisect_left(places, high)
            if first >= last:
                return None
            return min(points[first:last], key=lambda point: abs(point[0] - edges[edge]))[1]

        # Loads of each span. A cell's current is spread evenly along its pin on the rail, so a cell across
        # a via stack loads both spans by their share of the pin. Between two stacks a load at distance d
        # of a span of length L sends (1 - d / L) of its current to the left stack and d / L to the right
        # one, and the rail's current is largest at one of its ends.
        drawn = [0.0] * (len(edges) - 1)
        shares = [[0.0, 0.0] for _ in range(len(edges) - 1)]
        counted = [0] * (len(edges) - 1)
        for low, high, amperes, *_ in loads[index]:
            first = max(bisect.bisect_right(edges, low + 1e-6) - 1, 0)
            last = min(bisect.bisect_left(edges, high - 1e-6) - 1, len(edges) - 2)
            for span in range(first, last + 1):
                left, right = edges[span], edges[span + 1]
                start, end = max(low, left), min(high, right)
                part = amperes if high - low <= 1e-6 else amperes * max(end - start, 0.0) / (high - low)
                share = ((start + end) / 2 - left) / (right - left)
                drawn[span] += part
                shares[span][0] += part * (1 - share)
                shares[span][1] += part * share
                counted[span] += 1

        spans[index] = (edges, [])
        for span in range(len(edges) - 1):
            left, right = edges[span], edges[span + 1]
            step, ohms = None, None
            if counted[span] and left in stacks[index] and right in stacks[index]:
                ends = voltage(span), voltage(span + 1)
                if None in ends:
                    raise Miss(f"{net}: no cell node gives the voltage at the via stack at "
                               f"({edges[span + (ends[0] is not None)]:g}, {(y0 + y1) / 2:g})")
                step = abs(ends[0] - ends[1])
                ohms = layers[layer]["rpersq"] * (right - left) / width
            # The step's current runs from one stack to the other and is added to the larger end's share,
            # whatever its direction.
            end_load = max(shares[span]) if ohms else drawn[span]
            amperes = end_load + (step / ohms if ohms else 0.0)
            spans[index][1].append({"rail": index, "layer": layer, "left": left, "right": right, "y": (y0 + y1) / 2,
                                    "width": width, "cells": counted[span], "load": drawn[span], "end_load": end_load,
                                    "step": step, "ohms": ohms, "amperes": amperes})
    return spans


def judge_rails(net, on_rails, spans, layers, scale, share, results):
    """Rail spans that hold cells against the limit, and the current file's rows on them shown apart."""
    for span, (line, layer, start, other, end, amperes) in on_rails:
        width = span["width"]
        use = 1e3 * amperes * scale / width / layers[layer]["limit"]
        entry = results.setdefault(("followpin", layer), {"kind": "wire", "rows": 0, "measured": 0, "worst": 0.0,
                                                          "over": 0, "where": None})
        entry["rows"] += 1
        entry["measured"] += 1
        entry["over"] += use >= share
        if use > entry["worst"]:
            entry["worst"], entry["where"] = use, f"{net} ({start[0]:g}, {start[1]:g}), {width:.3g} um"
    for span in (span for edges, pieces in spans.values() for span in pieces if span["cells"]):
        use = 1e3 * span["amperes"] * scale / span["width"] / layers[span["layer"]]["limit"]
        entry = results.setdefault(("rail", span["layer"]), {"kind": "rail", "rows": 0, "measured": 0, "worst": 0.0,
                                                             "over": 0, "where": None, "span": None})
        entry["rows"] += 1
        entry["measured"] += 1
        entry["over"] += use >= share
        if use > entry["worst"] or entry["span"] is None:
            entry["worst"], entry["span"] = use, dict(span, net=net)
            entry["where"] = f"{net} ({span['left']:g} to {span['right']:g}, {span['y']:g}), {span['width']:.3g} um"


# ---------------------------------------------------------------------------
#  IR drop
# ---------------------------------------------------------------------------

def read_drops(run, nets):
    """Worst static drop of each rail, as a share of the supply, from sign-off's report."""
    path = run / "report.json"
    if not path.is_file():
        raise Miss(f"{path} does not exist")
    items = {item["name"]: item for item in json.loads(path.read_text()).get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for net in nets:
        item = items.get(f"drop/{net}")
        if item is None:
            raise Miss(f"{path} has no IR drop for {net}")
        match = re.match(r"([-+\d.eE]+) % \(at most [-+\d.eE]+\), ([-+\d.eE]+) mV at (\S+)", item["text"])
        if not match:
            raise Miss(f"{path}: cannot read the IR drop of {net}: {item['text']}")
        drops[net] = (float(match[1]), float(match[2]), match[3])
    return drops


# ---------------------------------------------------------------------------
#  Main
# ---------------------------------------------------------------------------

def main():
    flow_lef = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef"
    sram_lef = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    parser = argparse.ArgumentParser(description="Supply current density and IR drop at 1.25 times the peak-workload power")
    parser.add_argument("run", nargs="?", default="build/signoff/bdm_chip", help="sign-off output folder")
    parser.add_argument("--tech-lef", default=str(flow_lef / "sg13g2_tech.lef"))
    parser.add_argument("--macro-lef", nargs="*",
                        default=sorted(glob.glob(str(sram_lef / "*.lef"))) + sorted(glob.glob(str(flow_lef / "*.lef"))))
    parser.add_argument("--nets", nargs="*", default=["VDD", "VSS"])
    parser.add_argument("--limits", default=str(ROOT / "signoff/bdm_chip.limits.toml"))
    parser.add_argument("--scale", type=float, default=1.25, help="load over the peak workload")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF limit allowed")
    parser.add_argument("--volts", type=float, help="supply voltage, in place of the one in the run's ir/NET.tcl")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    results, drops, supplies, verdict = {}, {}, {}, True
    try:
        layers, tech_vias = read_tech_lef(arguments.tech_lef)
        with open(arguments.limits, "rb") as stream:
            drop_limit = tomllib.load(stream)["limits"]["ir_drop_pct"]
        currents = {net: read_currents(run / "ir" / f"{net}.current.csv", layers) for net in arguments.nets}
        metal, pins, cuts, followpins, cells = read_layout(run / "layout" / "final.def", arguments.nets, layers,
                                                           tech_vias, arguments.macro_lef)
        powers = read_powers(run / "power" / "instances.tsv")
        for net in arguments.nets:
            if arguments.volts is not None:
                supplies[net] = (arguments.volts, "--volts")
            else:
                supplies[net] = (read_volts(run / "ir" / f"{net}.tcl"), f"ir/{net}.tcl")
            rails = Rails(followpins[net])
            nodes = read_voltages(run / "ir" / f"{net}.voltage.csv")
            spans = rail_spans(net, rails, cuts[net], cells[net], powers, nodes, supplies[net][0], layers)
            rows, on_rails = split_rows(currents[net], rails, spans)
            judge(net, rows, metal[net], pins[net], cuts[net], layers, arguments.scale, arguments.share, results)
            judge_rails(net, on_rails, spans, layers, arguments.scale, arguments.share, results)
        drops = read_drops(run, arguments.nets)
    except (Miss, OSError, KeyError, ValueError, IndexError) as error:
        print(f"current_density: {error}")
        print("FAIL")
        return 1

    # Current density by layer
    print(f"Current density at {arguments.scale:g} times the peak-workload power, "
          f"against {100 * arguments.share:.0f}% of the DC limits of {arguments.tech_lef}")
    print(f"{'layer':<10} {'kind':<5} {'limit':>12} {'rows':>8} {'judged':>9} {'worst use':>10} {'over':>6}  worst at")
    grid = sorted((name for name in results if isinstance(name, str)), key=lambda name: layers[name]["level"])
    failing = []
    names = {key if isinstance(key, str) else key[1] for key in results}
    for name in sorted(names, key=lambda name: layers[name]["level"]):
        for key, label in ((name, name), (("rail", name), f"{name}-rail")):
            if key not in results:
                continue
            entry = results[key]
            unit = "mA/cut" if entry["kind"] == "via" else "mA/um"
            print(f"{name:<10} {entry['kind']:<5} {layers[name]['limit']:>5g} {unit:<6} {entry['rows']:>8} "
                  f"{entry['measured']:>9} {100 * entry['worst']:>9.1f}% {entry['over']:>6}  {entry['where'] or ''}")
            verdict &= entry["over"] == 0
            if entry["over"]:
                failing.append(label)

    # Followpin spans
    for name in (key[1] for key in results if isinstance(key, tuple) and key[0] == "rail"):
        span = results[("rail", name)]["span"]
        supply = ", ".join(f"{net} {volts:g} V from {source}" for net, (volts, source) in supplies.items())
        print(f"\nThe {name} rail spans carry at most the share of their cells' load ({supply}) that goes to one "
              f"via stack, plus the voltage step between their stacks over the rail's {layers[name]['rpersq']:g} ohm/sq.")
        step = "" if span["ohms"] is None else \
            f", and the stacks differ by {1e6 * span['step']:.4g} uV over {span['ohms']:.3g} ohm"
        print(f"Worst span: {span['net']} from x {span['left']:g} to {span['right']:g} at y {span['y']:g}: "
              f"{span['cells']} cells draw {1e6 * span['load']:.3g} uA, {1e6 * span['end_load']:.3g} uA of it at one end"
              f"{step}, so at most "
              f"{1e6 * span['amperes']:.3g} uA, {1e6 * span['amperes'] * arguments.scale:.3g} uA at "
              f"{arguments.scale:g} times")

    # Current file on followpin rails, shown but not judged
    followed = sorted((key[1] for key in results if isinstance(key, tuple) and key[0] == "followpin"),
                      key=lambda name: layers[name]["level"])
    if followed:
        print("\nOn followpin rails (not judged, because PSM's terminal connections short each cell across its rail):")
        for name in followed:
            entry = results[("followpin", name)]
            print(f"{name:<10} {entry['kind']:<5} {'':>12} {entry['rows']:>8} {entry['measured']:>9} "
                  f"{100 * entry['worst']:>9.1f}% {entry['over']:>6}  {entry['where'] or ''}")

    # Cell, macro and pad pins, shown but not judged
    inside = [name for name in grid if results.get(("pins", name), {}).get("rows")]
    if inside:
        print("\nInside the supply pins of cells, macros and pads (not judged):")
        for name in inside:
            entry = results[("pins", name)]
            print(f"{name:<10} {entry['kind']:<5} {'':>12} {entry['rows']:>8} {entry['measured']:>9} "
                  f"{100 * entry['worst']:>9.1f}% {entry['over']:>6}  {entry['where'] or ''}")

    # IR drop by rail
    print(f"\nStatic IR drop: sign-off's figure at the workload's power, against the locked {drop_limit:g}%, "
          f"and at {arguments.scale:g} times, against {drop_limit * arguments.scale:g}%")
    print(f"{'rail':<6} {'workload':>9} {'x' + format(arguments.scale, 'g'):>9} {'limit':>7}  worst at")
    for net, (percent, millivolts, where) in drops.items():
        print(f"{net:<6} {percent:>8.3f}% {percent * arguments.scale:>8.3f}% {drop_limit * arguments.scale:>6g}%  "
              f"{millivolts * arguments.scale:.3g} mV at {where}")
        verdict &= percent <= drop_limit
        if percent > drop_limit:
            failing.append(f"drop-{net}")

    # One line for each failing item, so that CI can match open items
    for name in failing:
        print(f"FAIL {name}")
    print("PASS" if verdict else "FAIL")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
