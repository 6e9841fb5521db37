import numpy

from model.ble import search_pattern

WINDOW_BITS = 40
PHASES = 4
FIRST_WINDOW = PHASES * (WINDOW_BITS - 1)
NO_WINDOW = 255


def window_distances(quarter_bits, access_address):
    # quarter_bits[j] is bit j // 4 of phase j % 4, so one window of a
    # phase takes every fourth entry
    count = len(quarter_bits)
    distances = numpy.full(count, NO_WINDOW, dtype=numpy.int64)
    if count <= FIRST_WINDOW:
        return distances
    pattern = search_pattern(access_address)
    span = count - FIRST_WINDOW
    total = numpy.zeros(span, dtype=numpy.int64)
    for position, expected in enumerate(pattern):
        window_bits = quarter_bits[PHASES * position:PHASES * position + span]
        total += window_bits != expected
    distances[FIRST_WINDOW:] = total
    return distances


def choose_position(distances, threshold):
    matching = [position for position, distance in enumerate(distances) if distance <= threshold]
    if not matching:
        return None
    best = min(distances[position] for position in matching)
    first = next(position for position in matching if distances[position] == best)
    last = first
    while last + 1 < len(distances) and distances[last + 1] == best:
        last += 1
    return first + (last - first) // 2, best
