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


def test_silent_quarters():
    # a quarter is silent when every one of its cycles is silent (all four samples valid and all four outside the
    # gate), or when one of its valid samples lies outside -1024..1023, whatever the gate
    center = 500
    for gate in (96, 40, 600):
        frequency = numpy.full(100 * 10, center, dtype=numpy.int16)
        valid = numpy.ones(len(frequency), dtype=bool)
        # quarter 0: every cycle silent, on both sides
        frequency[0:100] = [center + gate + 1, center - gate - 1] * 50
        # quarter 1: every cycle silent but the last, whose fourth sample lies on the gate
        frequency[100:200] = center + gate + 1
        frequency[199] = center + gate
        # quarter 2: every cycle silent, one sample invalid
        frequency[200:300] = center - gate - 1
        valid[250] = False
        # quarters 3 to 6: a single far sample, below or above, first or last in its quarter
        frequency[300] = center - 1025
        frequency[499] = center + 1024
        frequency[500 + 37] = center + 4000
        frequency[600 + 62] = center - 4000
        # quarters 7 and 8: the last offsets that are not far, and an invalid far sample
        frequency[700] = center + 1023
        frequency[701] = center - 1024
        frequency[800 + 10] = center + 1024
        valid[800 + 10] = False
        # quarter 9: three lanes outside in every cycle, one inside
        frequency[900:1000] = numpy.array(([center + gate + 1] * 3 + [center]) * 25, dtype=numpy.int16)
        sums, silent = gate_quarters(frequency, valid, center, gate, 0, 10)
        assert silent.tolist() == [True, False, False, True, True, True, True, False, False, False], gate
        assert sums.tolist()[1] == gate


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


def packet_inside(generator, offset, amplitude, noise_seed):
    # the frequency inside one packet, the whole cycles from its first bit period to its last
    channel = generator.randrange(ble.ADVERTISING_CHANNELS[0])
    pdu = ble.data_pdu(generator, generator.randint(0, 40))
    bits = ble.air_bits(0x71764129, pdu, channel, generator.getrandbits(24))
    lead = generator.randrange(SAMPLES_PER_QUARTER)
    samples_i, samples_q = packet_samples(bits, ble.carrier_increment(channel, offset), amplitude, noise_seed, lead)
    samples_i = numpy.concatenate((numpy.zeros(lead, dtype=numpy.int64), samples_i))
    samples_q = numpy.concatenate((numpy.zeros(lead, dtype=numpy.int64), samples_q))
    cut = len(samples_i) // 400 * 400
    frequency, valid = front_end(samples_i[:cut], samples_q[:cut], numpy.ones(cut // 4, dtype=bool), Settings())
    first = -(-(lead + 400) // SAMPLES_PER_QUARTER) * SAMPLES_PER_QUARTER
    stop = first + (lead + 400 * (len(bits) + 1) - first) // SAMPLES_PER_QUARTER * SAMPLES_PER_QUARTER
    return frequency[first:stop], valid[first:stop], ble.channel_center(channel)


def test_no_silent_quarter_inside_packets():
    # inside a clean packet no quarter is silent at offsets up to 150 kHz, at levels from 160 LSB with noise and
    # at GATE from 72 to 96, although the gate drops whole cycles there; larger offsets and 120 LSB are measured
    generator = random.Random(7)
    rows = []
    for amplitude, noise_seed in ((400, 0), (450, 1), (200, 1), (160, 1), (120, 1)):
        for offset in (0, 100_000, 150_000, 200_000, 250_000):
            for gate in (72, 80, 88, 96):
                silent_quarters = 0
                silent_cycles = 0
                widest = 0
                for sign in (1, -1):
                    for index in range(4):
                        frequency, valid, center = packet_inside(generator, sign * offset, amplitude,
                                                                 noise_seed and 1000 * index + gate)
                        offsets = numpy.abs(frequency.astype(numpy.int64) - center)
                        cycles = (valid & (offsets > gate)).reshape(-1, 4).all(axis=1)
                        silent_cycles += int(cycles.sum())
                        widest = max(widest, int(offsets.max()))
                        sums, silent = gate_quarters(frequency, valid, center, gate, 0, len(frequency) // 100)
                        silent_quarters += int(silent.sum())
                rows.append((amplitude, noise_seed, offset, gate, silent_quarters, silent_cycles, widest))
    print('level  noise  offset   GATE  silent quarters  silent cycles  largest |o|')
    for row in rows:
        print('%5d  %5s  %6d  %5d  %15d  %13d  %11d' % (row[0], 'yes' if row[1] else 'no', row[2], row[3], row[4],
                                                       row[5], row[6]))
    assert all(row[4] == 0 for row in rows if row[2] <= 150_000 and row[0] >= 160)
    assert all(row[4] == 0 for row in rows if row[0] == 400 and row[2] <= 200_000 and row[3] == 96)
    # without the quarter rule, cycles at the far side of a run are silent inside packets at 160 LSB
    assert any(row[5] for row in rows if row[0] == 160 and row[2] <= 150_000 and row[3] == 96)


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
