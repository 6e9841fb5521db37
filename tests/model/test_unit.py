import numpy

from model.unit import quarter_sums, slice_quarters, unit_bits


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


def test_slicer_offset_estimate():
    sums = [1000, -200, 300, 4000, -9000]
    bits = slice_quarters(sums)
    estimate = 0
    held = [0, 0, 0]
    expected = []
    for value in sums:
        total = 32 * (value + sum(held))
        expected.append(int(total >= estimate))
        estimate += (total - estimate) // 32
        held = [value] + held[:2]
    assert bits == expected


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
