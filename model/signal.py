import numpy

from model.tables import AMPLITUDE, PULSE_SYMBOLS, SAMPLES_PER_SYMBOL, pulse_table, sincos_table

MASK = numpy.uint64(0xFFFFFFFF)
GOLDEN = 0x9E3779B9
NOISE_STEPS = 512
NOISE_MIDDLE = 765
FRACTION = 1 << 22
DIVISOR = AMPLITUDE * NOISE_STEPS * FRACTION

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


def mix(values):
    # a 32-bit integer hash (xor-shift and multiply), so that each sample's noise depends on its index alone
    values = values.astype(numpy.uint64) & MASK
    values ^= values >> 16
    values = (values * 0x7FEB352D) & MASK
    values ^= values >> 15
    values = (values * 0x846CA68B) & MASK
    values ^= values >> 16
    return values


def noise(seed, samples, part):
    # white noise of 0.5 converter steps rms in steps of 1/512: twice the sum of three uniform bytes, centred,
    # within +-765; part 0 is the in-phase and part 1 the quadrature noise of each sample
    keys = (numpy.uint64(seed) * numpy.uint64(GOLDEN) + 2 * samples.astype(numpy.uint64) + numpy.uint64(part)) & MASK
    hashed = mix(keys)
    total = (hashed & 0xFF) + ((hashed >> 8) & 0xFF) + ((hashed >> 16) & 0xFF)
    return 2 * total.astype(numpy.int64) - NOISE_MIDDLE


def level(table, index, fraction, amplitude, noise_values):
    # the table interpolated between its entries at the phase's low 22 bits, scaled from 400 to the amplitude,
    # plus the noise, and rounded down from half a step above
    following = table[(index + 1) % len(table)]
    value = table[index] * FRACTION + (following - table[index]) * fraction
    scaled = value * amplitude * NOISE_STEPS + noise_values * (AMPLITUDE * FRACTION)
    return (scaled + DIVISOR // 2) // DIVISOR


def packet_samples(bits, carrier, amplitude=AMPLITUDE, noise_seed=0, first=0):
    increments = packet_increments(bits, carrier)
    phase = numpy.zeros(len(increments), dtype=numpy.int64)
    phase[1:] = numpy.cumsum(increments[:-1])
    index = (phase & 0xFFFFFFFF) >> 22
    cosine = _COSINE[index]
    sine = _SINE[index]
    if amplitude == AMPLITUDE and not noise_seed:
        return cosine, sine
    samples = numpy.arange(first, first + len(index), dtype=numpy.int64)
    noise_i = noise(noise_seed, samples, 0) if noise_seed else 0
    noise_q = noise(noise_seed, samples, 1) if noise_seed else 0
    fraction = phase & (FRACTION - 1)
    return level(_COSINE, index, fraction, amplitude, noise_i), level(_SINE, index, fraction, amplitude, noise_q)


def scenario_samples(packets, first_sample, sample_count):
    samples_i = numpy.zeros(sample_count, dtype=numpy.int64)
    samples_q = numpy.zeros(sample_count, dtype=numpy.int64)
    stop_sample = first_sample + sample_count
    for packet in packets:
        packet_stop = packet.start + packet_length(len(packet.bits))
        if packet.start >= stop_sample or packet_stop <= first_sample:
            continue
        packet_i, packet_q = packet_samples(packet.bits, packet.increment, packet.amplitude, packet.noise, packet.start)
        low = max(first_sample, packet.start)
        high = min(stop_sample, packet_stop)
        samples_i[low - first_sample:high - first_sample] = packet_i[low - packet.start:high - packet.start]
        samples_q[low - first_sample:high - first_sample] = packet_q[low - packet.start:high - packet.start]
    return samples_i, samples_q
