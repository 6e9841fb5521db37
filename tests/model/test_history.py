import os

from model.history import OPEN_END, packed_words, stream_segments, written_words
from model.receiver import run
from model.scenario import read_scenario

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, 'tests', 'cases')


def test_each_write_is_its_word_so_far():
    bits = [(index * 7 + index // 5) % 3 == 0 for index in range(100)]
    packed = packed_words(bits)
    for index, word in enumerate(written_words(bits)):
        position = index % 32
        assert word == packed[index // 32] & ((2 << position) - 1), index


def test_payload_comes_from_the_stream():
    scenario = read_scenario(os.path.join(CASES, 'r7_alignments.scn'))
    result = run(scenario)
    records = [outcome for outcome in result.outcomes if outcome[0] == 'record']
    assert records
    for _, candidate, record in records:
        phase = candidate.chosen % 4
        first = candidate.chosen // 4 + 1
        stream = [int(bit) for bit in candidate.segment.bits[phase::4]]
        assert packed_words(stream[first:first + 32 * (len(record) - 2)]) == record[2:]


def test_reconfiguration_and_disable():
    scenario = read_scenario(os.path.join(CASES, 'r3_abort.scn'))
    segments = stream_segments(scenario, run(scenario))
    by_unit = {}
    for segment in segments:
        by_unit.setdefault(segment.unit, []).append(segment)

    # unit 0 is disabled, unit 2 written again while enabled, unit 3 runs to the end
    for segment in by_unit[0]:
        assert segment.checked == segment.required < segment.most == len(segment.bits)
    first_run = [segment for segment in by_unit[2] if segment.most != OPEN_END]
    assert len(first_run) == 4
    for segment in first_run:
        assert segment.checked < segment.required == segment.most == len(segment.bits)
    for segment in by_unit[3]:
        assert segment.most == OPEN_END and segment.checked == len(segment.bits)
