#!/usr/bin/env python3
import argparse
import copy
import json
import os
import re
import sys

import check_floorplan


def site_height(paths, name):
    for path in paths:
        text = open(path).read()
        found = re.search(rf"^SITE {name}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
        if found:
            return float(found.group(2))
    raise check_floorplan.Failure(f"no site {name} in {', '.join(paths)}")


def cell_area(design, sizes, below=None):
    """Cells and taps by the plan's definition, leaving out those at or above a height."""
    area = 0.0
    for component in design["components"].values():
        width, height, kind = sizes[component["master"]]
        if kind.startswith("BLOCK") or "decap" in component["master"] or "__fill_" in component["master"]:
            continue
        if below is not None and component["placed"] and component["y"] + height > below + 1e-6:
            continue
        area += width * height
    return area


def macro_area(design, sizes):
    return sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
               if sizes[c["master"]][2].startswith("BLOCK"))


def lowered(points, top, height):
    return [[x, round(y - height, 3) if abs(y - top) < 1e-6 else y] for x, y in points]


def main():
    parser = argparse.ArgumentParser(description="outline of the revision that cedes a strip along the north edge")
    parser.add_argument("--plan", required=True, help="floorplan.json of the base")
    parser.add_argument("--floorplan", required=True, help="DEF of the base after the floorplan")
    parser.add_argument("--final", required=True, help="DEF of the base's final layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--site", default="unithd")
    parser.add_argument("--utilization", type=float, required=True, help="percent")
    parser.add_argument("--cell-area", type=float,
                        help="um2 of the synthesized cells that sized the outline, in place of the floorplan's own")
    parser.add_argument("--output", required=True, help="folder for outline.tcl, plan.json and outline.rst")
    args = parser.parse_args()

    try:
        plan = json.load(open(args.plan))
        sizes = check_floorplan.read_sizes(args.lef)
        row = site_height(args.lef, args.site)
        floorplan = check_floorplan.read_def(args.floorplan)
        final = check_floorplan.read_def(args.final)
    except (check_floorplan.Failure, OSError, KeyError, ValueError) as error:
        print(f"strip_outline: {type(error).__name__}: {error}")
        sys.exit(2)

    core = plan["core_polygon"]
    die = plan["die_polygon"]
    core_top = max(y for x, y in core)
    die_top = max(y for x, y in die)
    top_edge = [x for x, y in core if abs(y - core_top) < 1e-6]
    width = max(top_edge) - min(top_edge)
    core_area = check_floorplan.polygon_area(core)
    macros = macro_area(floorplan, sizes)
    free = core_area - macros
    final_cells = cell_area(final, sizes)

    # a base that keeps an earlier base's outline cedes the same strip: its cells are counted as the ones that
    # sized the outline, with the floorplan's own taps
    offset = 0.0
    if args.cell_area is not None:
        unplaced = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"].values()
                       if not c["placed"] and not sizes[c["master"]][2].startswith("BLOCK"))
        offset = args.cell_area - unplaced

    # every whole number of rows, with the taps of the ceded rows left out
    choices = []
    for rows in range(0, 80):
        height = rows * row
        cells = cell_area(floorplan, sizes, below=core_top - height) + offset
        left = free - height * width
        choices.append((abs(100 * cells / left - args.utilization), rows, height, cells, left))
    _, rows, height, cells, left = min(choices)
    macro_top = max(check_floorplan.macro_rect(c, sizes)[3] for c in floorplan["components"].values()
                    if sizes[c["master"]][2].startswith("BLOCK"))
    north_gap = core_top - height - macro_top
    # without a north band the revision's floorplan moves the north srams down into the new core
    if not plan.get("candidate") and north_gap < plan["channel_min_um"]:
        print(f"strip_outline: a strip of {rows} rows leaves {north_gap:.2f} um above the srams, "
              f"under the {plan['channel_min_um']} um channel")
        sys.exit(1)

    strip = copy.deepcopy(plan)
    strip["die_polygon"] = lowered(die, die_top, height)
    strip["core_polygon"] = lowered(core, core_top, height)
    strip["die"] = [plan["die"][0], round(plan["die"][1] - height, 3)]
    strip["core_area_um2"] = round(core_area - height * width, 1)
    strip["free_area_um2"] = round(left, 1)
    strip["strip_um"] = 0.0
    strip["north_band_um"] = round(plan["north_band_um"] - height, 3)
    strip["ceded_rows"] = rows
    strip["ceded_um"] = round(height, 3)
    for pin in strip["pins"]:
        if pin["edge"] == "N":
            pin["y"] = round(pin["y"] - height, 3)

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "plan.json"), "w") as out:
        json.dump(strip, out, indent=1)

    def flat(points):
        return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)

    with open(os.path.join(args.output, "outline.tcl"), "w") as out:
        out.write(f"# written by flow/strip_outline.py\n")
        out.write(f"set strip_rows {rows}\n")
        out.write(f"set strip_height {height:.3f}\n")
        out.write(f"set strip_die {{{flat(strip['die_polygon'])}}}\n")
        out.write(f"set strip_core {{{flat(strip['core_polygon'])}}}\n")


    # the derivation, for the plan
    base_plan = 100 * (cell_area(floorplan, sizes) + offset) / free
    lines = [
        f"rows ceded: {rows} of {row:.2f} um, {height:.2f} um",
        f"core width along the north edge: {width:.2f} um",
        f"free area of the base: {free / 1e6:.4f} mm2, of the revision: {left / 1e6:.4f} mm2",
        f"cells and taps by the plan's definition: base {(cell_area(floorplan, sizes) + offset) / 1e6:.4f} mm2 "
        f"({base_plan:.2f}%), revision {cells / 1e6:.4f} mm2 ({100 * cells / left:.2f}%)",
        f"one row: {100 * cells / left - 100 * cells / (left + row * width):.3f} points",
        f"every cell of the base's final layout: {final_cells / 1e6:.4f} mm2, "
        f"{100 * final_cells / free:.2f}% of the base and {100 * final_cells / left:.2f}% of the revision",
        f"space above the highest sram: {core_top - macro_top:.2f} um in the base, {north_gap:.2f} um in the revision",
    ]
    with open(os.path.join(args.output, "outline.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
