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


# rule for a run of equal best positions of even length
# "earlier" takes the earlier middle position (release 1.0), "later" the later one, and "outside" the one next
# to the smaller distance just outside the run, a side outside the window counting as the larger
# "start_pair" takes the later position of a run of two that starts the window, and "pair_match" does so only
# when the window's third position matches too (release 1.1); every other even run takes the earlier one
EVEN_RUN = "pair_match"


def choose_position(distances, threshold):
    matching = [position for position, distance in enumerate(distances) if distance <= threshold]
    if not matching:
        return None
    best = min(distances[position] for position in matching)
    first = next(position for position in matching if distances[position] == best)
    last = first
    while last + 1 < len(distances) and distances[last + 1] == best:
        last += 1
    length = last - first + 1
    earlier = first + (length - 1) // 2
    if length % 2:
        return earlier, best
    if EVEN_RUN == "later":
        return earlier + 1, best
    if EVEN_RUN == "start_pair":
        return earlier + (first == 0 and length == 2), best
    if EVEN_RUN == "pair_match":
        return earlier + (first == 0 and length == 2 and distances[2] <= threshold), best
    if EVEN_RUN == "outside":
        before = distances[first - 1] if first > 0 else None
        after = distances[last + 1] if last + 1 < len(distances) else None
        return earlier + (after is not None and (before is None or after < before)), best
    if EVEN_RUN != "earlier":
        raise ValueError("unknown even-run rule " + EVEN_RUN)
    return earlier, best
