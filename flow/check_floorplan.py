#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

import check_flow

CHANNEL_MIN = 60.0
# an sram's top edge lies 0.8 um above a multiple of 6.9 um
SRAM_GRID = 6.9
SRAM_GRID_OFFSET = 0.8
SRAM_GRID_TOLERANCE = 0.1
BAND_MARGIN = 60.0
CHAIN_COUNT = 16
CHAIN_CLOCKS = ("clk", "pclk")
PCLK_CHAINS = (15,)
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
CORNER = {"R0": "SW", "MY": "SE", "MX": "NW", "R180": "NE"}
APB_ORDER = (["pclk", "presetn"] + [f"paddr[{i}]" for i in range(12)] + ["psel", "penable", "pwrite"]
             + [f"pwdata[{i}]" for i in range(32)] + [f"prdata[{i}]" for i in range(32)] + ["pready", "pslverr", "irq"])


class Failure(Exception):
    pass


def statements(text, section):
    found = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}\s*$", text, re.S | re.M)
    if not found:
        raise Failure(f"no {section} section")
    body = found.group(2).strip()
    items = [item.strip() for item in re.split(r";\s*\n", body) if item.strip()]
    if body and not body.rstrip().endswith(";"):
        raise Failure(f"{section} does not end in ';'")
    items = [item.rstrip(";").strip() for item in items]
    if len(items) != int(found.group(1)):
        raise Failure(f"{section} declares {found.group(1)} entries and holds {len(items)}")
    return items


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS")
    scale = float(units.group(1))
    area = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not area:
        raise Failure(f"{path}: no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]

    components = {}
    for item in statements(text, "COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", item, re.S)
        if not found:
            raise Failure(f"{path}: unread component '{item[:80]}'")
        name, master, rest = plain(found.group(1)), found.group(2), found.group(3)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        entry = {"master": master, "placed": bool(place)}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / scale, y=int(place.group(3)) / scale,
                         orient=place.group(4))
        elif re.search(r"\b(PLACED|FIXED|FIRM|COVER)\b", rest):
            raise Failure(f"{path}: unread placement of {name}")
        components[name] = entry

    pins = {}
    for item in statements(text, "PINS"):
        found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", item, re.S)
        if not found:
            raise Failure(f"{path}: unread pin '{item[:80]}'")
        name, net, rest = plain(found.group(1)), plain(found.group(2)), found.group(3)
        boxes = []
        ports = re.split(r"\+\s+PORT\b", rest)
        for port in ports[1:] if len(ports) > 1 else ports:
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            places = re.findall(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if len(places) != 1 or not shapes:
                raise Failure(f"{path}: a port of pin {name} has {len(shapes)} shapes and {len(places)} places")
            px, py, orient = places[0]
            if orient != "N":
                raise Failure(f"{path}: pin {name} is turned {orient}")
            for layer, x0, y0, x1, y1 in shapes:
                boxes.append((layer, (int(px) + int(x0)) / scale, (int(py) + int(y0)) / scale,
                              (int(px) + int(x1)) / scale, (int(py) + int(y1)) / scale))
        pins[name] = {"net": net, "special": "+ SPECIAL" in rest, "boxes": boxes}

    nets = {}
    for item in statements(text, "NETS"):
        found = re.match(r"-\s+(\S+)(.*)$", item, re.S)
        if not found:
            raise Failure(f"{path}: unread net '{item[:80]}'")
        name, rest = plain(found.group(1)), found.group(2)
        head = rest.split("+", 1)[0]
        connections = [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
        nets[name] = {"connections": connections, "layers": layers, "routes": rest[len(head):] if layers else ""}

    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for item in section.group(1).split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)$", item, re.S)
            if found:
                rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", found.group(2))
                layers = [rule.group(1), rule.group(2)] if rule else re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", found.group(2))
                vias[found.group(1)] = {"layers": list(dict.fromkeys(layers)), "li1": None}

    special_layers = set()
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+\d+", special.group(1)))
    return {"points": points, "components": components, "pins": pins, "nets": nets, "special_layers": special_layers,
            "scale": scale, "vias": vias}


def read_grid(path):
    """rows, hard placement blockages and the met4 and met5 supply wires of a DEF, as rectangles in um"""
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M).group(1))
    sites = {"unithd": (0.46, 2.72)}
    rows = []
    for found in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
                             text, re.M):
        name, site, x, y, count, rows_by, step, _ = found.groups()
        if site not in sites:
            raise Failure(f"{path}: row {name} of unknown site {site}")
        x, y = int(x) / scale, int(y) / scale
        rows.append((name, (x, y, x + int(count) * int(step) / scale, y + sites[site][1] * int(rows_by))))
    if len(rows) != len(re.findall(r"^ROW\s", text, re.M)):
        raise Failure(f"{path}: unread ROW statement")
    blockages = []
    section = re.search(r"^BLOCKAGES\s+(\d+)\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for item in section.group(2).split(";"):
            item = item.strip()
            if not item:
                continue
            found = re.match(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$", item, re.S)
            if found is None:
                if item.startswith("- LAYER"):
                    continue
                raise Failure(f"{path}: unread blockage '{item[:80]}'")
            if found.group(1).strip():
                continue
            blockages.append(tuple(int(v) / scale for v in found.groups()[1:]))
    wires = []
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for found in re.finditer(r"(?:ROUTED|NEW)\s+(met[45])\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                 r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", special.group(1)):
            layer, width, x0, y0, x1, y1 = found.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if y0 == y1:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            wires.append((layer, tuple(v / scale for v in rect)))
    return {"rows": rows, "blockages": blockages, "wires": wires}


def check_flush(design, grid, plan, rects, halo, report):
    """the slivers above flush srams: a hard blockage each, and no row, tap, met4 strap or supply pin there"""
    flush = plan.get("flush_blockages") or []
    tap = [name for name, c in design["components"].items() if "tapvpwrvgnd" in c["master"] and c["placed"]]
    die_top = max(y for x, y in design["points"])
    for rect in flush:
        rect = tuple(rect)
        label = f"blockage ({rect[0]:.2f}, {rect[1]:.2f}) to ({rect[2]:.2f}, {rect[3]:.2f})"
        report(f"{label} is a hard placement blockage of the layout",
               any(all(abs(a - b) < 0.001 for a, b in zip(rect, found)) for found in grid["blockages"]))
        rows = [name for name, box in grid["rows"] if overlap(box, rect)]
        report(f"{label} holds no row ({', '.join(rows[:3]) or 'none'})", not rows)
        taps = [name for name in tap if overlap((design["components"][name]["x"], design["components"][name]["y"],
                                                  design["components"][name]["x"] + 0.46,
                                                  design["components"][name]["y"] + 2.72), rect)]
        report(f"{label} holds no tap ({', '.join(taps[:3]) or 'none'})", not taps)
        straps = [box for layer, box in grid["wires"] if layer == "met4" and overlap(box, rect)]
        report(f"{label} holds no met4 strap ({len(straps)})", not straps)
        pins = [box for name in ("VDD", "VSS") for box in design["pins"].get(name, {"boxes": []})["boxes"]
                if box[4] >= die_top - 1e-6 and box[3] > rect[0] and box[1] < rect[2]]
        report(f"{label} has no supply pin above it on the north edge ({len(pins)})", not pins)
    # a macro edge of a moved sram keeps its grid halo clear of every met5 strap
    for name in plan.get("strap_checked", []):
        rect = rects.get(name)
        if rect is None:
            report(f"{name} of the strap rule is placed", False)
            continue
        crossing = [box for layer, box in grid["wires"] if layer == "met5" and box[0] < rect[2] and box[2] > rect[0]
                    and ((box[1] < rect[1] and box[3] > rect[1] - halo) or (box[3] > rect[3] and box[1] < rect[3] + halo))]
        report(f"{name} keeps its edges and their {halo} um halo clear of met5 straps"
               + (f" (strap at {crossing[0][1]:.2f} to {crossing[0][3]:.2f} um)" if crossing else ""), not crossing)


def flush_covered(plan, rect, core_top):
    for x0, y0, x1, y1 in plan.get("flush_blockages") or []:
        if x0 <= rect[0] + 1e-6 and x1 >= rect[2] - 1e-6 and abs(y0 - rect[3]) < 1e-6 and abs(y1 - core_top) < 1e-6:
            return True
    return False


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z_]+))?", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         " ".join(k for k in kind.groups() if k) if kind else "")
    return sizes


def read_shapes(paths):
    """li1 pin rectangles and sizes of the macros, the routing layers and li1 shapes of the vias, in um"""
    shapes = {"pins": {}, "sizes": {}, "vias": {}, "routing": set(), "widths": {}}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", found.group(2), re.M):
                shapes["routing"].add(found.group(1))
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", found.group(2), re.M)
                if width:
                    shapes["widths"][found.group(1)] = float(width.group(1))
        for found in re.finditer(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            layers, li1, layer = [], [], None
            for kind, body in re.findall(r"\b(LAYER|RECT|POLYGON)\s+([^;]*);", found.group(2)):
                if kind == "LAYER":
                    layer = body.split()[0]
                    layers.append(layer)
                elif layer == "li1":
                    if kind == "POLYGON":
                        raise Failure(f"{path}: via {found.group(1)} has a li1 polygon")
                    li1.append(tuple(float(v) for v in body.split()[-4:]))
            shapes["vias"][found.group(1)] = {"layers": layers, "li1": li1}
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = found.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
            ox, oy = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            if size:
                shapes["sizes"][found.group(1)] = (float(size.group(1)), float(size.group(2)))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                layer = None
                for kind, item in re.findall(r"\b(LAYER|RECT|POLYGON)\s+([^;]*);", pin.group(2)):
                    if kind == "LAYER":
                        layer = item.split()[0]
                    elif layer == "li1":
                        if kind == "POLYGON":
                            raise Failure(f"{path}: pin {pin.group(1)} of {found.group(1)} has a li1 polygon")
                        x0, y0, x1, y1 = (float(v) for v in item.split()[-4:])
                        pins.setdefault(pin.group(1), []).append((x0 + ox, y0 + oy, x1 + ox, y1 + oy))
            shapes["pins"][found.group(1)] = pins
    return shapes


def pin_rects(design, shapes, instance, pin, cache):
    # li1 shapes of an instance pin in DEF units
    key = (instance, pin)
    if key not in cache:
        component = design["components"].get(instance)
        if component is None or not component["placed"]:
            raise Failure(f"net pin of {instance}, which is not a placed component")
        master = component["master"]
        if master not in shapes["pins"]:
            raise Failure(f"no LEF macro {master}")
        scale = design["scale"]
        width, height = (round(v * scale) for v in shapes["sizes"][master])
        x, y = round(component["x"] * scale), round(component["y"] * scale)
        rects = []
        for lx0, ly0, lx1, ly1 in shapes["pins"][master].get(pin, []):
            x0, y0, x1, y1 = round(lx0 * scale), round(ly0 * scale), round(lx1 * scale), round(ly1 * scale)
            orient = component["orient"]
            if orient == "N":
                rects.append((x + x0, y + y0, x + x1, y + y1))
            elif orient == "S":
                rects.append((x + width - x1, y + height - y1, x + width - x0, y + height - y0))
            elif orient == "FN":
                rects.append((x + width - x1, y + y0, x + width - x0, y + y1))
            elif orient == "FS":
                rects.append((x + x0, y + height - y1, x + x1, y + height - y0))
            else:
                raise Failure(f"{instance} is turned {orient}, which the li1 rule does not read")
        cache[key] = rects
    return cache[key]


def covered(rect, shapes):
    # whether the union of the shapes holds the whole rectangle, all in DEF units
    x0, y0, x1, y1 = rect
    if any(a <= x0 and b <= y0 and c >= x1 and d >= y1 for a, b, c, d in shapes):
        return True
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in shapes]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    if not clipped:
        return False
    xs = sorted({x0, x1} | {r[0] for r in clipped} | {r[2] for r in clipped})
    ys = sorted({y0, y1} | {r[1] for r in clipped} | {r[3] for r in clipped})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if not any(2 * a < xa + xb < 2 * c and 2 * b < ya + yb < 2 * d for a, b, c, d in clipped):
                return False
    return True


def touches(point, shapes):
    return any(a <= point[0] <= c and b <= point[1] <= d for a, b, c, d in shapes)


ROUTE_START = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+")
ROUTE_TOKEN = re.compile(r"\(([^)]*)\)|([^\s()]+)")
VIA_ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def li1_pieces(routes, vias, li1_vias):
    """the li1 of a net's routing in DEF units: contacts of li1 vias, wires along li1 and li1 patches"""
    pieces = []
    for chunk in ROUTE_START.split(routes)[1:]:
        chunk = chunk.split("+", 1)[0]
        if not chunk.startswith("li1") and not any(name in chunk for name in li1_vias):
            continue
        tokens = ROUTE_TOKEN.findall(chunk)
        layer = tokens[0][1]
        last = None
        path = []
        index = 1
        while index < len(tokens):
            group, word = tokens[index]
            if group:
                values = group.split()
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                if layer == "li1":
                    path.append((last, int(values[2]) if len(values) > 2 else None))
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
            elif word == "RECT":
                index += 1
                dx0, dy0, dx1, dy1 = (int(v) for v in tokens[index][0].split())
                if layer == "li1":
                    pieces.append(("patch", last, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            elif word == "VIRTUAL":
                # a virtual point joins no wire to the one before it
                index += 1
                values = tokens[index][0].split()
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                if layer == "li1":
                    pieces.append(("wire", path))
                    path = [(last, None)]
            elif word == "TAPER" or word in VIA_ORIENTS:
                pass
            else:
                via = vias.get(word)
                if via is None or layer not in via["layers"]:
                    raise Failure(f"via {word} on {layer}, which no LEF or DEF given defines")
                if "li1" in via["layers"]:
                    pieces.append(("contact", last, word))
                if layer == "li1":
                    pieces.append(("wire", path))
                layer = [name for name in via["layers"] if name != layer][0]
                path = [(last, None)] if layer == "li1" else []
            index += 1
        if layer == "li1":
            pieces.append(("wire", path))
    return [piece for piece in pieces if piece[0] != "wire" or len({point for point, _ in piece[1]}) > 1]


def wire_rects(path, half):
    # a wire reaches past each end by half its width unless the point gives its own extension
    rects = []
    for first, second in zip(path, path[1:]):
        (low, low_ext), (high, high_ext) = sorted([first, second], key=lambda item: item[0])
        low_ext = half if low_ext is None else low_ext
        high_ext = half if high_ext is None else high_ext
        if low[1] == high[1]:
            rects.append((low[0] - low_ext, low[1] - half, high[0] + high_ext, low[1] + half))
        elif low[0] == high[0]:
            rects.append((low[0] - half, low[1] - low_ext, low[0] + half, high[1] + high_ext))
        else:
            raise Failure(f"li1 wire from {first[0]} to {second[0]} is not straight")
    return rects


def check_li1(design, shapes):
    """each li1 piece of a signal net, as pin access or li1 routing"""
    scale = design["scale"]
    vias = {name: {"layers": [layer for layer in via["layers"] if layer in shapes["routing"]], "li1": via["li1"]}
            for name, via in shapes["vias"].items()}
    for name, via in design["vias"].items():
        vias.setdefault(name, {"layers": [layer for layer in via["layers"] if layer in shapes["routing"]], "li1": None})
    li1_vias = [name for name, via in vias.items() if "li1" in via["layers"]]
    half = round(shapes["widths"].get("li1", 0.0) * scale / 2)
    cache = {}
    access = {"contact": 0, "wire": 0, "patch": 0}
    routing = {}
    for name, net in sorted(design["nets"].items()):
        if not net["routes"]:
            continue
        pieces = li1_pieces(net["routes"], vias, li1_vias)
        if not pieces:
            continue
        pins = [(instance, rects) for instance, pin in net["connections"] if instance != "PIN"
                for rects in [pin_rects(design, shapes, instance, pin, cache)] if rects]
        contacts = {piece[1] for piece in pieces if piece[0] == "contact"}
        reached = set()
        # wires first, so that a contact at the end of a wire from a pin counts with the wire
        for piece in sorted(pieces, key=lambda item: item[0] != "wire"):
            kind = piece[0]
            if kind == "contact":
                if piece[1] in reached:
                    access[kind] += 1
                    continue
                box = vias[piece[2]]["li1"]
                if not box:
                    raise Failure(f"via {piece[2]} has no li1 shape in the LEFs given")
                x, y = piece[1]
                rects = [(x + round(a * scale), y + round(b * scale), x + round(c * scale), y + round(d * scale))
                         for a, b, c, d in box]
            elif kind == "patch":
                rects = [piece[2]]
            else:
                if not half:
                    raise Failure("no li1 width in the LEFs given")
                rects = wire_rects(piece[1], half)
            pool = [pin for _, pin in pins if kind != "contact" or touches(piece[1], pin)]
            if any(all(covered(rect, pin) for rect in rects) for pin in pool):
                access[kind] += 1
                continue
            if kind == "wire":
                ends = [piece[1][0][0], piece[1][-1][0]]
                owners = [{instance for instance, pin in pins if touches(end, pin)} for end in ends]
                # from a pin of one cell to a contact of the net that stands on no pin
                away = [end for owned, end in zip(owners, ends) if not owned and end in contacts]
                if len(owners[0] | owners[1]) == 1 and away:
                    access[kind] += 1
                    reached.update(away)
                    continue
            routing.setdefault(name, []).append(kind)
    return access, routing


def read_settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def on_segment(x, y, first, second):
    (x0, y0), (x1, y1) = first, second
    return min(x0, x1) - 1e-6 <= x <= max(x0, x1) + 1e-6 and min(y0, y1) - 1e-6 <= y <= max(y0, y1) + 1e-6 \
        and abs((x1 - x0) * (y - y0) - (y1 - y0) * (x - x0)) < 1e-6


def inside(points, x, y):
    edges = list(zip(points, points[1:] + points[:1]))
    if any(on_segment(x, y, a, b) for a, b in edges):
        return True
    crossings = 0
    for (x0, y0), (x1, y1) in edges:
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def rect_inside(points, rect):
    x0, y0, x1, y1 = rect
    if not all(inside(points, x, y) for x, y in ((x0, y0), (x1, y0), (x1, y1), (x0, y1), ((x0 + x1) / 2, (y0 + y1) / 2))):
        return False
    for px, py in points:
        if x0 + 1e-6 < px < x1 - 1e-6 and y0 + 1e-6 < py < y1 - 1e-6:
            return False
    return True


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def distance(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def die_edges(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    named = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1:
            name = "S" if y0 == min(ys) else "N" if y0 == max(ys) else "notch_top"
        else:
            name = "W" if x0 == min(xs) else "E" if x0 == max(xs) else "notch_side"
        named.append((name, (x0, y0), (x1, y1)))
    return named


def pin_edge(edges, box, setback):
    layer, x0, y0, x1, y1 = box
    for name, first, second in edges:
        gap = setback.get(layer, 0.0) if name in ("notch_top", "notch_side") else 0.0
        if first[1] == second[1]:
            touches = abs(y0 - gap - first[1]) < 1e-6 or abs(y1 + gap - first[1]) < 1e-6
            along = min(first[0], second[0]) <= x0 and x1 <= max(first[0], second[0])
        else:
            touches = abs(x0 - gap - first[0]) < 1e-6 or abs(x1 + gap - first[0]) < 1e-6
            along = min(first[1], second[1]) <= y0 and y1 <= max(first[1], second[1])
        if touches and along:
            if first[1] == second[1]:
                return name, ((x0 + x1) / 2, first[1])
            return name, (first[0], (y0 + y1) / 2)
    return None, (None, None)


def macro_rect(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_utilization(design, plan, sizes, target, tolerance, report, pending, key):
    cells = 0.0
    macros = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise Failure(f"no size for {component['master']}")
        width, height, kind = sizes[component["master"]]
        if kind.startswith("BLOCK"):
            macros += width * height
        elif "decap" in component["master"] or "__fill_" in component["master"]:
            continue
        elif component["placed"] and not inside(plan["core_polygon"], component["x"], component["y"] + height):
            # a tap of rows that a revision cedes
            continue
        else:
            cells += width * height
    core = polygon_area(plan["core_polygon"])
    utilization = 100 * cells / (core - macros)
    text = (f"utilization {utilization:.2f} % ({cells / 1e6:.4f} mm2 of cells and taps over {(core - macros) / 1e6:.4f} mm2)"
            f" against {target:g} +- {tolerance:g} %")
    if abs(utilization - target) <= tolerance:
        report(text, True, shown=True)
        return

    # a miss passes up to the figure of its pending row, on the same side of the target
    if key is None:
        report(text, False)
        return
    try:
        listed = check_flow.pending_figure(pending, key)
    except check_flow.Failure as error:
        report(f"{text}: {error}", False)
        return
    if listed is None:
        report(f"{text}, and {pending} has no row {key}", False)
        return
    measured = round(utilization, 2)
    report(f"{text}, or {'up' if listed > target else 'down'} to {listed:g} % by the row {key} of {pending}",
           min(target, listed) <= measured <= max(target, listed), shown=True)


def check_macros(design, plan, sizes, report):
    core = plan["core_polygon"]
    xs = [p[0] for p in core]
    ys = [p[1] for p in core]
    core_top = max(ys)
    band_top = core_top - plan["strip_um"] - BAND_MARGIN
    planned = {m["instance"]: m for m in plan["macros"]}
    placed = {name: c for name, c in design["components"].items() if sizes[c["master"]][2].startswith("BLOCK")}
    report(f"{len(placed)} macros, {len(planned)} planned", set(placed) == set(planned))
    rects = {}
    for name in sorted(placed):
        component = placed[name]
        if not component["placed"] or component["status"] not in ("FIXED", "FIRM"):
            report(f"{name} is not fixed in place", False)
            continue
        rect = macro_rect(component, sizes)
        rects[name] = rect
        report(f"{name} lies inside the core", rect_inside(core, rect))
        want_place = planned.get(name, {})
        report(f"{name} at ({rect[0]:.3f}, {rect[1]:.3f}) where the floorplan put it",
               abs(want_place.get("x", -1.0) - rect[0]) < 0.001 and abs(want_place.get("y", -1.0) - rect[1]) < 0.001)
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        want = planned.get(name, {}).get("orient")
        report(f"{name} turned {orient}, port 0 at {CORNER.get(orient, '?')}, planned {want}", orient == want)
        for zone in plan["corner_zones"]:
            report(f"{name} keeps out of the notch corner zone", not overlap(rect, zone))
        if not plan.get("candidate"):
            report(f"{name} keeps out of the north band", rect[3] <= band_top + 1e-6)
        offset = (rect[3] - SRAM_GRID_OFFSET) % SRAM_GRID
        offset = min(offset, SRAM_GRID - offset)
        report(f"{name} top edge at {rect[3]:.2f} um lies {SRAM_GRID_OFFSET} um above a multiple of {SRAM_GRID} um",
               offset <= SRAM_GRID_TOLERANCE)
    names = sorted(rects)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            gap = distance(rects[first], rects[second])
            if gap < 3 * CHANNEL_MIN:
                report(f"channel of {gap:.1f} um between {first} and {second}", gap >= CHANNEL_MIN)
    corner_x, corner_y = plan["core_polygon"][-1]
    for name, rect in rects.items():
        west = rect[0] - (corner_x if rect[1] < corner_y else min(xs))
        south = rect[1] - (corner_y if rect[0] < corner_x else min(ys))
        for side, gap in (("W", west), ("S", south), ("E", max(xs) - rect[2]), ("N", core_top - rect[3])):
            if side == "N" and flush_covered(plan, rect, core_top):
                continue
            if abs(gap) > 1e-6:
                report(f"{name} leaves {gap:.1f} um to the core edge on its {side} side", gap >= CHANNEL_MIN)
    return rects


def check_pins(design, plan, settings, rects, lef_paths, report):
    edges = die_edges(design["points"])
    report("die outline as planned", [tuple(p) for p in design["points"]] == [tuple(p) for p in plan["die_polygon"]]
           or sorted(map(tuple, design["points"])) == sorted(map(tuple, plan["die_polygon"])))
    planned = {p["port"]: p for p in plan["pins"]}
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    report(f"{len(signal_pins)} signal pins, {len(planned)} planned", set(signal_pins) == set(planned))
    corner_x, corner_y = plan["notch"]
    zone_length = plan["corner_zone_length_um"]
    east_macros = [r for r in rects.values() if abs(r[2] - max(x for x, y in plan["core_polygon"])) < 1e-6]
    places = {}
    for name, pin in sorted(signal_pins.items()):
        if len(pin["boxes"]) != 1:
            report(f"pin {name} has {len(pin['boxes'])} shapes", False)
            continue
        box = pin["boxes"][0]
        layer = box[0]
        edge, (x, y) = pin_edge(edges, box, plan["notch_pin_setback_um"])
        if edge is None:
            report(f"pin {name} lies on no edge of the die", False)
            continue
        places[name] = x, y
        if layer not in ("met2", "met3"):
            report(f"pin {name} on {layer}", False)
        if name.startswith("adc_") or name in ("clk", "rst_n"):
            near = (edge == "notch_side" and corner_y - zone_length <= y <= corner_y) or \
                   (edge == "notch_top" and corner_x - zone_length <= x <= corner_x)
            report(f"pin {name} on a notch edge near the corner", near)
        elif name.startswith("cap_"):
            free = not any(r[1] - 1e-6 <= y <= r[3] + 1e-6 for r in east_macros)
            report(f"pin {name} on the east edge at a channel", edge == "E" and free)
        elif name in APB_ORDER:
            report(f"pin {name} on the north edge", edge == "N")
        elif name.startswith("scan_"):
            report(f"pin {name} on the south edge east of the notch", edge == "S" and x > corner_x)
        else:
            report(f"pin {name} has no stated edge", False)
        want = planned.get(name)
        if want:
            report(f"pin {name} where the floorplan put it",
                   want["edge"] == edge and abs(want["x"] - x) < 0.01 and abs(want["y"] - y) < 0.01)
    order = [places[name][0] for name in APB_ORDER if name in places]
    report("apb and interrupt pins in their fixed order", len(order) == len(APB_ORDER) and order == sorted(order))

    layers = SIGNAL_LAYERS
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report(f"signal routing layers {low} to {high}", low in layers and high in layers and
           layers.index(low) <= layers.index(high) <= layers.index("met4"))
    routed = set()
    for net in design["nets"].values():
        routed |= net["layers"]
    label = f"signal wires only on met1 to met4 ({', '.join(sorted(routed)) or 'none yet'})"
    if not any(net["routes"] for net in design["nets"].values()):
        report(label, routed <= set(layers))
        return
    # the router lands on li1 pins from met1, so li1 passes where it stays on a pin of its own net
    try:
        access, routing = check_li1(design, read_shapes(lef_paths))
    except Failure as error:
        report(f"{label}: li1 not read, {error}", False)
        return
    outside = routed - set(layers) - {"li1"}
    count = sum(len(kinds) for kinds in routing.values())
    text = (f"{label}: li1 pin access {sum(access.values())} ({access['contact']} contacts, {access['wire']} wires, "
            f"{access['patch']} patches), li1 routing {count}")
    if len(routing) == 1:
        text += f" on net {next(iter(routing))}"
    elif routing:
        first = sorted(routing)[:5]
        text += f" on {len(routing)} nets ({', '.join(f'{name} {len(routing[name])}' for name in first)}"
        text += ", ...)" if len(routing) > len(first) else ")"
    report(text, not outside and not routing)


def driven_loads(design, net_name, depth=0, inverted=False):
    # the pins that a net reaches through buffers and pairs of inverters
    loads = []
    for instance, pin in design["nets"].get(net_name, {"connections": []})["connections"]:
        if instance == "PIN":
            loads.append(("PIN", pin, inverted))
            continue
        master = design["components"][instance]["master"]
        kind = re.match(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|bufinv|clkinv|clkinvlp)_",
                        master)
        if kind and pin == "A" and depth < 64:
            output = design["pin_net"].get((instance, "Y" if "inv" in kind.group(1) else "X"))
            if output:
                loads += driven_loads(design, output, depth + 1, inverted != ("inv" in kind.group(1)))
        else:
            loads.append((instance, pin, inverted))
    return loads


def clock_source(design, net_name, depth=0):
    # the clock port that drives a net, through buffers, inverters and clock gates
    for instance, pin in design["nets"].get(net_name, {"connections": []})["connections"]:
        if instance == "PIN":
            if design["pins"].get(pin, {}).get("net") == net_name:
                return pin
            continue
        master = design["components"][instance]["master"]
        if pin == "GCLK" and depth < 64:
            return clock_source(design, design["pin_net"].get((instance, "CLK")), depth + 1)
        if pin in ("X", "Y") and depth < 64 and \
                re.match(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|inv|bufinv|clkinv|clkinvlp)_", master):
            return clock_source(design, design["pin_net"].get((instance, "A")), depth + 1)
    return None


def check_scan(design, settings, report):
    design["pin_net"] = {}
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance != "PIN":
                design["pin_net"][(instance, pin)] = name
    flops = {name for name, c in design["components"].items() if re.match(r"sky130_fd_sc_hd__se?df", c["master"])}
    plain = [name for name, c in design["components"].items() if re.match(r"sky130_fd_sc_hd__e?df", c["master"])]
    report(f"{len(flops)} scan flip-flops, {len(plain)} plain ones", len(flops) > 0 and not plain)

    enable = design["pins"].get("scan_en", {}).get("net")
    enabled = {i for i, p, inverted in driven_loads(design, enable) if p == "SCE" and i in flops and not inverted} if enable else set()
    report(f"{len(enabled)} of {len(flops)} scan flip-flops take SCE from scan_en", enabled == flops)

    patterns = settings.get("SCAN_SYNC_STAGES", "").split()
    chained = {}
    for chain in range(CHAIN_COUNT):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        order = []
        ended = None
        while net is not None and len(order) <= len(flops):
            loads = driven_loads(design, net)
            scan_loads = [i for i, p, inverted in loads if p == "SCD" and not inverted]
            outputs = [p for i, p, inverted in loads if i == "PIN" and p.startswith("scan_out") and not inverted]
            if outputs:
                ended = outputs[0]
            if len(scan_loads) != 1 or ended:
                if len(scan_loads) > 1:
                    report(f"chain {chain} forks after {len(order)} flip-flops", False)
                break
            flop = scan_loads[0]
            order.append(flop)
            net = design["pin_net"].get((flop, "Q"))
        for flop in order:
            if flop in chained:
                report(f"{flop} sits in chains {chained[flop]} and {chain}", False)
            chained[flop] = chain
        report(f"chain {chain} runs from {port} through {len(order)} flip-flops to {ended}",
               ended == f"scan_out[{chain}]" and len(order) > 0)
        clocks = {clock_source(design, design["pin_net"].get((flop, "CLK"))) for flop in order}
        expected = "pclk" if chain in PCLK_CHAINS else "clk"
        report(f"chain {chain} runs on {', '.join(sorted(str(c) for c in clocks))}, on {expected} alone by plan",
               len(clocks) == 1 and clocks <= set(CHAIN_CLOCKS) and (chain in PCLK_CHAINS) == (clocks == {"pclk"}))
        if order:
            last = order[-1]
            report(f"chain {chain} ends on {last}, no synchronizer's first stage",
                   not any(fnmatch.fnmatchcase(last, pattern) for pattern in patterns))
    missing = flops - set(chained)
    report(f"{len(chained)} of {len(flops)} scan flip-flops on the {CHAIN_COUNT} chains", not missing)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan rules of the placed design")
    parser.add_argument("--settings", required=True, help="floorplan.json from the floorplan script")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan, for utilization")
    parser.add_argument("--placed", help="DEF after placement; without it only utilization is judged")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of --utilization")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", help="row of the pending list that may hold a utilization beyond the tolerance")
    parser.add_argument("--verbose", action="store_true", help="print the items that pass too")
    args = parser.parse_args()

    failures = []
    passes = [0]

    def report(text, ok, shown=False):
        if ok:
            passes[0] += 1
            if args.verbose or shown:
                print(f"pass {text}")
        else:
            failures.append(text)
            print(f"FAIL {text}")

    try:
        plan = json.load(open(args.settings))
        settings = read_settings(args.config)
        sizes = read_sizes(args.lef)
        floorplan = read_def(args.floorplan)
        check_utilization(floorplan, plan, sizes, args.utilization, args.tolerance, report, args.pending, args.key)
        if args.placed is None:
            print(f"{passes[0]} passed, {len(failures)} failed")
            sys.exit(1 if failures else 0)
        placed = read_def(args.placed)
        rects = check_macros(placed, plan, sizes, report)
        halo = float(plan.get("grid_halo_um", 2.0))
        if plan.get("flush_blockages") is not None or plan.get("strap_checked"):
            flush_x = float(settings.get("MACRO_HALO_X", "nan"))
            for x0, y0, x1, y1 in plan.get("flush_blockages") or []:
                covered = [r for r in rects.values() if abs(r[3] - y0) < 1e-6 and r[0] < x1 and r[2] > x0]
                report(f"blockage from x {x0:.2f} to {x1:.2f} um reaches MACRO_HALO_X ({flush_x}) beyond its sram",
                       len(covered) == 1 and abs(covered[0][0] - x0 - flush_x) < 0.001 and abs(x1 - covered[0][2] - flush_x) < 0.001)
            check_flush(placed, read_grid(args.placed), plan, rects, halo, report)
        check_pins(placed, plan, settings, rects, args.lef, report)
        check_scan(placed, settings, report)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: {type(error).__name__}: {error}")
        sys.exit(2)
    print(f"{passes[0]} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
