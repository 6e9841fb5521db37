#!/usr/bin/env python3
import argparse
import copy
import json
import math
import os
import re
import sys

import floorplan as base_plan
from floorplan import HISTORY_MASTER, STORE_MASTER, SITE_WIDTH, CHANNEL_MIN, HISTORY_CROSS, box, snap_up

# stream pins keep this clearance to the srams beside their channel
STREAM_CLEARANCE = 5.0


def met5_straps(pdn_script, core_bottom):
    """width, pitch and first centre line of the met5 straps, from the grid script"""
    found = re.search(r"add_pdn_stripe -grid core -layer met5 -width ([\d.]+) -pitch ([\d.]+) -offset ([\d.]+)",
                      open(pdn_script).read())
    if not found:
        sys.exit(f"strip floorplan: no met5 straps in {pdn_script}")
    width, pitch, offset = map(float, found.groups())
    return width, pitch, core_bottom + offset


class Revision:
    def __init__(self, plan, history, store, straps, halo):
        self.straps = straps
        self.halo = halo
        self.plan = plan
        self.history = history
        self.store = store
        core = plan["core_polygon"]
        xs = [x for x, y in core]
        ys = [y for x, y in core]
        self.core_left, self.core_right = min(xs), max(xs)
        self.core_bottom, self.core_top = min(ys), max(ys)
        self.corner_x, self.corner_y = core[-1]
        self.width, self.height = plan["die"]
        self.notch_width, self.notch_height = plan["notch"]
        # with the strip ceded, the band is one more channel along the core edge
        self.macro_top = self.core_top - CHANNEL_MIN
        self.edges = plan["macro_pin_edges"]
        self.base = {m["instance"]: m for m in plan["macros"]}
        self.candidate = plan.get("candidate", 0)
        self.group1_under_east = plan.get("group1_under_east", False)
        # without a north band (floorplan candidates 1 and 2) the band rule does not apply
        self.band_rule = not self.candidate
        self.strap_checked = set()
        self.flush = []
        self.lowered_um = 0.0

    def corner_zones(self):
        return [tuple(zone) for zone in self.plan["corner_zones"]]

    def sram_top(self, top, below=True):
        steps = (top - base_plan.SRAM_GRID_OFFSET) / base_plan.SRAM_GRID
        steps = math.floor(steps + 1e-9) if below else math.ceil(steps - 1e-9)
        return round(steps * base_plan.SRAM_GRID + base_plan.SRAM_GRID_OFFSET, 3)

    def strap_lines(self, low, high):
        width, pitch, first = self.straps
        lines = []
        index = math.floor((low - first) / (pitch / 2)) - 1
        while first + index * pitch / 2 - width / 2 < high:
            centre = first + index * pitch / 2
            if centre + width / 2 > low:
                lines.append((centre - width / 2, centre + width / 2, "VDD" if index % 2 == 0 else "VSS"))
            index += 1
        return lines

    def clear_of_straps(self, y, height):
        # the grid builder cuts a met5 strap that crosses a macro's edge or its halo, and patches the gap
        # with a strap of its own, which would reach the block's edge as a new supply pin
        for low, high in ((y - self.halo, y), (y + height, y + height + self.halo)):
            if self.strap_lines(low - 1e-6, high + 1e-6):
                return False
        return True

    def lowest(self, bottom, master):
        """lowest place at or above a bottom edge whose top lies on the sram grid and whose edges miss the straps"""
        top = self.sram_top(bottom + master["height"], below=False)
        while not self.clear_of_straps(round(top - master["height"], 3), master["height"]):
            top = round(top + base_plan.SRAM_GRID, 3)
        return round(top - master["height"], 3)

    def add(self, name, master, x, y, orient):
        self.macros.append({"instance": name, "master": master["name"], "x": round(x, 3), "y": round(y, 3),
                            "width": master["width"], "height": master["height"], "orient": orient,
                            "corner": base_plan.CORNER[orient]})

    def edge_straps(self, macro):
        """met5 straps across a macro's top or bottom edge with its halo"""
        found = []
        y0, y1 = macro["y"], macro["y"] + macro["height"]
        for low, high in ((y0 - self.halo, y0), (y1, y1 + self.halo)):
            found += [(a, b) for a, b, _ in self.strap_lines(low + 1e-6, high - 1e-6)]
        return found

    def lower_north(self):
        """the base's north srams (both history blocks and the store column's upper pair) move down as a whole,
        by the smallest step of the sram grid that puts their tops inside the new core with every moved edge
        clear of the straps; the sliver left above each gets the base's flush blockage"""
        self.macros = []
        for name, macro in sorted(self.base.items()):
            self.add(name, self.store if macro["master"] == STORE_MASTER else self.history, macro["x"], macro["y"],
                     macro["orient"])
        moved = [m for m in self.macros if m["master"] == HISTORY_MASTER
                 or m["instance"] in ("u_store2.u_sram", "u_store3.u_sram")]
        top = max(m["y"] + m["height"] for m in moved)
        step = math.ceil((top - self.core_top) / base_plan.SRAM_GRID - 1e-9) * base_plan.SRAM_GRID
        while not all(not self.edge_straps(dict(m, y=m["y"] - step)) for m in moved):
            step += base_plan.SRAM_GRID
        self.lowered_um = round(step, 3)
        for macro in moved:
            macro["y"] = round(macro["y"] - self.lowered_um, 3)
        self.strap_checked = {m["instance"] for m in moved}
        self.flush = []
        for macro in self.macros:
            gap = self.core_top - macro["y"] - macro["height"]
            if 1e-6 < gap < base_plan.FLUSH_LIMIT:
                self.flush.append((round(macro["x"] - base_plan.FLUSH_HALO_X, 3), round(macro["y"] + macro["height"], 3),
                                   round(macro["x"] + macro["width"] + base_plan.FLUSH_HALO_X, 3), round(self.core_top, 3)))

    def place(self, keep):
        self.macros = []
        if keep:
            for name, macro in sorted(self.base.items()):
                self.add(name, self.store if macro["master"] == STORE_MASTER else self.history, macro["x"], macro["y"],
                         macro["orient"])
            return
        store, history = self.store, self.history
        base = self.base

        # the south pair and the column's lower pair keep their places; the stream pins stay in the
        # channel above the lower pair, and the upper pair comes down to them
        for name in ("u_store0.u_sram", "u_store1.u_sram", "u_store4.u_sram", "u_store5.u_sram"):
            self.add(name, store, base[name]["x"], base[name]["y"], base[name]["orient"])
        column_x = base["u_store2.u_sram"]["x"]
        stream = [pin["y"] for pin in self.plan["pins"] if pin["port"].startswith("cap_")]
        store2 = self.lowest(max(stream) + STREAM_CLEARANCE, store)
        store3 = self.lowest(store2 + store["height"] + CHANNEL_MIN, store)
        self.add("u_store2.u_sram", store, column_x, store2, base["u_store2.u_sram"]["orient"])
        self.add("u_store3.u_sram", store, column_x, store3, base["u_store3.u_sram"]["orient"])

        # the west block keeps its place: flush on the notch's top edge, its top would cross a strap, and a
        # place between could not keep the channel to the notch
        for name in (f"u_hist{index}.u_sram" for index in (0, 2, 4, 6)):
            self.add(name, history, base[name]["x"], base[name]["y"], base[name]["orient"])

        # the east block keeps its place too: brought down to the corner zone, it closed the passage from the
        # bay to the gap between the blocks, and the notch corner overflowed four times over
        for name in (f"u_hist{index}.u_sram" for index in (1, 3, 5, 7)):
            self.add(name, history, base[name]["x"], base[name]["y"], base[name]["orient"])

    def band(self, x0, x1):
        tops = [m["y"] + m["height"] for m in self.macros if m["x"] < x1 and m["x"] + m["width"] > x0]
        return max(tops) if tops else self.core_bottom

    def below_band(self, groups, need):
        """bus points in the band above a history block, where it is lower than its wires need, move to the channel below the block"""
        history = [m for m in self.macros if m["master"] == HISTORY_MASTER]
        moved = []
        for x, y in groups:
            # the block whose columns or cross channel lie under the point
            block = [m for m in history if m["x"] - base_plan.HISTORY_CROSS_VERTICAL <= x <= m["x"] + m["width"] + base_plan.HISTORY_CROSS_VERTICAL]
            top = max((m["y"] + m["height"] for m in block), default=None)
            if block and y > top and self.core_top - top < need:
                left = min(m["x"] for m in block)
                right = max(m["x"] + m["width"] for m in block)
                bottom = min(m["y"] for m in block)
                below = max([m["y"] + m["height"] for m in self.macros if m["x"] < right and m["x"] + m["width"] > left
                             and m["y"] + m["height"] <= bottom] + [self.corner_y if x < self.corner_x else self.core_bottom])
                moved.append((round(x, 2), round((bottom + below) / 2, 2)))
            else:
                moved.append((x, y))
        return moved

    def anchors(self):
        rect = {m["instance"].split(".")[0]: box(m) for m in self.macros}
        west = [rect[f"u_hist{i}"] for i in (0, 2, 4, 6)]
        east = [rect[f"u_hist{i}"] for i in (1, 3, 5, 7)]
        west_left, west_right = min(r[0] for r in west), max(r[2] for r in west)
        east_left, east_right = min(r[0] for r in east), max(r[2] for r in east)
        column = [rect[f"u_store{i}"] for i in range(4)]
        column_left = min(r[0] for r in column)
        bay_x = (self.corner_x + rect["u_store4"][0]) / 2

        def band_y(x0, x1):
            return (self.band(x0, x1) + self.core_top) / 2

        root = (self.corner_x + base_plan.BUS_GRID, self.corner_y + base_plan.BUS_GRID)
        groups = [
            (bay_x, self.core_bottom + 0.25 * (self.corner_y - self.core_bottom)),
            ((rect["u_store4"][2] + column_left) / 2, (rect["u_store4"][3] + rect["u_store5"][1]) / 2),
            ((rect["u_store5"][0] + rect["u_store5"][2]) / 2, (rect["u_store5"][3] + min(r[1] for r in east)) / 2),
            ((column_left + self.core_right) / 2, (rect["u_store1"][3] + rect["u_store2"][1]) / 2),
            ((east_right + self.core_right) / 2, band_y(column_left, self.core_right)),
            ((east_left + east_right) / 2, band_y(east_left, east_right)),
            ((west_left + west_right) / 2, band_y(west_left, west_right)),
            ((west_right + east_left) / 2, self.corner_y + 0.65 * (max(r[3] for r in west) - self.corner_y)),
        ]
        return root, [(round(x, 2), round(y, 2)) for x, y in groups]


def main():
    parser = argparse.ArgumentParser(description="floorplan of the revision inside its own outline")
    parser.add_argument("--plan", required=True, help="plan.json of the revision's outline")
    parser.add_argument("--history-lef", required=True)
    parser.add_argument("--store-lef", required=True)
    parser.add_argument("--pdn", required=True, help="grid script, for the met5 straps")
    parser.add_argument("--halo", type=float, default=2.0, help="halo of the srams' grid")
    parser.add_argument("--keep-macros", action="store_true", help="every macro at the base's place")
    parser.add_argument("--lower-north", action="store_true", help="the base's north srams move down into the new "
                        "core, for a base of floorplan candidate 1 or 2")
    parser.add_argument("--band-need", type=float, help="band height that the wires need; a bus point where the band "
                        "is lower moves to the channel below its history block")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    history = base_plan.read_macro(args.history_lef)
    store = base_plan.read_macro(args.store_lef)
    revision = Revision(plan, history, store, met5_straps(args.pdn, min(y for x, y in plan["core_polygon"])),
                        args.halo)
    if args.lower_north:
        if not revision.candidate:
            sys.exit("strip floorplan: --lower-north needs a base without a north band")
        revision.lower_north()
        print(f"north srams      lowered {revision.lowered_um:.2f} um")
        for rect in revision.flush:
            print(f"flush blockage   {rect[0]:9.3f} {rect[1]:9.3f} {rect[2]:9.3f} {rect[3]:9.3f}")
    else:
        revision.place(args.keep_macros)

    problems = base_plan.rules(revision, revision.edges)
    # kept macros keep the base's bus points too
    if args.keep_macros:
        root, groups = tuple(plan["bus_root"]), [tuple(point) for point in plan["bus_groups"]]
    elif args.lower_north:
        root, groups = base_plan.no_band_points(revision)
    else:
        root, groups = revision.anchors()
    if args.band_need:
        groups = revision.below_band(groups, args.band_need)
    lengths, tree_length, bus_problems = base_plan.bus_tree(revision, root, groups)
    problems += bus_problems

    for macro in revision.macros:
        old = revision.base[macro["instance"]]
        moved = "" if (old["x"], old["y"]) == (macro["x"], macro["y"]) else f"  from ({old['x']:.3f}, {old['y']:.3f})"
        print(f"macro            {macro['instance']:18s} {macro['x']:9.3f} {macro['y']:9.3f} {macro['orient']:4s}{moved}")
    rect = {m["instance"].split(".")[0]: box(m) for m in revision.macros}
    for label, names in (("west block", ("u_hist0", "u_hist6")), ("east block", ("u_hist1", "u_hist7")),
                         ("store column", ("u_store0", "u_store3"))):
        x0, x1 = rect[names[0]][0], rect[names[1]][2]
        print(f"north band       {revision.core_top - revision.band(x0, x1):7.2f} um above the {label}")
    if not bus_problems:
        print(f"bus tree         {tree_length / 1000:.2f} mm in all, paths of {min(lengths):.0f} to {max(lengths):.0f} um")
    if problems:
        for problem in problems:
            print(f"floorplan rule: {problem}", file=sys.stderr)
        sys.exit(1)

    revised = copy.deepcopy(plan)
    revised["macros"] = revision.macros
    revised["soft_blockages"] = base_plan.channel_mouths(revision)
    revised["cross_channels"] = base_plan.cross_channels(revision)
    revised["bus_root"] = root
    revised["bus_groups"] = groups
    revised["bus_path_um"] = lengths
    revised["bus_tree_um"] = tree_length
    revised["flush_blockages"] = revision.flush
    revised["strap_checked"] = sorted(revision.strap_checked)
    revised["lowered_um"] = revision.lowered_um

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "plan.json"), "w") as file:
        json.dump(revised, file, indent=1)
    with open(os.path.join(args.output, "macros.tcl"), "w") as file:
        for macro in revision.macros:
            file.write(f"place_macro -macro_name {{{macro['instance']}}} -location {{{macro['x']:.3f} {macro['y']:.3f}}}"
                       f" -orientation {macro['orient']} -exact\n")
    with open(os.path.join(args.output, "floorplan.mk"), "w") as file:
        file.write(f"export DIE_AREA = {base_plan.coordinates(plan['die_polygon'])}\n")
        file.write(f"export CORE_AREA = {base_plan.coordinates(plan['core_polygon'])}\n")

    # soft blockages at the cross channels' mouths, and the density cap over each cross channel
    with open(os.path.join(args.output, "blockages.tcl"), "w") as file:
        file.write("set block [ord::get_db_block]\n")
        file.write("set units [$block getDbUnitsPerMicron]\n")
        areas = [(rect, None) for rect in revised["soft_blockages"]]
        areas += [(rect, base_plan.CROSS_DENSITY * 100) for rect in revised["cross_channels"]]
        for (x0, y0, x1, y1), density in areas:
            file.write(f"set blockage [odb::dbBlockage_create $block [expr {{round({x0} * $units)}}] [expr {{round({y0} * $units)}}]"
                       f" [expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}]]\n")
            file.write("$blockage setSoft\n" if density is None else f"$blockage setMaxDensity {density:g}\n")
        base_plan.write_flush(file, revision.flush)
    base_plan.write_grid_blockages(args.output, revision.flush)

    with open(os.path.join(args.output, "bus_points.tcl"), "w") as file:
        file.write(f"set bus_root {{{root[0]:.2f} {root[1]:.2f}}}\n")
        file.write("set bus_groups {" + " ".join(f"{{{x:.2f} {y:.2f}}}" for x, y in groups) + "}\n")


if __name__ == "__main__":
    main()
