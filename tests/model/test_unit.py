import math
import random

import numpy

from model import ble
from model.frontend import front_end
from model.registers import Settings
from model.signal import packet_samples
from model.unit import SAMPLES_PER_QUARTER, gate_quarters, quarter_sums, slice_quarters, unit_bits


def test_gate_limits():
    center = -6390
    gate = 96
    offsets = [-97, -96, 0, 96, 97, 50] + [0] * 94
    frequency = numpy.array([center + offset for offset in offsets] * 2, dtype=numpy.int16)
    valid = numpy.ones(200, dtype=bool)
    valid[105] = False
    sums = quarter_sums(frequency, valid, center, gate, 0, 2)
    assert sums.tolist() == [50, 0]


def test_gate_uses_seventeen_bits():
    frequency = numpy.full(100, 32767, dtype=numpy.int16)
    valid = numpy.ones(100, dtype=bool)
    assert quarter_sums(frequency, valid, -32768, 4095, 0, 1).tolist() == [0]
    frequency[:] = -32768
    assert quarter_sums(frequency, valid, 32767, 4095, 0, 1).tolist() == [0]


def test_silent_cycles():
    # a cycle is silent when all four samples are valid and all four lie outside the gate, and a quarter when
    # one of its cycles is
    center = 500
    gate = 96
    frequency = numpy.full(100 * 6, center, dtype=numpy.int16)
    valid = numpy.ones(len(frequency), dtype=bool)
    frequency[0:4] = center + 97
    frequency[100 + 96:100 + 100] = [center - 97, center + 300, center - 2000, center + 97]
    frequency[200:204] = center + 200
    frequency[203] = center + 96
    frequency[300:304] = center - 200
    valid[302] = False
    frequency[400 + 48:400 + 52] = center + 500
    frequency[500 + 50:500 + 54] = center + 500
    sums, silent = gate_quarters(frequency, valid, center, gate, 0, 6)
    assert silent.tolist() == [True, True, False, False, True, False]
    assert sums.tolist() == [0, 0, 96, 0, 0, 0]


def test_slicer_envelopes():
    # the plan's rule restated with floor division: bit = 1 if 2 s >= U + L, and each envelope moves a quarter
    # of the way to a sum beyond it and 1/256 of the way to one inside it, or both are set to 0 at a silent
    # quarter, whatever its sum
    loud = [1000, -200, 300, 4000, -9000, -9000, 2500, 7000, 7000, -3000, 150, -6000, 9000, 9000, 9000, -40]
    sums = loud + [9000] * 3 + [0] * 10 + [-9000] * 4 + [0] * 14 + [200, -511, 511, 0] * 3 + loud
    silent = [False] * len(sums)
    for index in (len(loud) + 1, len(loud) + 5, len(loud) + 6, len(loud) + 20, len(loud) + 21, len(loud) + 22,
                  len(loud) + 44, len(sums) - 3):
        silent[index] = True
    bits = slice_quarters(sums, silent)
    upper = 0
    lower = 0
    held = [0, 0, 0]
    expected = []
    moves = set()
    restarts = []
    for index, value in enumerate(sums):
        level = math.floor((value + sum(held)) / 8)
        expected.append(int(2 * level >= upper + lower))
        if silent[index]:
            restarts.append(index)
            upper = 0
            lower = 0
        else:
            upper_fraction = 4 if level >= upper else 256
            lower_fraction = 4 if level < lower else 256
            moves.add((upper_fraction, lower_fraction))
            upper += math.floor((level - upper) / upper_fraction)
            lower += math.floor((level - lower) / lower_fraction)
        held = [value] + held[:2]
    assert bits == expected
    assert moves == {(4, 256), (256, 4), (256, 256)}
    assert restarts == [index for index, flag in enumerate(silent) if flag]
    # without the flags the envelopes keep moving, and some bits change
    assert slice_quarters(sums) != bits


def test_no_silent_cycle_inside_packets():
    # inside a packet at offsets up to 225 kHz the gate never drops all four samples of a cycle, although it
    # drops some; the symbol phase and the packet vary, and 250 kHz is measured and not judged
    generator = random.Random(7)
    settings = Settings()
    silent_cycles = {}
    dropped = {}
    for offset in (0, 50_000, 100_000, 150_000, 175_000, 200_000, 225_000, 250_000):
        silent_cycles[offset] = 0
        dropped[offset] = 0
        for sign in (1, -1):
            for _ in range(12):
                channel = generator.randrange(ble.ADVERTISING_CHANNELS[0])
                pdu = ble.data_pdu(generator, generator.randint(0, 40))
                bits = ble.air_bits(0x71764129, pdu, channel, generator.getrandbits(24))
                lead = generator.randrange(SAMPLES_PER_QUARTER)
                samples_i, samples_q = packet_samples(bits, ble.carrier_increment(channel, sign * offset))
                samples_i = numpy.concatenate((numpy.zeros(lead, dtype=numpy.int64), samples_i))
                samples_q = numpy.concatenate((numpy.zeros(lead, dtype=numpy.int64), samples_q))
                cut = len(samples_i) // 400 * 400
                frequency, valid = front_end(samples_i[:cut], samples_q[:cut], numpy.ones(cut // 4, dtype=bool),
                                             settings)
                center = ble.channel_center(channel)
                # the whole cycles from the first bit period to the last
                first = -(-(lead + 400) // 4) * 4
                stop = first + (lead + 400 * (len(bits) + 1) - first) // SAMPLES_PER_QUARTER * SAMPLES_PER_QUARTER
                offsets = frequency[first:stop].astype(numpy.int64) - center
                outside = valid[first:stop] & ((offsets < -settings.gate) | (offsets > settings.gate))
                silent_cycles[offset] += int(outside.reshape(-1, 4).all(axis=1).sum())
                dropped[offset] = max(dropped[offset], int(outside.reshape(-1, SAMPLES_PER_QUARTER).sum(axis=1).max()))
    print('silent cycles inside packets, by offset: %s' % silent_cycles)
    print('most samples dropped in one quarter inside a packet, by offset: %s' % dropped)
    assert sum(value for offset, value in silent_cycles.items() if offset <= 225_000) == 0
    assert max(dropped.values()) > 0


def symbol_sums(pattern, offset, full=2200, lone=1200):
    # four equal quarter sums a symbol, a bit unlike both neighbours kept short as the Gaussian filter leaves it
    sums = []
    for index, bit in enumerate(pattern):
        before = pattern[index - 1] if index else bit
        after = pattern[index + 1] if index + 1 < len(pattern) else bit
        size = lone if before != bit and after != bit else full
        sums.extend([offset + (size if bit else -size)] * 4)
    return sums


def test_slicer_reads_a_short_bit_after_a_run():
    # a run of eleven or thirteen equal bits, a lone opposite bit and then short bits, at no offset and at
    # offsets beyond the lone bit's size
    pattern = [1, 0] * 12 + [1] * 11 + [0, 1, 0, 1, 1, 1, 0, 1, 0, 0, 0] + [0] * 13 + [1, 0, 1, 0, 1, 1, 0]
    for offset in (0, 1400, -1400):
        bits = slice_quarters(symbol_sums(pattern, offset))
        assert bits[3::4] == pattern, offset


def test_slicer_follows_an_offset():
    offset = 2500
    pattern = [1, 0, 0, 1, 1, 0, 1, 0, 0, 0, 1, 1, 0, 1]
    sums = []
    for bit in pattern * 8:
        sums.extend([offset + (2200 if bit else -2200)] * 4)
    bits = slice_quarters(sums)
    assert bits[-4 * len(pattern):][3::4] == pattern


def test_restart_discards_and_starts_at_fourth_quarter():
    frequency = numpy.zeros(100 * 12, dtype=numpy.int16)
    frequency[100 * 5:100 * 6] = 10
    valid = numpy.ones(len(frequency), dtype=bool)
    bits = unit_bits(frequency, valid, 0, 96, 4, 12)
    assert bits.tolist() == [1, 0, 0, 0]
    assert unit_bits(frequency, valid, 0, 96, 8, 12).tolist() == []
