#!/usr/bin/env python3
"""Places of the spare clusters on a final layout.

Dense groups cover the registers of the shared logic: each cluster stands at the register that has the most
registers of its group within the cover radius not yet covered, until the group is covered or reaches its
count. A thin grid of tiles then takes one cluster at the centre of the standard cells of every tile that no
cluster stands near. The result is a Tcl list for the spares stage and a JSON record.
"""
import argparse
import fnmatch
import json
import math
import re

import numpy

# shared logic, by the plan's groups; the register file's unit fields stand by their units and go to the grid
GROUPS = [
    ("engines", ["u_corr0.*", "u_corr1.*"], []),
    ("capture", ["u_cap_ctrl.*", "u_pkt_store.*", "u_store*.rdata*", "u_store*.read_issued*"], []),
    ("registers", ["u_regfile.*", "u_apb_bridge.*", "u_apb_reset.*", "u_core_reset.*"],
     ["u_regfile.unit_center*", "u_regfile.unit_enable*", "u_regfile.unit_write*"]),
    ("front_end", ["u_fe_*"], []),
]
SKIP_MASTERS = ("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__diode")


def read_def(path):
    cells = []
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            if "(" in words:
                at = words.index("(")
                cells.append((words[1].replace("\\", ""), words[2], int(words[at + 1]) / units,
                              int(words[at + 2]) / units))
    return cells


def is_register(master):
    return re.match(r"sky130_fd_sc_hd__s?df", master) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--radius", type=float, default=70.0, help="cover radius of a dense cluster, um")
    parser.add_argument("--dense", type=int, nargs=4, default=[10, 10, 10, 6],
                        help="largest cluster count of each dense group")
    parser.add_argument("--cover", type=float, default=0.95, help="share of a group's registers to cover")
    parser.add_argument("--tile", type=float, default=400.0, help="grid tile, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    cells = read_def(args.def_path)
    if not cells:
        raise SystemExit(f"no components read from {args.def_path}")
    logic = [cell for cell in cells if not cell[1].startswith(SKIP_MASTERS)]
    registers = [cell for cell in logic if is_register(cell[1])]

    clusters = []
    groups = {}
    for (group, patterns, excluded), limit in zip(GROUPS, args.dense):
        members = [(x, y) for name, master, x, y in registers
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
                   and not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
        if not members:
            raise SystemExit(f"group {group} matches no register")
        points = numpy.array(members)
        near = ((points[:, None, :] - points[None, :, :]) ** 2).sum(axis=2) <= args.radius ** 2
        uncovered = numpy.ones(len(members), dtype=bool)
        placed = []
        while len(placed) < limit and uncovered.sum() > (1 - args.cover) * len(members):
            counts = (near & uncovered[None, :]).sum(axis=1) * uncovered
            best = int(counts.argmax())
            covered = near[best] & uncovered
            uncovered &= ~covered
            placed.append((members[best][0], members[best][1], int(covered.sum())))
        for number, (x, y, count) in enumerate(placed):
            clusters.append({"name": f"{group}_{number}", "group": group, "x": round(x, 2), "y": round(y, 2),
                             "registers_covered": count})
        groups[group] = {"registers": len(members), "clusters": len(placed),
                         "covered": len(members) - int(uncovered.sum())}

    # thin grid over the rest, one cluster a tile at the centre of its cells, none near a cluster already placed
    xs = [cell[2] for cell in logic]
    ys = [cell[3] for cell in logic]
    tiles = {}
    for name, master, x, y in logic:
        key = (int((x - min(xs)) // args.tile), int((y - min(ys)) // args.tile))
        tiles.setdefault(key, []).append((x, y))
    grid = 0
    for key in sorted(tiles):
        points = tiles[key]
        if len(points) < 200:
            continue
        centre_x = sum(point[0] for point in points) / len(points)
        centre_y = sum(point[1] for point in points) / len(points)
        x, y = min(points, key=lambda point: (point[0] - centre_x) ** 2 + (point[1] - centre_y) ** 2)
        if any(math.hypot(cluster["x"] - x, cluster["y"] - y) < args.tile / 2 for cluster in clusters):
            continue
        clusters.append({"name": f"grid_{grid}", "group": "grid", "x": round(x, 2), "y": round(y, 2),
                         "registers_covered": 0})
        grid += 1
    groups["grid"] = {"clusters": grid, "tile_um": args.tile}

    with open(args.tcl, "w") as out:
        out.write("set spare_clusters {\n")
        for cluster in clusters:
            out.write(f"    {{{cluster['name']} {cluster['group']} {cluster['x']} {cluster['y']}}}\n")
        out.write("}\n")
    json.dump({"radius_um": args.radius, "groups": groups, "clusters": clusters}, open(args.summary, "w"), indent=1)
    print(f"{len(clusters)} clusters: " + ", ".join(f"{group} {value['clusters']}" for group, value in groups.items()))


if __name__ == "__main__":
    main()
