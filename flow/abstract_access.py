#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

sys.dont_write_bytecode = True
from lef_pins import LefError, read_lef  # noqa: E402


def micron(value, scale):
    text = '%.6f' % (value / scale)
    return text.rstrip('0').rstrip('.')


def read_obstruction(section, scale):
    regions = {}
    statements = {}
    layer = None
    for statement in section.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] == 'LAYER':
            layer = words[1]
            regions.setdefault(layer, db.Region())
            statements.setdefault(layer, [])
            continue
        if layer is None or words[0] not in ('RECT', 'POLYGON'):
            raise LefError('obstruction statement "%s" is not read by this script' % ' '.join(words))
        statements[layer].append('      %s ;' % ' '.join(words))
        values = [round(float(value) * scale) for value in words[1:]]
        if words[0] == 'RECT':
            regions[layer].insert(db.Box(*values))
        else:
            regions[layer].insert(db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]))
    return regions, statements


def inside(region, x, y):
    return any(polygon.inside(db.Point(x, y)) for polygon in region.each())


def channel(name, layer, shape, region, scale):
    # a pin shape meets or faces exactly one edge of the block, the one beyond which the outline ends
    x0, y0, x1, y1 = shape
    pin = db.Box(x0, y0, x1, y1)
    frame = region.bbox()
    xc, yc = (x0 + x1) // 2, (y0 + y1) // 2
    sides = [((x1 + scale, yc), db.Box(x0, y0, frame.right, y1)),
             ((x0 - scale, yc), db.Box(frame.left, y0, x1, y1)),
             ((xc, y1 + scale), db.Box(x0, y0, x1, frame.top)),
             ((xc, y0 - scale), db.Box(x0, frame.bottom, x1, y1))]
    open_sides = [box for point, box in sides if not inside(region, *point)]
    if len(open_sides) != 1:
        raise LefError('pin %s has a shape on %s that faces %d edges' % (name, layer, len(open_sides)))

    # only the stretch from the pin to the first edge, where the line may enter the block again further on
    stretch = (db.Region(open_sides[0]) & region).interacting(db.Region(pin))
    return stretch + db.Region(pin)


def main():
    parser = argparse.ArgumentParser(description='open the obstruction of an abstract LEF from each pin to the block edge')
    parser.add_argument('lef', help='abstract LEF with its obstruction over the outline')
    parser.add_argument('--clearance', nargs='+', required=True, metavar='LAYER=MICRONS',
                        help='space kept between a pin channel and the obstruction, for each pin layer')
    parser.add_argument('--output', required=True, help='abstract LEF to write')
    options = parser.parse_args()

    try:
        macro, scale, _, pins = read_lef(options.lef, None)
        clearance = {}
        for item in options.clearance:
            layer, value = item.split('=')
            clearance[layer] = round(float(value) * scale)
        text = open(options.lef).read()
        section = re.search(r'^  OBS\n(.*?)^  END\n', text, re.M | re.S)
        if not section:
            raise LefError('%s: no obstruction section' % options.lef)
        regions, statements = read_obstruction(section.group(1), scale)

        cuts = {layer: db.Region() for layer in regions}
        count = 0
        for name, _, _, shapes in pins:
            for layer, *shape in shapes:
                if layer not in regions:
                    continue
                if layer not in clearance:
                    raise LefError('no clearance given for pin layer %s' % layer)
                cuts[layer] += channel(name, layer, shape, regions[layer], scale).sized(clearance[layer])
                count += 1
    except (LefError, OSError, ValueError) as error:
        print('ERROR %s' % error)
        sys.exit(2)

    lines = ['  OBS']
    for layer, region in regions.items():
        lines.append('    LAYER %s ;' % layer)
        if cuts[layer].is_empty():
            lines.extend(statements[layer])
            continue
        for polygon in (region - cuts[layer]).merged().each():
            if polygon.holes():
                print('ERROR obstruction on %s has a hole after the pin channels are cut' % layer)
                sys.exit(2)
            points = ' '.join('%s %s' % (micron(point.x, scale), micron(point.y, scale)) for point in polygon.each_point_hull())
            lines.append('      POLYGON %s ;' % points)
    lines.append('  END')
    with open(options.output, 'w') as handle:
        handle.write(text[:section.start()] + '\n'.join(lines) + '\n' + text[section.end():])
    print('%s: obstruction opened from %d pin shapes to the edge, on %s' %
          (macro, count, ', '.join(sorted(layer for layer in cuts if not cuts[layer].is_empty()))))


if __name__ == '__main__':
    main()
