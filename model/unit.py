import numpy

LANES = 4
SAMPLES_PER_QUARTER = 100
CYCLES_PER_QUARTER = 25
# the slicer works on the symbol sum without its low bits
LEVEL_DROP = 3
ATTACK_SHIFT = 2
DECAY_SHIFT = 8
# an offset outside -FAR_LIMIT..FAR_LIMIT-1 is far from the channel
FAR_LIMIT = 1024
CHUNK_QUARTERS = 8192


def gate_quarters(frequency, sample_valid, center, gate, first_quarter, stop_quarter):
    # the quarter sums of the gated samples, and for each quarter whether it was silent: every one of its cycles
    # silent (all four samples valid and all four dropped by the gate), or one valid sample far from the channel
    sums = []
    silent = []
    for low in range(first_quarter, stop_quarter, CHUNK_QUARTERS):
        high = min(stop_quarter, low + CHUNK_QUARTERS)
        first = low * SAMPLES_PER_QUARTER
        stop = high * SAMPLES_PER_QUARTER
        offset = frequency[first:stop].astype(numpy.int64) - center
        inside = (offset >= -gate) & (offset <= gate)
        far = sample_valid[first:stop] & ((offset < -FAR_LIMIT) | (offset >= FAR_LIMIT))
        kept = sample_valid[first:stop] & inside
        gated = numpy.where(kept, offset, 0)
        sums.append(gated.reshape(-1, SAMPLES_PER_QUARTER).sum(axis=1))
        cycles = (sample_valid[first:stop] & ~inside).reshape(-1, LANES).all(axis=1)
        quiet = cycles.reshape(-1, CYCLES_PER_QUARTER).all(axis=1)
        silent.append(quiet | far.reshape(-1, SAMPLES_PER_QUARTER).any(axis=1))
    if not sums:
        return numpy.zeros(0, dtype=numpy.int64), numpy.zeros(0, dtype=bool)
    return numpy.concatenate(sums), numpy.concatenate(silent)


def quarter_sums(frequency, sample_valid, center, gate, first_quarter, stop_quarter):
    return gate_quarters(frequency, sample_valid, center, gate, first_quarter, stop_quarter)[0]


def slice_quarters(sums, silent=None):
    # the threshold lies midway between the upper and lower envelopes of the
    # symbol sums, so it follows the carrier offset and not the data; at a
    # silent quarter both envelopes restart at zero, as after a write, so that
    # no envelope of one packet stays beyond the levels of the next
    if silent is None:
        silent = [False] * len(sums)
    held = [0, 0, 0]
    upper = 0
    lower = 0
    bits = []
    for quarter_sum, quarter_silent in zip(sums, silent):
        symbol_sum = (quarter_sum + held[0] + held[1] + held[2]) >> LEVEL_DROP
        bits.append(1 if 2 * symbol_sum >= upper + lower else 0)
        if quarter_silent:
            upper = 0
            lower = 0
        else:
            upper += (symbol_sum - upper) >> (ATTACK_SHIFT if symbol_sum >= upper else DECAY_SHIFT)
            lower += (symbol_sum - lower) >> (ATTACK_SHIFT if symbol_sum < lower else DECAY_SHIFT)
        held = [quarter_sum, held[0], held[1]]
    return bits


def unit_bits(frequency, sample_valid, center, gate, restart_quarter, stop_quarter):
    # the restart dump is discarded and the next three dumps only move the
    # slicer's envelopes, so stored bits start at restart_quarter + 4
    if stop_quarter <= restart_quarter + 4:
        return numpy.zeros(0, dtype=numpy.uint8)
    sums, silent = gate_quarters(frequency, sample_valid, center, gate, restart_quarter + 1, stop_quarter)
    bits = slice_quarters(sums.tolist(), silent.tolist())
    return numpy.array(bits[3:], dtype=numpy.uint8)

