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

from model import ble, registers
from model.builder import ACCESS_ADDRESS_END, ScenarioBuilder, match_records, payload_errors
from model.correlate import PHASES
from model.receiver import DECISION_DELAY, quarter_end
from model.scenario import format_scenario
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

# symbol boundaries 25 samples after a quarter mark read clean packets exactly
ALIGNED = 25

WORKLOAD_OFFSETS = (150_000, -150_000)

# a scan response of 37 bytes, the longest legacy advertising PDU, fills
# CAP_LEN at its reset value of 11 words
LONGEST_SCAN_DATA = 31
LONGEST_ADVERTISING_WORDS = 11

# records of three words carry the store's write pointer past its first
# SRAM, which holds words 0 to 511
RING_WORDS = 560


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


BUILDERS = {
    'workload': workload,
    'r1_word_positions': word_positions,
    'r7_alignments': alignments,
    'r6_two_addresses': two_addresses,
    'r3_abort': abort,
    'store_full': store_full,
    'invalid_cycles': invalid_cycles,
    'store_ring': store_ring,
}


def build(task):
    name, options = task
    started = time.time()
    budget = options.workload_cycles if name == 'workload' else options.cycles
    try:
        builder, result, notes = BUILDERS[name](budget, options)
    except (CaseError, ValueError) as error:
        return name, None, ['FAILED %s' % error], time.time() - started
    lines = [summary_line(builder, result)] + ['    ' + note for note in notes]
    return name, format_scenario(builder.scenario), lines, time.time() - started


def main():
    parser = argparse.ArgumentParser(description='write the test cases of tests/cases')
    parser.add_argument('--units', type=int, default=registers.UNIT_COUNT, help='channel units of the design')
    parser.add_argument('--cycles', type=int, default=150_000, help='largest core cycle count of a scenario')
    parser.add_argument('--workload-cycles', type=int, default=500_000, help='the same for the workload run')
    parser.add_argument('--ring-cycles', type=int, default=800_000, help='the same for the store_ring run')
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
    for name, text, lines, seconds in outcomes:
        print(lines[0] + '  (%.1f s)' % seconds)
        if options.verbose or text is None:
            for line in lines[1:]:
                print(line)
        if text is None:
            failed += 1
            continue
        with open(os.path.join(options.out, name + '.scn'), 'w') as handle:
            handle.write(text)
    print('%d passed, %d failed' % (len(outcomes) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
