#!/usr/bin/env python3
# ---------------------------------------------------------------------------
#  current_density.py    supply current density and IR drop at peak load
# ---------------------------------------------------------------------------

import argparse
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
                layers[name] = {"type": None, "limit": None, "width": None, "pitch": None, "level": len(order)}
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
                        macros[name] = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                continue
            if head == "END" and len(statement) == 2 and statement[1] == name:
                section = None
                continue
            if section != "macro":
                continue
            macro = macros[name]
            if head == "SIZE":
                macro["size"] = (float(statement[1]), float(statement[3]))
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
    """Each supply net's own metal, the supply pins of its cells, macros and pads, and its via cuts."""
    units, sections = def_sections(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
    vias = def_vias(sections["VIAS"], units, tech_vias)

    # Supply nets' special wiring and connections
    metal = {net: [] for net in nets}
    pins = {net: [] for net in nets}
    cuts = {net: [] for net in nets}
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
        read_wiring(net, statement[index:], units, vias, tech_layers, metal[net], cuts[net])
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
            for pin in names:
                if pin not in macro["pins"]:
                    raise Miss(f"{master} has no pin {pin}")
                for layer, *numbers in macro["pins"][pin]["rects"]:
                    shifted = [numbers[0] + macro["origin"][0], numbers[1] + macro["origin"][1],
                               numbers[2] + macro["origin"][0], numbers[3] + macro["origin"][1]]
                    corners = [place(shifted[0:2], orient, macro["size"], (x, y)),
                               place(shifted[2:4], orient, macro["size"], (x, y))]
                    pins[net].append((layer, *box(*corners)))
    return metal, pins, cuts


def read_wiring(net, words, units, vias, tech_layers, metal, cuts):
    """Paths, rectangles and vias of one special net."""
    index = 0
    layer, width, last = None, 0.0, None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2
                if key == "SHIELD":
                    index += 1
                layer, width, last = words[index], float(words[index + 1]) / units, None
                index += 2
            elif key == "RECT":
                corners, index = points(words, index + 3, 2, units)
                metal.append((words[index - 9], *box(*corners)))
            elif key == "POLYGON":
                raise Miss(f"{net} has a POLYGON, which is not read")
            elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                index += 3
            else:
                raise Miss(f"{net}: cannot read '+ {key}'")
        elif word == "NEW":
            layer, width, last = words[index + 1], float(words[index + 2]) / units, None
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


# ---------------------------------------------------------------------------
#  Geometry
# ---------------------------------------------------------------------------

class Grid:
    def __init__(self, shapes):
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
    """Width of metal through (x, y) across a current flowing along x (or y)."""
    where, low, high = (x, y, y) if along_x else (y, x, x)
    grown = True
    while grown:
        grown = False
        window = (where, low - 1, where, high + 1) if along_x else (low - 1, where, high + 1, where)
        for x0, y0, x1, y1 in grid.near(*window):
            reach, start, end = ((x0, x1), y0, y1) if along_x else ((y0, y1), x0, x1)
            if reach[0] <= where <= reach[1] and start <= high and end >= low and (start < low or end > high):
                low, high = min(low, start), max(high, end)
                grown = True
    return high - low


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
    arguments = parser.parse_args()
    run = Path(arguments.run)

    results, drops, verdict = {}, {}, True
    try:
        layers, tech_vias = read_tech_lef(arguments.tech_lef)
        with open(arguments.limits, "rb") as stream:
            drop_limit = tomllib.load(stream)["limits"]["ir_drop_pct"]
        currents = {net: read_currents(run / "ir" / f"{net}.current.csv", layers) for net in arguments.nets}
        metal, pins, cuts = read_layout(run / "layout" / "final.def", arguments.nets, layers, tech_vias, arguments.macro_lef)
        for net in arguments.nets:
            judge(net, currents[net], metal[net], pins[net], cuts[net], layers, arguments.scale, arguments.share, results)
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
    for name in grid:
        entry = results[name]
        unit = "mA/um" if entry["kind"] == "wire" else "mA/cut"
        print(f"{name:<10} {entry['kind']:<5} {layers[name]['limit']:>5g} {unit:<6} {entry['rows']:>8} "
              f"{entry['measured']:>9} {100 * entry['worst']:>9.1f}% {entry['over']:>6}  {entry['where'] or ''}")
        verdict &= entry["over"] == 0
    failing = [name for name in grid if results[name]["over"]]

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
