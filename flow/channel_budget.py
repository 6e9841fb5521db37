#!/usr/bin/env python3
import argparse
import json
import re
import sys

import numpy as np

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
EDGE_GAP_LIMIT = 200.0
SIDES = {"N": (1, +1), "S": (1, -1), "E": (0, +1), "W": (0, -1)}
TRANSFORM = {"R0": (1, 1), "N": (1, 1), "MX": (1, -1), "FS": (1, -1),
             "MY": (-1, 1), "FN": (-1, 1), "R180": (-1, -1), "S": (-1, -1)}

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)(.*)$")
SPECIAL_WIRE = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(\d+)(.*)$")
NUMBER = r"(-?[\d.]+)"


def fail(message):
    sys.exit(f"channel_budget: {message}")


def read_json(path, keys):
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    missing = [key for key in keys if key not in data]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return data


# tech lef

def read_tech(path):
    try:
        text = re.sub(r"#[^\n]*", "", open(path).read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        if name not in SIGNAL_LAYERS:
            continue
        direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
        pitch = re.search(r"\bPITCH\s+" + NUMBER, body)
        width = re.search(r"^\s*WIDTH\s+" + NUMBER + r"\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]+?(WIDTH.*?);", body, re.S)
        if table:
            spacing = [tuple(map(float, row[:2])) for row in
                       re.findall(r"WIDTH\s+" + NUMBER + r"\s+" + NUMBER, table.group(1))]
        else:
            spacing = [(0.0, float(value)) for value in re.findall(r"^\s*SPACING\s+" + NUMBER + r"\s*;", body, re.M)]
        if not (direction and pitch and width and spacing):
            fail(f"layer {name} of {path} lacks a direction, pitch, width or spacing")
        layers[name] = {"direction": direction.group(1), "pitch": float(pitch.group(1)),
                        "width": float(width.group(1)), "spacing": sorted(spacing)}
    missing = [name for name in SIGNAL_LAYERS if name not in layers]
    if missing:
        fail(f"{path} has no routing layer {', '.join(missing)}")
    return layers


def min_spacing(layer, wire_width):
    return max(spacing for width, spacing in layer["spacing"] if width <= wire_width + 1e-9)


# macro obstructions

def read_macro_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    name = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"SIZE\s+" + NUMBER + r"\s+BY\s+" + NUMBER, text)
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.S | re.M)
    if not (name and size and obstruction):
        fail(f"{path} lacks a macro name, size or obstruction")
    if re.search(r"^\s*ORIGIN\s+(?!0(\.0*)?\s+0(\.0*)?\s*;)", text, re.M):
        fail(f"{path} has a macro origin other than 0 0")
    if "POLYGON" in obstruction.group(1):
        fail(f"{path} has an obstruction polygon")
    rects = []
    layer = None
    for statement in obstruction.group(1).split(";"):
        words = statement.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, *map(float, words[-4:])))
    width, height = map(float, size.groups())
    return name.group(1), {"width": width, "height": height, "obstructions": rects}


def placed_obstructions(macro, view, units):
    sx, sy = TRANSFORM.get(macro["orient"], (0, 0))
    if sx == 0:
        fail(f"orientation {macro['orient']} of {macro['instance']} is not handled")
    if abs(view["width"] - macro["width"]) > 0.01 or abs(view["height"] - macro["height"]) > 0.01:
        fail(f"{macro['instance']} differs in size from the view of {macro['master']}")
    shapes = []
    for layer, x0, y0, x1, y1 in view["obstructions"]:
        xs = sorted(v if sx > 0 else view["width"] - v for v in (x0, x1))
        ys = sorted(v if sy > 0 else view["height"] - v for v in (y0, y1))
        shapes.append((layer, *(round((origin + v) * units) for origin, v in
                                ((macro["x"], xs[0]), (macro["y"], ys[0]), (macro["x"], xs[1]), (macro["y"], ys[1])))))
    return shapes


# def

def read_def(path, macros, need_wires=True):
    design = {"tracks": {}, "vias": {}, "blockages": [], "specials": [], "units": None, "die": None, "macros": {}}
    nets = []
    segments = []
    section = None
    buffer = []
    declared_nets = None
    net = -1
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                if line.startswith("END NETS"):
                    section = None
                    continue
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    nets.append(stripped.split()[1])
                    net = len(nets) - 1
                    continue
                wire = WIRE.match(line)
                if not wire:
                    if "ROUTED" in line or "NEW " in line:
                        fail(f"{path}:{number}: cannot parse wiring: {line.strip()}")
                    continue
                layer, rest = wire.groups()
                rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
                if "VIRTUAL" in rest:
                    fail(f"{path}:{number}: virtual wiring is not handled")
                x = y = None
                for px, py in POINT.findall(rest):
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if nx is None or ny is None:
                        fail(f"{path}:{number}: a point repeats a coordinate before one is given")
                    if x is not None and (nx, ny) != (x, y):
                        if nx != x and ny != y:
                            fail(f"{path}:{number}: diagonal wire")
                        segments.append((net, layer, x, y, nx, ny))
                    x, y = nx, ny
                continue
            if section == "SPECIALNETS":
                if line.startswith("END SPECIALNETS"):
                    section = None
                    continue
                wire = SPECIAL_WIRE.match(line)
                if wire:
                    design["specials"].append((number, *wire.groups()))
                elif not re.match(r"^\s*(-|\(|\+\s*USE|;|$)", line):
                    fail(f"{path}:{number}: cannot parse special wiring: {line.strip()}")
                continue
            if section in ("VIAS", "BLOCKAGES"):
                if line.startswith("END " + section):
                    text = " ".join(buffer)
                    if section == "VIAS":
                        design["vias"] = parse_vias(text, path)
                    else:
                        design["blockages"] = parse_blockages(text, path)
                    section = None
                else:
                    buffer.append(line)
                continue

            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [tuple(map(int, p)) for p in POINT.findall(line)]
                design["die"] = [min(p[0] for p in points), min(p[1] for p in points),
                                 max(p[0] for p in points), max(p[1] for p in points)]
            elif words[0] == "-" and words[1] in macros:
                found = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not found:
                    fail(f"{path}:{number}: cannot parse the place of {words[1]}")
                design["macros"][words[1]] = (int(found.group(1)), int(found.group(2)), found.group(3))
            elif words[0] == "TRACKS":
                found = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", line)
                if not found:
                    fail(f"{path}:{number}: cannot parse tracks: {line.strip()}")
                axis, start, count, step, layer = found.groups()
                design["tracks"][(layer, axis)] = (int(start), int(count), int(step))
            elif words[0] in ("VIAS", "BLOCKAGES"):
                section = words[0]
                buffer = []
            elif words[0] == "SPECIALNETS":
                section = "SPECIALNETS"
            elif words[0] == "NETS":
                section = "NETS"
                declared_nets = int(words[1])
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                ended = True
    if not ended or section is not None:
        fail(f"{path} ends early, inside {section or 'the design'}: the file is incomplete")
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no units or die area")
    if declared_nets is None or declared_nets != len(nets):
        fail(f"{path} declares {declared_nets} nets and holds {len(nets)}")
    if not segments:
        if need_wires:
            fail(f"{path} holds no routed wires")
        return design, nets, None
    layers = sorted({segment[1] for segment in segments})
    columns = list(zip(*segments))
    wires = {"net": np.array(columns[0], dtype=np.int32),
             "layer": np.array([layers.index(name) for name in columns[1]], dtype=np.int8),
             "layers": layers}
    for key, column in zip(("x0", "y0", "x1", "y1"), columns[2:]):
        wires[key] = np.array(column, dtype=np.int64)
    return design, nets, wires


def read_guides(path, layers):
    """the global route's guides as wires: a guide longer than wide on a layer gives a wire along the layer's
    direction through its middle, from one end to the other; a guide of one gcell joins layers and gives none.
    A guide covers whole gcells, so a wire that ends in the gcell of a cut may count as crossing it."""
    nets = []
    segments = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    net = None
    inside = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if net is None or inside:
                    fail(f"{path}:{number}: a guide block opens without a net")
                inside = True
            elif words == [")"]:
                if not inside:
                    fail(f"{path}:{number}: a guide block closes that did not open")
                inside = False
                net = None
            elif not inside:
                if len(words) != 1:
                    fail(f"{path}:{number}: cannot parse a net name: {line.strip()}")
                nets.append(words[0])
                net = len(nets) - 1
            else:
                if len(words) != 5:
                    fail(f"{path}:{number}: cannot parse a guide: {line.strip()}")
                x0, y0, x1, y1 = map(int, words[:4])
                layer = words[4]
                if layer not in layers:
                    continue
                if layers[layer]["direction"] == "HORIZONTAL" and x1 - x0 > y1 - y0:
                    segments.append((net, layer, x0, (y0 + y1) // 2, x1, (y0 + y1) // 2))
                elif layers[layer]["direction"] == "VERTICAL" and y1 - y0 > x1 - x0:
                    segments.append((net, layer, (x0 + x1) // 2, y0, (x0 + x1) // 2, y1))
    if inside:
        fail(f"{path} ends inside a guide block: the file is incomplete")
    if not segments:
        fail(f"{path} holds no guide longer than a gcell")
    names = sorted({segment[1] for segment in segments})
    columns = list(zip(*segments))
    wires = {"net": np.array(columns[0], dtype=np.int32),
             "layer": np.array([names.index(name) for name in columns[1]], dtype=np.int8),
             "layers": names}
    for key, column in zip(("x0", "y0", "x1", "y1"), columns[2:]):
        wires[key] = np.array(column, dtype=np.int64)
    return nets, wires


def parse_vias(text, path):
    vias = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: cannot parse via definition: {statement.strip()[:80]}")
        name = words[1]
        fields = {}
        for part in statement.split("+")[1:]:
            key, *values = part.split()
            fields[key] = values
        if "RECT" in " ".join(words):
            rects = re.findall(r"RECT\s+(\S+)\s+" + r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            vias[name] = [(layer, *map(int, values)) for layer, *values in rects]
            continue
        unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
        if unknown or not {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} <= set(fields):
            fail(f"{path}: via {name} has fields this script does not handle")
        cut_x, cut_y = map(int, fields["CUTSIZE"])
        space_x, space_y = map(int, fields["CUTSPACING"])
        rows, cols = map(int, fields.get("ROWCOL", ["1", "1"]))
        enclosure = list(map(int, fields["ENCLOSURE"]))
        origin = list(map(int, fields.get("ORIGIN", ["0", "0"])))
        offset = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
        half_x = (cols * cut_x + (cols - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom, _, top = fields["LAYERS"]
        shapes = []
        for layer, ex, ey, ox, oy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                      (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            cx, cy = origin[0] + ox, origin[1] + oy
            shapes.append((layer, cx - half_x - ex, cy - half_y - ey, cx + half_x + ex, cy + half_y + ey))
        vias[name] = shapes
    return vias


def parse_blockages(text, path):
    rects = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[1] == "PLACEMENT":
            continue
        if words[:2] != ["-", "LAYER"] or "POLYGON" in words:
            fail(f"{path}: cannot parse blockage: {statement.strip()[:80]}")
        for values in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x0, y0, x1, y1 = map(int, values)
            rects.append((words[2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return rects


def special_shapes(design, path):
    shapes = []
    for number, layer, width, rest in design["specials"]:
        width = int(width)
        rest = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", "", rest).rstrip().rstrip(";")
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", rest)
        x = y = None
        for token in tokens:
            if token.startswith("("):
                found = POINT.match(token)
                if not found:
                    fail(f"{path}:{number}: cannot parse point {token}")
                nx = x if found.group(1) == "*" else int(found.group(1))
                ny = y if found.group(2) == "*" else int(found.group(2))
                if x is not None and width > 0:
                    half = width / 2
                    if ny == y:
                        shapes.append((layer, min(x, nx), y - half, max(x, nx), y + half))
                    elif nx == x:
                        shapes.append((layer, x - half, min(y, ny), x + half, max(y, ny)))
                    else:
                        fail(f"{path}:{number}: diagonal special wire")
                x, y = nx, ny
            elif token in design["vias"]:
                if x is None:
                    fail(f"{path}:{number}: via {token} without a point")
                shapes.extend((name, x + x0, y + y0, x + x1, y + y1) for name, x0, y0, x1, y1 in design["vias"][token])
            else:
                fail(f"{path}:{number}: unknown token {token} in special wiring")
    return shapes


# outline and channels

def polygon_edges(polygon):
    points = [tuple(point) for point in polygon]
    following = points[1:] + points[:1]
    turn = 1 if sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, following)) > 0 else -1
    reflex = set()
    for a, b, c in zip(points, following, following[1:] + following[:1]):
        if ((b[0] - a[0]) * (c[1] - b[1]) - (b[1] - a[1]) * (c[0] - b[0])) * turn < 0:
            reflex.add(b)
    edges = []
    for a, b in zip(points, following):
        if a[1] == b[1]:
            side = "S" if (b[0] - a[0]) * turn > 0 else "N"
        elif a[0] == b[0]:
            side = "E" if (b[1] - a[1]) * turn > 0 else "W"
        else:
            fail("the core polygon is not rectilinear")
        box = [min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])]
        edges.append({"side": side, "box": box, "notch": a in reflex or b in reflex})
    return edges


def box_of(macro):
    return [macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"]]


def short(instance):
    return instance.split(".")[0]


def facing(box, side, other_box, boxes):
    axis, sign = SIDES[side]
    along = 1 - axis
    low = max(box[along], other_box[along])
    high = min(box[along + 2], other_box[along + 2])
    if high <= low:
        return None
    near = box[axis + 2] if sign > 0 else box[axis]
    far = other_box[axis] if sign > 0 else other_box[axis + 2]
    if (far - near) * sign <= 0:
        return None
    gap = [0.0] * 4
    gap[axis], gap[axis + 2] = sorted((near, far))
    gap[along], gap[along + 2] = low, high
    for other in boxes:
        if other[0] < gap[2] and other[2] > gap[0] and other[1] < gap[3] and other[3] > gap[1]:
            return None
    return gap


def channel(name, group, gap, flow):
    gap = [round(v, 3) for v in gap]
    if flow == "n-s":
        cut = {"axis": "y", "at": round((gap[1] + gap[3]) / 2, 3), "low": gap[0], "high": gap[2]}
    else:
        cut = {"axis": "x", "at": round((gap[0] + gap[2]) / 2, 3), "low": gap[1], "high": gap[3]}
    return {"name": name, "group": group, "flow": flow, "rect": gap, "cut": cut}


def find_channels(plan, revision_plan):
    macros = plan["macros"]
    boxes = {macro["instance"]: box_of(macro) for macro in macros}
    edges = polygon_edges(plan["core_polygon"])
    top = max(point[1] for point in plan["core_polygon"])
    revision_top = max(point[1] for point in revision_plan["core_polygon"])
    revision_die_top = max(point[1] for point in revision_plan["die_polygon"])
    if abs(top - revision_top - revision_plan["ceded_um"]) > 0.01:
        fail(f"the cores' tops differ by {top - revision_top:.2f} um, the revision cedes {revision_plan['ceded_um']} um")

    blocks = []
    labels = ["west", "east"] if len(plan["cross_channels"]) == 2 else range(1, len(plan["cross_channels"]) + 1)
    for label, rect in zip(labels, sorted(plan["cross_channels"])):
        members = {name for name, box in boxes.items() if box[0] >= rect[0] - 0.01 and box[2] <= rect[2] + 0.01
                   and box[1] <= rect[3] + 0.01 and box[3] >= rect[1] - 0.01}
        if len(members) != 4:
            fail(f"cross channel {rect} spans {len(members)} macros, not the four of a history block")
        blocks.append((label, members))

    pairs = []
    edge_channels = []
    columns = []
    for name, box in boxes.items():
        others = [b for n, b in boxes.items() if n != name]
        for side in "NE":
            for other_name, other_box in boxes.items():
                if other_name == name:
                    continue
                gap = facing(box, side, other_box, [b for n, b in boxes.items() if n not in (name, other_name)])
                if gap:
                    flow = "n-s" if side == "E" else "e-w"
                    group = next((f"{label} history block" for label, members in blocks
                                  if {name, other_name} <= members), "macro pair")
                    pairs.append(channel(f"{short(name)} to {short(other_name)}", group, gap, flow))
        for edge in edges:
            side = edge["side"]
            gap = facing(box, side, edge["box"], others)
            if not gap:
                continue
            if side == "N" and edge["box"][1] == top:
                columns.append((name, box))
                continue
            axis = SIDES[side][0]
            if gap[axis + 2] - gap[axis] < EDGE_GAP_LIMIT:
                label = "notch edge" if edge["notch"] else "core edge"
                edge_channels.append(channel(f"{short(name)} to {label}", label, gap, "n-s" if axis == 0 else "e-w"))

    # north band, cut at every column and every gap between columns
    if not columns:
        fail("no macro faces the top of the core")
    columns.sort(key=lambda item: item[1][0])
    band_edge = next(edge for edge in edges if edge["side"] == "N" and edge["box"][1] == top)
    band = []
    left, bottom, previous = band_edge["box"][0], columns[0][1][3], "core edge"
    for name, box in columns:
        if box[0] > left:
            band.append((f"north band, {previous} to {short(name)}", [left, max(bottom, box[3]), box[0], top]))
        band.append((f"north band over {short(name)}", [box[0], box[3], box[2], top]))
        left, bottom, previous = box[2], box[3], short(name)
    if band_edge["box"][2] > left:
        band.append((f"north band, {previous} to core edge", [left, bottom, band_edge["box"][2], top]))
    north = []
    for name, rect in band:
        item = channel(name, "north band", rect, "e-w")
        item["revision_high"] = revision_top
        item["revision_rect"] = [rect[0], rect[1], rect[2], revision_die_top]
        north.append(item)

    # bay east of the notch
    notch_east = [edge for edge in edges if edge["notch"] and edge["side"] == "W"]
    if len(notch_east) != 1:
        fail(f"the core has {len(notch_east)} notch edges facing east, not one")
    edge = notch_east[0]
    east = [box[0] for name, box in boxes.items()
            if facing(edge["box"], "E", box, [b for n, b in boxes.items() if n != name])]
    if not east:
        fail("no macro faces the notch's east edge")
    bay = [edge["box"][0], edge["box"][1], min(east), edge["box"][3]]
    bay_channels = [channel("bay east of notch", "bay", bay, "n-s"), channel("bay east of notch", "bay", bay, "e-w")]

    order = {"west history block": 0, "east history block": 1, "macro pair": 2}
    pairs.sort(key=lambda item: (order.get(item["group"], 3), item["name"], item["flow"]))
    entries = entry_cuts(plan, boxes, blocks) if plan.get("candidate") else []
    return north + bay_channels + entries + pairs + sorted(edge_channels, key=lambda item: item["name"])


def entry_cut(name, group, axis, at, low, high):
    flow = "e-w" if axis == "x" else "n-s"
    rect = [at, low, at, high] if axis == "x" else [low, at, high, at]
    return {"name": name, "group": group, "flow": flow, "rect": [round(v, 3) for v in rect],
            "cut": {"axis": axis, "at": round(at, 3), "low": round(low, 3), "high": round(high, 3)}}


def entry_cuts(plan, boxes, blocks):
    """cuts of a floorplan without the north band: the west channel's east mouth, from the notch's top edge to
    the west history block, and the four entries of each block's crossing, where its cross channels meet"""
    cuts = []
    corner_x, corner_y = plan["core_polygon"][-1]
    for label, members in blocks:
        rects = [boxes[name] for name in members]
        left, right = min(r[0] for r in rects), max(r[2] for r in rects)
        bottom, top = min(r[1] for r in rects), max(r[3] for r in rects)
        if left < corner_x:
            # the block above the notch: its channel to the notch's top edge opens east only
            cuts.append(entry_cut(f"west channel, east mouth at x {right:.2f}", "channel mouth", "x", right, corner_y, bottom))
        # the crossing: between the columns' inner edges and the rows' inner edges
        inner_x = sorted({r[0] for r in rects} | {r[2] for r in rects})
        inner_y = sorted({r[1] for r in rects} | {r[3] for r in rects})
        x0, x1 = inner_x[1], inner_x[2]
        y0, y1 = inner_y[1], inner_y[2]
        group = f"{label} crossing"
        cuts.append(entry_cut(f"{label} crossing, south entry", group, "y", y0, x0, x1))
        cuts.append(entry_cut(f"{label} crossing, north entry", group, "y", y1, x0, x1))
        cuts.append(entry_cut(f"{label} crossing, west entry", group, "x", x0, y0, y1))
        cuts.append(entry_cut(f"{label} crossing, east entry", group, "x", x1, y0, y1))
    return cuts


# measures of a cut

def crossing_mask(wires, cut, units):
    at = cut["at"] * units
    low, high = cut["low"] * units, cut["high"] * units
    if cut["axis"] == "x":
        ends = (wires["x0"], wires["x1"])
        position = wires["y0"]
        across = wires["y0"] == wires["y1"]
    else:
        ends = (wires["y0"], wires["y1"])
        position = wires["x0"]
        across = wires["x0"] == wires["x1"]
    return across & (np.minimum(*ends) <= at) & (np.maximum(*ends) > at) & (position >= low) & (position <= high)


def crossing_nets(wires, cut, units):
    return np.unique(wires["net"][crossing_mask(wires, cut, units)])


def crossings(wires, cut, units):
    mask = crossing_mask(wires, cut, units)
    per_layer = {name: int(np.unique(wires["net"][mask & (wires["layer"] == index)]).size)
                 for index, name in enumerate(wires["layers"])}
    return int(np.unique(wires["net"][mask]).size), {k: v for k, v in per_layer.items() if v}


def tracks(cut, high, layers, design, blockers, units):
    axis = "Y" if cut["axis"] == "x" else "X"
    direction = "HORIZONTAL" if cut["axis"] == "x" else "VERTICAL"
    at = cut["at"] * units
    low, high = cut["low"] * units, high * units
    result = {}
    for name in SIGNAL_LAYERS:
        layer = layers[name]
        if layer["direction"] != direction:
            continue
        if (name, axis) not in design["tracks"]:
            fail(f"the DEF has no {axis} tracks on {name}")
        start, count, step = design["tracks"][(name, axis)]
        if abs(step - layer["pitch"] * units) > 0.5:
            fail(f"{name} tracks step {step} in the DEF against a pitch of {layer['pitch']} um in the LEF")
        positions = start + step * np.arange(count)
        positions = positions[(positions >= low) & (positions <= high)]
        entry = {"tracks": int(positions.size)}
        blocked = np.zeros(positions.size, dtype=bool)
        for kind, rects in blockers.items():
            lost = np.zeros(positions.size, dtype=bool)
            rects = rects.get(name)
            if rects is not None and rects.size:
                if cut["axis"] == "x":
                    straddle = rects[(rects[:, 0] <= at) & (rects[:, 2] >= at)]
                    near, far = straddle[:, 1], straddle[:, 3]
                else:
                    straddle = rects[(rects[:, 1] <= at) & (rects[:, 3] >= at)]
                    near, far = straddle[:, 0], straddle[:, 2]
                widths = np.minimum(straddle[:, 2] - straddle[:, 0], straddle[:, 3] - straddle[:, 1]) / units
                margins = np.array([min_spacing(layer, w) * units for w in widths]) + layer["width"] * units / 2
                for lower, upper, margin in zip(near, far, margins):
                    lost |= (positions > lower - margin) & (positions < upper + margin)
            entry[kind] = int(lost.sum())
            blocked |= lost
        entry["free"] = int((~blocked).sum())
        result[name] = entry
    return result


def overflow(edges, rect):
    inside = [edge for edge in edges if rect[0] <= edge["x"] <= rect[2] and rect[1] <= edge["y"] <= rect[3]]
    result = {"edges": len(inside), "overflow": sum(edge["usage"] - edge["capacity"] for edge in inside)}
    for direction in ("horizontal", "vertical"):
        chosen = [edge for edge in inside if edge["direction"] == direction]
        result[direction] = {"edges": len(chosen), "overflow": sum(edge["usage"] - edge["capacity"] for edge in chosen)}
    return result


def read_congestion(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pattern = re.compile(r"violation type: (Horizontal|Vertical) congestion\n\tsrcs:[^\n]*\n"
                         r"\tcomment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)\n"
                         r"\tbbox = \(" + NUMBER + ", " + NUMBER + r"\) - \(" + NUMBER + ", " + NUMBER + r"\) on Layer \S+\n")
    entries = pattern.findall(text)
    if text.count("violation type:") != len(entries) or not entries:
        fail(f"{path}: {len(entries)} of {text.count('violation type:')} entries parsed")
    edges = []
    for direction, capacity, usage, _, x0, y0, x1, y1 in entries:
        if int(usage) > int(capacity):
            edges.append({"direction": direction.lower(), "capacity": int(capacity), "usage": int(usage),
                          "x": (float(x0) + float(x1)) / 2, "y": (float(y0) + float(y1)) / 2})
    return edges, len(entries)


# table

def ratio(demand, capacity):
    return round(demand / capacity, 2) if capacity else None


def write_rst(path, rows):
    header = ["channel", "flow", "span um", "nets", "met1", "met2", "met3", "met4", "tracks", "ratio",
              "revision span um", "revision tracks", "revision ratio", "overflowing edges", "overflow"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append("   * - " + str(cells[0]))
        lines.extend(("     - " + ("" if cell is None else str(cell))).rstrip() for cell in cells[1:])
    open(path, "w").write("\n".join(lines) + "\n")


def read_layout(def_path, plan_path, plan, layers, views, guides=None, need_wires=True):
    design, nets, wires = read_def(def_path, {macro["instance"] for macro in plan["macros"]},
                                   need_wires=need_wires and guides is None)
    if guides is not None:
        nets, wires = read_guides(guides, layers)
    units = design["units"]
    for macro in plan["macros"]:
        placed = design["macros"].get(macro["instance"])
        expected = (round(macro["x"] * units), round(macro["y"] * units), TRANSFORM.get(macro["orient"]))
        if placed is None or (placed[0], placed[1], TRANSFORM.get(placed[2])) != expected:
            fail(f"{macro['instance']} lies at {placed} in {def_path}, not where {plan_path} puts it")
    die = [min(p[i] for p in plan["die_polygon"]) for i in (0, 1)] + [max(p[i] for p in plan["die_polygon"]) for i in (0, 1)]
    if [round(v * units) for v in die] != design["die"]:
        fail(f"the die of {def_path} is not the die of {plan_path}")

    # blockers by kind and layer
    found = {"specials": special_shapes(design, def_path), "blockages": design["blockages"], "macros": []}
    for macro in plan["macros"]:
        if macro["master"] not in views:
            fail(f"no view of {macro['master']} among --macro-lef")
        found["macros"].extend(placed_obstructions(macro, views[macro["master"]], units))
    blockers = {kind: {name: np.array([s[1:] for s in shapes if s[0] == name], dtype=float).reshape(-1, 4)
                       for name in SIGNAL_LAYERS}
                for kind, shapes in found.items()}
    return {"design": design, "nets": nets, "wires": wires, "units": units, "layers": layers, "blockers": blockers}


def measure(channels, layout, revision_layout=None, revision_channels=None):
    design, wires, units = layout["design"], layout["wires"], layout["units"]
    layers, blockers = layout["layers"], layout["blockers"]
    matched = {item["name"]: item for item in revision_channels or []}
    for item in channels:
        cut = item["cut"]
        demand, by_layer = crossings(wires, cut, units)
        base = tracks(cut, cut["high"], layers, design, blockers, units)
        revision_high = item.pop("revision_high", cut["high"])
        if revision_layout is not None:
            # the same channel on the revision's own layout, where its macros moved
            other = matched.get(item["name"])
            if other is None:
                fail(f"the revision has no channel {item['name']}")
            other_cut = other["cut"]
            item["revision_cut"] = other_cut
            item["revision_rect"] = other.get("revision_rect", other["rect"])
            revision_high = other.pop("revision_high", other_cut["high"])
            revision = tracks(other_cut, revision_high, revision_layout["layers"], revision_layout["design"],
                              revision_layout["blockers"], revision_layout["units"])
            revision_high = revision_high - other_cut["low"] + cut["low"]
        else:
            revision = tracks(cut, revision_high, layers, design, blockers, units) if revision_high != cut["high"] else base
        base_total = sum(entry["free"] for entry in base.values())
        revision_total = sum(entry["free"] for entry in revision.values())
        item.update({
            "demand": demand, "demand_by_layer": by_layer,
            "base": {"span_um": round(cut["high"] - cut["low"], 2), "layers": base, "tracks": base_total,
                     "ratio": ratio(demand, base_total)},
            "revision": {"span_um": round(revision_high - cut["low"], 2), "layers": revision,
                         "tracks": revision_total, "ratio": ratio(demand, revision_total)},
        })


def revision_side(args, revision_plan, layers, views):
    """the revision's layout and channels, where the revision has a floorplan of its own"""
    if not getattr(args, "revision_layout", None):
        return None, None
    if "macros" not in revision_plan:
        fail(f"{args.revision} has no macros: give the revision's plan with --revision-layout")
    revision_layout = read_layout(args.revision_layout, args.revision, revision_plan, layers, views, need_wires=False)
    # the revision's channels against an outline of its own: its cuts lie inside its own core
    own = dict(revision_plan, ceded_um=0.0)
    return revision_layout, find_channels(revision_plan, own)


def main():
    parser = argparse.ArgumentParser(description="nets against tracks across the channels between the macros")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the base")
    parser.add_argument("--revision", required=True, help="plan.json of the revision's outline")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--congestion", required=True, help="congestion report of the revision's global route")
    parser.add_argument("--guides", help="route guides of the base's global route, read for the wires in place of "
                        "the DEF's routing")
    parser.add_argument("--revision-layout", help="DEF of the revision's own floorplan or placement, whose channels "
                        "give the revision's tracks; with it --revision is the revision's plan with its macros")
    parser.add_argument("--json", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    plan = read_json(args.floorplan, ["macros", "core_polygon", "die_polygon", "cross_channels"])
    revision_plan = read_json(args.revision, ["core_polygon", "die_polygon", "ceded_um"])
    layers = read_tech(args.tech_lef)
    views = dict(read_macro_lef(path) for path in args.macro_lef)
    channels = find_channels(plan, revision_plan)
    congestion, entries = read_congestion(args.congestion)
    layout = read_layout(args.def_path, args.floorplan, plan, layers, views, args.guides)
    revision_layout, revision_channels = revision_side(args, revision_plan, layers, views)
    measure(channels, layout, revision_layout, revision_channels)

    rows = []
    for item in channels:
        base, revision = item["base"]["layers"], item["revision"]
        item["congestion"] = overflow(congestion, item.get("revision_rect", item["rect"]))
        rows.append([item["name"], item["flow"], item["base"]["span_um"], item["demand"]]
                    + [base[name]["free"] if name in base else None for name in SIGNAL_LAYERS]
                    + [item["base"]["tracks"], item["base"]["ratio"], revision["span_um"], revision["tracks"],
                       revision["ratio"], item["congestion"]["edges"], item["congestion"]["overflow"]])

    nets, wires, blockers = layout["nets"], layout["wires"], layout["blockers"]
    summary = {
        "def": args.def_path, "floorplan": args.floorplan, "revision": args.revision,
        "congestion": args.congestion, "congestion_entries": entries, "overflowing_edges": len(congestion),
        "nets": len(nets), "segments": int(wires["net"].size),
        "blockers": {kind: {name: int(array.shape[0]) for name, array in by_layer.items()}
                     for kind, by_layer in blockers.items()},
        "channels": channels,
    }
    json.dump(summary, open(args.json, "w"), indent=1)
    write_rst(args.rst, rows)
    for item in channels:
        print(f"{item['name']} ({item['flow']}): {item['demand']} nets, {item['base']['tracks']} tracks, "
              f"{item['revision']['tracks']} in the revision, {item['congestion']['edges']} edges over")


if __name__ == "__main__":
    main()
