import numpy

SAMPLES_PER_QUARTER = 100
CYCLES_PER_QUARTER = 25
# the slicer works on the symbol sum without its low bits
LEVEL_DROP = 3
ATTACK_SHIFT = 2
DECAY_SHIFT = 8
# a symbol sum within QUIET_LEVEL of zero, in the units of the sum without its
# low bits, is quiet; the envelopes restart at the QUIET_SUMS-th quiet sum in a row
QUIET_LEVEL = 64
QUIET_SUMS = 8
CHUNK_QUARTERS = 8192


def quarter_sums(frequency, sample_valid, center, gate, first_quarter, stop_quarter):
    sums = []
    for low in range(first_quarter, stop_quarter, CHUNK_QUARTERS):
        high = min(stop_quarter, low + CHUNK_QUARTERS)
        first = low * SAMPLES_PER_QUARTER
        stop = high * SAMPLES_PER_QUARTER
        offset = frequency[first:stop].astype(numpy.int64) - center
        kept = sample_valid[first:stop] & (offset >= -gate) & (offset <= gate)
        gated = numpy.where(kept, offset, 0)
        sums.append(gated.reshape(-1, SAMPLES_PER_QUARTER).sum(axis=1))
    if not sums:
        return numpy.zeros(0, dtype=numpy.int64)
    return numpy.concatenate(sums)


def slice_quarters(sums):
    # the threshold lies midway between the upper and lower envelopes of the
    # symbol sums, so it follows the carrier offset and not the data; in the
    # quiet between packets both envelopes restart at zero, as after a write,
    # so that no envelope of one packet stays beyond the levels of the next
    held = [0, 0, 0]
    upper = 0
    lower = 0
    quiet = 0
    bits = []
    for quarter_sum in sums:
        symbol_sum = (quarter_sum + held[0] + held[1] + held[2]) >> LEVEL_DROP
        bits.append(1 if 2 * symbol_sum >= upper + lower else 0)
        if -QUIET_LEVEL <= symbol_sum < QUIET_LEVEL:
            quiet += 1
        else:
            quiet = 0
        if quiet >= QUIET_SUMS:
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
    sums = quarter_sums(frequency, sample_valid, center, gate, restart_quarter + 1, stop_quarter)
    bits = slice_quarters(sums.tolist())
    return numpy.array(bits[3:], dtype=numpy.uint8)

