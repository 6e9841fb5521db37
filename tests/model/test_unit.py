import math
import random

import numpy

from model import ble
from model.frontend import front_end
from model.registers import Settings
from model.signal import packet_samples
from model.unit import SAMPLES_PER_QUARTER, quarter_sums, slice_quarters, unit_bits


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


def test_slicer_envelopes():
    # the plan's rule restated with floor division: bit = 1 if 2 s >= U + L, and each envelope moves a quarter
    # of the way to a sum beyond it and 1/256 of the way to one inside it, or both are set to 0 at the eighth
    # sum in a row with -64 <= s < 64 and every one after it
    loud = [1000, -200, 300, 4000, -9000, -9000, 2500, 7000, 7000, -3000, 150, -6000, 9000, 9000, 9000, -40]
    # seven quiet sums, a loud symbol, then eleven quiet sums and twelve more within the bound
    sums = loud + [9000] * 3 + [0] * 10 + [-9000] * 4 + [0] * 14 + [200, -511, 511, 0] * 3 + loud
    bits = slice_quarters(sums)
    upper = 0
    lower = 0
    held = [0, 0, 0]
    quiet = 0
    expected = []
    moves = set()
    restarts = []
    for index, value in enumerate(sums):
        level = math.floor((value + sum(held)) / 8)
        expected.append(int(2 * level >= upper + lower))
        quiet = quiet + 1 if -64 <= level < 64 else 0
        if quiet >= 8:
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
    assert restarts == list(range(len(loud) + 27, len(loud) + 43))


def test_quiet_sums_inside_packets():
    # inside a packet at offsets up to 225 kHz no more than two symbol sums in a row are quiet, far from the
    # eight that restart the envelopes; the symbol phase and the packet vary. At 250 kHz a run of equal bits
    # sums to nearly 0, which is measured and not judged
    generator = random.Random(7)
    settings = Settings()
    longest = {}
    for offset in (0, 50_000, 100_000, 130_000, 140_000, 144_000, 150_000, 175_000, 200_000, 225_000, 250_000):
        longest[offset] = 0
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
                quarters = quarter_sums(frequency, valid, ble.channel_center(channel), settings.gate, 0, cut // 100)
                levels = numpy.convolve(quarters, numpy.ones(4, dtype=numpy.int64))[3:len(quarters)] >> 3
                # from the first full symbol sum to the last that the packet's last bit reaches
                inside = levels[4:4 * len(bits)]
                run = 0
                for level in inside.tolist():
                    run = run + 1 if -64 <= level < 64 else 0
                    longest[offset] = max(longest[offset], run)
    print('longest run of quiet sums inside a packet, by offset: %s' % longest)
    assert max(value for offset, value in longest.items() if offset <= 225_000) <= 2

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
