import math
import random

import numpy

from model.frontend import CORDIC_ANGLES, DcLoop, FrontEnd, arctangent, correct, front_end, wrap
from model.registers import Settings


def phase_error(phase, i, q):
    expected = math.atan2(q, i) / (2 * math.pi) * 65536
    return abs(wrap(int(round(phase - expected)), 16))


def test_cordic_angles():
    for step, angle in enumerate(CORDIC_ANGLES):
        assert angle == round(math.atan(2.0 ** -step) * 65536 / (2 * math.pi))


def test_arctangent_accuracy():
    generator = random.Random(3)
    values_i = []
    values_q = []
    for _ in range(20000):
        values_i.append(generator.randint(-1024, 1023))
        values_q.append(generator.randint(-1280, 1279))
    phases = arctangent(numpy.array(values_i), numpy.array(values_q))
    worst = 0
    for phase, i, q in zip(phases.tolist(), values_i, values_q):
        if math.hypot(i, q) >= 300:
            worst = max(worst, phase_error(phase, i, q))
    assert worst <= 32


def test_arctangent_axes():
    phases = arctangent(numpy.array([400, 0, -400, 0, 0]), numpy.array([0, 400, 0, -400, 0])).tolist()
    assert abs(phases[0]) <= 8 or phases[0] >= 65528
    assert abs(phases[1] - 16384) <= 8
    assert abs(phases[2] - 32768) <= 8
    assert abs(phases[3] - 49152) <= 8
    assert phases[4] == sum(CORDIC_ANGLES) & 0xFFFF


def test_correction_forms_agree():
    generator = random.Random(5)
    for _ in range(5000):
        x_i = generator.randint(-512, 511)
        x_q = generator.randint(-512, 511)
        d_i = generator.randint(-512, 511)
        d_q = generator.randint(-512, 511)
        gain = generator.randint(-512, 511)
        phase = generator.randint(-512, 511)
        corrected_i, corrected_q = correct(x_i, x_q, d_i, d_q, gain, phase)
        staged = (4096 * (x_q - d_q) + gain * x_q + phase * x_i - gain * d_q - phase * d_i) >> 12
        assert corrected_i == x_i - d_i
        assert corrected_q == staged
        assert -1024 <= corrected_i < 1024 and -2048 <= corrected_q < 2048


def test_dc_loop_settles_and_lags():
    loop = DcLoop(True, 6)
    cycles = 4000
    sums = numpy.full(cycles, 4 * 37, dtype=numpy.int64)
    estimates = loop.estimates(sums, numpy.ones(cycles, dtype=bool))
    assert estimates[:3].tolist() == [0, 0, 0]
    assert estimates[3] == (4 * 37) >> 8
    assert estimates[-1] in (36, 37)


def test_dc_loop_holds_on_invalid_cycles():
    sums = numpy.array([400, 400, 9999, -9999, 400, 400, 400, 400], dtype=numpy.int64)
    valid = numpy.array([1, 1, 0, 0, 1, 1, 1, 1], dtype=bool)
    reference = numpy.array([400, 400, 400, 400, 400, 400], dtype=numpy.int64)
    held = DcLoop(True, 2).estimates(sums, valid)
    straight = DcLoop(True, 2).estimates(reference, numpy.ones(6, dtype=bool))
    assert held[:4].tolist() == straight[:4].tolist()
    assert held[4:6].tolist() == straight[2:4].tolist() or held[5] == held[4]
    assert DcLoop(False, 2).estimates(sums, valid).tolist() == [0] * 8


def test_tone_frequency():
    step = 41 * 64
    count = 4096
    angle = numpy.arange(count) * step * 2 * math.pi / 65536
    samples_i = numpy.round(400 * numpy.cos(angle)).astype(numpy.int64)
    samples_q = numpy.round(400 * numpy.sin(angle)).astype(numpy.int64)
    frequency, valid = front_end(samples_i, samples_q, numpy.ones(count // 4, dtype=bool), Settings(dc_enable=False))
    assert not valid[0] and valid[1:].all()
    assert abs(float(frequency[8:].mean()) - step) < 1
    assert numpy.abs(frequency[8:] - step).max() <= 64


def test_lane_zero_validity():
    cycle_valid = numpy.array([1, 1, 0, 1, 1], dtype=bool)
    zeros = numpy.zeros(20, dtype=numpy.int64)
    frequency, valid = front_end(zeros, zeros, cycle_valid, Settings())
    assert valid.reshape(5, 4).tolist() == [
        [False, True, True, True],
        [True, True, True, True],
        [False, False, False, False],
        [False, True, True, True],
        [True, True, True, True]]
    assert (frequency[1:] == 0).all()


def test_chunks_equal_one_pass():
    generator = numpy.random.default_rng(7)
    cycles = 3000
    samples_i = generator.integers(-300, 300, 4 * cycles)
    samples_q = generator.integers(-300, 300, 4 * cycles)
    valid = generator.random(cycles) > 0.05
    settings = Settings(dc_shift=5, iq_gain=-37, iq_phase=21)
    whole = front_end(samples_i, samples_q, valid, settings)
    front = FrontEnd(settings)
    parts = [front.process(samples_i[4 * low:4 * high], samples_q[4 * low:4 * high], valid[low:high])
             for low, high in ((0, 1000), (1000, 1001), (1001, 3000))]
    assert (numpy.concatenate([part[0] for part in parts]) == whole[0]).all()
    assert (numpy.concatenate([part[1] for part in parts]) == whole[1]).all()


def test_invalid_samples_do_not_reach_valid_frequencies():
    generator = numpy.random.default_rng(11)
    cycles = 2000
    angle = numpy.arange(4 * cycles) * 0.37
    samples_i = numpy.round(400 * numpy.cos(angle)).astype(numpy.int64)
    samples_q = numpy.round(400 * numpy.sin(angle)).astype(numpy.int64)
    valid = generator.random(cycles) > 0.1
    noisy_i = samples_i.copy()
    noisy_q = samples_q.copy()
    silent = numpy.repeat(~valid, 4)
    noisy_i[silent] = generator.integers(-512, 512, silent.sum())
    noisy_q[silent] = generator.integers(-512, 512, silent.sum())
    settings = Settings(dc_shift=3, iq_gain=50, iq_phase=-40)
    clean_frequency, clean_valid = front_end(samples_i, samples_q, valid, settings)
    noisy_frequency, noisy_valid = front_end(noisy_i, noisy_q, valid, settings)
    assert (clean_valid == noisy_valid).all()
    assert (clean_frequency[clean_valid] == noisy_frequency[clean_valid]).all()
