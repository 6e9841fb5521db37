#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MARGIN_X = 42 * SITE_WIDTH
MARGIN_Y = 7 * ROW_HEIGHT

ASPECT = 1.5
NOTCH_SHARE = 0.2
CHANNEL_MIN = 60.0
BAND_MARGIN = 60.0
HISTORY_CROSS = 60.0
# the engine sits at the crossing, and its srams' wires run north and south through it
HISTORY_CROSS_VERTICAL = 90.0
CROSS_DENSITY = 0.2
# the screen round the notch corner: left, below, right and above the point one bus grid step inside the core's
# corner, in um, and its density
CORNER_SCREEN = (60.0, 40.0, 90.0, 90.0)
CORNER_DENSITY = 0.4
# the bus root east of the notch corner, under the lower left history sram of the east block: every net between
# the block's west and south parts passes the gap from the core's corner to that sram's corner, where the root's
# registers took the tracks
ROOT_SHIFT = (120.0, 10.0)
CORNER_ZONE_DEPTH = 100.0
CORNER_ZONE_LENGTH = 200.0

# floorplan candidates: 0 keeps a north band free of macros (release 1.0); 1 and 2 stand the north srams at
# the north core edge, and 2 also moves the east history block west into the gap between the blocks
CANDIDATES = (0, 1, 2)
EAST_SHIFT_MOST = 100.0
# the srams' grid ring keeps this halo, and a met5 strap that crosses it is cut and patched by the grid builder
GRID_HALO = 2.0
# a macro of candidates 1 and 2 whose top lies within this of the core edge counts as flush, with a blockage
# for placement and the met4 grid over the sliver above it, as wide as the macro and its halo for rows
# (MACRO_HALO_X of flow/config.mk, which the floorplan check compares)
FLUSH_LIMIT = 20.0
FLUSH_HALO_X = 5.06

# sram rows route when the top edge lies 0.8 um above a multiple of 6.9 um
SRAM_GRID = 6.9
SRAM_GRID_OFFSET = 0.8
SRAM_GRID_TOLERANCE = 0.1

BUS_GROUPS = 8
BUS_GRID = 10.0
BUS_CLEARANCE = 6.0

PORT0_WEST_SPAN = 190.0
PIN_LENGTH = 1.0
# the router takes the notch as an obstruction on every layer, so a pin on a notch
# edge keeps the wide-metal spacing of its layer from it instead of touching it
NOTCH_PIN_SETBACK = {"met2": 0.28, "met3": 0.4}

HISTORY_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
STORE_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"

SCAN_FLOP = re.compile(r"^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$")

# port-0 corner of each orientation
CORNER = {"R0": "SW", "MY": "SE", "MX": "NW", "R180": "NE"}


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def snap_down(value, pitch):
    return round(math.floor(value / pitch + 1e-9) * pitch, 3)


def snap_up(value, pitch):
    return round(math.ceil(value / pitch - 1e-9) * pitch, 3)


def read_macro(path):
    text = open(path).read()
    name = re.search(r"^\s*MACRO\s+(\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", text, re.S):
        body = match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rects = [tuple(map(float, r)) for r in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        pins[match.group(1)] = rects
    return {"name": name, "width": width, "height": height, "pins": pins}


def pin_edge(rect, width, height):
    x0, y0, x1, y1 = rect
    if y0 <= 0.0:
        return "S"
    if y1 >= height:
        return "N"
    if x0 <= 0.0:
        return "W"
    if x1 >= width:
        return "E"
    return None


def macro_edges(macro):
    port0 = re.compile(r"^(clk|csb|web|wmask|addr|din|dout)0\b")
    edges = set()
    problems = []
    for name, rects in macro["pins"].items():
        for rect in rects:
            edge = pin_edge(rect, macro["width"], macro["height"])
            if edge is None:
                problems.append(f"{macro['name']} pin {name} lies off the edges")
                continue
            edges.add(edge)
            if port0.match(name):
                if edge == "W" and rect[3] > PORT0_WEST_SPAN:
                    problems.append(f"{macro['name']} pin {name} lies above the lower {PORT0_WEST_SPAN} um of the west edge")
                elif edge not in ("S", "W"):
                    problems.append(f"{macro['name']} port-0 pin {name} lies on the {edge} edge")
    return sorted(edges), problems


def liberty_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


def cell_area_from_stat(stat_path, liberty_path, macro_names):
    areas = liberty_areas(liberty_path)
    total = 0.0
    flops = 0
    for line in open(stat_path):
        found = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not found:
            continue
        count, area, master = int(found.group(1)), float(found.group(2)), found.group(3)
        if master in macro_names or master == "cells":
            continue
        if master not in areas:
            sys.exit(f"floorplan: {master} of {stat_path} is not in {liberty_path}")
        scan = SCAN_FLOP.match(master)
        if scan:
            swapped = scan.group(1) + "s" + scan.group(2)
            if swapped not in areas:
                sys.exit(f"floorplan: no scan twin {swapped} in {liberty_path}")
            area = count * areas[swapped]
            flops += count
        total += area
    if total <= 0.0:
        sys.exit(f"floorplan: no cells read from {stat_path}")
    return total, flops


class Floorplan:
    def __init__(self, history, store, cell_area, utilization, revision_utilization, tap_share, candidate=0,
                 straps=None, east_lower_drop=0.0, east_shift=EAST_SHIFT_MOST):
        self.candidate = candidate
        self.band_rule = candidate == 0
        self.strap_checked = set()
        self.straps = straps
        self.east_lower_drop = east_lower_drop
        self.west_lower_drop = 0.0
        self.east_shift = east_shift
        self.flush = []
        self.history = history
        self.store = store
        self.cell_area = cell_area
        self.utilization = utilization
        self.revision_utilization = revision_utilization
        self.tap_share = tap_share
        self.macro_area = 8 * history["width"] * history["height"] + 6 * store["width"] * store["height"]
        self.free_target = cell_area / (utilization - tap_share)
        self.history_block_width = 2 * history["width"] + HISTORY_CROSS_VERTICAL

    def strip_height(self, free_area, core_width):
        revision_free = self.cell_area / (self.revision_utilization - self.tap_share)
        return (free_area - revision_free) / core_width

    def sram_top(self, top, below=True):
        steps = (top - SRAM_GRID_OFFSET) / SRAM_GRID
        steps = math.floor(steps + 1e-9) if below else round(steps)
        return round(steps * SRAM_GRID + SRAM_GRID_OFFSET, 3)

    def outline(self, height):
        free_area = self.free_target
        for _ in range(4):
            free_area = self.geometry(height, free_area)
            if free_area is None:
                return 0.0
        return free_area

    def geometry(self, height, free_estimate):
        self.height = height
        self.width = snap_up(ASPECT * height, SITE_WIDTH)
        self.core_left = MARGIN_X
        self.core_bottom = MARGIN_Y
        self.core_right = round(self.width - MARGIN_X, 3)
        self.core_top = round(self.height - MARGIN_Y, 3)
        self.strip = self.strip_height(free_estimate, self.core_right - self.core_left)
        self.band = self.strip + BAND_MARGIN
        self.macro_top = self.core_top - self.band

        # the west history block sets the notch height, one channel below it
        self.history_upper_top = self.sram_top(self.macro_top)
        upper_bottom = self.history_upper_top - self.history["height"]
        self.history_lower_top = self.sram_top(upper_bottom - HISTORY_CROSS)
        lower_bottom = self.history_lower_top - self.history["height"]
        self.notch_height = snap_down(lower_bottom - CHANNEL_MIN - MARGIN_Y, ROW_HEIGHT)
        if self.notch_height <= 0.0:
            return None
        self.notch_width = snap(NOTCH_SHARE * self.width * self.height / self.notch_height, SITE_WIDTH)
        self.corner_x = round(self.notch_width + MARGIN_X, 3)
        self.corner_y = round(self.notch_height + MARGIN_Y, 3)
        self.core_area = ((self.core_right - self.core_left) * (self.core_top - self.core_bottom)
                          - (self.corner_x - self.core_left) * (self.corner_y - self.core_bottom))
        self.free_area = self.core_area - self.macro_area
        return self.free_area

    def size(self):
        rows = int(1000.0 / ROW_HEIGHT)
        while self.outline(rows * ROW_HEIGHT) < self.free_target:
            rows += 1
            if rows * ROW_HEIGHT > 10000.0:
                sys.exit("floorplan: no outline up to 10 mm holds the cells")
        self.outline(round(rows * ROW_HEIGHT, 3))

    def place(self):
        macros = []
        history = self.history
        store = self.store

        def add(name, master, x, y, orient):
            macros.append({"instance": name, "master": master["name"], "x": round(x, 3), "y": round(y, 3),
                           "width": master["width"], "height": master["height"], "orient": orient,
                           "corner": CORNER[orient]})

        # store column on the east edge, two facing pairs
        column_x = round(self.core_right - store["width"], 3)
        channel = (self.macro_top - self.core_bottom - 4 * store["height"]) / 3
        bottom = self.core_bottom
        upper_bottom = round(self.sram_top(bottom + 2 * store["height"] + channel, below=False) - store["height"], 3)
        top_bottom = round(self.sram_top(self.macro_top) - store["height"], 3)
        pair_channel = upper_bottom - bottom - store["height"]
        next_bottom = round(self.sram_top(top_bottom - pair_channel, below=False) - store["height"], 3)
        add("u_store0.u_sram", store, column_x, bottom, "MX")
        add("u_store1.u_sram", store, column_x, upper_bottom, "R0")
        add("u_store2.u_sram", store, column_x, next_bottom, "MX")
        add("u_store3.u_sram", store, column_x, top_bottom, "R0")

        # facing pair on the south edge, port-0 corners toward the column
        south_x = snap_down(column_x - self.east_channel() - store["width"], SITE_WIDTH)
        add("u_store4.u_sram", store, south_x, bottom, "R180")
        add("u_store5.u_sram", store, south_x, upper_bottom, "MY")

        # history blocks, port-0 corners toward the cross channel
        upper = round(self.history_upper_top - history["height"], 3)
        lower = round(self.history_lower_top - history["height"], 3)
        for parity, left in enumerate((self.core_left, self.history_east_x(column_x))):
            right = snap_up(left + history["width"] + HISTORY_CROSS_VERTICAL, SITE_WIDTH)
            names = [f"u_hist{parity + 2 * slot}.u_sram" for slot in range(4)]
            add(names[0], history, left, lower, "R180")
            add(names[1], history, right, lower, "MX")
            add(names[2], history, left, upper, "MY")
            add(names[3], history, right, upper, "R0")
        self.macros = macros
        if self.candidate:
            self.no_band()

    def by_name(self, name):
        return next(m for m in self.macros if m["instance"] == f"{name}.u_sram")

    def strap_lines(self, low, high):
        """met5 strap bands that reach into [low, high]"""
        width, pitch, first = self.straps
        found = []
        index = math.floor((low - first) / (pitch / 2)) - 1
        while first + index * pitch / 2 - width / 2 < high:
            centre = first + index * pitch / 2
            if centre + width / 2 > low:
                found.append((round(centre - width / 2, 3), round(centre + width / 2, 3)))
            index += 1
        return found

    def edge_straps(self, macro):
        """met5 straps that cross a macro's top or bottom edge with its grid halo"""
        y0, y1 = macro["y"], macro["y"] + macro["height"]
        return self.strap_lines(y0 - GRID_HALO + 1e-6, y0 + 1e-6) + self.strap_lines(y1 - 1e-6, y1 + GRID_HALO - 1e-6)

    def north_srams(self):
        # both history blocks and the store column's upper pair, each moved as a whole
        return [m for m in self.macros if m["master"] == HISTORY_MASTER] + [self.by_name("u_store2"), self.by_name("u_store3")]

    def no_band(self):
        if self.straps is None:
            sys.exit("floorplan: candidates 1 and 2 need the grid script's met5 straps")
        top = max(m["y"] + m["height"] for m in self.macros)
        # the highest top on the sram grid below the core edge whose edges keep clear of the straps
        raised = self.sram_top(self.core_top)
        moved = self.north_srams()
        while True:
            shift = round(raised - top, 3)
            if all(not self.edge_straps(dict(m, y=m["y"] + shift)) for m in moved):
                break
            raised = round(raised - SRAM_GRID, 3)
        self.raise_um = shift
        # the strap rule holds for the srams that move; release 1.0's other places stay as they are
        self.strap_checked = {m["instance"] for m in moved}
        for macro in moved:
            macro["y"] = round(macro["y"] + shift, 3)
        east = [m for m in self.macros if m["master"] == HISTORY_MASTER and int(m["instance"][6]) % 2 == 1]
        if self.candidate == 2:
            west_right = max(m["x"] + m["width"] for m in self.macros
                             if m["master"] == HISTORY_MASTER and int(m["instance"][6]) % 2 == 0)
            room = min(m["x"] for m in east) - west_right - CHANNEL_MIN
            self.east_shift_um = snap_down(min(self.east_shift, room), SITE_WIDTH)
            for macro in east:
                macro["x"] = round(macro["x"] - self.east_shift_um, 3)
        else:
            self.east_shift_um = 0.0
        if self.candidate == 2 and self.east_shift_um:
            self.strap_checked |= {m["instance"] for m in east}
        if self.west_lower_drop:
            for macro in self.macros:
                if macro["master"] == HISTORY_MASTER and int(macro["instance"][6]) % 2 == 0 and macro["orient"] in ("R180", "MX"):
                    macro["y"] = round(macro["y"] - self.west_lower_drop, 3)
        if self.east_lower_drop:
            for macro in east:
                if macro["orient"] in ("R180", "MX"):
                    macro["y"] = round(macro["y"] - self.east_lower_drop, 3)
        # the sliver above each flush sram: no row, tap, met4 strap or supply pin
        for macro in self.macros:
            gap = self.core_top - macro["y"] - macro["height"]
            if 1e-6 < gap < FLUSH_LIMIT:
                self.flush.append((round(macro["x"] - FLUSH_HALO_X, 3), round(macro["y"] + macro["height"], 3),
                                   round(macro["x"] + macro["width"] + FLUSH_HALO_X, 3), round(self.core_top, 3)))

    def east_channel(self):
        room = self.core_right - self.corner_x - 2 * self.store["width"]
        return max(CHANNEL_MIN, min(2 * CHANNEL_MIN, room / 3))

    def history_east_x(self, column_x):
        west_right = self.core_left + self.history_block_width
        least = west_right + CHANNEL_MIN
        lower_bottom = self.history_lower_top - self.history["height"]
        if lower_bottom < self.corner_y + CORNER_ZONE_DEPTH:
            least = max(least, self.corner_x)
        most = column_x - CHANNEL_MIN - self.history_block_width
        gap = (most - least) / 3
        return snap_up(least + max(gap, 0.0) * 2, SITE_WIDTH)

    def die_polygon(self):
        return [(self.notch_width, 0.0), (self.width, 0.0), (self.width, self.height), (0.0, self.height),
                (0.0, self.notch_height), (self.notch_width, self.notch_height)]

    def core_polygon(self):
        return [(self.corner_x, self.core_bottom), (self.core_right, self.core_bottom),
                (self.core_right, self.core_top), (self.core_left, self.core_top),
                (self.core_left, self.corner_y), (self.corner_x, self.corner_y)]

    def corner_zones(self):
        # one zone along each inner edge of the notch, not the square beyond the corner
        depth, length = CORNER_ZONE_DEPTH, CORNER_ZONE_LENGTH
        return [(self.corner_x - length, self.corner_y, self.corner_x, self.corner_y + depth),
                (self.corner_x, self.corner_y - length, self.corner_x + depth, self.corner_y)]


def boxes_overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box(macro):
    return (macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"])


def inside_core(plan, rect):
    x0, y0, x1, y1 = rect
    if x0 < plan.core_left - 1e-6 or y0 < plan.core_bottom - 1e-6:
        return False
    if x1 > plan.core_right + 1e-6 or y1 > plan.core_top + 1e-6:
        return False
    return not boxes_overlap(rect, (plan.core_left, plan.core_bottom, plan.corner_x, plan.corner_y))


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    if dx > 0 and dy > 0:
        return math.hypot(dx, dy)
    return max(dx, dy)


def edge_gaps(plan, rect):
    x0, y0, x1, y1 = rect
    west = x0 - plan.core_left
    if y0 < plan.corner_y:
        west = x0 - plan.corner_x
    south = y0 - plan.core_bottom
    if x0 < plan.corner_x:
        south = y0 - plan.corner_y
    return {"W": west, "S": south, "E": plan.core_right - x1, "N": plan.core_top - y1}


def flush_covered(plan, rect):
    """a macro whose sliver up to the core edge lies under a flush blockage counts as flush"""
    for x0, y0, x1, y1 in getattr(plan, "flush", []):
        if x0 <= rect[0] + 1e-6 and x1 >= rect[2] - 1e-6 and abs(y0 - rect[3]) < 1e-6 and abs(y1 - plan.core_top) < 1e-6:
            return True
    return False


def rules(plan, edges):
    problems = []
    rects = {m["instance"]: box(m) for m in plan.macros}
    for macro in plan.macros:
        rect = rects[macro["instance"]]
        name = macro["instance"]
        if not inside_core(plan, rect):
            problems.append(f"{name} lies outside the core")
        for zone in plan.corner_zones():
            if boxes_overlap(rect, zone):
                problems.append(f"{name} enters the zone at the notch corner")
        if getattr(plan, "band_rule", True) and rect[3] > plan.macro_top + 1e-6:
            problems.append(f"{name} enters the north band")
        if macro["instance"] in getattr(plan, "strap_checked", ()):
            for low, high in plan.edge_straps(macro):
                problems.append(f"{name} has a met5 strap at {low:.2f} to {high:.2f} um across an edge or its {GRID_HALO} um halo")
        offset = (rect[3] - SRAM_GRID_OFFSET) % SRAM_GRID
        offset = min(offset, SRAM_GRID - offset)
        if offset > SRAM_GRID_TOLERANCE:
            problems.append(f"{name} top edge {rect[3]:.2f} is {offset:.2f} um off the sram grid")
        for side, distance in edge_gaps(plan, rect).items():
            if -1e-6 < distance < 1e-6:
                continue
            if side == "N" and flush_covered(plan, rect):
                continue
            if distance < CHANNEL_MIN and side in edges[macro["master"]]:
                problems.append(f"{name} leaves {distance:.1f} um to the core edge on its {side} side")
    names = sorted(rects)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            distance = gap(rects[first], rects[second])
            if boxes_overlap(rects[first], rects[second]):
                problems.append(f"{first} overlaps {second}")
            elif distance < CHANNEL_MIN - 1e-6:
                problems.append(f"{first} and {second} leave a channel of {distance:.1f} um")
    ratio = plan.width / plan.height
    if abs(ratio - ASPECT) > 0.05:
        problems.append(f"outline ratio {ratio:.3f} is not about {ASPECT}")
    share = plan.notch_width * plan.notch_height / (plan.width * plan.height)
    if abs(share - NOTCH_SHARE) > 0.02:
        problems.append(f"notch takes {share:.3f} of the box")
    return problems


def channel_mouths(plan):
    # the two outer ends of each history block's vertical cross channel
    mouths = []
    history = [m for m in plan.macros if m["master"] == HISTORY_MASTER]
    for lower in (m for m in history if m["orient"] == "R180"):
        upper = next(m for m in history if m["orient"] == "MY" and m["x"] == lower["x"])
        right = next(m for m in history if m["orient"] == "MX" and m["y"] == lower["y"] and m["x"] > lower["x"])
        left_x = lower["x"] + lower["width"]
        right_x = right["x"]
        depth = right_x - left_x
        top = upper["y"] + upper["height"]
        mouths.append((left_x, lower["y"], right_x, lower["y"] + depth))
        mouths.append((left_x, top - depth, right_x, top))
    return [tuple(round(v, 3) for v in m) for m in mouths]


def cross_channels(plan):
    # the horizontal cross channel of each history block, from its west to its east edge
    channels = []
    history = [m for m in plan.macros if m["master"] == HISTORY_MASTER]
    for lower in (m for m in history if m["orient"] == "R180"):
        upper = next(m for m in history if m["orient"] == "MY" and m["x"] == lower["x"])
        right = next(m for m in history if m["orient"] == "MX" and m["y"] == lower["y"] and m["x"] > lower["x"])
        channels.append((lower["x"], lower["y"] + lower["height"], right["x"] + right["width"], upper["y"]))
    return [tuple(round(v, 3) for v in c) for c in channels]


def bus_points(plan):
    # the root at the notch corner, one point a unit group in the free regions between the srams
    if getattr(plan, "candidate", 0):
        return no_band_points(plan)
    rect = {m["instance"].split(".")[0]: box(m) for m in plan.macros}
    west = [rect[f"u_hist{i}"] for i in (0, 2, 4, 6)]
    east = [rect[f"u_hist{i}"] for i in (1, 3, 5, 7)]
    west_left, west_right = min(r[0] for r in west), max(r[2] for r in west)
    east_left, east_right = min(r[0] for r in east), max(r[2] for r in east)
    macro_top = max(r[3] for r in rect.values())
    band_y = (macro_top + plan.core_top) / 2
    bay_x = (plan.corner_x + rect["u_store4"][0]) / 2
    column_channel_x = (rect["u_store4"][2] + rect["u_store0"][0]) / 2
    column_x = (rect["u_store1"][0] + rect["u_store1"][2]) / 2

    root = (plan.corner_x + ROOT_SHIFT[0], plan.corner_y + ROOT_SHIFT[1])
    groups = [
        (bay_x, plan.core_bottom + 0.25 * (plan.corner_y - plan.core_bottom)),
        (column_channel_x, (rect["u_store4"][3] + rect["u_store5"][1]) / 2),
        ((rect["u_store5"][0] + rect["u_store5"][2]) / 2, (rect["u_store5"][3] + east[0][1]) / 2),
        (column_x, (rect["u_store1"][3] + rect["u_store2"][1]) / 2),
        ((east_right + plan.core_right) / 2, band_y),
        ((east_left + east_right) / 2, band_y),
        ((west_left + west_right) / 2, band_y),
        ((west_right + east_left) / 2, plan.corner_y + 0.65 * (macro_top - plan.corner_y)),
    ]
    return root, [(round(x, 2), round(y, 2)) for x, y in groups]


def no_band_points(plan):
    """bus points without a north band: the groups beside the history srams of their units

    Group g holds units 4g to 4g+3, kept in history srams 0 to 3 (the blocks' lower rows) for even g and 4 to 7
    (the upper rows) for odd g. The groups of release 1.0 in the bay, the store channels and the room under the
    east block keep their rules; the three of the old band go below the east block's lower row (group 4) and
    into the gap between the blocks beside the lower row (group 6) and the upper row (group 5), with group 7
    between them, where the register file and the bridge also stand under the apb pins."""
    rect = {m["instance"].split(".")[0]: box(m) for m in plan.macros}
    west = [rect[f"u_hist{i}"] for i in (0, 2, 4, 6)]
    east = [rect[f"u_hist{i}"] for i in (1, 3, 5, 7)]
    west_right = max(r[2] for r in west)
    east_left = min(r[0] for r in east)
    east_bottom = min(r[1] for r in east)
    lower = (rect["u_hist0"][1] + rect["u_hist0"][3]) / 2
    upper = (rect["u_hist4"][1] + rect["u_hist4"][3]) / 2
    gap_x = (west_right + east_left) / 2
    bay_x = (plan.corner_x + rect["u_store4"][0]) / 2
    column_channel_x = (rect["u_store4"][2] + rect["u_store0"][0]) / 2
    column_x = (rect["u_store1"][0] + rect["u_store1"][2]) / 2
    under_east = (rect["u_store5"][3] + east_bottom) / 2

    root = (plan.corner_x + BUS_GRID, plan.corner_y + BUS_GRID)
    store_channel = (column_channel_x, (rect["u_store4"][3] + rect["u_store5"][1]) / 2)
    if getattr(plan, "group1_under_east", False):
        # out of the store column's lower pair, whose entries the revision's router found short of tracks:
        # at the east end of the room under the east block, above the store channel
        store_channel = ((rect["u_store5"][2] + rect["u_store0"][0]) / 2, under_east)
    groups = [
        (bay_x, plan.core_bottom + 0.25 * (plan.corner_y - plan.core_bottom)),
        store_channel,
        ((rect["u_store5"][0] + rect["u_store5"][2]) / 2, under_east),
        (column_x, (rect["u_store1"][3] + rect["u_store2"][1]) / 2),
        ((plan.corner_x + CORNER_ZONE_DEPTH + rect["u_store5"][0]) / 2, under_east),
        (gap_x, upper),
        (gap_x, lower),
        (gap_x, (lower + upper) / 2),
    ]
    return root, [(round(x, 2), round(y, 2)) for x, y in groups]


def bus_tree(plan, root, groups):
    # shortest rectilinear paths on a grid that leaves out the srams and the notch, joined into one tree
    columns = int(plan.width / BUS_GRID) + 1
    rows = int(plan.height / BUS_GRID) + 1
    blocked = set()
    for macro in plan.macros:
        x0, y0, x1, y1 = box(macro)
        for column in range(int((x0 - BUS_CLEARANCE) / BUS_GRID), int((x1 + BUS_CLEARANCE) / BUS_GRID) + 1):
            for row in range(int((y0 - BUS_CLEARANCE) / BUS_GRID), int((y1 + BUS_CLEARANCE) / BUS_GRID) + 1):
                blocked.add((column, row))

    def free(cell):
        x, y = (cell[0] + 0.5) * BUS_GRID, (cell[1] + 0.5) * BUS_GRID
        return cell not in blocked and inside_core(plan, (x, y, x, y))

    def cell_of(point):
        return int(point[0] / BUS_GRID), int(point[1] / BUS_GRID)

    start = cell_of(root)
    parent = {start: None}
    frontier = [start]
    while frontier:
        following = []
        for column, row in frontier:
            for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                cell = (column + step[0], row + step[1])
                if 0 <= cell[0] < columns and 0 <= cell[1] < rows and cell not in parent and free(cell):
                    parent[cell] = (column, row)
                    following.append(cell)
        frontier = following

    problems = []
    lengths = []
    tree = set()
    for index, point in enumerate(groups):
        cell = cell_of(point)
        if cell not in parent:
            problems.append(f"bus point of group {index} at {point} lies outside the free area or is cut off")
            lengths.append(None)
            continue
        length = 0
        while cell is not None:
            tree.add(cell)
            cell = parent[cell]
            length += 1
        lengths.append(round((length - 1) * BUS_GRID, 1))
    return lengths, round(max(len(tree) - 1, 0) * BUS_GRID, 1), problems


def spread(count, pitch, center, low, high):
    start = center - pitch * (count - 1) / 2
    start = max(low, min(start, high - pitch * (count - 1)))
    return [start + pitch * index for index in range(count)]


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def pins(plan):
    placed = []
    # met2 tracks sit at 0.23 + 0.46 k, met3 tracks at 0.34 + 0.68 k
    vertical_pitch = 4 * 0.46
    horizontal_pitch = 4 * 0.68

    def on_track(value, pitch, offset):
        return round(offset + round((value - offset) / pitch) * pitch, 3)

    def row(names, edge, positions):
        for name, position in zip(names, positions):
            if edge in ("N", "S", "notch_top"):
                x = on_track(position, 0.46, 0.23)
                y = {"N": plan.height, "S": 0.0, "notch_top": plan.notch_height}[edge]
                placed.append({"port": name, "edge": edge, "layer": "met2", "x": x, "y": y})
            else:
                y = on_track(position, 0.68, 0.34)
                x = {"E": plan.width, "W": 0.0, "notch_side": plan.notch_width}[edge]
                placed.append({"port": name, "edge": edge, "layer": "met3", "x": x, "y": y})

    # converter and core clock at the notch corner, clock and reset nearest to it
    corner_names = ["clk", "rst_n", "adc_valid"]
    row(corner_names, "notch_side",
        [plan.notch_height - 10.0 - horizontal_pitch * index for index in range(len(corner_names))])
    row(list(reversed(bits("adc_q", 40))), "notch_side",
        [plan.notch_height - 10.0 - horizontal_pitch * (index + len(corner_names) + 1) for index in range(40)])
    row(list(reversed(bits("adc_i", 40))), "notch_top",
        [plan.notch_width - 10.0 - vertical_pitch * index for index in range(40)])

    # capture stream on the east edge, in the channel between the column's pairs
    column = sorted((m for m in plan.macros if m["master"] == STORE_MASTER and m["x"] + m["width"] >= plan.core_right - 1e-6),
                    key=lambda m: m["y"])
    channel_low = column[1]["y"] + column[1]["height"]
    channel_high = column[2]["y"]
    stream = bits("cap_data", 32) + ["cap_valid", "cap_last", "cap_ready"]
    row(stream, "E", spread(len(stream), 2 * 0.68, (channel_low + channel_high) / 2, channel_low + 5.0, channel_high - 5.0))

    # apb and interrupt on the north edge, in a fixed order
    apb = (["pclk", "presetn"] + bits("paddr", 12) + ["psel", "penable", "pwrite"] + bits("pwdata", 32)
           + bits("prdata", 32) + ["pready", "pslverr", "irq"])
    apb_centre = plan.width / 2
    if getattr(plan, "candidate", 0):
        # over the gap between the history blocks, where the bridge and the register file stand
        rect = {m["instance"].split(".")[0]: box(m) for m in plan.macros}
        west_right = max(rect[f"u_hist{i}"][2] for i in (0, 2, 4, 6))
        east_left = min(rect[f"u_hist{i}"][0] for i in (1, 3, 5, 7))
        apb_centre = (west_right + east_left) / 2
    row(apb, "N", spread(len(apb), vertical_pitch, apb_centre, plan.core_left, plan.core_right))

    # scan on the south edge, in the bay east of the notch
    bay_low = plan.corner_x + CORNER_ZONE_DEPTH
    bay_high = min(m["x"] for m in plan.macros if m["y"] <= plan.core_bottom + 1e-6)
    scan = ["scan_en", "scan_mode"] + [name for index in range(16) for name in (f"scan_in[{index}]", f"scan_out[{index}]")]
    row(scan, "S", spread(len(scan), vertical_pitch, (bay_low + bay_high) / 2, bay_low, bay_high))
    return placed


def pin_rules(plan, placed):
    problems = []
    strip_bottom = plan.height - MARGIN_Y - plan.strip
    zone_high = plan.notch_height
    zone_low = plan.notch_height - CORNER_ZONE_LENGTH
    for pin in placed:
        if pin["edge"] in ("E", "W") and pin["y"] > strip_bottom:
            problems.append(f"pin {pin['port']} lies within the strip that the revision cedes")
        if pin["edge"] == "notch_side" and not zone_low <= pin["y"] <= zone_high:
            problems.append(f"pin {pin['port']} lies {plan.notch_height - pin['y']:.1f} um from the notch corner")
        if pin["edge"] == "notch_top" and not plan.notch_width - CORNER_ZONE_LENGTH <= pin["x"] <= plan.notch_width:
            problems.append(f"pin {pin['port']} lies {plan.notch_width - pin['x']:.1f} um from the notch corner")
    seen = {}
    for pin in placed:
        key = (pin["edge"], pin["x"], pin["y"])
        if key in seen:
            problems.append(f"pins {seen[key]} and {pin['port']} share a place")
        seen[key] = pin["port"]
    return problems


def met5_straps(pdn_script, core_bottom):
    """width, pitch and first centre line of the met5 straps, from the grid script"""
    found = re.search(r"add_pdn_stripe -grid core -layer met5 -width ([\d.]+) -pitch ([\d.]+) -offset ([\d.]+)",
                      open(pdn_script).read())
    if not found:
        sys.exit(f"floorplan: no met5 straps in {pdn_script}")
    width, pitch, offset = map(float, found.groups())
    return width, pitch, round(core_bottom + offset, 3)


def coordinates(points):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


def write_flush(file, flush):
    # hard blockages over the slivers above flush srams, so that no row and no tap stands there
    for x0, y0, x1, y1 in flush:
        file.write(f"set blockage [odb::dbBlockage_create $block [expr {{round({x0} * $units)}}] [expr {{round({y0} * $units)}}]"
                   f" [expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}]]\n")


def write_grid_blockages(out, flush):
    # met4 obstructions over the same slivers while the grid is built, so that no strap reaches the edge there
    # as a supply pin; flow/pdn_pins.tcl takes them out again
    with open(os.path.join(out, "grid_blockages.tcl"), "w") as file:
        file.write("set block [ord::get_db_block]\n")
        file.write("set units [$block getDbUnitsPerMicron]\n")
        file.write("set layer [[[ord::get_db] getTech] findLayer met4]\n")
        file.write("set ::grid_blockages {}\n")
        for x0, y0, x1, y1 in flush:
            file.write(f"lappend ::grid_blockages [odb::dbObstruction_create $block $layer [expr {{round({x0} * $units)}}]"
                       f" [expr {{round({y0} * $units)}}] [expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}]]\n")


def write_outputs(plan, placed, mouths, crossings, bus, out, cell_area, flops):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "floorplan.mk"), "w") as file:
        file.write(f"export DIE_AREA = {coordinates(plan.die_polygon())}\n")
        file.write(f"export CORE_AREA = {coordinates(plan.core_polygon())}\n")

    with open(os.path.join(out, "macros.tcl"), "w") as file:
        for macro in plan.macros:
            file.write(f"place_macro -macro_name {{{macro['instance']}}} -location {{{macro['x']:.3f} {macro['y']:.3f}}}"
                       f" -orientation {macro['orient']} -exact\n")

    # pin shapes start at the edge and reach 1 um into the block
    inward = {"N": (0.0, -1.0), "S": (0.0, 1.0), "notch_top": (0.0, 1.0),
              "E": (-1.0, 0.0), "W": (1.0, 0.0), "notch_side": (1.0, 0.0)}
    size = {"met2": "0.14 1.0", "met3": "1.0 0.3"}
    with open(os.path.join(out, "pins.tcl"), "w") as file:
        for pin in placed:
            step_x, step_y = inward[pin["edge"]]
            depth = PIN_LENGTH / 2
            if pin["edge"] in ("notch_top", "notch_side"):
                depth += NOTCH_PIN_SETBACK[pin["layer"]]
            x = pin["x"] + depth * step_x
            y = pin["y"] + depth * step_y
            file.write(f"place_pin -pin_name {{{pin['port']}}} -layer {pin['layer']}"
                       f" -location {{{x:.3f} {y:.3f}}} -pin_size {{{size[pin['layer']]}}}\n")

    with open(os.path.join(out, "blockages.tcl"), "w") as file:
        file.write("set block [ord::get_db_block]\n")
        file.write("set units [$block getDbUnitsPerMicron]\n")
        for x0, y0, x1, y1 in mouths:
            file.write(f"set blockage [odb::dbBlockage_create $block [expr {{round({x0} * $units)}}] [expr {{round({y0} * $units)}}]"
                       f" [expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}]]\n")
            file.write("$blockage setSoft\n")
        # each engine's datapath and its srams' port-0 wires share the cross channel, so the
        # cells there are held below the placement density to leave tracks for the wires
        for x0, y0, x1, y1 in crossings:
            file.write(f"set blockage [odb::dbBlockage_create $block [expr {{round({x0} * $units)}}] [expr {{round({y0} * $units)}}]"
                       f" [expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}]]\n")
            file.write(f"$blockage setMaxDensity {CROSS_DENSITY * 100:g}\n")
        # the bus's wires to the regional registers and the converter's wires meet at the notch corner,
        # so the cells round it are held below the placement density
        point = (plan.corner_x + BUS_GRID, plan.corner_y + BUS_GRID)
        x0, y0 = point[0] - CORNER_SCREEN[0], point[1] - CORNER_SCREEN[1]
        x1, y1 = point[0] + CORNER_SCREEN[2], point[1] + CORNER_SCREEN[3]
        file.write(f"set blockage [odb::dbBlockage_create $block [expr {{round({x0} * $units)}}] [expr {{round({y0} * $units)}}]"
                   f" [expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}]]\n")
        file.write(f"$blockage setMaxDensity {CORNER_DENSITY * 100:g}\n")
        write_flush(file, plan.flush)
    write_grid_blockages(out, plan.flush)

    root, groups, lengths, tree_length = bus
    with open(os.path.join(out, "bus_points.tcl"), "w") as file:
        file.write(f"set bus_root {{{root[0]:.2f} {root[1]:.2f}}}\n")
        file.write("set bus_groups {" + " ".join(f"{{{x:.2f} {y:.2f}}}" for x, y in groups) + "}\n")

    summary = {
        "cell_area_um2": round(cell_area, 1),
        "flops": flops,
        "tap_share": plan.tap_share,
        "utilization": plan.utilization,
        "revision_utilization": plan.revision_utilization,
        "die": [plan.width, plan.height],
        "notch": [plan.notch_width, plan.notch_height],
        "die_polygon": plan.die_polygon(),
        "core_polygon": plan.core_polygon(),
        "core_area_um2": round(plan.core_area, 1),
        "macro_area_um2": round(plan.macro_area, 1),
        "free_area_um2": round(plan.free_area, 1),
        "strip_um": round(plan.strip, 2),
        "north_band_um": round(plan.band, 2),
        "channel_min_um": CHANNEL_MIN,
        "corner_zones": plan.corner_zones(),
        "corner_zone_length_um": CORNER_ZONE_LENGTH,
        "notch_pin_setback_um": NOTCH_PIN_SETBACK,
        "macros": plan.macros,
        "macro_pin_edges": plan.edges,
        "pins": placed,
        "soft_blockages": mouths,
        "cross_channels": cross_channels(plan),
        "cross_channel_density": CROSS_DENSITY,
        "bus_root": root,
        "bus_groups": groups,
        "bus_path_um": lengths,
        "bus_tree_um": tree_length,
        "candidate": plan.candidate,
        "group1_under_east": plan.group1_under_east,
        "raise_um": getattr(plan, "raise_um", 0.0),
        "east_shift_um": getattr(plan, "east_shift_um", 0.0),
        "east_lower_drop_um": plan.east_lower_drop,
        "west_lower_drop_um": plan.west_lower_drop,
        "flush_blockages": plan.flush,
        "strap_checked": sorted(plan.strap_checked),
        "grid_halo_um": GRID_HALO,
        "met5_straps": list(plan.straps) if plan.straps else None,
    }
    with open(os.path.join(out, "floorplan.json"), "w") as file:
        json.dump(summary, file, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Upland-RX floorplan")
    parser.add_argument("--history-lef", required=True)
    parser.add_argument("--store-lef", required=True)
    parser.add_argument("--cell-area", type=float,
                        help="standard-cell area in um2 as placed, taps excluded, that sizes the box in place of --stat's")
    parser.add_argument("--stat", help="synthesis cell report, read with --liberty for the cell area and flip-flop count")
    parser.add_argument("--liberty", help="cell library whose scan flip-flop areas replace the plain ones")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--revision-utilization", type=float, default=57.0)
    parser.add_argument("--tap-distance", type=float, default=14.0)
    parser.add_argument("--candidate", type=int, choices=CANDIDATES, default=0,
                        help="0: north band (release 1.0); 1: north srams at the north edge; 2: as 1, east block moved west")
    parser.add_argument("--pdn", help="grid script, for the met5 straps that candidates 1 and 2 keep clear of")
    parser.add_argument("--east-lower-drop", type=float, default=0.0,
                        help="lowers the east block's lower row, in um, where its crossing's budget asks for it")
    parser.add_argument("--west-lower-drop", type=float, default=0.0,
                        help="lowers the west block's lower row, in um, where its crossing's budget asks for it")
    parser.add_argument("--group1-under-east", action="store_true",
                        help="candidates 1 and 2: group 1's regional register under the east block, not in the store channel")
    parser.add_argument("--east-shift", type=float, default=EAST_SHIFT_MOST,
                        help="most that candidate 2 moves the east block west, in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    history = read_macro(args.history_lef)
    store = read_macro(args.store_lef)
    if history["name"] != HISTORY_MASTER or store["name"] != STORE_MASTER:
        sys.exit(f"floorplan: expected {HISTORY_MASTER} and {STORE_MASTER}, read {history['name']} and {store['name']}")

    flops = None
    if not args.stat and not args.cell_area:
        sys.exit("floorplan: give --cell-area or --stat")
    if args.stat:
        if not args.liberty:
            sys.exit("floorplan: --stat needs --liberty")
        cell_area, flops = cell_area_from_stat(args.stat, args.liberty, {HISTORY_MASTER, STORE_MASTER})
    if args.cell_area:
        cell_area = args.cell_area

    problems = []
    edges = {}
    for macro in (history, store):
        macro_edge_list, macro_problems = macro_edges(macro)
        edges[macro["name"]] = macro_edge_list
        problems += macro_problems

    # one tap of one site every two tap distances along each row
    tap_share = SITE_WIDTH / (2 * args.tap_distance)

    straps = None
    if args.pdn:
        straps = met5_straps(args.pdn, MARGIN_Y)
    for drop in (args.east_lower_drop, args.west_lower_drop):
        if drop and abs(drop / SRAM_GRID - round(drop / SRAM_GRID)) > 1e-6:
            sys.exit(f"floorplan: a lower-row drop of {drop} um is not a multiple of {SRAM_GRID} um")

    def build(area):
        plan = Floorplan(history, store, area, args.utilization / 100, args.revision_utilization / 100, tap_share,
                         args.candidate, straps, args.east_lower_drop, args.east_shift)
        plan.edges = edges
        plan.group1_under_east = args.group1_under_east
        plan.west_lower_drop = args.west_lower_drop
        plan.size()
        plan.place()
        found = rules(plan, edges)
        placed = pins(plan)
        found += pin_rules(plan, placed)
        return plan, placed, found

    plan, placed, found = build(cell_area)
    problems += found
    mouths = channel_mouths(plan)
    root, groups = bus_points(plan)
    lengths, tree_length, bus_problems = bus_tree(plan, root, groups)
    problems += bus_problems

    utilization = (cell_area + tap_share * plan.free_area) / plan.free_area
    revision_free = plan.free_area - plan.strip * (plan.core_right - plan.core_left)
    print(f"cell area        {cell_area / 1e6:.4f} mm2 as placed, {tap_share * plan.free_area / 1e6:.4f} mm2 of taps")
    print(f"die box          {plan.width:.2f} x {plan.height:.2f} um, ratio {plan.width / plan.height:.3f}")
    print(f"notch            {plan.notch_width:.2f} x {plan.notch_height:.2f} um, "
          f"{plan.notch_width * plan.notch_height / (plan.width * plan.height):.3f} of the box")
    print(f"outline area     {(plan.width * plan.height - plan.notch_width * plan.notch_height) / 1e6:.4f} mm2")
    print(f"core area        {plan.core_area / 1e6:.4f} mm2, srams {plan.macro_area / 1e6:.4f} mm2, free {plan.free_area / 1e6:.4f} mm2")
    print(f"utilization      {100 * utilization:.2f} %")
    band = f"{plan.band:.2f} um" if plan.band_rule else "none"
    print(f"north band       {band}, strip for {args.revision_utilization:g} % {plan.strip:.2f} um "
          f"({math.ceil(plan.strip / ROW_HEIGHT)} rows), then "
          f"{100 * (cell_area + tap_share * revision_free) / revision_free:.2f} %")
    if plan.candidate:
        print(f"candidate        {plan.candidate}: north srams raised {plan.raise_um:.2f} um, east block moved west "
              f"{plan.east_shift_um:.2f} um, lower rows lowered {plan.west_lower_drop:.2f} um (west) and "
              f"{plan.east_lower_drop:.2f} um (east)")
        for rect in plan.flush:
            print(f"flush blockage   {rect[0]:9.3f} {rect[1]:9.3f} {rect[2]:9.3f} {rect[3]:9.3f}")
    for macro in plan.macros:
        print(f"macro            {macro['instance']:18s} {macro['x']:9.3f} {macro['y']:9.3f} {macro['orient']:4s} port 0 at {macro['corner']}")
    if not bus_problems:
        print(f"bus tree         root at ({root[0]:.0f}, {root[1]:.0f}), {tree_length / 1000:.2f} mm in all, "
              f"paths of {min(lengths):.0f} to {max(lengths):.0f} um to the {len(groups)} regional registers")
    if problems:
        for problem in problems:
            print(f"floorplan rule: {problem}", file=sys.stderr)
        for step in range(1, 101):
            if not build(cell_area * (1 + step / 100))[2]:
                print(f"floorplan: the packing holds its rules from {cell_area * (1 + step / 100) / 1e6:.3f} mm2 of cells",
                      file=sys.stderr)
                break
        sys.exit(1)
    write_outputs(plan, placed, mouths, cross_channels(plan), (root, groups, lengths, tree_length), args.output, cell_area, flops)


if __name__ == "__main__":
    main()
