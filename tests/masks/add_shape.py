#!/usr/bin/env python3
"""Writes a copy of a GDS file with one box added to the top cell inside a filler cell, for the mask comparison."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True, help="layer/datatype of the box")
    args = parser.parse_args()
    layer, datatype = (int(v) for v in args.layer.split("/"))

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    index = layout.layer(layer, datatype)

    # the filler with the lowest place whose area holds nothing of the layer yet, so that the box shows in the XOR
    fillers = sorted((instance.trans.disp.y, instance.trans.disp.x, instance) for instance in top.each_inst()
                     if re.fullmatch(r"sky130_fd_sc_hd__fill_[248]", instance.cell.name))
    for _, _, instance in fillers:
        area = instance.bbox()
        box = db.Box(area.center().x - 100, area.center().y - 200, area.center().x + 100, area.center().y + 200)
        if db.Region(top.begin_shapes_rec_touching(index, box)).is_empty():
            break
    else:
        sys.exit(f"add_shape: no filler free of {args.layer}")
    top.shapes(index).insert(box)
    layout.write(args.output)
    print(f"{args.output}: box {box} on {args.layer} inside {instance.cell.name} at {instance.trans.disp}")


if __name__ == "__main__":
    main()
