import argparse
import sys

import klayout.db as db

# sky130 metal layers: pin shapes on datatype 16, drawn metal on 20
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="copy the top cell's pin shapes to drawn metal")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds}: no cell {args.top}")

    # the stream holds pins on datatype 16 only, so a wire that meets a pin from outside
    # finds no drawn metal there
    copied = 0
    for name, number in METAL_LAYERS.items():
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWN_DATATYPE)
        pins = db.Region(top.shapes(source)).merged()
        drawn = db.Region(top.shapes(target))
        missing = pins - drawn
        top.shapes(target).insert(missing)
        print(f"{name}: {pins.count()} pin shapes, {missing.count()} copied to drawn metal")
        copied += pins.count()
    if copied == 0:
        sys.exit(f"{args.gds}: no pin shapes on datatype {PIN_DATATYPE}")

    layout.write(args.gds)


if __name__ == "__main__":
    main()
