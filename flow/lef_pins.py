#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
from compare_pins import EDGE_ORDER, along, edge_of, polygon_edges  # noqa: E402

BUS_BIT = re.compile(r'^(.*)\[(\d+)\]$')


class LefError(Exception):
    pass


def read_lef(path, macro_name):
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError('%s: %s' % (path, error.strerror))
    if not re.search(r'^\s*END LIBRARY\s*$', text, re.M):
        raise LefError('%s: no END LIBRARY, the file is truncated' % path)

    units = re.search(r'^\s*DATABASE MICRONS (\d+) ;', text, re.M)
    scale = int(units.group(1)) if units else 1000

    macros = re.findall(r'^MACRO (\S+)\s*$', text, re.M)
    if macro_name is None and len(macros) == 1:
        macro_name = macros[0]
    if macro_name not in macros:
        raise LefError('%s: macro %s not found among %s' % (path, macro_name, macros))
    body = re.search(r'^MACRO %s\s*$(.*?)^END %s\s*$' % (re.escape(macro_name), re.escape(macro_name)),
                     text, re.M | re.S)
    if not body:
        raise LefError('%s: macro %s has no END' % (path, macro_name))
    body = body.group(1)

    def dbu(value):
        return round(float(value) * scale)

    size = re.search(r'^\s*SIZE (\S+) BY (\S+) ;', body, re.M)
    origin = re.search(r'^\s*ORIGIN (\S+) (\S+) ;', body, re.M)
    if not size:
        raise LefError('%s: macro %s has no SIZE' % (path, macro_name))
    if origin and (dbu(origin.group(1)), dbu(origin.group(2))) != (0, 0):
        raise LefError('%s: macro %s has an origin away from 0 0, which this script does not read' % (path, macro_name))

    # the obstruction polygon gives the outline where it is not a rectangle
    outline = None
    obstruction = re.search(r'^\s*OBS\s*$(.*?)^\s*END\s*$', body, re.M | re.S)
    if obstruction:
        polygon = re.search(r'POLYGON ([^;]+);', obstruction.group(1))
        if polygon:
            values = [dbu(value) for value in polygon.group(1).split()]
            outline = list(zip(values[0::2], values[1::2]))
    if outline is None:
        width, height = dbu(size.group(1)), dbu(size.group(2))
        outline = [(0, 0), (0, height), (width, height), (width, 0)]

    pins = []
    for name, pin in re.findall(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', body, re.M | re.S):
        direction = re.search(r'^\s*DIRECTION (\S+) ;', pin, re.M)
        use = re.search(r'^\s*USE (\S+) ;', pin, re.M)
        if re.search(r'^\s*POLYGON ', pin, re.M):
            raise LefError('%s: pin %s has a polygon, which this script does not read' % (path, name))
        shapes = []
        for port in re.findall(r'^\s*PORT\s*$(.*?)^\s*END\s*$', pin, re.M | re.S):
            layer = None
            for statement in port.split(';'):
                words = statement.split()
                if not words:
                    continue
                if words[0] == 'LAYER':
                    layer = words[1]
                elif words[0] == 'RECT':
                    corners = [dbu(value) for value in words[1:] if value != 'MASK'][-4:]
                    if layer is None or len(corners) != 4:
                        raise LefError('%s: pin %s has a shape without a layer or four values' % (path, name))
                    shapes.append((layer, min(corners[0], corners[2]), min(corners[1], corners[3]),
                                   max(corners[0], corners[2]), max(corners[1], corners[3])))
        if not shapes:
            raise LefError('%s: pin %s has no shape' % (path, name))
        pins.append((name, direction.group(1) if direction else '', use.group(1) if use else 'SIGNAL', shapes))
    if not pins:
        raise LefError('%s: macro %s has no pins' % (path, macro_name))
    return macro_name, scale, outline, pins


def group_runs(entries):
    # consecutive bits of a bus, or shapes of one supply, at one pitch become one row
    buckets = {}
    for entry in entries:
        name, edge, layer, direction, use, position, across, width = entry
        bit = BUS_BIT.match(name)
        key = (bit.group(1) if bit else name, bool(bit), edge, layer, direction, use, across, width)
        buckets.setdefault(key, []).append((position, int(bit.group(2)) if bit else None, name))

    runs = []
    for key, members in buckets.items():
        members.sort()
        bus = key[1]
        run = [members[0]]
        for member in members[1:]:
            pitch = member[0] - run[-1][0]
            fits = pitch > 0 and (len(run) == 1 or pitch == run[1][0] - run[0][0])
            if bus:
                step = member[1] - run[-1][1]
                fits = fits and abs(step) == 1 and (len(run) == 1 or step == run[1][1] - run[0][1])
            elif key[0] != member[2]:
                fits = False
            if fits:
                run.append(member)
            else:
                runs.append((key, run))
                run = [member]
        runs.append((key, run))
    runs.sort(key=lambda item: (EDGE_ORDER.index(item[0][2]), item[1][0][0], item[0][0]))
    return runs


def write_table(path, source, macro, scale, outline, pins, target):
    edges = polygon_edges(outline)
    entries = []
    for name, direction, use, shapes in pins:
        for layer, x0, y0, x1, y1 in shapes:
            edge = edge_of((x0, y0, x1, y1), edges, scale)
            if edge == 'off the boundary':
                raise LefError('pin %s has a %s shape at %.3f %.3f %.3f %.3f off the outline'
                               % (name, layer, x0 / scale, y0 / scale, x1 / scale, y1 / scale))
            vertical = edge in ('west', 'east', 'notch, vertical')
            across = (x0, x1) if vertical else (y0, y1)
            width = (y1 - y0) if vertical else (x1 - x0)
            entries.append((name, edge, layer, direction, use, along(edge, (x0, y0, x1, y1)), across, width))

    def micron(value):
        return '%.3f' % (value / scale)

    lines = ['.. generated by flow/lef_pins.py from %s (make %s), not edited by hand' % (os.path.basename(source), target),
             '']
    for edge in EDGE_ORDER:
        runs = [(key, run) for key, run in group_runs(entries) if key[2] == edge]
        if not runs:
            continue
        axis = 'y' if edge in ('west', 'east', 'notch, vertical') else 'x'
        lines.extend(['.. list-table:: %s edge of %s' % (edge[0].upper() + edge[1:], macro),
                      '   :header-rows: 1',
                      '',
                      '   * - Pins',
                      '     - Layer',
                      '     - Direction',
                      '     - Use',
                      '     - Centre %s (um)' % axis,
                      '     - %s span (um)' % ('x' if axis == 'y' else 'y'),
                      '     - Width (um)'])
        for key, run in runs:
            stem, bus, _, layer, direction, use, across, width = key
            if len(run) == 1:
                names = '``%s``' % run[0][2]
                centre = micron(run[0][0])
            else:
                names = '``%s`` to ``%s``' % (run[0][2], run[-1][2]) if bus else '``%s``, %d shapes' % (stem, len(run))
                centre = '%s to %s, pitch %s' % (micron(run[0][0]), micron(run[-1][0]), micron(run[1][0] - run[0][0]))
            lines.extend(['   * - %s' % names,
                          '     - %s' % layer,
                          '     - %s' % direction.lower(),
                          '     - %s' % use.lower(),
                          '     - %s' % centre,
                          '     - %s to %s' % (micron(across[0]), micron(across[1])),
                          '     - %s' % micron(width)])
        lines.append('')

    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description='write the pins of an abstract LEF as reStructuredText tables by edge',
                                     epilog='Exit 0 when the table is written, 1 when a pin lies off the outline, '
                                            '2 on an unreadable LEF.')
    parser.add_argument('lef', help='abstract LEF of the block')
    parser.add_argument('--output', required=True, help='reStructuredText file to write')
    parser.add_argument('--macro', help='macro to read, by default the only one')
    parser.add_argument('--target', default='pin-table', help='make target named in the generated file')
    options = parser.parse_args()

    try:
        macro, scale, outline, pins = read_lef(options.lef, options.macro)
    except LefError as error:
        print('ERROR %s' % error)
        sys.exit(2)
    try:
        write_table(options.output, options.lef, macro, scale, outline, pins, options.target)
    except LefError as error:
        print('FAIL %s' % error)
        sys.exit(1)
    except OSError as error:
        print('ERROR %s: %s' % (options.output, error.strerror))
        sys.exit(2)
    shapes = sum(len(shapes) for _, _, _, shapes in pins)
    print('PASS %s: %d pins, %d shapes, written to %s' % (macro, len(pins), shapes, options.output))


if __name__ == '__main__':
    main()
