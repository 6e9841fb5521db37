import numpy

from model.frontend import wrap

SAMPLES_PER_QUARTER = 100
CYCLES_PER_QUARTER = 25
OFFSET_BITS = 28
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
    held = [0, 0, 0]
    estimate = 0
    bits = []
    for quarter_sum in sums:
        symbol_sum = quarter_sum + held[0] + held[1] + held[2]
        scaled = 32 * symbol_sum
        bits.append(1 if scaled >= estimate else 0)
        estimate = wrap(estimate + ((scaled - estimate) >> 5), OFFSET_BITS)
        held = [quarter_sum, held[0], held[1]]
    return bits


def unit_bits(frequency, sample_valid, center, gate, restart_quarter, stop_quarter):
    # the restart dump is discarded and the next three dumps only move the
    # offset estimate, so stored bits start at restart_quarter + 4
    if stop_quarter <= restart_quarter + 4:
        return numpy.zeros(0, dtype=numpy.uint8)
    sums = quarter_sums(frequency, sample_valid, center, gate, restart_quarter + 1, stop_quarter)
    bits = slice_quarters(sums.tolist())
    return numpy.array(bits[3:], dtype=numpy.uint8)

