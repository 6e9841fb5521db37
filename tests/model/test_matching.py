import numpy

from model import ble, correlate
from model.correlate import FIRST_WINDOW, NO_WINDOW, choose_position, window_distances
from model.registers import ADVERTISING_ACCESS_ADDRESS


def test_preamble_follows_first_address_bit():
    assert ble.preamble(ADVERTISING_ACCESS_ADDRESS) == [0, 1, 0, 1, 0, 1, 0, 1]
    assert ble.preamble(0x71764129) == [1, 0, 1, 0, 1, 0, 1, 0]
    pattern = ble.search_pattern(ADVERTISING_ACCESS_ADDRESS)
    assert pattern[8:16] == [0, 1, 1, 0, 1, 0, 1, 1]
    assert pattern[7] != pattern[8]


def test_window_distances():
    pattern = ble.search_pattern(0x71764129)
    count = 600
    bits = numpy.zeros(count, dtype=numpy.uint8)
    phase = 2
    end = 50
    for position, bit in enumerate(pattern):
        bits[4 * (end - 39 + position) + phase] = bit
    bits[4 * (end - 39 + 20) + phase] ^= 1
    distances = window_distances(bits, 0x71764129)
    assert (distances[:FIRST_WINDOW] == NO_WINDOW).all()
    assert distances[4 * end + phase] == 1
    assert distances[4 * end + phase + 4] > 4
    assert distances[4 * end + phase - 4] > 4


def test_first_window_is_bit_39():
    pattern = ble.search_pattern(ADVERTISING_ACCESS_ADDRESS)
    bits = numpy.repeat(numpy.array(pattern, dtype=numpy.uint8), 4)
    distances = window_distances(bits, ADVERTISING_ACCESS_ADDRESS)
    assert distances[FIRST_WINDOW:].tolist() == [0, 0, 0, 0]


CHOICES = [
    ([0, 0, 0, 0], 4, (1, 0)),
    ([1, 0, 0, 5], 4, (1, 0)),
    ([0, 0, 1, 15], 4, (1, 0)),
    ([0, 0, 0, 16], 4, (1, 0)),
    ([0, 1, 0, 0], 4, (0, 0)),
    ([3, 2, 2, 2], 4, (2, 2)),
    ([5, 5, 1, 5], 4, (2, 1)),
    ([2, 3, 3, 2], 4, (0, 2)),
    ([4, 3, 3, 3], 3, (2, 3)),
    ([1, 1, 9, 1], 4, (0, 1)),
    ([3, 4, 1, 1], 4, (2, 1)),
    ([2, 1, 1, 0], 4, (3, 0)),
    ([5, 5, 5, 5], 4, None),
]


def test_candidate_choice():
    assert correlate.EVEN_RUN == 'pair_match'
    for distances, threshold, expected in CHOICES:
        assert choose_position(distances, threshold) == expected, distances


def choose_under(rule, distances, threshold):
    saved = correlate.EVEN_RUN
    correlate.EVEN_RUN = rule
    try:
        return choose_position(distances, threshold)
    finally:
        correlate.EVEN_RUN = saved


def test_release_1_0_candidate_choice():
    # release 1.0 took the earlier middle of every even run
    changed = {(0, 0, 1, 15): (0, 0)}
    for distances, threshold, expected in CHOICES:
        expected = changed.get(tuple(distances), expected)
        assert choose_under('earlier', distances, threshold) == expected, distances


def test_even_run_rules():
    # positions taken by later, outside, start_pair and pair_match
    cases = [
        ([0, 0, 1, 15], 4, (1, 1, 1, 1)),
        ([1, 0, 0, 5], 4, (2, 1, 1, 1)),
        ([4, 0, 0, 3], 4, (2, 2, 1, 1)),
        ([3, 0, 0, 3], 4, (2, 1, 1, 1)),
        ([1, 2, 0, 0], 4, (3, 2, 2, 2)),
        ([0, 0, 0, 0], 4, (2, 1, 1, 1)),
        ([1, 1, 9, 1], 4, (1, 1, 1, 0)),
        ([2, 1, 1, 1], 4, (2, 2, 2, 2)),
        ([0, 0, 4, 9], 4, (1, 1, 1, 1)),
        ([0, 0, 5, 1], 4, (1, 1, 1, 0)),
    ]
    for distances, threshold, positions in cases:
        taken = tuple(choose_under(rule, distances, threshold)[0]
                      for rule in ('later', 'outside', 'start_pair', 'pair_match'))
        assert taken == positions, distances
    try:
        choose_under('middle', [0, 0, 1, 15], 4)
    except ValueError:
        return
    raise AssertionError('an unknown rule was accepted')


def test_whitening():
    data = [1, 0, 1, 1, 0, 0, 1, 0] * 40
    for channel in (0, 12, 37, 39):
        assert ble.whiten(ble.whiten(data, channel), channel) == data
        sequence = ble.whitening_sequence(channel, 254)
        assert sequence[:127] == sequence[127:]
    assert ble.whitening_sequence(37, 7) != ble.whitening_sequence(38, 7)


def test_whitening_register_steps():
    # channel 0 loads only position 0, which reaches the output after six steps
    assert ble.whitening_sequence(0, 8) == [0, 0, 0, 0, 0, 0, 1, 0]


def test_whitening_byte_register_form():
    # the same sequence from an 8-bit register that holds the channel index
    # bit-reversed, as many software receivers keep it
    for channel in range(40):
        register = int('{:08b}'.format(channel)[::-1], 2) | 2
        sequence = []
        for _ in range(200):
            output = register >> 7
            sequence.append(output)
            if output:
                register ^= 0x11
            register = (register << 1) & 0xFF
        assert sequence == ble.whitening_sequence(channel, 200), channel


def test_channel_centers():
    assert ble.channel_center(37) == -6390
    assert ble.channel_center(39) == 6390
    assert ble.channel_center(17) == -164
    assert ble.channel_center(26) == 2785
    assert ble.channel_center(10) == -2785
    assert ble.carrier_increment(37) == round(-39e6 / 400e6 * 2 ** 32)


def test_payload_words():
    assert ble.payload_words(0) == 2
    assert ble.payload_words(9) == 4
    assert ble.payload_words(37) == 11
    assert ble.payload_words(255) == 65
