#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

import numpy

ENTRY = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
                   r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="picture of the gcell edges that global route left short of tracks")
    parser.add_argument("report", help="congestion report of global route")
    parser.add_argument("--plan", required=True, help="plan.json with the outline and macro places")
    parser.add_argument("--output", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=5.0)
    args = parser.parse_args()

    text = open(args.report).read()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"congestion map: {text.count('violation type:') - len(entries)} entries of {args.report} not read")
    plan = json.load(open(args.plan))
    die_width, die_height = plan["die"]
    scale = args.um_per_pixel
    width, height = int(die_width / scale) + 1, int(die_height / scale) + 1

    # outline in dark grey, macros in mid grey
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    polygon = plan["die_polygon"]
    xs = numpy.arange(width) * scale
    ys = numpy.arange(height) * scale
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    notch_x, notch_y = plan["notch"]
    inside = (grid_x <= die_width) & (grid_y <= die_height) & ~((grid_x < notch_x) & (grid_y < notch_y))
    image[inside] = (40, 40, 40)
    for macro in plan["macros"]:
        x0, y0 = macro["x"], macro["y"]
        x1, y1 = x0 + macro["width"], y0 + macro["height"]
        image[int(y0 / scale):int(y1 / scale), int(x0 / scale):int(x1 / scale)] = (90, 90, 110)

    # overflow of each gcell edge, horizontal in red and vertical in yellow, by how far it is over
    overflow = numpy.zeros((height, width, 2))
    for kind, capacity, usage, over, x0, y0, x1, y1 in entries:
        over = int(usage) - int(capacity)
        if over <= 0:
            continue
        column = 0 if kind == "Horizontal" else 1
        area = overflow[int(float(y0) / scale):int(float(y1) / scale) + 1, int(float(x0) / scale):int(float(x1) / scale) + 1]
        area[:, :, column] = numpy.maximum(area[:, :, column], over)
    level = numpy.clip(overflow / 8.0, 0.0, 1.0)
    hot = (level[:, :, 0] > 0) | (level[:, :, 1] > 0)
    image[hot, 0] = (155 + 100 * numpy.maximum(level[hot, 0], level[hot, 1])).astype(numpy.uint8)
    image[hot, 1] = (200 * level[hot, 1]).astype(numpy.uint8)
    image[hot, 2] = 0
    write_png(args.output, image)
    edges = sum(1 for entry in entries if int(entry[2]) > int(entry[1]))
    print(f"congestion map: {len(entries)} entries, {edges} edges over capacity, {args.output}")


if __name__ == "__main__":
    main()
