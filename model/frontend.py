import numpy

LANES = 4
DC_LOOP_BITS = 28
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


class DcLoop:
    def __init__(self, enable, shift):
        self.enable = enable
        self.shift = shift
        self.loop = 0
        self.recent = [0, 0, 0]

    def estimates(self, lane_sums, cycle_valid):
        cycles = len(lane_sums)
        if not self.enable:
            return numpy.zeros(cycles, dtype=numpy.int64)

        shift = self.shift
        limit = 1 << shift
        loop = self.loop
        history = self.recent + [0] * cycles
        sums = lane_sums.tolist()
        flags = cycle_valid.tolist()
        for cycle in range(cycles):
            total = sums[cycle]
            if flags[cycle] and not (total == 0 and 0 <= loop < limit):
                loop = wrap(loop + total - (loop >> shift), DC_LOOP_BITS)
            history[cycle + 3] = loop
        self.loop = loop
        self.recent = history[-3:]

        # the samples of cycle c use the loop value after cycle c - 3
        return numpy.array(history[:cycles], dtype=numpy.int64) >> (shift + 2)


def correct(samples_i, samples_q, estimate_i, estimate_q, gain, phase):
    corrected_i = samples_i - estimate_i
    partial_q = samples_q - estimate_q
    corrected_q = partial_q + ((gain * partial_q + phase * corrected_i) >> 12)
    return corrected_i, corrected_q


def arctangent(corrected_i, corrected_q):
    negative = corrected_i < 0
    x = wrap(numpy.where(negative, -4 * corrected_i, 4 * corrected_i), 16)
    y = wrap(numpy.where(negative, -4 * corrected_q, 4 * corrected_q), 16)
    z = numpy.where(negative, 0x8000, 0).astype(numpy.int64)

    for step, angle in enumerate(CORDIC_ANGLES):
        upper = y >= 0
        x_shifted = x >> step
        y_shifted = y >> step
        x_next = numpy.where(upper, x + y_shifted, x - y_shifted)
        y_next = numpy.where(upper, y - x_shifted, y + x_shifted)
        z = numpy.where(upper, z + angle, z - angle) & 0xFFFF
        x = wrap(x_next, 16)
        y = wrap(y_next, 16)
    return z


class FrontEnd:
    def __init__(self, settings):
        self.settings = settings
        self.loop_i = DcLoop(settings.dc_enable, settings.dc_shift)
        self.loop_q = DcLoop(settings.dc_enable, settings.dc_shift)
        self.last_phase = 0
        self.last_valid = False

    def process(self, samples_i, samples_q, cycle_valid):
        cycles = len(cycle_valid)
        lanes_i = samples_i.reshape(cycles, LANES)
        lanes_q = samples_q.reshape(cycles, LANES)
        cycle_valid = numpy.asarray(cycle_valid, dtype=bool)

        estimate_i = self.loop_i.estimates(lanes_i.sum(axis=1), cycle_valid)
        estimate_q = self.loop_q.estimates(lanes_q.sum(axis=1), cycle_valid)
        corrected_i, corrected_q = correct(lanes_i, lanes_q, estimate_i[:, None], estimate_q[:, None],
                                           self.settings.iq_gain, self.settings.iq_phase)

        phase = arctangent(corrected_i, corrected_q).reshape(-1)
        previous = numpy.concatenate(([self.last_phase], phase[:-1]))
        frequency = wrap(phase - previous, 16)

        sample_valid = numpy.repeat(cycle_valid, LANES).reshape(cycles, LANES)
        sample_valid[1:, 0] &= cycle_valid[:-1]
        sample_valid[0, 0] &= self.last_valid
        self.last_phase = int(phase[-1])
        self.last_valid = bool(cycle_valid[-1])
        return frequency, sample_valid.reshape(-1)


def front_end(samples_i, samples_q, cycle_valid, settings):
    return FrontEnd(settings).process(samples_i, samples_q, cycle_valid)
