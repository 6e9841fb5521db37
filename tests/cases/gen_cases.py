#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys
import time

os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')
os.environ.setdefault('OMP_NUM_THREADS', '1')

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

import numpy

from model import ble, correlate, receiver, registers
from model import unit as channel_unit
from model.builder import ACCESS_ADDRESS_END, ScenarioBuilder, match_records, payload_errors, record_bits
from model.correlate import PHASES
from model.history import history_lines
from model.receiver import DECISION_DELAY, quarter_end, run
from model.scenario import format_scenario
from model.frontend import front_end
from model.signal import packet_length, packet_samples
from model.tables import SAMPLES_PER_SYMBOL, pulse_lines, sincos_lines
from model.unit import CYCLES_PER_QUARTER, SAMPLES_PER_QUARTER

ADVERTISING = registers.ADVERTISING_ACCESS_ADDRESS
CONNECTION = 0x71764129
SECOND_CONNECTION = 0x5A3C96E1
THIRD_CONNECTION = 0x2B1E8C47

# with this address the four phases of a packet whose symbol boundary lies
# midway between two quarter marks all give distance 0
MIDWAY_ADDRESS = 0xC98C9E51

# bits of history that each unit and phase keeps
HISTORY_BITS = 384

# cycles from the end of the quarter that completes a history word to the
# capture's assembly of it, and from a write's scheduled cycle to the cycle
# in which the register file applies it, both as seen on the RTL with a
# 40 ns pclk; they only aim writes at short capture states
ASSEMBLY_DELAY = 48
WRITE_LANDING = 15

# the usual start of a packet's first symbol, 25 samples after a quarter mark
ALIGNED = 25

WORKLOAD_OFFSETS = (150_000, -150_000)

# a scan response of 37 bytes, the longest legacy advertising PDU, fills
# CAP_LEN at its reset value of 11 words
LONGEST_SCAN_DATA = 31
LONGEST_ADVERTISING_WORDS = 11

# records of three words carry the store's write pointer past its first
# SRAM, which holds words 0 to 511
RING_WORDS = 560

# above the channel's center this offset gives a run of two best positions for
# a symbol boundary on a quarter mark, in the first packet after a restart
MARK_OFFSET = 150_000

# probe writes from 40 cycles before the end of the last payload quarter to
# the latest commit that the model allows, closer than a quarter apart
PROBE_FIRST = -40
PROBE_STEP = 20
PROBE_GROUPS = 11

# a length field of 3 gives two payload words, the shortest capture
SHORT_PDU = 3
SHORT_WORDS = 2

# 20 samples after a mark the best positions form a run of three whose middle
# lies in the quarter that the run of two on the mark chooses
PROBE_REFERENCE = 20

# a SCAN_RSP whose length field gives 53 bytes, more than an advertising PDU carries, though only 21 bytes
# follow it before the CRC
LONG_FIELD = 53
LONG_FIELD_PDU = bytes([0xC4, LONG_FIELD]) + bytes.fromhex('916ea0240347313191a0495988b1b03d27147b6c6e')
LONG_FIELD_CHANNEL = 38
LONG_FIELD_OFFSET = 150_000
LONG_FIELD_ALIGNMENT = 35
LONG_FIELD_WORDS = ble.payload_words(LONG_FIELD)

# CAP_LEN for the longest data PDU, so that only the length field or the bound ends a capture
LONGEST_DATA_WORDS = 65
LONGEST_CHANNEL = 37

# a header 0x42 with length 20 on channel 12, whitened, and the first 14 bytes of its payload, as air bits
PACKET_AIR_BITS = ('01110110110111111111110111010001000000000001001111111111110101100000000000010100'
                   '011111101110100000000000000101101010010101010101')
PACKET_HEADER = 0x42
PACKET_LENGTH = 20
PACKET_UNIT = 3
PACKET_CHANNEL = 12
PACKET_CENTER = -1802
PACKET_ALIGNMENT = 64

# data PDUs of up to 66 bytes on one unit
RANDOM_LONGEST_PDU = 66

# pairs of packets at opposite carrier offsets on one unit, the second a few microseconds after the first.
# A packet of n air bits takes n + 2 symbols from its start: a leading symbol with the start of the first bit's
# pulse, the n bit periods, and a trailing symbol with the end of the last bit's pulse. A gap of PAIR_GAPS runs from
# the end of the first packet's last bit period to the start of the second packet's first bit period. A gap of
# CLOSE_GAPS, plus a random fraction of a microsecond for each pair, runs from that end to the start of the second
# packet's signal, a symbol earlier, so the two signals never overlap and at 1 us plus f are f apart.
PAIR_UNIT = 2
PAIR_CHANNEL = 22
PAIR_OFFSET = 150_000
PAIR_GAPS = (8, 12, 16, 24, 32)
PAIR_QUIET = 200
CLOSE_GAPS = (1, 2, 3, 4)
CLOSE_REPEATS = 2

# release 2.1's slicer restarts about 4 us after a packet's last bit, so 10 us of quiet after each close pair lets
# it meet the next pair afresh too
CLOSE_QUIET = 10

# release 2.1's slicer: a symbol sum within QUIET_LEVEL of zero after the drop of its low bits is quiet, and the
# QUIET_SUMS-th quiet sum in a row and every one after it restart the envelopes
QUIET_LEVEL = 64
QUIET_SUMS = 8

# clean advertising packets at low levels with noise, a third at each offset. At these levels the noise carries all
# four samples of a cycle past the gate a few times in a packet, where release 2.2's slicer restarts.
LOW_UNIT = 10
LOW_CHANNEL = 10
LOW_CENTER = -2785
LOW_LEVELS = (160, 200)
LOW_OFFSETS = (0, 150_000, -150_000)
LOW_ROUNDS = 12
LOW_QUIET = (10, 200)

# pairs of packets at opposite offsets whose signals touch: the second signal starts 0 to 7 samples after the end
# of the first, so no whole silent cycle lies between them
TOUCH_UNIT = 13
TOUCH_CHANNEL = 30
TOUCH_LEVEL = 450
TOUCH_SEPARATIONS = 8
TOUCH_REPEATS = 2


class CaseError(Exception):
    pass


def check(condition, text):
    if not condition:
        raise CaseError(text)


def access_select(channel):
    return 0 if channel in ble.ADVERTISING_CHANNELS else 1


def summary_line(builder, result):
    records, busy, full, aborts = result.counters
    return ('%-18s cycles %7d  packets %3d  records %3d  drop_busy %3d  drop_full %3d  aborts %d'
            % (builder.scenario.name, builder.scenario.end, len(builder.sent), records, busy, full, aborts))


def scan_exchange(builder, channel, initial):
    # the advertiser's address lies in both packets, under different whitening
    for _ in range(100):
        advertiser = ble.device_address(builder.random)
        advertiser_random = builder.random.getrandbits(1)
        try:
            request = builder.limited(lambda: ble.scan_request_pdu(builder.random, advertiser, advertiser_random),
                                      channel, ADVERTISING, initial, attempts=50)
            response = builder.limited(lambda: ble.scan_response_pdu(builder.random, advertiser, advertiser_random,
                                                                     LONGEST_SCAN_DATA),
                                       channel, ADVERTISING, initial, attempts=50)
        except ValueError:
            continue
        return request, response
    raise CaseError('workload: no scan request and response without long runs of equal bits')


def workload(budget, options):
    builder = ScenarioBuilder('workload', 101, budget, options.units)
    builder.set_global(registers.AA0 + 4, CONNECTION)
    builder.set_global(registers.CAP_LEN, LONGEST_ADVERTISING_WORDS)

    # every unit on its own channel, the three advertising channels among them
    data_channels = builder.random.sample(range(ble.ADVERTISING_CHANNELS[0]), options.units - 3)
    channels = sorted(data_channels) + list(ble.ADVERTISING_CHANNELS)
    builder.random.shuffle(channels)
    order = list(range(options.units))
    builder.random.shuffle(order)
    for unit in order:
        builder.configure(unit, channels[unit], access_select(channels[unit]))

    # one packet for every unit, with transmitters at the largest carrier
    # offsets, so that a unit that reads no packet or slices at zero shows
    crc_initial = builder.random.getrandbits(24)
    scan_unit = next(unit for unit in order if channels[unit] in ble.ADVERTISING_CHANNELS)
    event_unit = next(unit for unit in order if channels[unit] not in ble.ADVERTISING_CHANNELS)
    exchanges = []
    for index, unit in enumerate(order):
        channel = channels[unit]
        advertising = channel in ble.ADVERTISING_CHANNELS
        length = builder.random.randint(6, 15) if advertising else builder.random.randint(0, 8)
        address = ADVERTISING if advertising else CONNECTION
        initial = ble.ADVERTISING_CRC_INIT if advertising else crc_initial
        offset = WORKLOAD_OFFSETS[index % 2]

        if unit == scan_unit:
            pdu, answer = scan_exchange(builder, channel, initial)
        elif unit == event_unit:
            pdu = builder.limited(lambda: ble.data_pdu(builder.random, 0), channel, address, initial)
        else:
            pdu = builder.limited_pdu(advertising, length, channel, address, initial)
        sent = builder.send(channel, address, pdu, initial, offset_hz=offset,
                            alignment=ALIGNED + 100 * (index % 4), unit=unit)

        # the answer comes from the other device, at the other carrier offset
        if unit == scan_unit:
            exchanges.append(('scan request', sent, builder.reply(sent, answer, initial, -offset)))
        elif unit == event_unit:
            answer = builder.limited(lambda: ble.data_reply_pdu(builder.random, pdu, builder.random.randint(0, 8)),
                                     channel, address, initial)
            exchanges.append(('empty packet', sent, builder.reply(sent, answer, initial, -offset)))
        check(builder.fits(), 'workload: packet %d of %d does not fit' % (index + 1, len(order)))

    result = builder.finish()
    pairs = match_records(result, builder.sent)
    check(len(pairs) == len(builder.sent), 'workload: %d records for %d packets' % (len(pairs), len(builder.sent)))
    offsets = set()
    found = {}
    for sent, record, candidate in pairs:
        check(sent is not None and candidate.distance == 0, 'workload: record without its clean packet')
        check(payload_errors(sent, record) == 0, 'workload: payload differs from the packet')
        offsets.add(4 * (record[1] + 1) - sent.access_end)
        found[sent.access_end] = record
    check(len(offsets) == 1, 'workload: timestamps are not at one offset from the access address ends %s' % offsets)

    # a capture of CAP_LEN words would still be open when the answer's
    # access address ends, so each exchange needs the length from the header
    notes = ['timestamp offset %d samples' % offsets.pop()]
    for kind, first, second in exchanges:
        check(second.access_end - first.access_end < SAMPLES_PER_SYMBOL * 32 * LONGEST_ADVERTISING_WORDS,
              'workload: the answer to the %s comes after a capture of CAP_LEN words would close' % kind)
        record = found[first.access_end]
        answer = found[second.access_end]
        check(record[0] & 0xFF == ble.payload_words(first.pdu[1]),
              'workload: the %s record holds %d words' % (kind, record[0] & 0xFF))
        check(answer[0] & 0xFF == min(LONGEST_ADVERTISING_WORDS, ble.payload_words(second.pdu[1])),
              'workload: the answer to the %s holds %d words' % (kind, answer[0] & 0xFF))
        check(4 * (answer[1] - record[1]) == second.access_end - first.access_end,
              'workload: the answer to the %s has no timestamp of its own' % kind)
        notes.append('%s of %d words, answer of %d words %d cycles later'
                     % (kind, record[0] & 0xFF, answer[0] & 0xFF, answer[1] - record[1]))
    return builder, result, notes


def word_positions(budget, options):
    builder = ScenarioBuilder('r1_word_positions', 102, budget, options.units)

    # DC removal off, the shift at its reset value
    builder.set_global(registers.DC_CTRL, 0x00A)
    channel = 17
    restarts = [builder.configure(unit, channel) for unit in range(8)]
    first = restarts[0]

    # the unit 0 window that is chosen ends 25 samples before the access
    # address end, at bit index target mod 32, and once on the last bit of
    # the ring, so that the payload starts again at bit 0
    targets = [(7, 32), (15, 32), (HISTORY_BITS - 1, HISTORY_BITS), (23, 32), (3, 32), (11, 32), (19, 32), (27, 32)]
    for number, (target, modulus) in enumerate(targets):
        start = builder.place(max(builder.air_free, builder.capture_free - ACCESS_ADDRESS_END,
                                  SAMPLES_PER_QUARTER * (builder.unit_ready[7] + PHASES) - ACCESS_ADDRESS_END),
                              ALIGNED)
        while True:
            chosen = (start + ACCESS_ADDRESS_END - ALIGNED) // SAMPLES_PER_QUARTER - 1
            if ((chosen - first - PHASES) // PHASES) % modulus == target:
                break
            start += SAMPLES_PER_QUARTER
        pdu = builder.random_pdu(True, 6)
        builder.send_at(start, channel, ADVERTISING, pdu)
        if not builder.fits():
            builder.undo()
            check(number >= 4, 'r1_word_positions: only %d packets fit' % number)
            break

    result = builder.finish()
    positions = {}
    for candidate in result.candidates:
        position = (candidate.chosen // PHASES) % 32
        positions[position] = positions.get(position, 0) + 1
    check(sorted(positions) == list(range(32)), 'r1_word_positions: positions %s' % sorted(positions))
    ring_ends = [candidate for kind, candidate, record in result.outcomes
                 if kind == 'record' and candidate.chosen // PHASES % HISTORY_BITS == HISTORY_BITS - 1]
    check(len(ring_ends) == 1, 'r1_word_positions: %d records end on the last bit of the ring' % len(ring_ends))
    check(result.counters[0] == len(builder.sent) and result.counters[1] == 7 * len(builder.sent),
          'r1_word_positions: counters %s' % (result.counters,))
    return builder, result, ['chosen windows at every word position, %d to %d each'
                             % (min(positions.values()), max(positions.values()))]


def alignments(budget, options):
    builder = ScenarioBuilder('r7_alignments', 103, budget, options.units)
    builder.set_global(registers.AA0 + 4, MIDWAY_ADDRESS)
    builder.configure(0, 3)
    builder.configure(1, 24, access_select=1)
    builder.configure(2, 14)
    builder.configure(3, 14)
    builder.configure(5, 33)
    builder.configure(6, 33)
    builder.configure(7, 33)
    ready = max(builder.unit_ready.values())

    plan = [(3, ADVERTISING, alignment) for alignment in (0, 100, 200, 300)]
    plan += [(24, MIDWAY_ADDRESS, 50), (14, ADVERTISING, ALIGNED), (33, ADVERTISING, ALIGNED)]
    optional = [(3, ADVERTISING, alignment) for alignment in (25, 50, 75, 150, 275, 350)]
    optional += [(24, MIDWAY_ADDRESS, alignment) for alignment in (150, 250, 350)]
    for number, (channel, address, alignment) in enumerate(plan + optional):
        earliest = SAMPLES_PER_QUARTER * (ready + PHASES) - ACCESS_ADDRESS_END
        pdu = builder.random_pdu(address == ADVERTISING, 6)
        initial = ble.ADVERTISING_CRC_INIT if address == ADVERTISING else 0x13579B
        builder.send(channel, address, pdu, initial, alignment=alignment, earliest=earliest)
        if not builder.fits():
            builder.undo()
            check(number >= len(plan), 'r7_alignments: only %d packets fit' % number)
            break

    result = builder.finish()
    notes = []
    for kind, candidate, decision in result.outcomes:
        if kind in ('open', 'busy'):
            notes.append('%s unit %d quarter %d distances %s chosen position %d'
                         % (kind, candidate.unit, decision, candidate.distances, candidate.chosen - candidate.first))
    midway = [candidate for candidate in result.candidates if candidate.unit == 1]
    check(midway and all(len(set(candidate.distances)) == 1 for candidate in midway),
          'r7_alignments: midway packet without four equal distances')
    together = {}
    for kind, candidate, decision in result.outcomes:
        if kind in ('open', 'busy'):
            together.setdefault(decision, []).append((candidate.unit, kind))
    groups = [sorted(group) for group in together.values() if len(group) > 1]
    check([(2, 'open'), (3, 'busy')] in groups, 'r7_alignments: units 2 and 3 did not meet')
    check([(5, 'open'), (6, 'busy'), (7, 'busy')] in groups, 'r7_alignments: units 5, 6 and 7 did not meet')
    check(result.counters[0] == len(builder.sent), 'r7_alignments: a packet has no record')
    return builder, result, notes


def two_addresses(budget, options):
    builder = ScenarioBuilder('r6_two_addresses', 104, budget, options.units)
    builder.set_global(registers.AA0 + 4, CONNECTION)
    builder.set_global(registers.AA0 + 8, SECOND_CONNECTION)
    builder.set_global(registers.AA0 + 12, THIRD_CONNECTION)
    watched = [(0, 37, 0), (1, 12, 1), (2, 38, 0), (3, 25, 1), (4, 12, 0), (5, 37, 1), (6, 30, 2), (7, 2, 3)]
    for unit, channel, select in watched:
        builder.configure(unit, channel, select)
    ready = max(builder.unit_ready.values())
    earliest = SAMPLES_PER_QUARTER * (ready + PHASES) - ACCESS_ADDRESS_END

    plan = [(37, ADVERTISING, 150_000), (12, CONNECTION, -150_000), (38, ADVERTISING, -150_000),
            (25, CONNECTION, 150_000), (30, SECOND_CONNECTION, -150_000), (2, THIRD_CONNECTION, 150_000)]
    optional = [(37, ADVERTISING, -150_000), (12, CONNECTION, 150_000), (38, ADVERTISING, 0),
                (25, CONNECTION, -150_000), (30, SECOND_CONNECTION, 150_000), (2, THIRD_CONNECTION, -150_000)]
    expected = {}
    offsets = {}
    for number, (channel, address, offset) in enumerate(plan + optional):
        advertising = address == ADVERTISING
        pdu = builder.random_pdu(advertising, builder.random.randint(6, 12) if advertising else 4)
        initial = ble.ADVERTISING_CRC_INIT if advertising else 0x2468AC
        sent = builder.send(channel, address, pdu, initial, offset_hz=offset, earliest=earliest)
        if not builder.fits():
            builder.undo()
            check(number >= len(plan), 'r6_two_addresses: only %d packets fit' % number)
            break
        offsets[sent.access_end] = offset
        expected[sent.access_end] = next(unit for unit, watch, select in watched
                                         if watch == channel and builder.settings.access_addresses[select] == address)

    result = builder.finish()
    pairs = match_records(result, builder.sent)
    check(len(pairs) == len(builder.sent), 'r6_two_addresses: %d records for %d packets'
          % (len(pairs), len(builder.sent)))
    notes = []
    for sent, record, candidate in pairs:
        check(sent is not None and candidate.unit == expected[sent.access_end],
              'r6_two_addresses: record from the wrong unit')
        notes.append('unit %d offset %+d khz distance %d payload errors %d'
                     % (candidate.unit, offsets[sent.access_end] // 1000, candidate.distance,
                        payload_errors(sent, record)))
    check(result.counters[1] == 0, 'r6_two_addresses: a decoy unit matched')
    return builder, result, notes


def assembly_cycle(builder, sent, word):
    # the cycle in which the capture assembles payload word `word`, after the
    # history word that holds its last bit is complete
    candidate = builder.candidate(sent)
    last_address_bit = candidate.chosen // PHASES
    last_bit = last_address_bit + 32 * word + 32
    if (last_address_bit + 1) % 32:
        last_bit = last_bit // 32 * 32 + 31
    return quarter_end(candidate.chosen_quarter + PHASES * (last_bit - last_address_bit)) + ASSEMBLY_DELAY


def abort(budget, options):
    builder = ScenarioBuilder('r3_abort', 105, budget, options.units)
    builder.configure(0, 5)
    builder.configure(1, 20)
    builder.configure(2, 30)

    def write_inside(sent):
        # about 40 symbols after the access address, well inside the capture
        return builder.free_quarter(sent.access_end // SAMPLES_PER_QUARTER + 160)

    def release(cycle):
        builder.capture_free = 4 * (cycle + 60 + DECISION_DELAY) + 4 * 200

    def disable(unit, channel, cycle):
        builder.write(cycle, registers.unit_address(unit),
                      registers.UnitConfig(False, 0, channel, ble.channel_center(channel)).encode())
        release(cycle)

    # the aborts aim at the cycle that assembles the first payload word, the
    # cycle after it that decodes the length, and the wait for the read of
    # the second word, though they abort wherever inside the capture they land

    # a 40 ns pclk lands writes on every fourth cycle only, and the first
    # packet's chosen phase 0 puts its assembly on one of them
    first = builder.send(5, ADVERTISING, builder.random_pdu(True, 9), unit=0, alignment=ALIGNED + 100)
    disable(0, 5, assembly_cycle(builder, first, 0) - WRITE_LANDING)

    second = builder.send(20, ADVERTISING, builder.random_pdu(True, 9), unit=1)
    builder.configure(3, 9, quarter=write_inside(second))

    third = builder.send(30, ADVERTISING, builder.random_pdu(True, 9), unit=2)
    cycle = assembly_cycle(builder, third, 0) + 1 - WRITE_LANDING
    builder.configure(2, 31, cycle=cycle)
    release(cycle)

    builder.send(31, ADVERTISING, builder.random_pdu(True, 9), unit=2)
    builder.send(9, ADVERTISING, builder.random_pdu(True, 9), unit=3)

    fourth = builder.send(20, ADVERTISING, builder.random_pdu(True, 9), unit=1)
    disable(1, 20, assembly_cycle(builder, fourth, 1) - 12 - WRITE_LANDING)

    builder.send(5, ADVERTISING, builder.random_pdu(True, 9))

    result = builder.finish()
    check(result.counters == (3, 0, 0, 3), 'r3_abort: counters %s' % (result.counters,))
    units = [(record[0] >> 22) & 0x3F for record in result.records]
    channels = [(record[0] >> 16) & 0x3F for record in result.records]
    check(units == [1, 2, 3] and channels == [20, 31, 9], 'r3_abort: records from units %s' % units)
    notes = ['%s unit %d' % (kind, candidate.unit) for kind, candidate, detail in result.outcomes]
    return builder, result, notes


def store_full(budget, options):
    builder = ScenarioBuilder('store_full', 106, options.fill_cycles if options.store_fill else budget, options.units)
    builder.scenario.ready.append((0, 0))
    if options.store_fill:
        # nine-word records against a 21-word reserve leave the last accepted
        # and the first refused capture more than the drain's hold apart
        builder.set_global(registers.CAP_LEN, 19)
        pdu_length = 23
        refused_wanted = 3
    else:
        pdu_length = 9
        refused_wanted = 0
    channels = [10, 22, 37, 29]
    for unit, channel in enumerate(channels):
        builder.configure(unit, channel)
    ready = max(builder.unit_ready.values())
    earliest = SAMPLES_PER_QUARTER * (ready + PHASES) - ACCESS_ADDRESS_END

    words_per_record = 2 + builder.capture_words(bytes([0, pdu_length]))
    accepted = 0
    refused = 0
    index = 0
    while True:
        free = 3072 - words_per_record * accepted
        if options.store_fill and refused >= refused_wanted:
            break
        channel = channels[index % len(channels)]
        builder.drain_cycles = 8 * words_per_record * (accepted + 1) + 1000
        builder.send(channel, ADVERTISING, builder.random_pdu(True, pdu_length), earliest=earliest)
        if not builder.fits():
            builder.undo()
            break
        if free >= builder.settings.reserve():
            accepted += 1
        else:
            refused += 1
        index += 1
    check(accepted >= 4, 'store_full: only %d packets fit' % accepted)

    builder.drain_cycles = 8 * words_per_record * accepted + 1000
    drain_start = max(builder.air_free, builder.capture_free) // 4 + 3 * CYCLES_PER_QUARTER + DECISION_DELAY + 200
    builder.scenario.ready.append((drain_start, 0x6D5A3B96))
    result = builder.finish()
    check(result.counters == (accepted, 0, refused, 0), 'store_full: counters %s' % (result.counters,))
    return builder, result, ['%d records of %d words, %d refused, drain from cycle %d'
                             % (accepted, words_per_record, refused, drain_start)]


def invalid_cycles(budget, options):
    builder = ScenarioBuilder('invalid_cycles', 107, budget, options.units)
    builder.set_global(registers.DC_CTRL, 0x107)
    builder.set_global(registers.IQ_COEF, (37 & 0x3FF) | ((-21 & 0x3FF) << 16))
    channels = [3, 30, 37, 18]
    for unit, channel in enumerate(channels):
        builder.configure(unit, channel)
    ready = max(builder.unit_ready.values())
    earliest = SAMPLES_PER_QUARTER * (ready + PHASES) - ACCESS_ADDRESS_END

    invalid = []
    index = 0
    while True:
        channel = channels[index % len(channels)]
        sent = builder.send(channel, ADVERTISING, builder.random_pdu(True, 12), earliest=earliest, gap_symbols=4)
        if not builder.fits():
            builder.undo()
            break
        start_cycle = sent.packet.start // 4
        end_cycle = (sent.packet.start + len(sent.packet.bits) * 400) // 4
        access_cycle = sent.access_end // 4

        # a short span in the preamble and access address of every other
        # packet, one on a quarter mark, one a whole quarter long, and some
        # in the payload
        if index % 2:
            invalid.append((access_cycle - builder.random.randint(300, 3500), builder.random.randint(1, 3)))
        mark = (access_cycle // CYCLES_PER_QUARTER + 12) * CYCLES_PER_QUARTER + CYCLES_PER_QUARTER - 1
        invalid.append((mark - builder.random.randint(0, 2), builder.random.randint(1, 4)))
        invalid.append((access_cycle + builder.random.randint(2000, 4000), CYCLES_PER_QUARTER))
        for _ in range(3):
            invalid.append((builder.random.randint(access_cycle + 4200, end_cycle), builder.random.randint(1, 8)))
        invalid.append((end_cycle + 120, builder.random.randint(100, 300)))
        index += 1
        check(start_cycle < access_cycle, 'invalid_cycles: packet order')

    invalid.append((20, 5))
    invalid.sort()
    merged = []
    for first, count in invalid:
        if merged and first <= merged[-1][0] + merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][0] + merged[-1][1], first + count) - merged[-1][0])
        else:
            merged.append((first, count))
    builder.scenario.invalid = merged

    result = builder.finish()
    check(result.counters[0] == len(builder.sent), 'invalid_cycles: %d records for %d packets'
          % (result.counters[0], len(builder.sent)))
    notes = []
    for sent, record, candidate in match_records(result, builder.sent):
        notes.append('unit %d distances %s payload errors %d'
                     % (candidate.unit, candidate.distances, payload_errors(sent, record)))
    return builder, result, ['%d invalid spans' % len(merged)] + notes


def store_ring(budget, options):
    builder = ScenarioBuilder('store_ring', 110, options.ring_cycles, options.units)
    # a capture length of 0 acts as 1
    builder.set_global(registers.CAP_LEN, 0)
    builder.scenario.ready.append((0, 0x5B6DB6AD))
    unit = options.units - 1
    channel = 26
    builder.configure(unit, channel)

    # the preamble and access address over and over, each copy with a few
    # bits changed, give a match every 40 symbols, and the next copy is the
    # one-word payload of the one before
    pattern = ble.search_pattern(ADVERTISING)
    copies = -(-RING_WORDS // 3) + 1
    bits = []
    for _ in range(copies):
        changed = builder.random.sample(range(len(pattern)), builder.random.randint(0, 3))
        bits.extend(bit ^ (position in changed) for position, bit in enumerate(pattern))
    ready = SAMPLES_PER_QUARTER * (builder.unit_ready[unit] + PHASES) - ACCESS_ADDRESS_END
    start = builder.place(ready, ALIGNED)
    builder.send_bits(start, channel, bits, 1, gap_symbols=4)
    builder.capture_free = start + SAMPLES_PER_SYMBOL * (len(bits) + 36)

    result = builder.finish()
    records = result.counters[0]
    words = sum(len(record) for record in result.records)
    check(records >= copies - 2 and words > RING_WORDS - 6, 'store_ring: %d records of %d words' % (records, words))
    check(all(len(record) == 3 for record in result.records), 'store_ring: a record is not three words long')
    return builder, result, ['%d records, %d words' % (records, words)]


def best_run(candidate):
    best = candidate.distance
    start = candidate.distances.index(best)
    length = 1
    while start + length < len(candidate.distances) and candidate.distances[start + length] == best:
        length += 1
    return length


def release_rule(scenario, units):
    # the same scenario under release 1.0's choice of an even run
    saved = correlate.EVEN_RUN
    correlate.EVEN_RUN = 'earlier'
    try:
        return run(scenario, units=units)
    finally:
        correlate.EVEN_RUN = saved


def short_header_bits(builder, channel):
    # a header and one byte, whitened from payload bit 0, whose length field gives a two-word capture
    header = [0x02, SHORT_PDU, builder.random.getrandbits(8)]
    return ble.whiten(ble.bytes_to_bits(bytes(header)), channel)


def restart_after_capture(builder, unit, channel):
    # the write lands once the last capture has committed
    builder.configure(unit, channel, quarter=builder.capture_free // SAMPLES_PER_QUARTER + 2 * PHASES)


def probe_packet(builder, unit, channel):
    # a short packet whose run is odd at the reference alignment and two long on the mark,
    # both chosen in the same quarter, each tried alone on a fresh unit
    for attempt in range(100):
        pdu = builder.limited_pdu(True, SHORT_PDU, channel, ADVERTISING, ble.ADVERTISING_CRC_INIT)
        found = []
        for alignment in (PROBE_REFERENCE, 0):
            trial = ScenarioBuilder('probe_trial', attempt, 10 ** 6, builder.units)
            trial.configure(unit, channel)
            sent = trial.send(channel, ADVERTISING, pdu, offset_hz=MARK_OFFSET, alignment=alignment, unit=unit)
            trial.scenario.end = trial.activity_end()
            result = run(trial.scenario, units=builder.units)
            pairs = [(item, candidate) for item, record, candidate in match_records(result, trial.sent)
                     if item is not None]
            if result.issues or len(pairs) != 1:
                break
            found.append(pairs[0][1].chosen_quarter - sent.access_end // SAMPLES_PER_QUARTER)
            found.append(best_run(pairs[0][1]))
        if len(found) != 4:
            continue
        odd_quarter, odd_run, even_quarter, even_run = found
        if odd_run % 2 == 1 and even_run == 2 and odd_quarter == even_quarter:
            return pdu
    raise CaseError('exact_mark: no probe packet for unit %d' % unit)


def exact_mark(budget, options):
    builder = ScenarioBuilder('exact_mark', 111, budget, options.units)
    mark_units = [(0, 8), (1, 21)]
    busy_unit, busy_channel = 2, 30
    probe_units = [(3, 5), (4, 13), (5, 22), (6, 31)]
    for unit, channel in mark_units + [(busy_unit, busy_channel)] + probe_units:
        builder.configure(unit, channel)
    ready = max(builder.unit_ready.values())
    earliest = SAMPLES_PER_QUARTER * (ready + PHASES) - ACCESS_ADDRESS_END

    # the boundary on each of the four quarter marks of a symbol, above the channel's center. The run of two
    # comes while the slicer's envelopes still rise through the preamble, so the unit restarts before each packet.
    marks = []
    for unit, channel in mark_units:
        for alignment in (0, 100, 200, 300):
            if alignment:
                restart_after_capture(builder, unit, channel)
            pdu = builder.limited_pdu(True, 9, channel, ADVERTISING, ble.ADVERTISING_CRC_INIT)
            marks.append(builder.send(channel, ADVERTISING, pdu, offset_hz=MARK_OFFSET, alignment=alignment,
                                      earliest=earliest, unit=unit))

    # three patterns 64 bits apart on one unit: the second is decided in the last quarter of the
    # first capture's busy window, which release 1.0 ends a quarter earlier
    pattern = ble.search_pattern(ADVERTISING)
    bits = []
    for _ in range(3):
        bits += pattern + short_header_bits(builder, busy_channel)
    bits += ble.whiten([builder.random.getrandbits(1) for _ in range(44)], busy_channel)
    start = builder.place(max(builder.air_free, builder.capture_free - ACCESS_ADDRESS_END), 0)
    busy_stream = builder.send_bits(start, busy_channel, bits, SHORT_WORDS, offset_hz=MARK_OFFSET)
    busy_stream.access_address = ADVERTISING

    # probe groups: an odd run and an even run on one unit, each disabled at the same cycle after the end of
    # its last payload quarter, then enabled again. A packet sent again at the same alignment has its chosen
    # window as far from its access address end. The groups of a round go to different units, so that one
    # unit's restart overlaps the others' packets.
    groups = {}
    pdus = {}
    chosen = {}
    for first in range(0, PROBE_GROUPS, len(probe_units)):
        members = list(range(first, min(PROBE_GROUPS, first + len(probe_units))))
        for alignment in (PROBE_REFERENCE, 0):
            for group, (unit, channel) in zip(members, probe_units):
                if unit not in pdus:
                    pdus[unit] = probe_packet(builder, unit, channel)
                sent = builder.send(channel, ADVERTISING, pdus[unit], offset_hz=MARK_OFFSET, alignment=alignment,
                                    unit=unit)
                if (unit, alignment) not in chosen:
                    chosen[unit, alignment] = (builder.candidate(sent).chosen_quarter
                                               - sent.access_end // SAMPLES_PER_QUARTER)
                last = sent.access_end // SAMPLES_PER_QUARTER + chosen[unit, alignment] + PHASES * 32 * SHORT_WORDS
                cycle = quarter_end(last) + PROBE_FIRST + PROBE_STEP * group
                builder.write(cycle, registers.unit_address(unit),
                              registers.UnitConfig(False, 0, channel, ble.channel_center(channel)).encode(), group)
                builder.configure(unit, channel, quarter=last + PHASES + (DECISION_DELAY + 200) // CYCLES_PER_QUARTER)
                groups.setdefault(group, []).append((sent, alignment))
                check(builder.fits(), 'exact_mark: probe group %d does not fit' % group)

    result = builder.finish()
    earlier = release_rule(builder.scenario, options.units)
    notes = []

    # every mark packet reads exactly, from the later of two positions that release 1.0 does not choose
    pairs = {sent.access_end: (record, candidate) for sent, record, candidate in match_records(result, builder.sent)
             if sent is not None}
    earlier_pairs = {sent.access_end: candidate for sent, record, candidate in match_records(earlier, builder.sent)
                     if sent is not None}
    phases = set()
    for sent in marks:
        check(sent.access_end in pairs, 'exact_mark: no record of the packet at %d' % sent.packet.start)
        record, candidate = pairs[sent.access_end]
        check(best_run(candidate) == 2, 'exact_mark: distances %s are not an even run' % candidate.distances)
        check(payload_errors(sent, record) == 0, 'exact_mark: the packet at %d reads wrong' % sent.packet.start)
        check(earlier_pairs[sent.access_end].chosen == candidate.chosen - 1,
              'exact_mark: release 1.0 does not choose the earlier position at %d' % sent.packet.start)
        phases.add(candidate.chosen_quarter % PHASES)
        notes.append('mark unit %d phase %d distances %s' % (candidate.unit, candidate.chosen_quarter % PHASES,
                                                            candidate.distances))
    check(phases == set(range(PHASES)), 'exact_mark: chosen phases %s' % sorted(phases))

    # the second pattern is dropped in the last quarter of the busy window, release 1.0 opens a capture on it
    def busy_outcomes(outcomes):
        return [(kind, candidate.decision) for kind, candidate, detail in outcomes
                if candidate.unit == busy_unit and kind in ('open', 'busy')]
    later_kinds = busy_outcomes(result.outcomes)
    earlier_kinds = busy_outcomes(earlier.outcomes)
    first_capture = next(candidate for kind, candidate, detail in result.outcomes
                         if kind == 'open' and candidate.unit == busy_unit)
    window_end = first_capture.chosen_quarter + PHASES * 32 * SHORT_WORDS + 2
    check([kind for kind, decision in later_kinds] == ['open', 'busy', 'open'] and later_kinds[1][1] == window_end,
          'exact_mark: busy window outcomes %s, window end %d' % (later_kinds, window_end))
    check([kind for kind, decision in earlier_kinds][:2] == ['open', 'open'],
          'exact_mark: release 1.0 outcomes of the busy window %s' % earlier_kinds)
    notes.append('busy window ends at quarter %d, outcomes %s' % (window_end, later_kinds))

    # each group's two captures end their last payload quarter at the same phase, the first from an
    # odd run that both rules choose alike, the second from an even run
    candidates = {sent.access_end: candidate for sent, record, candidate in match_records(result, builder.sent)
                  if sent is not None}
    for group, pair in sorted(groups.items()):
        check(all(sent.access_end in candidates for sent, alignment in pair), 'exact_mark: group %d lacks a record' % group)
        for sent, alignment in pair:
            candidate = candidates[sent.access_end]
            expected = sent.access_end // SAMPLES_PER_QUARTER + chosen[candidate.unit, alignment]
            check(candidate.chosen_quarter == expected, 'exact_mark: group %d chose quarter %d, not %d'
                  % (group, candidate.chosen_quarter, expected))
        (reference, _), (sent, _) = pair
        odd = candidates[reference.access_end]
        even = candidates[sent.access_end]
        check(best_run(odd) % 2 == 1 and best_run(even) == 2,
              'exact_mark: group %d distances %s and %s' % (group, odd.distances, even.distances))
        check(odd.chosen_quarter % PHASES == even.chosen_quarter % PHASES,
              'exact_mark: group %d ends at phases %d and %d' % (group, odd.chosen_quarter % PHASES,
                                                                even.chosen_quarter % PHASES))
        check(earlier_pairs[reference.access_end].chosen == odd.chosen
              and earlier_pairs[sent.access_end].chosen == even.chosen - 1,
              'exact_mark: group %d does not tell the rules apart' % group)
    optional = [group for group in result.groups if group is not None]
    check(sorted(optional) == sorted(list(range(PROBE_GROUPS)) * 2) and result.counters[3] == 0,
          'exact_mark: probe groups %s, aborts %d' % (optional, result.counters[3]))
    notes.append('%d probe groups, writes %d to %d cycles after the last payload quarter'
                 % (PROBE_GROUPS, PROBE_FIRST, PROBE_FIRST + PROBE_STEP * (PROBE_GROUPS - 1)))
    return builder, result, notes


def release_limit(scenario, units):
    # the same scenario under release 1.2, whose capture ends at the length field or CAP_LEN alone
    saved = receiver.capture_limit
    receiver.capture_limit = lambda capture_length, channel: max(capture_length, 1)
    try:
        return run(scenario, units=units)
    finally:
        receiver.capture_limit = saved


def length_misread(budget, options):
    builder = ScenarioBuilder('length_misread', 113, budget, options.units)
    builder.set_global(registers.THRESHOLD, 4)
    builder.set_global(registers.AA0 + 4, ADVERTISING)
    builder.set_global(registers.CAP_LEN, LONGEST_DATA_WORDS)
    long_unit, longest_unit = 0, 1
    builder.configure(long_unit, LONG_FIELD_CHANNEL)
    builder.configure(longest_unit, LONGEST_CHANNEL)

    # the packet with the long length field as early as its unit allows
    ready = SAMPLES_PER_QUARTER * (builder.unit_ready[long_unit] + PHASES) - ACCESS_ADDRESS_END
    start = builder.place(ready, LONG_FIELD_ALIGNMENT)
    long_field = builder.send_at(start, LONG_FIELD_CHANNEL, ADVERTISING, LONG_FIELD_PDU, offset_hz=LONG_FIELD_OFFSET)

    # the longest advertising PDU on another unit, decided after the bounded capture's busy window and inside
    # the capture that release 1.2 reads
    builder.capture_free = long_field.access_end + SAMPLES_PER_SYMBOL * (32 * ble.ADVERTISING_WORDS + 2)
    pdu = builder.limited_pdu(True, ble.ADVERTISING_LONGEST_PDU, LONGEST_CHANNEL, ADVERTISING,
                              ble.ADVERTISING_CRC_INIT)
    longest = builder.send(LONGEST_CHANNEL, ADVERTISING, pdu, alignment=ALIGNED, unit=longest_unit)
    check(longest.access_end < long_field.access_end + SAMPLES_PER_SYMBOL * 32 * LONG_FIELD_WORDS,
          'length_misread: the second packet comes after the lengthened capture')
    check(builder.fits(), 'length_misread: the scenario does not fit')

    result = builder.finish()
    earlier = release_limit(builder.scenario, options.units)
    check(not earlier.issues, 'length_misread: %s' % '; '.join(earlier.issues))

    def lengths(outcome):
        return {sent.access_end: record[0] & 0xFF for sent, record, candidate in match_records(outcome, builder.sent)
                if sent is not None}

    bounded = lengths(result)
    unbounded = lengths(earlier)
    check(bounded == {long_field.access_end: ble.ADVERTISING_WORDS, longest.access_end: ble.ADVERTISING_WORDS}
          and result.counters == (2, 0, 0, 0),
          'length_misread: lengths %s and counters %s under the bound' % (sorted(bounded.values()), result.counters))
    check(unbounded == {long_field.access_end: LONG_FIELD_WORDS} and earlier.counters == (1, 1, 0, 0),
          'length_misread: lengths %s and counters %s under release 1.2'
          % (sorted(unbounded.values()), earlier.counters))
    for sent, record, candidate in match_records(result, builder.sent):
        check(payload_errors(sent, record) == 0, 'length_misread: the packet at %d reads wrong' % sent.packet.start)
    return builder, result, ['length field of %d bytes, capture of %d words, %d under release 1.2; '
                             'the longest PDU %d symbols later'
                             % (LONG_FIELD, ble.ADVERTISING_WORDS, LONG_FIELD_WORDS,
                                (longest.access_end - long_field.access_end) // SAMPLES_PER_SYMBOL)]


def sent_record(sent, record):
    # header and timestamp as the model gives them, every payload bit up to the CRC's last as sent, and the
    # rest of the last word, which holds no sent bit, as the model reads it
    body = sent.body_bits
    words = []
    for index, word in enumerate(record[2:]):
        value = 0
        for position in range(32):
            bit = 32 * index + position
            value |= (body[bit] if bit < len(body) else (word >> position) & 1) << position
        words.append(value)
    return record[:2] + words


def sent_records(name, builder, result, owners, largest=None, excused=()):
    # every packet gets one record of its unit (owners, in the order sent) and channel, whose payload is the
    # bits sent, at distance 0 or at most the packet's entry in largest; these records, not the model's, go
    # into the case file. An excused packet, a known weakness, may get none, and the bench then expects none
    pairs = match_records(result, builder.sent)
    found = [sent for sent, record, candidate in pairs if sent is not None]
    missing = [sent for sent in builder.sent if id(sent) not in {id(item) for item in found}]
    check(all(id(sent) in excused for sent in missing), '%s: %d records for %d packets'
          % (name, len(found), len(builder.sent)))
    check(len(pairs) == len(found) == len(set(id(sent) for sent in found)),
          '%s: %d records for %d packets' % (name, len(pairs), len(builder.sent)))
    check(result.counters == (len(found), 0, 0, 0), '%s: counters %s' % (name, result.counters))
    unit_of = {id(sent): unit for sent, unit in zip(builder.sent, owners)}
    limit_of = {id(sent): limit for sent, limit in zip(builder.sent, largest or [0] * len(builder.sent))}
    records = []
    for sent, record, candidate in pairs:
        label = '%s: the packet at %d' % (name, sent.packet.start)
        unit = unit_of[id(sent)]
        check(candidate.unit == unit and candidate.distance <= limit_of[id(sent)],
              '%s is matched by unit %d at distance %d, not by unit %d at %d or less'
              % (label, candidate.unit, candidate.distance, unit, limit_of[id(sent)]))
        words = ble.capture_limit(sent.length, sent.channel)
        check((record[0] >> 16) & 0x3F == sent.channel and record[0] & 0xFF == words,
              '%s has the header %08X' % (label, record[0]))
        expected = sent_record(sent, record)
        if expected != record:
            received = record_bits(record)
            body = sent.body_bits
            wrong = [bit for bit in range(min(len(received), len(body))) if received[bit] != body[bit]]
            raise CaseError('%s reads payload bits %s wrong' % (label, wrong))
        records.append(expected)
    return records


def clean_packets(budget, options):
    builder = ScenarioBuilder('clean_packets', 114, options.clean_cycles, options.units)

    # the model takes global writes only before the first restart, so CAP_LEN holds the longest random PDU
    # for the given packet too, whose record then carries every bit up to its CRC
    builder.set_global(registers.AA0 + 4, CONNECTION)
    builder.set_global(registers.CAP_LEN, ble.payload_words(RANDOM_LONGEST_PDU))
    builder.configure(PACKET_UNIT, PACKET_CHANNEL, center=PACKET_CENTER)

    # the given air bits fix the header and the first 14 payload bytes, the other six are random
    air = [int(bit) for bit in PACKET_AIR_BITS]
    plain = ble.whiten(air, PACKET_CHANNEL)
    known = bytes(sum(plain[8 * index + position] << position for position in range(8))
                  for index in range(len(plain) // 8))
    check(known[0] == PACKET_HEADER and known[1] == PACKET_LENGTH,
          'clean_packets: header %02X %02X' % (known[0], known[1]))
    pdu = known + bytes(builder.random.getrandbits(8) for _ in range(2 + PACKET_LENGTH - len(known)))

    # the random packets' unit is another one, on a data channel and the second access address
    taken = (PACKET_UNIT, PAIR_UNIT, LOW_UNIT, TOUCH_UNIT)
    unit = builder.random.choice([other for other in range(options.units) if other not in taken])
    channel = builder.random.randrange(ble.ADVERTISING_CHANNELS[0])
    builder.configure(unit, channel, 1)
    crc_initial = builder.random.getrandbits(24)

    # the first symbol starts 64 samples after a quarter mark, once the unit has written 40 symbols
    start = builder.place(SAMPLES_PER_QUARTER * builder.unit_ready[PACKET_UNIT], PACKET_ALIGNMENT)
    reported = builder.send_at(start, PACKET_CHANNEL, ADVERTISING, pdu)
    check(reported.body_bits[:len(air)] == air and start % SAMPLES_PER_QUARTER == PACKET_ALIGNMENT,
          'clean_packets: the first packet is not the one given')

    # an empty PDU at no offset on a quarter mark, the longest at +150 kHz at a random symbol phase, then -150 and
    # +150 kHz each 150 us after the packet before, so that the envelopes left by one offset meet the other
    mark = SAMPLES_PER_QUARTER * builder.random.randrange(PHASES)
    first = builder.send(channel, CONNECTION, builder.random_pdu(False, 0), crc_initial, alignment=mark, unit=unit)
    after_first = first.packet.start + SAMPLES_PER_SYMBOL * len(first.packet.bits) + ble.interframe_samples()
    previous = builder.send(channel, CONNECTION, builder.random_pdu(False, RANDOM_LONGEST_PDU), crc_initial,
                            offset_hz=150_000, alignment=builder.random.randrange(SAMPLES_PER_SYMBOL),
                            earliest=after_first)

    # each length is drawn again until the packet fits with room for the shortest one after it
    shortest = ble.interframe_samples() + packet_length(len(ble.air_bits(CONNECTION, bytes(3), channel, 0)))
    for offset, reserve in ((-150_000, shortest), (150_000, 0)):
        for _ in range(100):
            pdu = builder.random_pdu(False, builder.random.randint(1, RANDOM_LONGEST_PDU))
            sent = builder.reply(previous, pdu, crc_initial, offset)
            if builder.fits(reserve):
                break
            builder.undo()
        else:
            raise CaseError('clean_packets: no packet at %+d kHz fits' % (offset // 1000))
        previous = sent
    offsets = [0, 150_000, -150_000, 150_000]
    clean_count = len(builder.sent)

    # then the pairs at opposite offsets, the low-level packets and the touching pairs, in the same run, since
    # the sign-off bench takes twelve runs at most
    builder.budget = options.clean_cycles + options.pairs_cycles
    pair_list, reference = send_opposite_pairs(builder)
    pairs_end = len(builder.sent)
    builder.budget += options.low_cycles
    low_list = send_low_packets(builder)
    low_end = len(builder.sent)
    builder.budget += options.touching_cycles
    touch_list, touch_reference = send_touching_pairs(builder)

    result = builder.finish()
    largest = record_distances(reference.finish(), reference.sent)
    check(None not in largest, 'clean_packets: the reference reads %d of %d pair packets'
          % (len(largest) - largest.count(None), len(largest)))
    touch_largest = record_distances(touch_reference.finish(), touch_reference.sent)
    check(None not in touch_largest, 'clean_packets: the reference reads %d of %d touching packets'
          % (len(touch_largest) - touch_largest.count(None), len(touch_largest)))
    owners = ([PACKET_UNIT] + [unit] * len(offsets) + [PAIR_UNIT] * (pairs_end - clean_count)
              + [LOW_UNIT] * (low_end - pairs_end) + [TOUCH_UNIT] * (len(builder.sent) - low_end))
    limits = [0] * clean_count + largest + [0] * (low_end - pairs_end) + touch_largest

    # a second packet whose signal starts where the first one ends, at the phase where the first one ended,
    # has no far sample at the junction and is a known weakness of the slicer
    unchanged = [index for index, (separation, offset) in enumerate(touch_list)
                 if separation == 0 and not junction_far(*builder.sent[low_end + 2 * index:low_end + 2 * index + 2],
                                                         builder.settings)]
    excused = {id(builder.sent[low_end + 2 * index + 1]) for index in unchanged}
    for index in unchanged:
        limits[low_end + 2 * index + 1] = builder.settings.threshold
    builder.scenario.records = sent_records('clean_packets', builder, result, owners, limits, excused)
    record = builder.scenario.records[0]
    check(len(record) == 2 + ble.payload_words(PACKET_LENGTH) and record_bits(record)[:len(air)] == air,
          'clean_packets: record %s' % record)

    # the offsets meet 150 us apart in both orders
    random_sent = builder.sent[1:clean_count]
    gaps = [after.packet.start - before.packet.start - SAMPLES_PER_SYMBOL * len(before.packet.bits)
            for before, after in zip(random_sent, random_sent[1:])]
    pairs = {(before, after) for before, after, gap in zip(offsets, offsets[1:], gaps)
             if gap == ble.interframe_samples()}
    check({(150_000, -150_000), (-150_000, 150_000)} <= pairs, 'clean_packets: offset pairs %s' % sorted(pairs))

    notes = ['unit %d channel %d, record %s' % (PACKET_UNIT, PACKET_CHANNEL, ' '.join('%08X' % word for word in record)),
             'then unit %d channel %d' % (unit, channel)]
    for sent, offset, record, gap in zip(random_sent, offsets, builder.scenario.records[1:], [None] + gaps):
        notes.append('%+4d kHz, PDU of %2d bytes, %2d words, first symbol %2d samples after a quarter mark%s'
                     % (offset // 1000, len(sent.pdu) - 2, record[0] & 0xFF, sent.packet.start % SAMPLES_PER_QUARTER,
                        '' if gap is None else ', %d samples after the packet before' % gap))

    # release 2.0's slicer loses a second packet of a pair or reads it at a larger distance; release 2.1's
    # distances are shown and not judged
    reads = record_reads(result, builder.sent)
    release22 = record_reads(release_run(builder.scenario, options.units, '2.2'), builder.sent)
    release21 = record_reads(release_run(builder.scenario, options.units, '2.1'), builder.sent)
    release20 = record_reads(release_run(builder.scenario, options.units, '2.0'), builder.sent)
    distances = [read[0] for read in reads[clean_count:pairs_end]]
    check(any(before is None or before[0] > after for before, after in zip(release20[clean_count + 1:pairs_end:2],
                                                                           distances[1::2])),
          'clean_packets: release 2.0 reads every second packet of a pair as well')
    notes.append('then unit %d channel %d' % (PAIR_UNIT, PAIR_CHANNEL))
    for index, (gap, fraction, offset) in enumerate(pair_list):
        first, second = builder.sent[clean_count + 2 * index:clean_count + 2 * index + 2]
        if fraction is None:
            timing = '%2d us from bit to bit' % gap
        else:
            timing = '%4.2f us to the signal' % (gap + fraction / SAMPLES_PER_SYMBOL)
        signal_end = first.packet.start + packet_length(len(first.packet.bits))
        silence = (second.packet.start - signal_end) / SAMPLES_PER_SYMBOL
        pair = slice(2 * index, 2 * index + 2)
        sent_pair = slice(clean_count + 2 * index, clean_count + 2 * index + 2)
        notes.append('%s, %+d then %+d kHz, PDUs of %2d and %2d bytes, signals %5.2f us apart, first symbol %3d '
                     'samples after a quarter mark, distances %s, reference %s, release 2.2 %s, release 2.1 %s, '
                     'release 2.0 %s'
                     % (timing, offset // 1000, -offset // 1000, first.pdu[1], second.pdu[1], silence,
                        first.packet.start % SAMPLES_PER_QUARTER, both(distances[pair]), both(largest[pair]),
                        both_reads(release22[sent_pair]), both_reads(release21[sent_pair]),
                        both_reads(release20[sent_pair])))

    # release 2.2's slicer misreads low-level packets and loses or misplaces touching ones
    low = slice(pairs_end, low_end)
    touch = slice(low_end, len(builder.sent))
    low_worse = [sent for sent, before, after in zip(builder.sent[low], release22[low], reads[low])
                 if worse(before, after)]
    check(low_worse, 'clean_packets: release 2.2 reads every low-level packet as well')
    touch_worse = [sent for sent, before, after in zip(builder.sent[touch][1::2], release22[touch][1::2],
                                                       reads[touch][1::2]) if worse(before, after)]
    check(touch_worse, 'clean_packets: release 2.2 reads every second packet of a touching pair as well')

    # the release checks count a record only where it differs before its last word: a lost packet, another
    # distance in the header, or a wrong payload bit before the last word
    early = [sent for sent, before, after in zip(builder.sent[pairs_end:], release22[pairs_end:], reads[pairs_end:])
             if worse(before, after) and (before is None or before[0] != after[0] or before[2])]
    check(early, 'clean_packets: release 2.2 reads every low-level and touching packet alike before its last word')

    notes.append('then unit %d channel %d, CENTER %d' % (LOW_UNIT, LOW_CHANNEL, LOW_CENTER))
    for sent, offset, read, old in zip(builder.sent[low], low_list, reads[low], release22[low]):
        notes.append('%+4d kHz, level %d, PDU of %2d bytes, first symbol %3d samples after a quarter mark, '
                     'distance %d, release 2.2 %s' % (offset // 1000, sent.packet.amplitude, sent.pdu[1],
                                                      sent.packet.start % SAMPLES_PER_QUARTER, read[0],
                                                      read_text(old)))
    worse_ids = {id(sent) for sent in low_worse}
    low_far = [offset for sent, offset in zip(builder.sent[low], low_list) if offset and id(sent) in worse_ids]
    notes.append('release 2.2 reads %d of %d low-level packets worse, %d of the %d at +-150 kHz'
                 % (len(low_worse), low_end - pairs_end, len(low_far), sum(1 for offset in low_list if offset)))

    notes.append('then unit %d channel %d' % (TOUCH_UNIT, TOUCH_CHANNEL))
    for index, (separation, offset) in enumerate(touch_list):
        pair = slice(low_end + 2 * index, low_end + 2 * index + 2)
        first, second = builder.sent[pair]
        notes.append('%d samples apart, %+d then %+d kHz, PDUs of %2d and %2d bytes, first symbol %3d samples after '
                     'a quarter mark, distances %s, reference %s, release 2.2 %s'
                     % (separation, offset // 1000, -offset // 1000, first.pdu[1], second.pdu[1],
                        first.packet.start % SAMPLES_PER_QUARTER, both_reads(reads[pair]),
                        both(touch_largest[2 * index:2 * index + 2]), both_reads(release22[pair])))
    notes.append('release 2.2 reads %d of %d second packets of touching pairs worse'
                 % (len(touch_worse), len(touch_list)))
    for index in unchanged:
        read = reads[low_end + 2 * index + 1]
        notes.append('known weakness: touching pair %d meets at an unchanged phase, and its second packet is %s'
                     % (index + 1, read_text(read)))
    return builder, result, notes


def send_level(builder, unit, channel, pdu, offset, level, seed, alignment, earliest, gap_symbols=2):
    # an advertising packet at a level and noise of its own, as early as the unit and the last capture allow
    ready = SAMPLES_PER_QUARTER * (builder.unit_ready[unit] + PHASES) - ACCESS_ADDRESS_END
    start = builder.place(max(earliest, ready, builder.air_free, builder.capture_free - ACCESS_ADDRESS_END),
                          alignment)
    return builder.send_at(start, channel, ADVERTISING, pdu, offset_hz=offset, gap_symbols=gap_symbols,
                           amplitude=level, noise=seed)


def send_low_packets(builder):
    # a third of the packets at each offset, each at its own level and noise, and after each signal a quiet of
    # LOW_QUIET us; each access address ends after the capture of the packet before
    builder.configure(LOW_UNIT, LOW_CHANNEL, center=LOW_CENTER)
    offsets = []
    earliest = 0
    for _ in range(LOW_ROUNDS):
        for offset in LOW_OFFSETS:
            pdu = builder.random_pdu(True, builder.random.randint(0, ble.ADVERTISING_LONGEST_PDU))
            level = builder.random.randint(*LOW_LEVELS)
            seed = builder.random.randrange(1, 1 << 32)
            alignment = builder.random.randrange(SAMPLES_PER_SYMBOL)
            sent = send_level(builder, LOW_UNIT, LOW_CHANNEL, pdu, offset, level, seed, alignment, earliest)
            check(builder.fits(), 'clean_packets: low-level packet %d does not fit' % (len(offsets) + 1))
            offsets.append(offset)
            signal_end = sent.packet.start + packet_length(len(sent.packet.bits))
            earliest = signal_end + SAMPLES_PER_SYMBOL * builder.random.randint(*LOW_QUIET)
    return offsets


def junction_far(first, second, settings):
    # whether the first sample of the second signal, played straight after the first, lies far from the channel
    first_i, first_q = packet_samples(first.packet.bits, first.packet.increment, first.packet.amplitude,
                                      first.packet.noise, first.packet.start)
    second_i, second_q = packet_samples(second.packet.bits, second.packet.increment, second.packet.amplitude,
                                        second.packet.noise, second.packet.start)
    check(second.packet.start == first.packet.start + len(first_i), 'clean_packets: the signals do not touch')
    length = (len(first_i) + SAMPLES_PER_SYMBOL) // 4 * 4
    samples_i = numpy.concatenate((first_i, second_i))[:length]
    samples_q = numpy.concatenate((first_q, second_q))[:length]
    frequency, valid = front_end(samples_i, samples_q, numpy.ones(length // 4, dtype=bool), settings)
    offset = int(frequency[len(first_i)]) - ble.channel_center(second.channel)
    return offset < -channel_unit.FAR_LIMIT or offset >= channel_unit.FAR_LIMIT


def send_touching_pairs(builder):
    # every separation in both orders, and a reference that plays the same packets with each second signal
    # 150 us and the separation after the end of the first, at the same symbol phase
    builder.configure(TOUCH_UNIT, TOUCH_CHANNEL)
    reference = ScenarioBuilder(builder.scenario.name + '_touching_reference', 116, 1 << 40, builder.units)
    reference.configure(TOUCH_UNIT, TOUCH_CHANNEL)
    pairs = []
    previous = None
    reference_previous = None
    for separation in range(TOUCH_SEPARATIONS):
        for _ in range(TOUCH_REPEATS):
            for offset in (-PAIR_OFFSET, PAIR_OFFSET):
                pdus = [builder.random_pdu(True, builder.random.randint(0, ble.ADVERTISING_LONGEST_PDU))
                        for _ in range(2)]
                seeds = [builder.random.randrange(1, 1 << 32) for _ in range(2)]
                alignment = builder.random.randrange(SAMPLES_PER_SYMBOL)

                earliest = 0 if previous is None else last_bit_end(previous) + SAMPLES_PER_SYMBOL * CLOSE_QUIET
                first = send_level(builder, TOUCH_UNIT, TOUCH_CHANNEL, pdus[0], offset, TOUCH_LEVEL, seeds[0],
                                   alignment, earliest, gap_symbols=0)
                second_start = first.packet.start + packet_length(len(first.packet.bits)) + separation
                previous = builder.send_at(second_start, TOUCH_CHANNEL, ADVERTISING, pdus[1], offset_hz=-offset,
                                           amplitude=TOUCH_LEVEL, noise=seeds[1])
                check(builder.fits(), 'clean_packets: the touching pair %d does not fit' % (len(pairs) + 1))
                pairs.append((separation, offset))

                earliest = (0 if reference_previous is None
                            else first_bit_after(reference_previous, ble.interframe_samples()))
                reference_first = send_level(reference, TOUCH_UNIT, TOUCH_CHANNEL, pdus[0], offset, TOUCH_LEVEL,
                                             seeds[0], alignment, earliest)
                reference_start = (reference_first.packet.start + packet_length(len(reference_first.packet.bits))
                                   + ble.interframe_samples() + separation)
                reference_previous = reference.send_at(reference_start, TOUCH_CHANNEL, ADVERTISING, pdus[1],
                                                       offset_hz=-offset, amplitude=TOUCH_LEVEL, noise=seeds[1])
    return pairs, reference


def both(distances):
    return ' and '.join('lost' if distance is None else str(distance) for distance in distances)


def read_text(read):
    if read is None:
        return 'lost'
    distance, wrong, early = read
    if not wrong:
        return str(distance)
    return '%d with %d bits wrong%s' % (distance, wrong, ' before the last word' if early else '')


def both_reads(reads):
    return ' and '.join(read_text(read) for read in reads)


def worse(before, after):
    # a read that loses the packet, misreads a bit or matches at a larger distance
    if after is None:
        return False
    return before is None or before[1] > after[1] or before[0] > after[0]


def last_bit_end(sent):
    return sent.packet.start + SAMPLES_PER_SYMBOL * (len(sent.packet.bits) + 1)


def first_bit_after(sent, samples):
    # the start of a packet whose first bit period starts this many samples after the end of sent's last one
    return last_bit_end(sent) + samples - SAMPLES_PER_SYMBOL


def record_distances(result, sent):
    # the distance of each packet's record in the order sent, None for a packet without one
    found = {id(item): candidate.distance for item, record, candidate in match_records(result, sent)
             if item is not None}
    return [found.get(id(item)) for item in sent]


def record_reads(result, sent):
    # for each packet in the order sent, None without a record, else its distance, its payload bits that differ
    # from those sent, and whether one of them lies before the record's last word
    found = {}
    for item, record, candidate in match_records(result, sent):
        if item is None:
            continue
        received = record_bits(record)
        body = item.body_bits
        wrong = [bit for bit in range(min(len(received), len(body))) if received[bit] != body[bit]]
        early = any(bit < len(received) - 32 for bit in wrong)
        found[id(item)] = (candidate.distance, len(wrong), early)
    return [found.get(id(item)) for item in sent]


def release22_quarters(frequency, sample_valid, center, gate, first_quarter, stop_quarter):
    # the quarter sums, and for each quarter whether one of its cycles was silent, with no far samples
    sums = []
    silent = []
    for low in range(first_quarter, stop_quarter, channel_unit.CHUNK_QUARTERS):
        high = min(stop_quarter, low + channel_unit.CHUNK_QUARTERS)
        valid = sample_valid[low * SAMPLES_PER_QUARTER:high * SAMPLES_PER_QUARTER]
        offset = frequency[low * SAMPLES_PER_QUARTER:high * SAMPLES_PER_QUARTER].astype(numpy.int64) - center
        inside = (offset >= -gate) & (offset <= gate)
        sums.append(numpy.where(valid & inside, offset, 0).reshape(-1, SAMPLES_PER_QUARTER).sum(axis=1))
        cycles = (valid & ~inside).reshape(-1, channel_unit.LANES).all(axis=1)
        silent.append(cycles.reshape(-1, CYCLES_PER_QUARTER).any(axis=1))
    if not sums:
        return numpy.zeros(0, dtype=numpy.int64), numpy.zeros(0, dtype=bool)
    return numpy.concatenate(sums), numpy.concatenate(silent)


def release_slicer(release):
    # the unit's bits under an older slicer: release 2.2's restarts at every quarter with a silent cycle,
    # release 2.1's at the QUIET_SUMS-th quiet symbol sum in a row, and release 2.0's only at a write
    def release22_bits(frequency, sample_valid, center, gate, restart_quarter, stop_quarter):
        if stop_quarter <= restart_quarter + 4:
            return numpy.zeros(0, dtype=numpy.uint8)
        sums, silent = release22_quarters(frequency, sample_valid, center, gate, restart_quarter + 1, stop_quarter)
        bits = channel_unit.slice_quarters(sums.tolist(), silent.tolist())
        return numpy.array(bits[3:], dtype=numpy.uint8)

    def unit_bits(frequency, sample_valid, center, gate, restart_quarter, stop_quarter):
        if stop_quarter <= restart_quarter + 4:
            return numpy.zeros(0, dtype=numpy.uint8)
        sums = channel_unit.quarter_sums(frequency, sample_valid, center, gate, restart_quarter + 1, stop_quarter)
        held = [0, 0, 0]
        upper = 0
        lower = 0
        quiet = 0
        bits = []
        for quarter_sum in sums.tolist():
            symbol_sum = (quarter_sum + held[0] + held[1] + held[2]) >> channel_unit.LEVEL_DROP
            bits.append(1 if 2 * symbol_sum >= upper + lower else 0)
            quiet = quiet + 1 if -QUIET_LEVEL <= symbol_sum < QUIET_LEVEL else 0
            if release == '2.1' and quiet >= QUIET_SUMS:
                upper = 0
                lower = 0
            else:
                upper += (symbol_sum - upper) >> (channel_unit.ATTACK_SHIFT if symbol_sum >= upper
                                                  else channel_unit.DECAY_SHIFT)
                lower += (symbol_sum - lower) >> (channel_unit.ATTACK_SHIFT if symbol_sum < lower
                                                  else channel_unit.DECAY_SHIFT)
            held = [quarter_sum, held[0], held[1]]
        return numpy.array(bits[3:], dtype=numpy.uint8)

    if release == '2.2':
        return release22_bits
    if release in ('2.1', '2.0'):
        return unit_bits
    raise CaseError('no slicer of release %s' % release)


def release_run(scenario, units, release):
    saved = receiver.unit_bits
    receiver.unit_bits = release_slicer(release)
    try:
        return run(scenario, units=units)
    finally:
        receiver.unit_bits = saved


def send_opposite_pairs(builder):
    # pairs on their own unit after the builder's packets, and a reference that plays the same packets with
    # each second one the interframe space after its first, at the same symbol phase
    builder.configure(PAIR_UNIT, PAIR_CHANNEL)
    reference = ScenarioBuilder(builder.scenario.name + '_reference', 115, 2 * builder.budget, builder.units)
    reference.configure(PAIR_UNIT, PAIR_CHANNEL)
    pairs = []
    previous = None
    reference_previous = None

    def send_pair(gap, fraction, offset):
        nonlocal previous, reference_previous
        pdus = [builder.random_pdu(True, builder.random.randint(0, ble.ADVERTISING_LONGEST_PDU)) for _ in range(2)]
        alignment = builder.random.randrange(SAMPLES_PER_SYMBOL)
        if fraction is None:
            earliest = 0 if previous is None else first_bit_after(previous, SAMPLES_PER_SYMBOL * PAIR_QUIET)
            first = builder.send(PAIR_CHANNEL, ADVERTISING, pdus[0], offset_hz=offset, alignment=alignment,
                                 earliest=earliest, unit=PAIR_UNIT)
            start = first_bit_after(first, SAMPLES_PER_SYMBOL * gap)
        else:
            # no guard symbols after the first signal, since the second may start right at its end
            earliest = 0 if previous is None else last_bit_end(previous) + SAMPLES_PER_SYMBOL * CLOSE_QUIET
            first = builder.send(PAIR_CHANNEL, ADVERTISING, pdus[0], offset_hz=offset, alignment=alignment,
                                 earliest=earliest, unit=PAIR_UNIT, gap_symbols=0)
            start = last_bit_end(first) + SAMPLES_PER_SYMBOL * gap + fraction
        previous = builder.send_at(start, PAIR_CHANNEL, ADVERTISING, pdus[1], offset_hz=-offset)
        check(builder.fits(), '%s: the pair at %d us does not fit' % (builder.scenario.name, gap))
        pairs.append((gap, fraction, offset))

        earliest = 0 if reference_previous is None else first_bit_after(reference_previous, ble.interframe_samples())
        reference_first = reference.send(PAIR_CHANNEL, ADVERTISING, pdus[0], offset_hz=offset, alignment=alignment,
                                         earliest=earliest, unit=PAIR_UNIT)
        spacing = ble.interframe_samples() + (fraction or 0)
        reference_previous = reference.send_at(first_bit_after(reference_first, spacing), PAIR_CHANNEL, ADVERTISING,
                                               pdus[1], offset_hz=-offset)

    # both orders of the offsets at every gap, the pairs at PAIR_GAPS apart by PAIR_QUIET us or more
    for gap in PAIR_GAPS:
        for offset in (-PAIR_OFFSET, PAIR_OFFSET):
            send_pair(gap, None, offset)

    # then the close gaps, CLOSE_REPEATS times in both orders, each with a fraction of its own
    for gap in CLOSE_GAPS:
        for _ in range(CLOSE_REPEATS):
            for offset in (-PAIR_OFFSET, PAIR_OFFSET):
                send_pair(gap, builder.random.randrange(SAMPLES_PER_SYMBOL), offset)
    return pairs, reference


BUILDERS = {
    'workload': workload,
    'r1_word_positions': word_positions,
    'r7_alignments': alignments,
    'r6_two_addresses': two_addresses,
    'r3_abort': abort,
    'store_full': store_full,
    'invalid_cycles': invalid_cycles,
    'store_ring': store_ring,
    'exact_mark': exact_mark,
    'length_misread': length_misread,
    'clean_packets': clean_packets,
}


def build(task):
    name, options = task
    started = time.time()
    clean = options.clean_cycles + options.pairs_cycles + options.low_cycles + options.touching_cycles
    budget = {'workload': options.workload_cycles, 'exact_mark': options.mark_cycles,
              'clean_packets': clean}.get(name, options.cycles)
    try:
        builder, result, notes = BUILDERS[name](budget, options)
    except (CaseError, ValueError) as error:
        return name, None, ['FAILED %s' % error], time.time() - started
    lines = [summary_line(builder, result)] + ['    ' + note for note in notes]
    try:
        history = history_lines(name, builder.scenario, result, options.units)
    except ValueError as error:
        return name, None, ['FAILED %s' % error], time.time() - started
    texts = (format_scenario(builder.scenario), '\n'.join(history) + '\n')
    return name, texts, lines, time.time() - started


def main():
    parser = argparse.ArgumentParser(description='write the test cases of tests/cases')
    parser.add_argument('--units', type=int, default=registers.UNIT_COUNT, help='channel units of the design')
    parser.add_argument('--cycles', type=int, default=150_000, help='largest core cycle count of a scenario')
    parser.add_argument('--workload-cycles', type=int, default=500_000, help='the same for the workload run')
    parser.add_argument('--ring-cycles', type=int, default=800_000, help='the same for the store_ring run')
    parser.add_argument('--mark-cycles', type=int, default=400_000, help='the same for the exact_mark run')
    parser.add_argument('--clean-cycles', type=int, default=170_000, help='the same for the clean_packets run')
    parser.add_argument('--pairs-cycles', type=int, default=1_390_000, help='cycles that the pairs at opposite offsets add to the clean_packets run')
    parser.add_argument('--low-cycles', type=int, default=1_250_000,
                        help='cycles that the low-level packets add to the clean_packets run')
    parser.add_argument('--touching-cycles', type=int, default=1_500_000,
                        help='cycles that the touching pairs add to the clean_packets run')
    parser.add_argument('--store-fill', action='store_true',
                        help='make store_full fill the whole store, which takes about ten million cycles')
    parser.add_argument('--fill-cycles', type=int, default=12_000_000)
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('--only', nargs='*', choices=sorted(BUILDERS), default=None)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--verbose', action='store_true')
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, 'sincos.hex'), 'w') as handle:
        handle.write('\n'.join(sincos_lines()) + '\n')

    # the pulse's middle symbol absorbs the rounding of the outer two
    with open(os.path.join(options.out, 'pulse.hex'), 'w') as handle:
        handle.write('\n'.join(pulse_lines()) + '\n')

    names = options.only or list(BUILDERS)
    jobs = max(1, min(options.jobs, 4, len(names)))
    with multiprocessing.Pool(jobs) as pool:
        outcomes = pool.map(build, [(name, options) for name in names], chunksize=1)

    failed = 0
    for name, texts, lines, seconds in outcomes:
        print(lines[0] + '  (%.1f s)' % seconds)
        if options.verbose or texts is None:
            for line in lines[1:]:
                print(line)
        if texts is None:
            failed += 1
            continue
        for suffix, text in zip(('.scn', '.hist'), texts):
            with open(os.path.join(options.out, name + suffix), 'w') as handle:
                handle.write(text)
    print('%d passed, %d failed' % (len(outcomes) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
