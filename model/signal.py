import numpy

from model.tables import PULSE_SYMBOLS, SAMPLES_PER_SYMBOL, pulse_table, sincos_table

_COSINE, _SINE = (numpy.array(table, dtype=numpy.int64) for table in sincos_table())
_PULSE = numpy.array(pulse_table(), dtype=numpy.int64).reshape(PULSE_SYMBOLS, SAMPLES_PER_SYMBOL)


def packet_length(bit_count):
    return SAMPLES_PER_SYMBOL * (bit_count + 2)


def packet_increments(bits, carrier):
    signs = numpy.where(numpy.asarray(bits, dtype=numpy.int64) != 0, 1, -1)
    padded = numpy.zeros(len(signs) + 4, dtype=numpy.int64)
    padded[2:2 + len(signs)] = signs

    # symbol slot j takes the pulse parts of bits j, j - 1 and j - 2
    slots = len(signs) + 2
    increments = numpy.full((slots, SAMPLES_PER_SYMBOL), carrier, dtype=numpy.int64)
    for part in range(PULSE_SYMBOLS):
        increments += padded[2 - part:2 - part + slots, None] * _PULSE[part][None, :]
    return increments.reshape(-1)


def packet_samples(bits, carrier):
    increments = packet_increments(bits, carrier)
    phase = numpy.zeros(len(increments), dtype=numpy.int64)
    phase[1:] = numpy.cumsum(increments[:-1])
    index = (phase & 0xFFFFFFFF) >> 22
    return _COSINE[index], _SINE[index]


def scenario_samples(packets, first_sample, sample_count):
    samples_i = numpy.zeros(sample_count, dtype=numpy.int64)
    samples_q = numpy.zeros(sample_count, dtype=numpy.int64)
    stop_sample = first_sample + sample_count
    for packet in packets:
        packet_stop = packet.start + packet_length(len(packet.bits))
        if packet.start >= stop_sample or packet_stop <= first_sample:
            continue
        packet_i, packet_q = packet_samples(packet.bits, packet.increment)
        low = max(first_sample, packet.start)
        high = min(stop_sample, packet_stop)
        samples_i[low - first_sample:high - first_sample] = packet_i[low - packet.start:high - packet.start]
        samples_q[low - first_sample:high - first_sample] = packet_q[low - packet.start:high - packet.start]
    return samples_i, samples_q
