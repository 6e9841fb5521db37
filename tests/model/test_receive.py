import random

from model import ble, receiver, registers
from model.builder import ACCESS_ADDRESS_END, ScenarioBuilder, Sent, match_records, payload_errors, record_bits
from model.receiver import run
from model.scenario import Packet

CONNECTION = 0x71764129


# every channel needs the largest unit count that the specification allows
def every_channel_scenario(offset_hz=0, budget=2_500_000):
    builder = ScenarioBuilder('clean', 7, budget, registers.MOST_UNITS)
    builder.set_global(registers.AA0 + 4, CONNECTION)
    builder.set_global(registers.CAP_LEN, 127)
    for channel in range(40):
        builder.configure(channel, channel, 0 if channel in ble.ADVERTISING_CHANNELS else 1)
    for index, channel in enumerate(range(40)):
        advertising = channel in ble.ADVERTISING_CHANNELS
        length = builder.random.randint(6, 37) if advertising else builder.random.randint(0, 27)
        address = registers.ADVERTISING_ACCESS_ADDRESS if advertising else CONNECTION
        initial = ble.ADVERTISING_CRC_INIT if advertising else 0x654321
        sign = 1 if index % 2 else -1
        pdu = builder.limited_pdu(advertising, length, channel, address, initial)
        builder.send(channel, address, pdu, initial,
                     offset_hz=sign * offset_hz, alignment=25 + 100 * (index % 4), unit=channel)
    builder.finish()
    return builder


def check_exact(builder):
    result = run(builder.scenario, units=registers.MOST_UNITS)
    assert result.issues == []
    pairs = match_records(result, builder.sent)
    assert len(pairs) == len(builder.sent) == 40
    for sent, record, candidate in pairs:
        assert sent is not None
        assert candidate.distance == 0
        assert (record[0] >> 16) & 0x3F == sent.channel
        assert record[0] & 0xFF == ble.payload_words(sent.pdu[1])
        received = record_bits(record)
        assert len(received) >= len(sent.body_bits)
        assert received[:len(sent.body_bits)] == sent.body_bits
    assert result.counters == (40, 0, 0, 0)


def test_clean_packets_are_received_exactly():
    check_exact(every_channel_scenario())


def test_offset_carriers_are_received_exactly():
    # every other transmitter 150 kHz above its channel's center, the others 150 kHz below
    check_exact(every_channel_scenario(offset_hz=150_000))


def test_chunks_do_not_change_records():
    builder = ScenarioBuilder('chunks', 3, 200_000)
    builder.configure(0, 37)
    builder.configure(1, 12)
    sent = [builder.send(channel, registers.ADVERTISING_ACCESS_ADDRESS, builder.random_pdu(True, 9), unit=unit)
            for unit, channel in ((0, 37), (1, 12), (0, 37))]
    builder.scenario.invalid = [(sent[0].access_end // 4 + 5000, 7), (sent[1].access_end // 4 + 3001, 30)]
    builder.finish()
    whole = run(builder.scenario)
    saved = receiver.CHUNK_CYCLES
    receiver.CHUNK_CYCLES = 997
    try:
        pieces = run(builder.scenario)
    finally:
        receiver.CHUNK_CYCLES = saved
    assert len(whole.records) == 3
    assert pieces.records == whole.records and pieces.counters == whole.counters


def run_length_errors(run_length, offset_hz=0):
    builder = ScenarioBuilder('runs', 5, 400_000)
    channels = [8, 37, 20, 3]
    for unit, channel in enumerate(channels):
        builder.configure(unit, channel)
    body = [0, 1] * 5 + [1] * run_length + [0, 1, 0] + [1, 0] * 30
    bits = ble.search_pattern(registers.ADVERTISING_ACCESS_ADDRESS) + body
    for unit, channel in enumerate(channels):
        ready = 100 * (builder.unit_ready[unit] + 4) - ACCESS_ADDRESS_END
        start = builder.place(max(builder.air_free, builder.capture_free - ACCESS_ADDRESS_END, ready), 25)
        packet = Packet(start, ble.carrier_increment(channel, offset_hz), bits)
        builder.scenario.packets.append(packet)
        builder.sent.append(Sent(packet, channel, bytes(2), registers.ADVERTISING_ACCESS_ADDRESS, 2))
        builder.air_free = start + 400 * (len(bits) + 4)
        builder.capture_free = builder.air_free + 400 * 32 * 12
    result = builder.finish()
    pairs = match_records(result, builder.sent)
    assert len(pairs) == len(channels)
    return [payload_errors(sent, record) for sent, record, candidate in pairs]


def test_lone_bit_after_a_run():
    for offset in (0, 150_000, -150_000):
        for run_length in (9, 11, 16, 24):
            assert run_length_errors(run_length, offset) == [0, 0, 0, 0], (run_length, offset)


def test_unit_count_bounds_the_unit_registers():
    builder = ScenarioBuilder('units', 11, 200_000, registers.MOST_UNITS)
    builder.configure(3, 12)
    builder.configure(35, 20)
    builder.send(20, registers.ADVERTISING_ACCESS_ADDRESS, builder.random_pdu(True, 6), unit=35)
    builder.finish()
    assert builder.scenario.counters == (1, 0, 0, 0)
    fewer = run(builder.scenario)
    assert fewer.issues == ['write at %d to 18C, which is no register with 32 units' % builder.scenario.writes[1].cycle]
    assert [segment.unit for segment in fewer.segments] == [3]
    assert fewer.counters == (0, 0, 0, 0)
    assert registers.unit_of(registers.unit_address(31)) == 31
    assert registers.unit_of(registers.unit_address(32)) is None
    assert registers.unit_of(registers.unit_address(32), 34) == 32
    for units in (13, 41):
        try:
            run(builder.scenario, units=units)
        except ValueError:
            continue
        raise AssertionError('ran with %d units' % units)


def exchange_scenario(open_words=None):
    builder = ScenarioBuilder('exchange', 15, 200_000)
    builder.set_global(registers.CAP_LEN, 11)
    builder.configure(4, 38)
    advertiser = ble.device_address(builder.random)
    request_pdu = builder.limited(lambda: ble.scan_request_pdu(builder.random, advertiser, 1), 38,
                                  registers.ADVERTISING_ACCESS_ADDRESS, ble.ADVERTISING_CRC_INIT)
    response_pdu = builder.limited(lambda: ble.scan_response_pdu(builder.random, advertiser, 1, 20), 38,
                                   registers.ADVERTISING_ACCESS_ADDRESS, ble.ADVERTISING_CRC_INIT)
    request = builder.send(38, registers.ADVERTISING_ACCESS_ADDRESS, request_pdu, unit=4)
    if open_words is not None:
        builder.capture_free = request.access_end + 400 * (32 * open_words + 2)
    response = builder.reply(request, response_pdu, ble.ADVERTISING_CRC_INIT)
    return builder, request, response


def test_scan_exchange_pdus():
    builder, request, response = exchange_scenario()
    assert request.pdu[0] & 0xF == ble.SCAN_REQUEST and request.pdu[1] == 12
    assert response.pdu[0] & 0xF == ble.SCAN_RESPONSE and response.pdu[1] == 26
    assert request.pdu[8:14] == response.pdu[2:8]
    assert (request.pdu[0] >> 7) == (response.pdu[0] >> 6) & 1 == 1

    # the interframe space runs from the end of the request's last bit to
    # the start of the response's first bit, each a whole symbol late
    last_bit_end = request.packet.start + 400 * (len(request.packet.bits) + 1)
    assert response.packet.start + 400 - last_bit_end == 60_000


def test_reply_acknowledges():
    generator = random.Random(2)
    for header in range(16):
        reply = ble.data_reply_pdu(generator, bytes([header, 0]), 0)
        assert reply[0] & 0x3 == 1 and reply[1] == 0
        assert (reply[0] >> 2) & 1 == 1 - ((header >> 3) & 1)
        assert (reply[0] >> 3) & 1 == (header >> 2) & 1


def test_response_gets_its_own_record():
    builder, request, response = exchange_scenario()
    result = builder.finish()
    pairs = match_records(result, builder.sent)
    assert result.counters == (2, 0, 0, 0)
    assert [sent.access_end for sent, record, candidate in pairs] == [request.access_end, response.access_end]
    assert [record[0] & 0xFF for sent, record, candidate in pairs] == [5, 8]
    assert 4 * (pairs[1][1][1] - pairs[0][1][1]) == response.access_end - request.access_end
    assert all(payload_errors(sent, record) == 0 for sent, record, candidate in pairs)


def test_reply_inside_a_long_capture_is_refused():
    # a capture of CAP_LEN words would still be open at the response
    try:
        exchange_scenario(open_words=11)
    except ValueError:
        return
    raise AssertionError('a reply inside an open capture was accepted')
