#!/usr/bin/env python3
import argparse
import os
import re
import sys

# shape transforms of the DEF pin orientations
ORIENTATIONS = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}

EDGE_ORDER = ['north', 'east', 'south', 'notch, vertical', 'notch, horizontal', 'west', 'off the boundary']

LAYER_SHAPE = re.compile(r'\+ LAYER (\S+)(?: \+ MASK \d+)?(?: \+ (?:SPACING|DESIGNRULEWIDTH) \d+)?'
                         r' \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)')
PLACEMENT = re.compile(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)')


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path, units, outline, row_heights, pins):
        self.path = path
        self.units = units
        self.outline = outline
        self.row_heights = row_heights
        self.pins = pins
        self.top = max(y for _, y in outline)


def read_statement(handle, first):
    text = first
    while ';' not in text:
        line = handle.readline()
        if not line:
            raise DefError('file ends inside a statement')
        text += ' ' + line.strip()
    return text


def parse_pin(statement):
    tokens = statement.split()
    name = tokens[1]
    direction = re.search(r'\+ DIRECTION (\S+)', statement)
    use = re.search(r'\+ USE (\S+)', statement)
    if re.search(r'\+ (?:POLYGON|VIA) ', statement):
        raise DefError('pin %s has a polygon or via shape, which this script does not read' % name)

    shapes = []
    ports = statement.split('+ PORT')[1:] if '+ PORT' in statement else [statement]
    for port in ports:
        boxes = LAYER_SHAPE.findall(port)
        places = PLACEMENT.findall(port)
        if not boxes or len(places) != 1:
            continue
        x, y, orientation = places[0]
        if orientation not in ORIENTATIONS:
            raise DefError('pin %s has orientation %s' % (name, orientation))
        turn = ORIENTATIONS[orientation]
        for layer, *corners in boxes:
            x0, y0 = turn(int(corners[0]), int(corners[1]))
            x1, y1 = turn(int(corners[2]), int(corners[3]))
            shapes.append((layer, min(x0, x1) + int(x), min(y0, y1) + int(y),
                           max(x0, x1) + int(x), max(y0, y1) + int(y)))
    return name, (direction.group(1) if direction else 'INPUT'), (use.group(1) if use else 'SIGNAL'), shapes


def read_def(path):
    try:
        with open(path) as handle:
            return read_sections(handle, os.path.getsize(path), path)
    except OSError as error:
        raise DefError('%s: %s' % (path, error.strerror))
    except DefError as error:
        raise DefError('%s: %s' % (path, error))


def read_sections(handle, size, path):
    # a truncated file is refused even where its pins are complete
    handle.seek(max(size - 4096, 0))
    if not re.search(r'^END DESIGN\s*$', handle.read(), re.M):
        raise DefError('no END DESIGN at the end, the file is truncated')
    handle.seek(0)

    units = None
    outline = None
    rows = set()
    pins = {}
    declared = None
    line = ''
    try:
        for line in iter(handle.readline, ''):
            line = line.strip()
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                statement = read_statement(handle, line)
                outline = [(int(x), int(y)) for x, y in re.findall(r'\( (-?\d+) (-?\d+) \)', statement)]
            elif line.startswith('ROW '):
                rows.add(int(line.split()[4]))
            elif line.startswith('COMPONENTS '):
                for skipped in iter(handle.readline, ''):
                    if skipped.strip().startswith('END COMPONENTS'):
                        break
            elif line.startswith('PINS '):
                declared = int(line.split()[1])
                for item in iter(handle.readline, ''):
                    item = item.strip()
                    if item.startswith('END PINS'):
                        break
                    if item.startswith('- '):
                        name, direction, use, shapes = parse_pin(read_statement(handle, item))
                        if name in pins:
                            raise DefError('pin %s is given twice' % name)
                        pins[name] = (direction, use, shapes)
                else:
                    raise DefError('no END PINS')
                break
    except (ValueError, IndexError):
        raise DefError('unreadable line %r' % line[:80])

    if units is None or outline is None or declared is None:
        raise DefError('no UNITS, DIEAREA or PINS section')
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(outline) < 4:
        raise DefError('DIEAREA has %d points' % len(outline))
    if len(pins) != declared:
        raise DefError('PINS declares %d pins and holds %d' % (declared, len(pins)))

    levels = sorted(rows)
    heights = sorted({upper - lower for lower, upper in zip(levels, levels[1:]) if upper > lower})
    return Layout(path, units, outline, heights, pins)


def polygon_edges(outline):
    low_x = min(x for x, _ in outline)
    high_x = max(x for x, _ in outline)
    low_y = min(y for _, y in outline)
    high_y = max(y for _, y in outline)
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            name = 'west' if x0 == low_x else 'east' if x0 == high_x else 'notch, vertical'
            edges.append((name, 'x', x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            name = 'south' if y0 == low_y else 'north' if y0 == high_y else 'notch, horizontal'
            edges.append((name, 'y', y0, min(x0, x1), max(x0, x1)))
    return edges


def edge_of(box, edges, tolerance):
    x0, y0, x1, y1 = box
    best = None
    for name, axis, level, start, end in edges:
        if axis == 'x':
            distance = max(0, x0 - level, level - x1)
            centre = (y0 + y1) / 2
        else:
            distance = max(0, y0 - level, level - y1)
            centre = (x0 + x1) / 2
        if start <= centre <= end and distance <= tolerance:
            if best is None or distance < best[0]:
                best = (distance, name)
    return best[1] if best else 'off the boundary'


def along(edge, box):
    # coordinate along the edge, for sorting and order
    x0, y0, x1, y1 = box
    if edge in ('west', 'east', 'notch, vertical'):
        return (y0 + y1) / 2
    return (x0 + x1) / 2


def place_text(shape, units):
    if shape is None:
        return '-'
    return ' '.join('%.3f' % (value / units) for value in shape[1:])


def compare(base, revision, strip_argument):
    failures = []
    notes = []
    units = base.units
    counts = {'kept': 0, 'moved with the edge': 0, 'ceded': 0, 'failed': 0}

    if revision.units != units:
        failures.append('distance units differ, %d in the base and %d in the revision, so no shape was compared'
                        % (units, revision.units))
        return 0, 'not derived', [], counts, failures, notes

    # the strip height comes from the outlines, and an argument must agree with them
    strip = base.top - revision.top
    source = 'derived from the die outlines'
    if strip_argument is not None:
        given = round(strip_argument * units)
        if given != strip:
            failures.append('strip height given as %.3f um, the die outlines give %.3f um'
                            % (strip_argument, strip / units))
        else:
            source += ', equal to the argument'
    if strip < 0:
        failures.append('the revision is taller than the base by %.3f um' % (-strip / units))
    expected_outline = [(x, y - strip if y == base.top else y) for x, y in base.outline]
    if revision.outline != expected_outline:
        failures.append('revision outline %s is not the base outline %s with the north edge lowered by %.3f um'
                        % (revision.outline, base.outline, strip / units))
    if strip > 0:
        if not base.row_heights:
            failures.append('the base DEF has no rows to check the strip height against')
        elif strip % base.row_heights[0]:
            failures.append('strip height %.3f um is not a whole number of %.3f um rows'
                            % (strip / units, base.row_heights[0] / units))
        else:
            source = '%d rows of %.3f um, %s' % (strip // base.row_heights[0], base.row_heights[0] / units, source)
    new_top = base.top - strip

    base_edges = polygon_edges(base.outline)
    revision_edges = polygon_edges(revision.outline)
    tolerance = units

    rows = []
    north_base = []
    north_revision = []

    for name in sorted(set(base.pins) | set(revision.pins)):
        base_direction, base_use, base_shapes = base.pins.get(name, (None, None, []))
        revision_direction, revision_use, revision_shapes = revision.pins.get(name, (None, None, []))
        supply = (base_use or revision_use) in ('POWER', 'GROUND')
        if name in base.pins and name in revision.pins:
            if (base_direction, base_use) != (revision_direction, revision_use):
                failures.append('%s: direction and use %s %s in the base, %s %s in the revision'
                                % (name, base_direction, base_use, revision_direction, revision_use))
        if name in base.pins and not base_shapes:
            failures.append('%s: no placed shape in the base' % name)

        pool = list(revision_shapes)
        leftover = []
        for shape in sorted(base_shapes):
            edge = edge_of(shape[1:], base_edges, tolerance)
            layer, x0, y0, x1, y1 = shape
            if edge == 'north':
                expected = (layer, x0, y0 - strip, x1, y1 - strip)
            else:
                expected = shape
            if edge == 'off the boundary':
                rows.append((name, edge, layer, shape, None, 'FAIL off the boundary'))
                counts['failed'] += 1
                continue
            if edge != 'north' and y1 > new_top:
                leftover.append((shape, edge, None))
                continue
            if expected in pool:
                pool.remove(expected)
                verdict = 'moved with the edge' if edge == 'north' and strip else 'kept'
                counts[verdict] += 1
                rows.append((name, edge, layer, shape, expected, verdict))
                if edge == 'north':
                    north_base.append((along(edge, shape[1:]), name))
                    north_revision.append((along(edge, expected[1:]), name))
            else:
                leftover.append((shape, edge, expected))

        # shapes without an exact counterpart, paired by edge and layer with the nearest revision shape
        for shape, edge, expected in leftover:
            target = expected or shape
            candidates = [other for other in pool
                          if other[0] == shape[0] and edge_of(other[1:], revision_edges, tolerance) == edge]
            partner = None
            if candidates:
                partner = min(candidates, key=lambda other: abs(along(edge, other[1:]) - along(edge, target[1:]))
                              + abs(other[1] - target[1]) + abs(other[2] - target[2]))
                pool.remove(partner)
            if expected is None:
                if supply and partner is None:
                    verdict = 'ceded'
                    counts['ceded'] += 1
                else:
                    verdict = 'FAIL ceded'
                    counts['failed'] += 1
            elif partner is None:
                verdict = 'FAIL missing'
                counts['failed'] += 1
            else:
                problems = []
                if (partner[3] - partner[1], partner[4] - partner[2]) != (target[3] - target[1], target[4] - target[2]):
                    problems.append('size')
                if partner[1] != target[1]:
                    problems.append('x')
                if partner[2] != target[2]:
                    problems.append('y')
                verdict = ('FAIL %s differs' % ' '.join(problems)) if problems else 'FAIL'
                counts['failed'] += 1
                if edge == 'north':
                    north_base.append((along(edge, shape[1:]), name))
                    north_revision.append((along(edge, partner[1:]), name))
            rows.append((name, edge, shape[0], shape, partner, verdict))

        for other in pool:
            edge = edge_of(other[1:], revision_edges, tolerance)
            rows.append((name, edge, other[0], None, other, 'FAIL not in the base'))
            counts['failed'] += 1

    # north pins keep their order from west to east
    base_order = [name for _, name in sorted(north_base)]
    revision_order = [name for _, name in sorted(north_revision)]
    if base_order != revision_order:
        index = next(index for index, pair in enumerate(zip(base_order, revision_order)) if pair[0] != pair[1])
        failures.append('north pins change their order at place %d: %s in the base, %s in the revision'
                        % (index + 1, base_order[index], revision_order[index]))
    else:
        notes.append('north edge order kept over %d shapes' % len(base_order))

    rows.sort(key=lambda row: (EDGE_ORDER.index(row[1]), along(row[1], (row[3] or row[4])[1:]), row[0]))
    return strip, source, rows, counts, failures, notes


def write_report(path, base, revision, strip, source, rows, failures, notes, summary):
    units = base.units
    table = [('Pin', 'Edge', 'Layer', 'Base box (um)', 'Revision box (um)', 'Verdict')]
    for name, edge, layer, shape, other, verdict in rows:
        table.append((name, edge, layer, place_text(shape, units), place_text(other, units), verdict))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]

    lines = ['Pin comparison of %s against %s' % (revision.path, base.path), '']
    lines.append('base outline (um): %s' % ' '.join('(%g %g)' % (x / units, y / units) for x, y in base.outline))
    lines.append('revision outline (um): %s' % ' '.join('(%g %g)' % (x / units, y / units)
                                                       for x, y in revision.outline))
    lines.append('strip height: %.3f um, %s' % (strip / units, source))
    lines.extend(notes)
    lines.append('')
    for index, row in enumerate(table):
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append('  '.join('-' * width for width in widths))
    lines.append('')
    lines.extend('FAIL %s' % failure for failure in failures)
    lines.append(summary)
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(
        description='compare every pin shape of a revision with the base layout',
        epilog='Shapes on the east, south, west and notch edges must be unchanged, and north shapes must lie lower '
               'by the strip height with the same x, layer and order. The strip height is taken from the two die '
               'outlines, so the base against itself passes with a height of 0. A west or east shape above the new '
               'north edge is reported as ceded, which fails for a signal pin and is expected for a supply strap. '
               'Exit 0 on a pass, 1 on a mismatch, 2 on an unreadable input.')
    parser.add_argument('base', help='DEF of the base layout')
    parser.add_argument('revision', help='DEF of the revised layout')
    parser.add_argument('--report', required=True, help='text report to write')
    parser.add_argument('--strip-height', type=float, help='height of the ceded north strip in um')
    options = parser.parse_args()

    try:
        base = read_def(options.base)
        revision = read_def(options.revision)
        strip, source, rows, counts, failures, notes = compare(base, revision, options.strip_height)
    except DefError as error:
        print('ERROR %s' % error)
        sys.exit(2)

    failed = counts['failed'] + len(failures)
    summary = ('%s %d shapes of %d pins: %d kept, %d moved with the north edge by %.3f um, %d ceded, %d failed'
               % ('FAIL' if failed else 'PASS', len(rows), len(set(base.pins) | set(revision.pins)),
                  counts['kept'], counts['moved with the edge'], strip / base.units, counts['ceded'], failed))
    try:
        write_report(options.report, base, revision, strip, source, rows, failures, notes, summary)
    except OSError as error:
        print('ERROR %s: %s' % (options.report, error.strerror))
        sys.exit(2)

    shown = [row for row in rows if row[5].startswith('FAIL')]
    for name, edge, layer, shape, other, verdict in shown[:20]:
        print('%s %s on %s %s: base %s, revision %s' % (verdict, name, edge, layer,
                                                       place_text(shape, base.units), place_text(other, base.units)))
    if len(shown) > 20:
        print('and %d more failed shapes in %s' % (len(shown) - 20, options.report))
    for failure in failures:
        print('FAIL %s' % failure)
    print(summary)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
