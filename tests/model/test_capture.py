import numpy

from model import ble, registers
from model.builder import write_cycle
from model.receiver import APPLY_DELAY, Candidate, Receiver, Segment, restart_quarter
from model.registers import Settings, UnitConfig
from model.scenario import Scenario, Write

PAYLOAD_START = 200


def make_segment(unit, channel, restart, pdu_length, payload_bits=4 * 32 * 70):
    bits = numpy.zeros(PAYLOAD_START + payload_bits + 8, dtype=numpy.uint8)
    header = ble.whiten([0] * 8 + ble.bits_of(pdu_length, 8), channel)
    for position, bit in enumerate(header):
        bits[PAYLOAD_START + 4 * (position + 1)] = bit
    config = UnitConfig(True, 0, channel, ble.channel_center(channel))
    return Segment(unit, config, restart, restart + 4 + len(bits), None, bits, None)


def make_candidate(segment, offset=1, distance=0):
    first = PAYLOAD_START - offset
    return Candidate(segment, first, PAYLOAD_START, distance, [distance] * 4)


def arbitrate(candidates, end, writes=(), ready=(), settings=None):
    scenario = Scenario('unit', end=end, writes=list(writes), ready=list(ready))
    receiver = Receiver(scenario)
    candidates = sorted(candidates, key=lambda candidate: (candidate.decision, candidate.unit))
    receiver.arbitrate(candidates, settings or Settings())
    return receiver.result


def test_record_layout():
    segment = make_segment(5, 12, 0, 9)
    for position in range(32, 64):
        segment.bits[PAYLOAD_START + 4 * (position + 1)] = position % 3 == 0
    candidate = make_candidate(segment, offset=2, distance=3)
    result = arbitrate([candidate], end=100_000)
    assert result.issues == []
    record = result.records[0]
    chosen = 4 + PAYLOAD_START
    assert record[0] == (0xA << 28) | (5 << 22) | (12 << 16) | ((chosen % 4) << 14) | (3 << 8) | 4
    assert record[1] == 25 * chosen + 24
    assert len(record) == 6
    assert record[3] == sum(1 << position for position in range(32) if (position + 32) % 3 == 0)
    assert result.counters == (1, 0, 0, 0)


def test_capture_length_register():
    settings = Settings(capture_length=0)
    result = arbitrate([make_candidate(make_segment(0, 3, 0, 30))], end=100_000, settings=settings)
    assert result.records[0][0] & 0xFF == 1
    settings = Settings(capture_length=5)
    result = arbitrate([make_candidate(make_segment(0, 3, 0, 30))], end=100_000, settings=settings)
    assert result.records[0][0] & 0xFF == 5


def test_lowest_unit_wins():
    candidates = [make_candidate(make_segment(unit, 7, 0, 0)) for unit in (9, 4, 6)]
    result = arbitrate(candidates, end=100_000)
    assert [(record[0] >> 22) & 0x3F for record in result.records] == [4]
    assert result.counters == (1, 2, 0, 0)


def test_busy_window():
    first = make_candidate(make_segment(0, 7, 0, 0))
    last_quarter = first.chosen_quarter + 4 * 32 * 2
    late = make_segment(1, 8, 0, 0)
    late.restart = last_quarter + 2 - (4 + PAYLOAD_START + 2)
    later = make_segment(2, 9, 0, 0)
    later.restart = last_quarter + 3 - (4 + PAYLOAD_START + 2)
    candidates = [first, make_candidate(late), make_candidate(later)]
    assert candidates[1].decision == last_quarter + 2
    result = arbitrate(candidates, end=200_000)
    assert result.issues == []
    assert [(record[0] >> 22) & 0x3F for record in result.records] == [0, 2]
    assert result.counters == (2, 1, 0, 0)


def test_abort_and_other_unit_write():
    capturing = make_candidate(make_segment(0, 7, 0, 9))
    decision = capturing.decision
    writes = [Write(25 * (decision + 40), registers.unit_address(3), 0x1),
              Write(25 * (decision + 80), registers.unit_address(0), 0x0)]
    following = make_segment(1, 8, 0, 0)
    following.restart = decision + 140 - (4 + PAYLOAD_START + 2)
    result = arbitrate([capturing, make_candidate(following)], end=200_000, writes=writes)
    assert result.issues == []
    assert result.counters == (1, 0, 0, 1)
    assert (result.records[0][0] >> 22) & 0x3F == 1


def test_write_near_capture_start_is_reported():
    capturing = make_candidate(make_segment(0, 7, 0, 9))
    writes = [Write(25 * (capturing.decision + 2), registers.unit_address(0), 0x0)]
    result = arbitrate([capturing], end=200_000, writes=writes)
    assert result.issues


def fill(ready):
    settings = Settings(capture_length=65)
    candidates = []
    decision = 0
    for index in range(48):
        segment = make_segment(index % registers.UNIT_COUNT, 11, 0, 255)
        segment.restart = decision - (4 + PAYLOAD_START + 2)
        candidates.append(make_candidate(segment))
        decision += 4 * 32 * 65 + 3
    return arbitrate(candidates, end=25 * (decision + 400), ready=ready, settings=settings)


def test_store_fills_when_ready_is_low():
    result = fill([(0, 0)])
    assert result.issues == []
    assert result.counters == (45, 0, 3, 0)


def test_store_drains_when_ready_is_high():
    result = fill([])
    assert result.issues == []
    assert result.counters == (48, 0, 0, 0)


def test_restart_quarter():
    assert [restart_quarter(cycle) for cycle in (0, 32, 33, 132, 133, 232)] == [0, 0, 4, 4, 8, 8]
    for quarter in range(4, 400, 4):
        first = write_cycle(quarter)
        assert restart_quarter(first) == restart_quarter(first + APPLY_DELAY) == quarter
