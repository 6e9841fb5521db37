#!/usr/bin/env python3
"""Compares the flattened geometry of two GDS files for each layer and datatype, for a metal-only change."""
import argparse
import os
import re
import sys
import time

import klayout.db as db


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.tiles = 0

    def put(self, ix, iy, tile, region, dbu, clip):
        area = region.area()
        if area:
            self.area += area
            self.tiles += 1


def layer_names(path):
    # entries of the kit's layer properties read "met1.drawing - 68/20"
    names = {}
    if path and os.path.exists(path):
        for name, layer, datatype in re.findall(r"<name>\s*(\S+)\s+-\s+(\d+)/(\d+)\s*</name>", open(path).read()):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def parse_layer(text, names):
    found = re.fullmatch(r"(\d+)/(\d+)", text)
    if found:
        return int(found.group(1)), int(found.group(2))
    matches = [key for key, name in names.items() if name == text]
    if len(matches) != 1:
        raise ValueError(f"layer '{text}' is not a layer/datatype pair nor a name of the layer properties")
    return matches[0]


def read(path, top):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"{path}: {error}")
    if top:
        cell = layout.cell(top)
        if cell is None:
            raise ValueError(f"{path}: no cell {top}")
        return layout, cell
    cells = layout.top_cells()
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} top cells, name one with --top")
    return layout, cells[0]


def region_xor(first, second, info, tile, threads):
    # tiles clipped to their own box, so that every piece of the difference is counted once
    total = AreaSum()
    processor = db.TilingProcessor()
    processor.input("a", first[0], first[1].cell_index(), first[0].layer(info))
    processor.input("b", second[0], second[1].cell_index(), second[0].layer(info))
    processor.output("o", total)
    processor.dbu = first[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.queue("_output(o, (a ^ b) & _tile)")
    processor.execute(f"xor {info}")
    return total


def text_xor(first, second, info, store):
    # labels compared by place only, each as a box of 2 by 2 database units
    texts = [db.Texts(cell.begin_shapes_rec(layout.layer(info)), store) for layout, cell in (first, second)]
    if not texts[0].count() and not texts[1].count():
        return 0, 0, 0
    return texts[0].count(), texts[1].count(), (texts[0].polygons(1) ^ texts[1].polygons(1)).count()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="GDS of the change")
    parser.add_argument("old", help="GDS that the change starts from")
    parser.add_argument("--allow", action="append", default=[],
                        help="layer that may differ, as a name of the layer properties or layer/datatype; comma lists too")
    parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                                   "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    parser.add_argument("--top", help="top cell of both files; by default each file's only top cell")
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    names = layer_names(args.layer_properties)
    try:
        allowed = {parse_layer(item.strip(), names) for entry in args.allow for item in entry.split(",") if item.strip()}
        first = read(args.new, args.top)
        second = read(args.old, args.top)
    except ValueError as error:
        print(f"mask_compare: {error}")
        print("FAIL the comparison did not run")
        sys.exit(2)
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        print(f"FAIL database units differ: {first[0].dbu} and {second[0].dbu}")
        sys.exit(2)

    pairs = sorted({(info.layer, info.datatype) for layout, _ in (first, second) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = args.threads
    dbu2 = first[0].dbu ** 2
    print(f"{args.new} against {args.old}, top cells {first[1].name} and {second[1].name}")
    print(f"{'layer':<8} {'name':<20} {'differing um2':>16} {'tiles':>6} {'texts':>19} {'moved texts':>11}  verdict")
    offending = []
    for pair in pairs:
        info = db.LayerInfo(*pair)
        xor = region_xor(first, second, info, args.tile, args.threads)
        texts_new, texts_old, moved = text_xor(first, second, info, store)
        differs = bool(xor.area or moved or texts_new != texts_old)
        verdict = "same" if not differs else "allowed" if pair in allowed else "DIFFERS"
        if verdict == "DIFFERS":
            offending.append(f"{pair[0]}/{pair[1]} {names.get(pair, '')}".strip())
        print(f"{pair[0]:>3}/{pair[1]:<4} {names.get(pair, ''):<20} {xor.area * dbu2:>16.6f} {xor.tiles:>6} "
              f"{f'{texts_new}/{texts_old}':>19} {moved:>11}  {verdict}")
        sys.stdout.flush()
    seconds = time.time() - start
    if offending:
        print(f"FAIL {len(offending)} of {len(pairs)} layers differ outside the allowed set: {', '.join(offending)} ({seconds:.0f} s)")
        sys.exit(1)
    print(f"PASS {len(pairs)} layers compared, differences only on allowed layers ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
