#!/usr/bin/env python3
"""Static IR drop by layer"""

import argparse
import heapq
import math
import os
import re
import sys
import time
import tomllib

import numpy

# sheet resistance in ohm per square, and ohm per via cut, as the drop analysis takes them
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
         "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
       "V6": 8.2, "V7": 8.2, "V8": 6.3}

PARTS = ["feed", "M9", "V8", "M8", "V7", "M7", "V6", "M6 pins", "M6", "V5", "M5",
         "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]
PART = {name: number for number, name in enumerate(PARTS)}

BUCKET = 4.0
EPSILON = 0.0015

started = time.time()


class Failure(Exception):
    pass


def progress(text):
    print("[%6.1f s] %s" % (time.time() - started, text), file=sys.stderr, flush=True)


def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def open_text(path, what):
    if not os.path.isfile(path):
        raise Failure("%s %s is missing" % (what, path))
    try:
        return open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise Failure("cannot read %s %s: %s" % (what, path, error))


def bisect_row(row, x):
    low, high = 0, len(row)
    while low < high:
        middle = (low + high) // 2
        if row[middle][0] < x:
            low = middle + 1
        else:
            high = middle
    return low


def inside(rect, x, y):
    return rect[0] - EPSILON <= x <= rect[2] + EPSILON and rect[1] - EPSILON <= y <= rect[3] + EPSILON


class Grid:
    """Rectangles in square buckets, for point queries"""

    def __init__(self):
        self.cells = {}

    def add(self, rect, item):
        for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.cells.setdefault((i, j), []).append(item)

    def near(self, x, y):
        return self.cells.get((int(x // BUCKET), int(y // BUCKET)), ())


# layout

def def_statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise Failure("DEF statement not closed: %s" % " ".join(tokens[:8]))


def read_def(path, nets):
    sections = {}
    units = None
    with open_text(path, "layout") as handle:
        section = None
        for line in handle:
            head = line.lstrip()
            if section is None:
                if head.startswith("UNITS DISTANCE MICRONS"):
                    units = float(head.split()[3])
                elif head.startswith(("VIAS ", "SPECIALNETS ", "COMPONENTS ")):
                    section = head.split()[0]
                    sections[section] = []
            elif head.startswith("END " + section):
                section = None
            else:
                sections[section].append(line)
        if section is not None:
            raise Failure("layout %s ends inside its %s section" % (path, section))
    if units is None:
        raise Failure("layout %s has no UNITS DISTANCE MICRONS" % path)
    if "SPECIALNETS" not in sections:
        raise Failure("layout %s has no SPECIALNETS section" % path)
    scale = 1.0 / units

    # read the via definitions
    vias = {}
    for tokens in def_statements(sections.get("VIAS", [])):
        if len(tokens) > 1 and tokens[0] == "-":
            vias[tokens[1]] = via_geometry(tokens[1], tokens[2:], scale)

    # read the placements, for the macros
    placements = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in sections.get("COMPONENTS", []):
        match = pattern.search(line)
        if match:
            name, model, x, y, orient = match.groups()
            placements.append((name, model, int(x) * scale, int(y) * scale, orient))

    # read the straps and vias of each supply net
    wires = {net: [] for net in nets}
    placed = {net: [] for net in nets}
    for tokens in def_statements(sections["SPECIALNETS"]):
        if len(tokens) > 1 and tokens[0] == "-" and tokens[1] in wires:
            special_wiring(tokens, scale, wires[tokens[1]], placed[tokens[1]])
    for net in nets:
        if not wires[net]:
            raise Failure("layout %s has no special wiring on %s" % (path, net))
        missing = sorted({name for name, x, y in placed[net] if name not in vias})
        if missing:
            raise Failure("layout %s places vias on %s that its VIAS section does not define: %s"
                          % (path, net, ", ".join(missing[:5])))
    return vias, placements, wires, placed


def via_geometry(name, tokens, scale):
    options = {}
    rects = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "+":
            position += 1
            continue
        keyword = tokens[position + 1]
        position += 2
        if keyword == "RECT":
            numbers = [float(token) * scale for token in tokens[position + 1:position + 9] if token not in "()"]
            rects.append((tokens[position], numbers))
            position += 9
        else:
            values = []
            while position < len(tokens) and tokens[position] != "+":
                values.append(tokens[position])
                position += 1
            options[keyword] = values

    if "VIARULE" in options:
        width, height = (float(value) * scale for value in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (float(value) * scale for value in options["CUTSPACING"])
        enclosure = [float(value) * scale for value in options["ENCLOSURE"]]
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin = [float(value) * scale for value in options.get("ORIGIN", ["0", "0"])]
        offset = [float(value) * scale for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        if "PATTERN" in options:
            progress("via %s has a cut pattern, which is read as a full array" % name)
        positions = [(origin[0] + (column - (columns - 1) / 2) * (width + space_x),
                      origin[1] + (row - (rows - 1) / 2) * (height + space_y))
                     for row in range(rows) for column in range(columns)]
        sizes = [(width, height)] * len(positions)
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        boxes = []
        for side in (0, 1):
            center_x = origin[0] + offset[2 * side]
            center_y = origin[1] + offset[2 * side + 1]
            half_x = span_x / 2 + enclosure[2 * side]
            half_y = span_y / 2 + enclosure[2 * side + 1]
            boxes.append((center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y))
    else:
        metals = sorted({layer for layer, rect in rects if metal_number(layer)}, key=metal_number)
        cuts = [(layer, rect) for layer, rect in rects if not metal_number(layer)]
        if len(metals) != 2 or not cuts:
            raise Failure("via %s in the VIAS section has no two metals and a cut" % name)
        bottom, top = metals
        cut = cuts[0][0]
        positions = [((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2) for layer, rect in cuts]
        sizes = [(rect[2] - rect[0], rect[3] - rect[1]) for layer, rect in cuts]
        boxes = [rect for layer, rect in rects]
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return {"bottom": bottom, "cut": cut, "top": top, "positions": positions, "sizes": sizes,
            "weights": [1] * len(positions), "box": box}


def special_wiring(tokens, scale, wires, placed):
    # skip the connection list ahead of the first option
    position = tokens.index("+") if "+" in tokens else len(tokens)
    layer = None
    width = 0.0
    last = None
    points = []
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and position + 2 < len(tokens):
            if layer and len(points) > 1:
                wires.append((layer, width, points))
            layer = tokens[position + 1]
            width = float(tokens[position + 2]) * scale
            points = []
            last = None
            position += 4 if token == "SHIELD" else 3
        elif token == "+":
            keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
            position += 3 if keyword in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT") else 2
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = last[0] if values[0] == "*" else float(values[0]) * scale
            y = last[1] if values[1] == "*" else float(values[1]) * scale
            last = (x, y)
            points.append(last)
            position = end + 1
        else:
            if last is not None and layer is not None:
                placed.append((token, last[0], last[1]))
            position += 1
    if layer and len(points) > 1:
        wires.append((layer, width, points))


def read_lef(path, net):
    """Pin rectangles of NET of each macro, on their own coordinates, and the cut classes of the layers"""
    macros = {}
    classes = {}
    macro = None
    in_pin = False
    layer = None
    cut_class = re.compile(r"CUTCLASS\s+\S+\s+WIDTH\s+([\d.]+)\s+LENGTH\s+([\d.]+)(?:\s+CUTS\s+(\d+))?")
    with open_text(path, "LEF") as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "origin": (0.0, 0.0), "rects": []}
                macros[words[1]] = macro
            elif macro is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                for match in cut_class.finditer(line):
                    width, length = sorted((round(float(match.group(1)), 4), round(float(match.group(2)), 4)))
                    classes[(layer, width, length)] = int(match.group(3) or 1)
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                in_pin = words[1] == net
            elif words[0] == "END" and len(words) > 1 and words[1] == net:
                in_pin = False
            elif in_pin and words[0] == "LAYER":
                layer = words[1]
            elif in_pin and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                macro["rects"].append((layer, numbers[-4:]))
    macros = {name: macro for name, macro in macros.items() if macro["rects"]}
    if not macros and not classes:
        raise Failure("LEF %s has neither a macro with a %s pin nor cut classes" % (path, net))
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Failure("macro %s in %s has no SIZE" % (name, path))
    return macros, classes


def place_rect(rect, size, origin, x, y, orient):
    width, height = size
    corners = []
    for px, py in ((rect[0] + origin[0], rect[1] + origin[1]), (rect[2] + origin[0], rect[3] + origin[1])):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    return (x + min(corners[0][0], corners[1][0]), y + min(corners[0][1], corners[1][1]),
            x + max(corners[0][0], corners[1][0]), y + max(corners[0][1], corners[1][1]))


# drop analysis results

def read_currents(path):
    nodes = {}
    keys = []
    first = []
    second = []
    amperes = []
    with open_text(path, "current file") as handle:
        if not handle.readline().startswith("Node0 Layer"):
            raise Failure("%s does not start with the resistor header" % path)
        number = 1
        for line in handle:
            number += 1
            fields = line.split(",")
            if not line.endswith("\n") or len(fields) != 7:
                raise Failure("%s line %d is cut short or malformed: %s" % (path, number, line.strip()))
            try:
                float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5])
                amperes.append(abs(float(fields[6])))
            except ValueError:
                raise Failure("%s line %d does not parse: %s" % (path, number, line.strip()))
            for key, ends in (((fields[0], fields[1], fields[2]), first), ((fields[3], fields[4], fields[5]), second)):
                index = nodes.get(key)
                if index is None:
                    index = nodes[key] = len(keys)
                    keys.append(key)
                ends.append(index)
    if not amperes:
        raise Failure("%s holds no resistor" % path)
    return keys, first, second, amperes


def read_voltages(path):
    rows = []
    with open_text(path, "voltage file") as handle:
        if not handle.readline().startswith("Instance,Terminal,Layer"):
            raise Failure("%s does not start with the terminal header" % path)
        number = 1
        for line in handle:
            number += 1
            fields = line.rstrip("\n").split(",")
            if not line.endswith("\n") or len(fields) != 6:
                raise Failure("%s line %d is cut short or malformed: %s" % (path, number, line.strip()))
            try:
                rows.append((fields[0], fields[2], float(fields[3]), float(fields[4]), fields[4], float(fields[5])))
            except ValueError:
                raise Failure("%s line %d does not parse: %s" % (path, number, line.strip()))
    if not rows:
        raise Failure("%s holds no terminal" % path)
    return rows


def read_sources(path, net):
    with open_text(path, "feed point file") as handle:
        try:
            table = tomllib.loads(handle.read())
        except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
            raise Failure("feed point file %s does not parse: %s" % (path, error))
    points = table.get("power", {}).get("sources", {}).get(net)
    if not points:
        raise Failure("feed point file %s has no [power.sources] %s" % (path, net))
    try:
        return [(str(layer), float(x), float(y)) for layer, x, y in points]
    except (TypeError, ValueError):
        raise Failure("feed point file %s: %s is not a list of [layer, x, y]" % (path, net))


# resistance of each resistor

def resistances(keys, first, second, vias, wires, placed, pins, reach):
    straps = {}
    widths = {}
    for layer, width, points in wires:
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = width / 2
            rect = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            straps.setdefault(layer, Grid()).add(rect, (rect, width, abs(x1 - x0) >= abs(y1 - y0), "top"))
            widths.setdefault(layer, []).append(width)
    for layer, rect, owner in pins:
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        straps.setdefault(layer, Grid()).add(rect, (rect, width, rect[2] - rect[0] >= rect[3] - rect[1], owner))
        widths.setdefault(layer, []).append(width)

    cuts = {}
    instances = []
    for name, x, y in placed:
        via = vias[name]
        rect = (x + via["box"][0], y + via["box"][1], x + via["box"][2], y + via["box"][3])
        instances.append((via, x, y))
        grown = (rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach)
        cuts.setdefault(via["cut"], Grid()).add(grown, (rect, len(instances) - 1))

    ohms = [0.0] * len(first)
    part = [0] * len(first)
    owner = [None] * len(first)
    members = {}
    unmatched = {}

    # match each wire resistor to the strap that holds both its nodes
    for index in range(len(first)):
        layer0, x0, y0 = keys[first[index]]
        layer1, x1, y1 = keys[second[index]]
        x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
        number0, number1 = metal_number(layer0), metal_number(layer1)
        if number0 is None or number1 is None:
            raise Failure("resistor %d joins %s and %s, which are not both metals" % (index + 2, layer0, layer1))
        if number0 == number1:
            length = math.hypot(x1 - x0, y1 - y0)
            along_x = abs(x1 - x0) >= abs(y1 - y0)
            best = None
            for rect, width, horizontal, holder in straps.get(layer0, Grid()).near((x0 + x1) / 2, (y0 + y1) / 2):
                if inside(rect, x0, y0) and inside(rect, x1, y1):
                    rank = (horizontal == along_x, width)
                    if best is None or rank > best[0]:
                        best = (rank, width, holder)
            if best is None:
                unmatched.setdefault(layer0, []).append(index)
                ohms[index] = length
                part[index] = PART[layer0]
            else:
                ohms[index] = SHEET[layer0] * length / best[1]
                owner[index] = best[2]
                part[index] = PART[layer0] if best[2] == "top" else PART["M6 pins"]
            continue

        # match each via resistor to the nearest via of its cut layer
        cut = "V%d" % min(number0, number1)
        part[index] = PART[cut]
        best = None
        for rect, instance in cuts.get(cut, Grid()).near((x0 + x1) / 2, (y0 + y1) / 2):
            outside = max(rect[0] - x0, x0 - rect[2], rect[1] - y0, y0 - rect[3],
                          rect[0] - x1, x1 - rect[2], rect[1] - y1, y1 - rect[3], 0.0)
            if outside <= reach and (best is None or outside < best[0]):
                best = (outside, instance)
        if best is None:
            unmatched.setdefault(cut, []).append(index)
        else:
            members.setdefault(best[1], []).append(index)

    # share the cuts of each via among the resistors that stand for it
    cutless = 0
    for instance, indices in members.items():
        via, x, y = instances[instance]
        ends = {}
        for index in indices:
            a, b = first[index], second[index]
            if metal_number(keys[a][0]) > metal_number(keys[b][0]):
                a, b = b, a
            ends[index] = (a, b)
        lower = {a: (float(keys[a][1]), float(keys[a][2])) for a, b in ends.values()}
        upper = {b: (float(keys[b][1]), float(keys[b][2])) for a, b in ends.values()}
        positions = numpy.array([(x + cx, y + cy) for cx, cy in via["positions"]])
        counts = cut_counts(positions, numpy.array(via["weights"], dtype=float), lower, upper)
        for index in indices:
            count = counts.get(ends[index], 0.0)
            if count > 0:
                ohms[index] = CUT[via["cut"]] / count
            else:
                cutless += 1
                ohms[index] = CUT[via["cut"]] * len(indices) / sum(via["weights"])

    # give the rest the typical strap width or a single cut
    for layer, indices in unmatched.items():
        typical = sorted(widths.get(layer, [1.0]))[len(widths.get(layer, [1.0])) // 2]
        for index in indices:
            ohms[index] = SHEET[layer] * ohms[index] / typical if layer in SHEET else CUT[layer]
    return ohms, part, owner, unmatched, cutless


def cut_counts(positions, weights, lower, upper):
    """Cuts between each pair of a via's nodes, each cut joining its nearest node below to its nearest above"""
    lower_names = list(lower)
    upper_names = list(upper)
    below, below_share = nearest_nodes(positions, [lower[name] for name in lower_names])
    above, above_share = nearest_nodes(positions, [upper[name] for name in upper_names])
    codes = []
    shares = []
    for i in range(below.shape[1]):
        for j in range(above.shape[1]):
            codes.append(below[:, i] * len(upper_names) + above[:, j])
            shares.append(below_share[:, i] * above_share[:, j] * weights)
    codes = numpy.concatenate(codes)
    shares = numpy.concatenate(shares)
    kept = shares > 0
    pairs, inverse = numpy.unique(codes[kept], return_inverse=True)
    totals = numpy.bincount(inverse, weights=shares[kept])
    return {(lower_names[code // len(upper_names)], upper_names[code % len(upper_names)]): total
            for code, total in zip(pairs.tolist(), totals.tolist())}


def nearest_nodes(positions, nodes):
    """Up to four nearest nodes of each position, with equal shares on a tie"""
    nodes = numpy.array(nodes)
    flat_y = len(numpy.unique(nodes[:, 1].round(4))) == 1
    flat_x = len(numpy.unique(nodes[:, 0].round(4))) == 1
    if flat_x or flat_y:
        # look only at the two nodes beside a cut when the nodes stand in one line
        along = 0 if flat_y else 1
        order = numpy.argsort(nodes[:, along])
        right = numpy.searchsorted(nodes[order, along], positions[:, along])
        candidates = order[numpy.stack([numpy.clip(right - 1, 0, len(order) - 1),
                                        numpy.clip(right, 0, len(order) - 1)], axis=1)]
    else:
        candidates = numpy.broadcast_to(numpy.arange(len(nodes)), (len(positions), len(nodes)))
    distance = numpy.hypot(nodes[candidates, 0] - positions[:, 0:1], nodes[candidates, 1] - positions[:, 1:2])
    tied = distance <= distance.min(axis=1, keepdims=True) + 1e-6
    if flat_x or flat_y:
        tied[:, 1] &= candidates[:, 1] != candidates[:, 0]
    pick = numpy.argsort(~tied, axis=1, kind="stable")[:, :4]
    chosen = numpy.take_along_axis(candidates, pick, axis=1)
    share = numpy.take_along_axis(tied, pick, axis=1).astype(float)
    share /= share.sum(axis=1, keepdims=True)
    return chosen, share


# feed

def strap_at(wires, layer, x, y):
    for wire_layer, width, points in wires:
        if wire_layer != layer:
            continue
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            rect = (min(xa, xb) - width / 2, min(ya, yb) - width / 2, max(xa, xb) + width / 2, max(ya, yb) + width / 2)
            if inside(rect, x, y):
                return rect, width, abs(xb - xa) >= abs(yb - ya)
    return None


def feed_nodes(keys, sources, halves):
    point_grid = Grid()
    for number, (layer, x, y) in enumerate(sources):
        half = halves[number]
        point_grid.add((x - half, y - half, x + half, y + half), number)
    layers = {layer for layer, x, y in sources}
    found = {}
    for index, (layer, x, y) in enumerate(keys):
        if layer not in layers:
            continue
        x, y = float(x), float(y)
        for number in point_grid.near(x, y):
            source_layer, source_x, source_y = sources[number]
            half = halves[number]
            if source_layer == layer and abs(x - source_x) <= half and abs(y - source_y) <= half:
                found[index] = number
                break
    return found


def feed_regions(sources, halves, wires, placed, vias):
    """Each feed point's strap, from its square to the far edge of the nearest via down"""
    regions = []
    for (layer, x, y), half in zip(sources, halves):
        strap = strap_at(wires, layer, x, y)
        if strap is None:
            continue
        rect, width, horizontal = strap
        along = 0 if horizontal else 1
        low, high = (x - half, x + half) if horizontal else (y - half, y + half)
        nearest = None
        for name, via_x, via_y in placed:
            via = vias[name]
            if via["top"] != layer:
                continue
            box = (via_x + via["box"][0], via_y + via["box"][1], via_x + via["box"][2], via_y + via["box"][3])
            if box[2] < rect[0] or box[0] > rect[2] or box[3] < rect[1] or box[1] > rect[3]:
                continue
            gap = max(box[along] - high, low - box[along + 2], 0.0)
            if nearest is None or gap < nearest[0]:
                nearest = (gap, box[along], box[along + 2])
        if nearest is not None:
            low, high = min(low, nearest[1]), max(high, nearest[2])
        regions.append((low, rect[1], high, rect[3]) if horizontal else (rect[0], low, rect[2], high))
    return regions


def group_bumps(points, reach):
    """Join feed points closer than REACH um into bumps"""
    parent = list(range(len(points)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(points)):
        for j in range(i):
            if math.hypot(points[i][1] - points[j][1], points[i][2] - points[j][2]) < reach:
                parent[root(i)] = root(j)
    roots = sorted({root(i) for i in range(len(points))})
    number = {r: n for n, r in enumerate(roots)}
    return [number[root(i)] for i in range(len(points))], len(roots)


# drop

def propagate(node_count, first, second, amperes, ohms, sources, sinks):
    """Drop of every node from the supply, settled from the feed outward and the sinks last"""
    start = [0] * (node_count + 1)
    for a, b in zip(first, second):
        start[a + 1] += 1
        start[b + 1] += 1
    for i in range(node_count):
        start[i + 1] += start[i]
    fill = start[:-1]
    edges = [0] * (2 * len(first))
    for index, (a, b) in enumerate(zip(first, second)):
        edges[fill[a]] = index
        fill[a] += 1
        edges[fill[b]] = index
        fill[b] += 1

    drop = [math.inf] * node_count
    done = [False] * node_count
    order = []
    upstream = [()] * node_count
    spread = (0.0, None)
    for node in sources:
        drop[node] = 0.0
    heap = [(0.0, node) for node in sources]
    heapq.heapify(heap)

    # In a grid that only feeds loads, every settled neighbour of the next node lies upstream of it, so
    # each resistor's I*R adds to the drop of the node it feeds; parallel paths differ only by model error.
    while heap:
        tentative, node = heapq.heappop(heap)
        if done[node]:
            continue
        done[node] = True
        order.append(node)
        if node not in sources:
            inflow = []
            values = []
            total = 0.0
            for index in edges[start[node]:start[node + 1]]:
                other = first[index] if second[index] == node else second[index]
                if done[other] and other != node:
                    inflow.append(index)
                    values.append(drop[other] + amperes[index] * ohms[index])
                    total += amperes[index]
            upstream[node] = inflow
            if total > 0:
                drop[node] = sum(amperes[index] * value for index, value in zip(inflow, values)) / total
                deviation = sum(amperes[index] * abs(value - drop[node])
                                for index, value in zip(inflow, values)) / total
                if deviation > spread[0]:
                    spread = (deviation, node)
            else:
                drop[node] = tentative
        for index in edges[start[node]:start[node + 1]]:
            other = first[index] if second[index] == node else second[index]
            if not done[other] and other not in sinks:
                value = drop[node] + amperes[index] * ohms[index]
                if value < drop[other]:
                    drop[other] = value
                    heapq.heappush(heap, (value, other))

    # settle the sinks from all their neighbours, since all their current flows in
    for node in sorted(sinks):
        inflow = [index for index in edges[start[node]:start[node + 1]]
                  if done[first[index] if second[index] == node else second[index]]]
        total = sum(amperes[index] for index in inflow)
        if not inflow:
            continue
        done[node] = True
        order.append(node)
        upstream[node] = inflow
        drop[node] = sum(amperes[index] * (drop[first[index] if second[index] == node else second[index]]
                                           + amperes[index] * ohms[index]) for index in inflow) / total \
            if total > 0 else min(drop[first[index] if second[index] == node else second[index]] for index in inflow)
    return drop, order, upstream, edges, start, spread


def breakdown(targets, rank, upstream, first, second, amperes, ohms, part):
    """Drop at TARGETS, a list of (node, weight), split by part along the current that feeds them"""
    parts = [0.0] * len(PARTS)
    weight = {}
    heap = []
    for node, share in targets:
        if node not in weight:
            weight[node] = 0.0
            heapq.heappush(heap, (-rank[node], node))
        weight[node] += share
    while heap:
        negative_rank, node = heapq.heappop(heap)
        inflow = upstream[node]
        total = sum(amperes[index] for index in inflow)
        for index in inflow:
            fraction = weight[node] * (amperes[index] / total if total > 0 else 1.0 / len(inflow))
            if fraction == 0.0:
                continue
            parts[part[index]] += fraction * amperes[index] * ohms[index]
            other = first[index] if second[index] == node else second[index]
            if other not in weight:
                weight[other] = 0.0
                heapq.heappush(heap, (-rank[other], other))
            weight[other] += fraction
    return parts


# one rail

def analyse(net, arguments, layout, macros, classes):
    vias, placements, wires, placed = layout
    supply = arguments.supply
    level = supply if net == arguments.power_net else 0.0
    print()
    print(net)
    print("=" * len(net))

    # read the analysis results
    sources = read_sources(arguments.sources, net)
    progress("%s: reading resistors" % net)
    keys, first, second, amperes = read_currents(os.path.join(arguments.ir, net + ".current.csv"))
    terminals = read_voltages(os.path.join(arguments.ir, net + ".voltage.csv"))
    progress("%s: %d resistors between %d nodes, %d terminals" % (net, len(first), len(keys), len(terminals)))

    # place the macro pins
    pins = []
    macro_names = set()
    for name, model, x, y, orient in placements:
        if model in macros.get(net, {}):
            macro = macros[net][model]
            macro_names.add(name)
            for layer, rect in macro["rects"]:
                pins.append((layer, place_rect(rect, macro["size"], macro["origin"], x, y, orient), name))

    # count a long cut as the cuts of its class
    for via in vias.values():
        via["weights"] = [classes.get((via["cut"], round(min(size), 4), round(max(size), 4)), 1)
                          for size in via["sizes"]]

    # give every resistor its resistance
    progress("%s: matching resistors to %d straps, %d vias and %d macro pins"
             % (net, len(wires[net]), len(placed[net]), len(pins)))
    ohms, part, owner, unmatched, cutless = resistances(keys, first, second, vias, wires[net], placed[net], pins,
                                                        arguments.via_reach)
    missed = sum(len(indices) for indices in unmatched.values())
    share = missed / len(first)
    print("resistors: %d, of them %d not matched to a strap or via (%.3f%%)%s"
          % (len(first), missed, share * 100,
             ": " + ", ".join("%s %d" % (layer, len(indices)) for layer, indices in sorted(unmatched.items()))
             if missed else ""))
    if cutless:
        print("via resistors nearest to no cut: %d, each given an even share of its via" % cutless)
    if share > arguments.max_unmatched / 100:
        raise Failure("%s: %.3f%% of the resistors match no strap or via, more than %.3f%%"
                      % (net, share * 100, arguments.max_unmatched))

    # find the feed nodes, each point's square as wide as its strap unless given
    halves = []
    for layer, x, y in sources:
        if arguments.source_size:
            halves.append(arguments.source_size / 2 + EPSILON)
            continue
        strap = strap_at(wires[net], layer, x, y)
        if strap is None:
            raise Failure("%s: feed point (%s, %s) on %s lies on no strap, so give --source-size" % (net, x, y, layer))
        halves.append(strap[1] / 2 + EPSILON)
    sides = sorted({round(2 * (half - EPSILON), 3) for half in halves})
    bump_of_point, bump_count = group_bumps(sources, arguments.bump_reach)
    source_point = feed_nodes(keys, sources, halves)
    if not source_point:
        raise Failure("%s: no grid node lies under any feed point" % net)
    regions = Grid()
    for rect in feed_regions(sources, halves, wires[net], placed[net], vias):
        regions.add(rect, rect)
    feed_layers = {layer for layer, x, y in sources}
    for index in range(len(first)):
        layer0, x0, y0 = keys[first[index]]
        layer1, x1, y1 = keys[second[index]]
        if layer0 == layer1 and layer0 in feed_layers and owner[index] == "top":
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            near = regions.near((x0 + x1) / 2, (y0 + y1) / 2)
            if any(inside(rect, x0, y0) and inside(rect, x1, y1) for rect in near):
                part[index] = PART["feed"]
    empty = len(sources) - len(set(source_point.values()))
    print("feed: %d points in %d bumps, squares of %s um over %d grid nodes%s, %d resistors from them to the"
          " nearest via" % (len(sources), bump_count, " and ".join("%g" % side for side in sides), len(source_point),
                            " (%d points over none)" % empty if empty else "", part.count(PART["feed"])))

    # Take the node of each macro pin nearest to the macro's terminal as a sink. The analysis joins the
    # terminal to every pin there, so all current at such a node flows into the macro, vias included.
    anchors = {row[0]: (row[2], row[3]) for row in terminals if row[0] in macro_names}
    pin_nodes = {}
    for index, holder in enumerate(owner):
        if holder not in (None, "top"):
            for node in (first[index], second[index]):
                x, y = float(keys[node][1]), float(keys[node][2])
                for number, (layer, rect, name) in enumerate(pins):
                    if name == holder and layer == keys[node][0] and inside(rect, x, y):
                        pin_nodes.setdefault(number, set()).add(node)
                        break
    sinks = {}
    for number, nodes in pin_nodes.items():
        layer, rect, name = pins[number]
        anchor_x, anchor_y = anchors.get(name, ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
        node = min(nodes, key=lambda node: math.hypot(float(keys[node][1]) - anchor_x, float(keys[node][2]) - anchor_y))
        sinks[node] = name

    # propagate the drop
    progress("%s: propagating the drop from the feed" % net)
    drop, order, upstream, edges, start, spread = propagate(len(keys), first, second, amperes, ohms,
                                                             set(source_point), set(sinks))
    unreached = len(keys) - len(order)
    if unreached:
        print("nodes the feed does not reach: %d" % unreached)
    rank = [0] * len(keys)
    for position, node in enumerate(order):
        rank[node] = position
    load = [0.0] * len(keys)
    for node in order:
        for index in upstream[node]:
            load[node] += amperes[index]
            load[first[index] if second[index] == node else second[index]] -= amperes[index]

    # compare with the analysis at every cell terminal
    progress("%s: comparing with the analysis" % net)
    rails = {}
    for index, (layer, x, y) in enumerate(keys):
        rails.setdefault((layer, y), []).append((float(x), index))
    for row in rails.values():
        row.sort()
    worst_cell = None
    largest = (0.0, None)
    squares = 0.0
    compared = 0
    macro_volts = {}
    for instance, layer, x, y, y_text, volts in terminals:
        if instance in macro_names:
            macro_volts[instance] = volts
            continue
        row = rails.get((layer, y_text))
        if not row:
            continue
        position = bisect_row(row, x)
        if position == 0 or position == len(row):
            weights = [(row[min(position, len(row) - 1)][1], 1.0)]
        else:
            (left_x, left), (right_x, right) = row[position - 1], row[position]
            t = (x - left_x) / (right_x - left_x) if right_x > left_x else 0.0
            weights = [(left, 1.0 - t), (right, t)]
        estimate = sum(drop[node] * weight for node, weight in weights)
        analysed = abs(volts - level)
        compared += 1
        squares += (estimate - analysed) ** 2
        if abs(estimate - analysed) > abs(largest[0]):
            largest = (estimate - analysed, instance)
        if worst_cell is None or analysed > worst_cell[1]:
            worst_cell = (instance, analysed, estimate, weights, x, y)
    if not compared:
        raise Failure("%s: no cell terminal lies on a rail of the grid" % net)
    off_rail = len(terminals) - compared - len(macro_volts)
    worst = max(terminals, key=lambda row: abs(row[5] - level))
    worst_drop = abs(worst[5] - level)
    limit = arguments.tolerance / 100 * worst_drop

    # split the drop at the worst cell terminal and at each macro
    columns = []
    instance, analysed, estimate, weights, x, y = worst_cell
    columns.append(("worst cell", breakdown(weights, rank, upstream, first, second, amperes, ohms, part), estimate))
    macro_rows = []
    for name in sorted(macro_names):
        targets = [(node, load[node]) for node, holder in sorted(sinks.items()) if holder == name and load[node] > 0]
        total = sum(value for node, value in targets)
        if total <= 0:
            print("macro %s: no current reaches its pins" % name)
            continue
        targets = [(node, value / total) for node, value in targets]
        estimate = sum(drop[node] * weight for node, weight in targets)
        macro_drop = abs(macro_volts[name] - level) if name in macro_volts else math.nan
        highest = max(drop[node] for node, weight in targets)
        macro_rows.append((name, total, len(targets), macro_drop, estimate, highest))
        columns.append((name, breakdown(targets, rank, upstream, first, second, amperes, ohms, part), estimate))

    # report the agreement
    print("agreement with %s.voltage.csv at %d cell terminals%s: rms %.3f mV, largest %+.3f mV at %s"
          % (net, compared, " (%d on no rail)" % off_rail if off_rail else "",
             math.sqrt(squares / compared) * 1e3, largest[0] * 1e3, largest[1]))
    node_layer, node_x, node_y = keys[spread[1]] if spread[1] is not None else ("-", "-", "-")
    print("paths into one node differ from their current-weighted mean by up to %.3f mV (%s at %s, %s)"
          % (spread[0] * 1e3, node_layer, node_x, node_y))
    if macro_rows:
        print("macros: current into the sinks on their pins, drop in the analysis, and here the current-weighted"
              " mean and the highest drop of their sinks:")
        for name, total, count, macro_drop, estimate, highest in macro_rows:
            print("  %-10s %7.2f mA at %3d sinks %9.3f mV %9.3f mV %9.3f mV"
                  % (name, total * 1e3, count, macro_drop * 1e3, estimate * 1e3, highest * 1e3))
    differences = [abs(largest[0])] + [abs(estimate - macro_drop) for name, total, count, macro_drop, estimate, highest
                                       in macro_rows if not math.isnan(macro_drop)]
    agreed = max(differences) <= limit
    print("largest difference %.3f mV, allowed %.3f mV (%.1f%% of the worst drop): %s"
          % (max(differences) * 1e3, limit * 1e3, arguments.tolerance, "pass" if agreed else "FAIL"))

    # report the breakdown
    print()
    print("worst terminal: %s, %.3f mV (%.3f%% of %.2f V)%s"
          % (worst[0], worst_drop * 1e3, worst_drop / supply * 100, supply,
             ", a macro" if worst[0] in macro_names else ""))
    print("worst cell terminal: %s at (%.3f, %.3f) um, %.3f mV in the analysis, %.3f mV here"
          % (worst_cell[0], worst_cell[4], worst_cell[5], worst_cell[1] * 1e3, worst_cell[2] * 1e3))
    print("drop by part, in mV and in %% of %.2f V:" % supply)
    for column in range(0, len(columns), arguments.columns):
        print_table(columns[column:column + arguments.columns], supply)

    # report the share of the drop over the whole grid
    loss = [0.0] * len(PARTS)
    for node in order:
        for index in upstream[node]:
            loss[part[index]] += amperes[index] * amperes[index] * ohms[index]
    total_loss = sum(loss)
    print("share of the drop by part over every load, weighted by its current (the grid's I*V loss, %.2f mW):"
          % (total_loss * 1e3))
    shares = ["%s %.1f%%" % (name, loss[number] / total_loss * 100) for number, name in enumerate(PARTS)
              if loss[number] >= 0.0005 * total_loss]
    for line in range(0, len(shares), 8):
        print("  " + "   ".join(shares[line:line + 8]))

    # report the largest current of one resistor in each part
    print("largest current in one resistor:")
    heaviest = {}
    for index in range(len(first)):
        if part[index] not in heaviest or amperes[index] > amperes[heaviest[part[index]]]:
            heaviest[part[index]] = index
    for number, name in enumerate(PARTS):
        if number in heaviest:
            index = heaviest[number]
            layer0, x0, y0 = keys[first[index]]
            layer1, x1, y1 = keys[second[index]]
            print("  %-8s %7.3f mA  %s (%s, %s) to %s (%s, %s)" % (name, amperes[index] * 1e3, layer0, x0, y0,
                                                                 layer1, x1, y1))

    # report the current of each bump
    bump_current = [0.0] * bump_count
    bump_points = [[] for number in range(bump_count)]
    for number, (layer, x, y) in enumerate(sources):
        bump_points[bump_of_point[number]].append((x, y))
    for node, number in source_point.items():
        for index in edges[start[node]:start[node + 1]]:
            if (first[index] if second[index] == node else second[index]) not in source_point:
                bump_current[bump_of_point[number]] += amperes[index]
    total = sum(bump_current)
    print("current per bump, mA: %d bumps, %.2f in all, mean %.2f, largest %.2f, smallest %.2f"
          % (bump_count, total * 1e3, total / bump_count * 1e3, max(bump_current) * 1e3, min(bump_current) * 1e3))
    cells = []
    for number in sorted(range(bump_count), key=lambda number: -bump_current[number]):
        centre_x = sum(x for x, y in bump_points[number]) / len(bump_points[number])
        centre_y = sum(y for x, y in bump_points[number]) / len(bump_points[number])
        cells.append("(%4.0f, %4.0f) %6.2f" % (centre_x, centre_y, bump_current[number] * 1e3))
    for line in range(0, len(cells), 5):
        print("  " + "   ".join(cells[line:line + 5]))
    return agreed


def print_table(columns, supply):
    def cell(value):
        return "%20s" % ("%.3f mV %5.2f%%" % (value * 1e3, value / supply * 100))

    print("  %-9s" % "part" + "".join("%20s" % name for name, values, total in columns))
    for number, name in enumerate(PARTS):
        if any(abs(values[number]) >= 5e-7 for column, values, total in columns):
            print("  %-9s" % name + "".join(cell(values[number]) for column, values, total in columns))
    print("  %-9s" % "sum" + "".join(cell(total) for column, values, total in columns))
    print()


def main():
    parser = argparse.ArgumentParser(description="Break a static IR drop down by layer.")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout (DEF)")
    parser.add_argument("--sources", required=True, help="feed points, TOML with [power.sources]")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of the macros, for their supply pins, or of the technology, for its cut classes")
    parser.add_argument("--net", action="append", help="supply net, VDD and VSS by default")
    parser.add_argument("--power-net", default="VDD", help="the net fed at the supply voltage")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--source-size", type=float,
                        help="side of a feed point's square in um, by default the width of its strap")
    parser.add_argument("--bump-reach", type=float, default=20.0, help="feed points closer than this (um) share a bump")
    parser.add_argument("--via-reach", type=float, default=1.0,
                        help="how far (um) the nodes of a via resistor may lie outside the via's metal")
    parser.add_argument("--max-unmatched", type=float, default=1.0,
                        help="largest share (%%) of resistors that match no strap or via")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="largest difference from the analysis at a terminal, in %% of the worst drop")
    parser.add_argument("--columns", type=int, default=5, help="columns of a breakdown table")
    arguments = parser.parse_args()
    nets = arguments.net or ["VDD", "VSS"]

    try:
        if not os.path.isdir(arguments.ir):
            raise Failure("result folder %s is missing" % arguments.ir)
        for net in nets:
            for kind in ("current", "voltage"):
                open_text(os.path.join(arguments.ir, "%s.%s.csv" % (net, kind)), kind + " file").close()
            read_sources(arguments.sources, net)
        macros = {}
        classes = {}
        for path in arguments.lef:
            for net in nets:
                found, cut_classes = read_lef(path, net)
                macros.setdefault(net, {}).update(found)
                classes.update(cut_classes)
        progress("reading %s" % arguments.layout)
        layout = read_def(arguments.layout, nets)
        long_cuts = sorted(name for name, via in layout[0].items()
                           if any(classes.get((via["cut"], round(min(size), 4), round(max(size), 4)), 1) > 1
                                  for size in via["sizes"]))
        print("layout %s: %d via definitions%s" % (arguments.layout, len(layout[0]),
                                                    ", long cuts counted by their class in " + ", ".join(long_cuts)
                                                    if long_cuts else ""))
        agreed = True
        for net in nets:
            agreed = analyse(net, arguments, layout, macros, classes) and agreed
    except Failure as error:
        print("ir_breakdown: error: %s" % error, file=sys.stderr)
        return 1
    if not agreed:
        print("ir_breakdown: the breakdown disagrees with the analysis beyond the tolerance", file=sys.stderr)
    return 0 if agreed else 1


if __name__ == "__main__":
    sys.exit(main())
