import math
import os

from model.tables import (AMPLITUDE, DEVIATION_INCREMENT, PULSE_LENGTH, SAMPLES_PER_SYMBOL, pulse_lines,
                          pulse_table, sincos_lines, sincos_table)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'cases')


def test_deviation_increment():
    assert DEVIATION_INCREMENT == round(250e3 / 400e6 * 2 ** 32)


def test_sincos_values():
    cosine, sine = sincos_table()
    assert len(cosine) == len(sine) == 1024
    assert cosine[0] == AMPLITUDE and sine[0] == 0
    assert cosine[256] == 0 and sine[256] == AMPLITUDE
    assert cosine[512] == -AMPLITUDE and sine[768] == -AMPLITUDE
    for index in range(1024):
        assert abs(cosine[index] - AMPLITUDE * math.cos(2 * math.pi * index / 1024)) <= 0.5
        assert abs(sine[index] - AMPLITUDE * math.sin(2 * math.pi * index / 1024)) <= 0.5


def test_sincos_line_format():
    lines = sincos_lines()
    assert lines[0] == '190000'
    assert lines[768] == '000E70'


def test_pulse_sums_to_deviation():
    pulse = pulse_table()
    assert len(pulse) == PULSE_LENGTH
    for index in range(SAMPLES_PER_SYMBOL):
        total = pulse[index] + pulse[index + SAMPLES_PER_SYMBOL] + pulse[index + 2 * SAMPLES_PER_SYMBOL]
        assert total == DEVIATION_INCREMENT


def test_pulse_shape():
    pulse = pulse_table()
    assert all(pulse[index] == pulse[PULSE_LENGTH - 1 - index] for index in range(PULSE_LENGTH))
    assert all(value > 0 for value in pulse)
    assert all(pulse[index] <= pulse[index + 1] for index in range(PULSE_LENGTH // 2 - 1))


def test_table_files_match():
    for name, lines in (('sincos.hex', sincos_lines()), ('pulse.hex', pulse_lines())):
        with open(os.path.join(CASES, name)) as handle:
            assert handle.read().split() == lines, name
