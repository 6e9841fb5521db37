#!/usr/bin/env python3
import argparse
import re
import sys


class DefError(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError('%s: %s' % (path, error.strerror))

    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    die = re.search(r'^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;', text, re.M)
    section = re.search(r'^PINS (\d+) ;\n(.*?)^END PINS', text, re.M | re.S)
    if not units or not die or not section:
        raise DefError('%s: no UNITS, DIEAREA or PINS section' % path)

    points = [(int(x), int(y)) for x, y in re.findall(r'\( (-?\d+) (-?\d+) \)', die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    pins = {}
    for entry in re.split(r'^\s*- ', section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        places = re.findall(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        if 'USE POWER' in entry or 'USE GROUND' in entry:
            continue
        if len(shapes) != 1 or len(places) != 1:
            raise DefError('%s: pin %s has %d shapes and %d places, expected one each'
                           % (path, name, len(shapes), len(places)))
        layer, *box = shapes[0]
        x, y, orientation = places[0]
        pins[name] = (layer, tuple(int(value) for value in box), int(x), int(y), orientation)
    if len(pins) == 0:
        raise DefError('%s: no signal pins' % path)
    return int(units.group(1)), points, pins


def edge_of(point, polygon, tolerance):
    x, y = point
    nearest = None
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and min(y0, y1) <= y <= max(y0, y1):
            distance, edge = abs(x - x0), ('vertical', x0)
        elif y0 == y1 and min(x0, x1) <= x <= max(x0, x1):
            distance, edge = abs(y - y0), ('horizontal', y0)
        else:
            continue
        if distance <= tolerance and (nearest is None or distance < nearest[0]):
            nearest = (distance, edge)
    return nearest[1] if nearest else None


def main():
    parser = argparse.ArgumentParser(description='compare the pins of a revision with those of the base')
    parser.add_argument('base', help='DEF of the base layout')
    parser.add_argument('revision', help='DEF of the revised layout')
    options = parser.parse_args()

    try:
        base_units, base_die, base_pins = read_def(options.base)
        revision_units, revision_die, revision_pins = read_def(options.revision)
    except DefError as error:
        print('ERROR %s' % error)
        sys.exit(2)

    failures = []
    checked = 0

    if base_units != revision_units:
        failures.append('distance units differ: %d and %d' % (base_units, revision_units))
    if set(base_pins) != set(revision_pins):
        failures.append('pin sets differ: only in the base %s, only in the revision %s'
                        % (sorted(set(base_pins) - set(revision_pins))[:5],
                           sorted(set(revision_pins) - set(base_pins))[:5]))

    base_top = max(y for _, y in base_die)
    revision_top = max(y for _, y in revision_die)
    shift = base_top - revision_top

    # north pins move with the edge, every other pin stays exactly
    north = []
    for name in sorted(set(base_pins) & set(revision_pins)):
        layer, box, x, y, orientation = base_pins[name]
        edge = edge_of((x, y), base_die, 2 * base_units)
        if edge is None:
            failures.append('%s: base pin not on the die boundary at (%d, %d)' % (name, x, y))
            continue
        checked += 1
        if edge == ('horizontal', base_top):
            north.append(name)
            moved = (layer, box, x, y - shift, orientation)
            if revision_pins[name] != moved:
                failures.append('%s: north pin is %s, expected %s' % (name, revision_pins[name], moved))
        elif revision_pins[name] != base_pins[name]:
            failures.append('%s: pin moved from %s to %s' % (name, base_pins[name], revision_pins[name]))

    base_order = sorted(north, key=lambda name: base_pins[name][2])
    revision_order = sorted(north, key=lambda name: revision_pins[name][2])
    if base_order != revision_order:
        failures.append('north pins changed their order')

    for failure in failures[:20]:
        print('FAIL %s' % failure)
    if len(failures) > 20:
        print('FAIL and %d more' % (len(failures) - 20))
    print('%d pins compared, %d on the north edge moved by %.3f um' % (checked, len(north), shift / base_units))
    print('%d passed, %d failed' % (max(checked - len(failures), 0), len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
