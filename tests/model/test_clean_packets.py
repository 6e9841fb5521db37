import collections
import multiprocessing
import random
import time

import numpy

from model import ble, registers
from model.builder import ScenarioBuilder, match_records, record_bits
from model.correlate import PHASES
from model.frontend import front_end
from model.registers import Settings
from model.receiver import run
from model.signal import packet_samples
from model.tables import SAMPLES_PER_SYMBOL
from model.unit import SAMPLES_PER_QUARTER

CONNECTION = 0x71764129

# a header 0x42 with length 20 on channel 12, whitened, and the first 14 bytes of its payload, as air bits
PACKET_AIR_BITS = ('01110110110111111111110111010001000000000001001111111111110101100000000000010100'
                   '011111101110100000000000000101101010010101010101')
PACKET_UNIT = 3
PACKET_CHANNEL = 12
PACKET_CENTER = -1802
PACKET_WORDS = 4
PACKET_ALIGNMENT = 64

OFFSETS = (0, 150_000, -150_000)
LONGEST_PDU = 66
CAPTURE_WORDS = ble.payload_words(LONGEST_PDU)
PROCESSES = 4

# single packets, each after a restart of its unit
SINGLE_TASKS = 30
SINGLES_PER_TASK = 20

# sequences of packets on one unit, each at another offset than the one before
SEQUENCE_TASKS = 25
SEQUENCES_PER_TASK = 4
SEQUENCE_LENGTH = 6
LONG_GAP_SYMBOLS = 400


def check_records(builder, result, unit):
    # one record for every packet, matched at distance 0, its payload the bits sent up to the CRC's last
    faults = []
    if result.issues:
        faults += result.issues
    pairs = match_records(result, builder.sent)
    recorded = {id(sent) for sent, record, candidate in pairs if sent is not None}
    faults += ['no record of the packet at %d' % sent.packet.start for sent in builder.sent if id(sent) not in recorded]
    rows = []
    for sent, record, candidate in pairs:
        if sent is None:
            faults.append('a record at %d matches no packet' % record[1])
            continue
        words = min(builder.settings.capture_length, ble.payload_words(sent.pdu[1]))
        received = record_bits(record)
        body = sent.body_bits[:32 * words]
        wrong = [bit for bit in range(len(body)) if bit >= len(received) or received[bit] != body[bit]]
        if candidate.unit != unit or candidate.distance != 0 or record[0] & 0xFF != words:
            faults.append('packet at %d: unit %d, distance %d, %d words' % (sent.packet.start, candidate.unit,
                                                                             candidate.distance, record[0] & 0xFF))
        if wrong:
            faults.append('packet at %d reads payload bits %s wrong' % (sent.packet.start, wrong))
        rows.append((sent, len(body), len(wrong)))
    if result.counters != (len(builder.sent), 0, 0, 0):
        faults.append('counters %s for %d packets' % (result.counters, len(builder.sent)))
    return rows, faults


# one packet with long runs and lone bits, on channel 12
def packet_pdu(generator):
    plain = ble.whiten([int(bit) for bit in PACKET_AIR_BITS], PACKET_CHANNEL)
    known = bytes(sum(plain[8 * index + position] << position for position in range(8))
                  for index in range(len(plain) // 8))
    assert known[:2] == bytes([0x42, 20])
    return known + bytes(generator.getrandbits(8) for _ in range(2 + known[1] - len(known)))


def packet_record(offset_hz, alignment):
    builder = ScenarioBuilder('channel_12_packet', 1, 10 ** 6)
    builder.set_global(registers.CAP_LEN, PACKET_WORDS)
    builder.configure(PACKET_UNIT, PACKET_CHANNEL, center=PACKET_CENTER)
    start = builder.place(SAMPLES_PER_QUARTER * builder.unit_ready[PACKET_UNIT], alignment)
    sent = builder.send_at(start, PACKET_CHANNEL, registers.ADVERTISING_ACCESS_ADDRESS, packet_pdu(builder.random),
                           offset_hz=offset_hz)
    assert sent.body_bits[:128] == [int(bit) for bit in PACKET_AIR_BITS]
    result = builder.finish()
    rows, faults = check_records(builder, result, PACKET_UNIT)
    assert not faults, faults
    record = result.records[0]
    assert (record[0] >> 16) & 0x3F == PACKET_CHANNEL and len(record) == 2 + PACKET_WORDS
    return record


def test_channel_12_packet():
    record = packet_record(0, PACKET_ALIGNMENT)
    assert ''.join(str(bit) for bit in record_bits(record)) == PACKET_AIR_BITS


def test_channel_12_packet_at_offsets():
    # the same packet on each quarter mark and at the largest offsets
    for offset in OFFSETS:
        for alignment in (PACKET_ALIGNMENT, 0, 100, 200, 300):
            record = packet_record(offset, alignment)
            assert ''.join(str(bit) for bit in record_bits(record)) == PACKET_AIR_BITS, (offset, alignment)


# sweep
def sweep_builder(name, seed):
    builder = ScenarioBuilder(name, seed, 1 << 40)
    builder.set_global(registers.AA0 + 4, CONNECTION)
    builder.set_global(registers.CAP_LEN, CAPTURE_WORDS)
    generator = builder.random
    channel = generator.randrange(ble.ADVERTISING_CHANNELS[0])
    select = generator.randrange(2)
    address = builder.settings.access_addresses[select]
    builder.configure(0, channel, select)
    return builder, channel, address, generator.getrandbits(24)


def alignment_of(generator):
    # a quarter of the packets start exactly on a quarter mark
    if generator.randrange(4) == 0:
        return SAMPLES_PER_QUARTER * generator.randrange(PHASES)
    return generator.randrange(SAMPLES_PER_SYMBOL)


def restart(builder, channel, select):
    builder.configure(0, channel, select, quarter=builder.capture_free // SAMPLES_PER_QUARTER + 2 * PHASES)


def single_task(seed):
    builder, channel, address, initial = sweep_builder('clean_single', seed)
    select = builder.unit_config[0].access_select
    generator = builder.random
    offsets = {}
    for index in range(SINGLES_PER_TASK):
        if index:
            restart(builder, channel, select)
        offset = OFFSETS[(seed + index) % len(OFFSETS)]
        alignment = alignment_of(generator)
        pdu = builder.random_pdu(False, generator.randint(0, LONGEST_PDU))
        sent = builder.send(channel, address, pdu, initial, offset_hz=offset, alignment=alignment, unit=0)
        offsets[id(sent)] = ('single', offset, None, alignment % SAMPLES_PER_QUARTER == 0)
    result = builder.finish()
    rows, faults = check_records(builder, result, 0)
    return [(offsets[id(sent)], bits, wrong) for sent, bits, wrong in rows], ['seed %d: %s' % (seed, fault)
                                                                             for fault in faults]


def sequence_task(seed):
    builder, channel, address, initial = sweep_builder('clean_sequence', seed)
    select = builder.unit_config[0].access_select
    generator = builder.random
    labels = {}
    for number in range(SEQUENCES_PER_TASK):
        if number:
            restart(builder, channel, select)
        previous = None
        offset = None
        for _ in range(SEQUENCE_LENGTH):
            before = offset
            offset = generator.choice([value for value in OFFSETS if value != before])
            pdu = builder.random_pdu(False, generator.randint(0, LONGEST_PDU))
            if previous is None:
                alignment = alignment_of(generator)
                sent = builder.send(channel, address, pdu, initial, offset_hz=offset, alignment=alignment, unit=0)
                gap = None
            elif generator.randrange(2):
                # the interframe space from the end of the last bit, which keeps the symbol phase
                sent = builder.reply(previous, pdu, initial, offset)
                gap = '150 us'
            else:
                earliest = previous.packet.start + SAMPLES_PER_SYMBOL * (len(previous.packet.bits) + LONG_GAP_SYMBOLS)
                sent = builder.send(channel, address, pdu, initial, offset_hz=offset, alignment=alignment_of(generator),
                                    earliest=earliest)
                gap = '%d symbols' % LONG_GAP_SYMBOLS
            labels[id(sent)] = ('sequence', offset, None if gap is None else (before, gap),
                                sent.packet.start % SAMPLES_PER_QUARTER == 0)
            previous = sent
    result = builder.finish()
    rows, faults = check_records(builder, result, 0)
    return [(labels[id(sent)], bits, wrong) for sent, bits, wrong in rows], ['seed %d: %s' % (seed, fault)
                                                                            for fault in faults]


def sweep_lines(rows):
    lines = ['records, payload bits and bits wrong, by offset']
    groups = collections.OrderedDict()
    for (kind, offset, change, mark), bits, wrong in rows:
        for key in ((kind, '%+d kHz' % (offset // 1000)), (kind, 'on a quarter mark' if mark else 'off the marks')):
            groups.setdefault(key, [0, 0, 0])
            groups[key][0] += 1
            groups[key][1] += bits
            groups[key][2] += wrong
        if change is not None:
            key = (kind, '%+d then %+d kHz, %s' % (change[0] // 1000, offset // 1000, change[1]))
            groups.setdefault(key, [0, 0, 0])
            groups[key][0] += 1
            groups[key][1] += bits
            groups[key][2] += wrong
    for (kind, name), (records, bits, wrong) in sorted(groups.items()):
        lines.append('  %-9s %-30s %5d records %7d bits %3d wrong' % (kind, name, records, bits, wrong))
    return lines


def test_clean_sweep():
    started = time.time()
    tasks = [(single_task, 1000 + seed) for seed in range(SINGLE_TASKS)]
    tasks += [(sequence_task, 2000 + seed) for seed in range(SEQUENCE_TASKS)]
    with multiprocessing.Pool(PROCESSES) as pool:
        outcomes = pool.map(run_task, tasks, chunksize=1)
    rows = [row for task_rows, faults in outcomes for row in task_rows]
    faults = [fault for task_rows, faults in outcomes for fault in faults]
    for line in sweep_lines(rows):
        print(line)
    print('summary: %d records, %d payload bits, %d wrong; %.1f s'
          % (len(rows), sum(bits for label, bits, wrong in rows), sum(wrong for label, bits, wrong in rows),
             time.time() - started))
    for fault in faults[:12]:
        print('  ' + fault)
    assert not faults, '%d faults, the first: %s' % (len(faults), faults[0])
    assert len(rows) == SINGLE_TASKS * SINGLES_PER_TASK + SEQUENCE_TASKS * SEQUENCES_PER_TASK * SEQUENCE_LENGTH


def run_task(task):
    function, seed = task
    return function(seed)


# pairs at opposite offsets on one unit, the second a few microseconds after the first; the gap runs from the end
# of the first packet's last bit period to the start of the second packet's signal, which begins with the leading
# part of its first bit's pulse, so from 1 us on the two signals never overlap
PAIR_UNIT = 2
PAIR_CHANNEL = 22
PAIR_GAPS_US = (1, 2, 3, 4, 5, 8, 12, 16, 24, 32)
REFERENCE_GAP_US = 150
PAIR_TASKS = 4
PAIRS_PER_TASK = 6
# signals that meet with fewer silent samples than two cycles can leave no silent cycle, and are measured apart
TOUCHING_SAMPLES = 8


def pair_task(task):
    # the draws do not depend on the gap, so every gap sends the same packets at the same symbol phases; each
    # second packet starts a further random fraction of a microsecond later, drawn apart from the packets
    seed, first_offset, gap_us, units, touching = task
    builder = ScenarioBuilder('opposite_pairs', seed, 1 << 40, units)
    builder.configure(PAIR_UNIT, PAIR_CHANNEL)
    generator = builder.random
    fractions = random.Random(seed)
    address = registers.ADVERTISING_ACCESS_ADDRESS
    start = builder.place(SAMPLES_PER_QUARTER * builder.unit_ready[PAIR_UNIT] + 40 * SAMPLES_PER_SYMBOL,
                          generator.randrange(SAMPLES_PER_SYMBOL))
    pairs = []
    for _ in range(PAIRS_PER_TASK):
        first_pdu = builder.random_pdu(True, generator.randint(0, ble.ADVERTISING_LONGEST_PDU))
        second_pdu = builder.random_pdu(True, generator.randint(0, ble.ADVERTISING_LONGEST_PDU))
        fraction = fractions.randrange(TOUCHING_SAMPLES) if touching else fractions.randrange(TOUCHING_SAMPLES, SAMPLES_PER_SYMBOL)
        first = builder.send_at(start, PAIR_CHANNEL, address, first_pdu, offset_hz=first_offset)
        last_bit_end = first.packet.start + SAMPLES_PER_SYMBOL * (len(first.packet.bits) + 1)
        second_start = last_bit_end + SAMPLES_PER_SYMBOL * gap_us + (fraction if gap_us < REFERENCE_GAP_US else 0)
        builder.air_free = second_start
        second = builder.send_at(second_start, PAIR_CHANNEL, address, second_pdu, offset_hz=-first_offset)
        pairs.append((first, second))
        start = second.packet.start + SAMPLES_PER_SYMBOL * (len(second.packet.bits) + 200 + generator.randrange(4))
    result = builder.finish()
    read = {}
    for sent, record, candidate in match_records(result, builder.sent):
        if sent is None:
            continue
        words = ble.capture_limit(sent.length, sent.channel)
        body = sent.body_bits[:32 * words]
        received = record_bits(record)
        wrong = sum(1 for bit in range(len(body)) if bit >= len(received) or received[bit] != body[bit])
        read[id(sent)] = (candidate.distance, wrong)
    return [(read.get(id(first)), read.get(id(second))) for first, second in pairs]


def pair_outcomes(gaps, units, touching=False):
    tasks = [(3000 + seed, offset, gap, units, touching) for gap in gaps for offset in (-150_000, 150_000)
             for seed in range(PAIR_TASKS)]
    with multiprocessing.Pool(PROCESSES) as pool:
        return dict(zip(tasks, pool.map(pair_task, tasks, chunksize=1)))


def pair_faults(outcomes, references, gaps, units, touching=False):
    # every packet a record with every payload bit as sent, and the second of each pair at a distance no larger
    # than after the reference gap
    faults = []
    for gap in gaps:
        lost = 0
        farther = 0
        distances = collections.Counter()
        for seed in range(PAIR_TASKS):
            for offset in (-150_000, 150_000):
                reference = references[(3000 + seed, offset, REFERENCE_GAP_US, units, False)]
                for index, (first, second) in enumerate(outcomes[(3000 + seed, offset, gap, units, touching)]):
                    label = 'gap %d us%s, %d units, seed %d, %+d kHz first, pair %d' % (
                        gap, ' and under %d samples' % TOUCHING_SAMPLES if touching else '', units, 3000 + seed,
                        offset // 1000, index)
                    if first is None or first[1]:
                        faults.append('%s: first packet %s' % (label, first))
                    if second is None:
                        lost += 1
                    else:
                        distances[second[0]] += 1
                    if second is None or second[1] or second[0] > reference[index][1][0]:
                        farther += 1
                        faults.append('%s: second packet %s, after %d us %s'
                                      % (label, second, REFERENCE_GAP_US, reference[index][1]))
        print('  gap %3d us%s, %d units: %d pairs, second packets lost %d, read worse than after %d us %d, '
              'distances %s' % (gap, ' and under %d samples' % TOUCHING_SAMPLES if touching else '', units,
                                PAIR_TASKS * 2 * PAIRS_PER_TASK, lost, REFERENCE_GAP_US, farther,
                                dict(sorted(distances.items()))))
    return faults


def test_opposite_offset_pairs():
    outcomes = pair_outcomes(PAIR_GAPS_US + (REFERENCE_GAP_US,), registers.UNIT_COUNT)
    faults = pair_faults(outcomes, outcomes, PAIR_GAPS_US, registers.UNIT_COUNT)

    # the shortest gaps again with the largest unit count
    wide = pair_outcomes((1, 2, 3, 4, REFERENCE_GAP_US), registers.MOST_UNITS)
    faults += pair_faults(wide, wide, (1, 2, 3, 4), registers.MOST_UNITS)

    # signals that meet with almost no silence between them are measured, not judged
    touching = pair_outcomes((1,), registers.UNIT_COUNT, touching=True)
    pair_faults(touching, outcomes, (1,), registers.UNIT_COUNT, touching=True)
    for fault in faults[:12]:
        print('  ' + fault)
    assert not faults, '%d faults, the first: %s' % (len(faults), faults[0])


# two given pairs on unit 0 at channel 10, each second signal the given time after the first packet's last bit
GIVEN_CHANNEL = 10
GIVEN_CENTER = -2785
GIVEN_PAIRS = (
    ('01010101011010110111110110010001011100011100000010000011100000000101000011111101', 150_000,
     '010101010110101101111101100100010111000111110100110000110110110110100011100110011011100101100001', 1.27),
    ('0101010101101011011111011001000101110001000101010100101101110111111001100001101001111011011101001011110010'
     '110000100110010010110100100101010010111010001011000010111101101101110010001001010110100100110100001010010000'
     '010110100000111010', -150_000,
     '01010101011010110111110110010001011100011110101110000011000100110001011101001010', 2.31),
)


def given_pair_distances(alignment, gap_us=None):
    builder = ScenarioBuilder('given_pairs', 5, 1 << 40)
    builder.configure(0, GIVEN_CHANNEL, center=GIVEN_CENTER)
    start = builder.place(SAMPLES_PER_QUARTER * builder.unit_ready[0] + 40 * SAMPLES_PER_SYMBOL, alignment)
    pairs = []
    for first_bits, offset, second_bits, gap in GIVEN_PAIRS:
        first_bits = [int(bit) for bit in first_bits]
        second_bits = [int(bit) for bit in second_bits]
        first = builder.send_bits(start, GIVEN_CHANNEL, first_bits, 2, offset_hz=offset)
        last_bit_end = first.packet.start + SAMPLES_PER_SYMBOL * (len(first_bits) + 1)
        second_start = last_bit_end + round(SAMPLES_PER_SYMBOL * (gap if gap_us is None else gap_us))
        builder.air_free = second_start
        second = builder.send_bits(second_start, GIVEN_CHANNEL, second_bits, 2, offset_hz=-offset)
        pairs.append((first, second))
        start = second.packet.start + SAMPLES_PER_SYMBOL * (len(second_bits) + 200)
    builder.capture_free = max(builder.capture_free, start)
    result = builder.finish()
    found = {id(sent): candidate.distance for sent, record, candidate in match_records(result, builder.sent)
             if sent is not None}
    return [(found.get(id(first)), found.get(id(second))) for first, second in pairs]


def test_given_pairs():
    # both given pairs at four symbol phases: every packet a record, each second one at a distance no larger than
    # after 150 us
    for alignment in (0, 37, 150, 301):
        close = given_pair_distances(alignment)
        apart = given_pair_distances(alignment, REFERENCE_GAP_US)
        print('  first symbol %3d samples after a quarter mark: distances %s, after %d us %s'
              % (alignment, close, REFERENCE_GAP_US, apart))
        for (first, second), (first_apart, second_apart) in zip(close, apart):
            assert first is not None and second is not None, (alignment, close)
            assert first <= first_apart and second <= second_apart, (alignment, close, apart)


# clean packets at a third of the converter's full scale and below, with 0.5 LSB rms of noise on each of I and Q, on
# one unit at the channel's center and 150 kHz either side; 200 us of quiet follow each packet
LOW_LEVEL_RUNS = 4
LOW_LEVEL_PACKETS = 36
LOW_LEVELS = (160, 200)
LOW_LEVEL_QUIET = 200


def low_level_task(task):
    seed, levels = task
    builder = ScenarioBuilder('low_level', seed, 1 << 40)
    generator = builder.random
    unit = generator.randrange(registers.UNIT_COUNT)
    channel = generator.randrange(ble.ADVERTISING_CHANNELS[0])
    builder.configure(unit, channel)
    start = builder.place(SAMPLES_PER_QUARTER * builder.unit_ready[unit] + 40 * SAMPLES_PER_SYMBOL,
                          generator.randrange(SAMPLES_PER_SYMBOL))
    labels = {}
    for index in range(LOW_LEVEL_PACKETS):
        offset = OFFSETS[index % len(OFFSETS)]
        amplitude = generator.randint(*levels)
        pdu = builder.random_pdu(True, generator.randint(0, ble.ADVERTISING_LONGEST_PDU))
        sent = builder.send_at(start, channel, registers.ADVERTISING_ACCESS_ADDRESS, pdu, offset_hz=offset,
                               amplitude=amplitude, noise=1000 * seed + index + 1)
        labels[id(sent)] = (offset, amplitude)
        start = sent.packet.start + SAMPLES_PER_SYMBOL * (len(sent.packet.bits) + LOW_LEVEL_QUIET)
        start += generator.randrange(SAMPLES_PER_SYMBOL)
        builder.air_free = start
    result = builder.finish()
    rows = []
    found = set()
    for sent, record, candidate in match_records(result, builder.sent):
        if sent is None:
            rows.append((None, None, None))
            continue
        found.add(id(sent))
        words = ble.capture_limit(sent.length, sent.channel)
        body = sent.body_bits[:32 * words]
        received = record_bits(record)
        wrong = sum(1 for bit in range(len(body)) if bit >= len(received) or received[bit] != body[bit])
        if candidate.unit != unit:
            wrong = len(body)
        rows.append((labels[id(sent)], candidate.distance, wrong))
    rows += [(labels[id(sent)], None, None) for sent in builder.sent if id(sent) not in found]
    return rows


def low_level_lines(rows, levels):
    lost = sum(1 for label, distance, wrong in rows if label is not None and distance is None)
    extra = sum(1 for label, distance, wrong in rows if label is None)
    misread = collections.Counter(label[0] for label, distance, wrong in rows if label is not None and wrong)
    bits = sum(wrong for label, distance, wrong in rows if label is not None and wrong)
    return ('  %d to %d LSB: %d packets, lost %d, records of no packet %d, misread %d (%d bits), by offset %s'
            % (levels[0], levels[1], len(rows), lost, extra, sum(misread.values()), bits,
               dict(sorted(misread.items()))))


def test_low_level_packets():
    # every packet at 160 to 200 LSB a record with every payload bit as sent; 150 and 120 LSB are measured
    outcomes = {}
    with multiprocessing.Pool(PROCESSES) as pool:
        for levels in (LOW_LEVELS, (150, 150), (120, 120)):
            outcomes[levels] = [row for rows in pool.map(low_level_task, [(5000 + seed, levels)
                                                                         for seed in range(LOW_LEVEL_RUNS)])
                                for row in rows]
    for levels, rows in outcomes.items():
        print(low_level_lines(rows, levels))
    faults = [row for row in outcomes[LOW_LEVELS] if row[0] is None or row[1] is None or row[2]]
    assert not faults, faults[:6]
    assert len(outcomes[LOW_LEVELS]) == LOW_LEVEL_RUNS * LOW_LEVEL_PACKETS


# pairs at opposite offsets on one unit whose signals are 0 to 7 samples apart, at amplitude 450 with noise
TOUCHING_RUNS = 4
TOUCHING_PAIRS = 16
TOUCHING_CHANNEL = 10
TOUCHING_CENTER = -2785
TOUCHING_UNIT = 5
TOUCHING_AMPLITUDE = 450


def touching_task(task):
    # the reference sends the same pairs with 150 us between the signals
    seed, first_offset, reference = task
    builder = ScenarioBuilder('touching_pairs', seed, 1 << 40)
    builder.configure(TOUCHING_UNIT, TOUCHING_CHANNEL, center=TOUCHING_CENTER)
    generator = builder.random
    separations = random.Random(seed)
    start = builder.place(SAMPLES_PER_QUARTER * builder.unit_ready[TOUCHING_UNIT] + 40 * SAMPLES_PER_SYMBOL,
                          generator.randrange(SAMPLES_PER_SYMBOL))
    pairs = []
    for index in range(TOUCHING_PAIRS):
        first_pdu = builder.random_pdu(True, generator.randint(0, ble.ADVERTISING_LONGEST_PDU))
        second_pdu = builder.random_pdu(True, generator.randint(0, ble.ADVERTISING_LONGEST_PDU))
        separation = separations.randrange(TOUCHING_SAMPLES)
        first = builder.send_at(start, TOUCHING_CHANNEL, registers.ADVERTISING_ACCESS_ADDRESS, first_pdu,
                                offset_hz=first_offset, amplitude=TOUCHING_AMPLITUDE, noise=100 * seed + 2 * index + 1)
        signal_end = first.packet.start + SAMPLES_PER_SYMBOL * (len(first.packet.bits) + 2)
        second_start = signal_end + separation + (SAMPLES_PER_SYMBOL * REFERENCE_GAP_US if reference else 0)
        builder.air_free = second_start
        second = builder.send_at(second_start, TOUCHING_CHANNEL, registers.ADVERTISING_ACCESS_ADDRESS, second_pdu,
                                 offset_hz=-first_offset, amplitude=TOUCHING_AMPLITUDE,
                                 noise=100 * seed + 2 * index + 2)
        pairs.append((separation, first, second))
        start = second.packet.start + SAMPLES_PER_SYMBOL * (len(second.packet.bits) + 200 + generator.randrange(4))
        builder.air_free = start
    result = builder.finish()
    read = {}
    for sent, record, candidate in match_records(result, builder.sent):
        if sent is None:
            continue
        words = ble.capture_limit(sent.length, sent.channel)
        body = sent.body_bits[:32 * words]
        received = record_bits(record)
        wrong = sum(1 for bit in range(len(body)) if bit >= len(received) or received[bit] != body[bit])
        read[id(sent)] = (candidate.distance, wrong)
    return [(separation, read.get(id(first)), read.get(id(second))) for separation, first, second in pairs]


def test_touching_pairs():
    # every packet a record with every payload bit as sent, and each second packet at a distance no larger than
    # after 150 us, at every separation from 0 to 7 samples in both orders
    tasks = [(6000 + seed, offset, reference) for seed in range(TOUCHING_RUNS) for offset in (-150_000, 150_000)
             for reference in (False, True)]
    with multiprocessing.Pool(PROCESSES) as pool:
        outcomes = dict(zip(tasks, pool.map(touching_task, tasks, chunksize=1)))
    faults = []
    separations = collections.Counter()
    for seed, offset, reference in tasks:
        if reference:
            continue
        for index, ((separation, first, second), (_, first_apart, second_apart)) in enumerate(
                zip(outcomes[(seed, offset, False)], outcomes[(seed, offset, True)])):
            separations[(offset, separation)] += 1
            label = 'seed %d, %+d kHz first, pair %d, %d samples apart' % (seed, offset // 1000, index, separation)
            if first is None or first[1]:
                faults.append('%s: first packet %s' % (label, first))
            if second is None or second[1] or second_apart is None or second[0] > second_apart[0]:
                faults.append('%s: second packet %s, after %d us %s' % (label, second, REFERENCE_GAP_US,
                                                                         second_apart))
    print('  %d pairs, separations by first offset %s, %d faults'
          % (sum(separations.values()), dict(sorted(separations.items())), len(faults)))
    for fault in faults[:12]:
        print('  ' + fault)
    assert not faults, '%d faults, the first: %s' % (len(faults), faults[0])
    assert {separation for offset, separation in separations} == set(range(TOUCHING_SAMPLES))


def junction_offset(first, second):
    # the offset from the channel's center of the second packet's first sample, where it follows the first packet's
    # signal directly
    first_i, first_q = packet_samples(first.packet.bits, first.packet.increment, first.packet.amplitude,
                                      first.packet.noise, first.packet.start)
    second_i, second_q = packet_samples(second.packet.bits, second.packet.increment, second.packet.amplitude,
                                        second.packet.noise, second.packet.start)
    samples_i = numpy.concatenate((first_i, second_i))[:len(first_i) + 400]
    samples_q = numpy.concatenate((first_q, second_q))[:len(first_q) + 400]
    cut = len(samples_i) // 4 * 4
    frequency, valid = front_end(samples_i[:cut], samples_q[:cut], numpy.ones(cut // 4, dtype=bool), Settings())
    return int(frequency[len(first_i)]) - TOUCHING_CENTER


def test_touching_pair_without_phase_step():
    # a known weakness, left out of CI: where the first signal ends at the phase at which the second begins, no
    # sample of the junction lies far outside the gate, and the envelopes do not restart
    found = []
    for seed in range(7000, 7400):
        builder = ScenarioBuilder('continuous_phase', seed, 1 << 40)
        builder.configure(TOUCHING_UNIT, TOUCHING_CHANNEL, center=TOUCHING_CENTER)
        generator = builder.random
        start = builder.place(SAMPLES_PER_QUARTER * builder.unit_ready[TOUCHING_UNIT] + 40 * SAMPLES_PER_SYMBOL,
                              generator.randrange(SAMPLES_PER_SYMBOL))
        first_pdu = builder.random_pdu(True, generator.randint(0, ble.ADVERTISING_LONGEST_PDU))
        second_pdu = builder.random_pdu(True, generator.randint(0, ble.ADVERTISING_LONGEST_PDU))
        first = builder.send_at(start, TOUCHING_CHANNEL, registers.ADVERTISING_ACCESS_ADDRESS, first_pdu,
                                offset_hz=-150_000, amplitude=TOUCHING_AMPLITUDE, noise=2 * seed + 1)
        signal_end = first.packet.start + SAMPLES_PER_SYMBOL * (len(first.packet.bits) + 2)
        builder.air_free = signal_end
        second = builder.send_at(signal_end, TOUCHING_CHANNEL, registers.ADVERTISING_ACCESS_ADDRESS, second_pdu,
                                 offset_hz=150_000, amplitude=TOUCHING_AMPLITUDE, noise=2 * seed + 2)
        if abs(junction_offset(first, second)) > 8 * builder.settings.gate:
            continue
        result = builder.finish()
        distances = {id(sent): candidate.distance for sent, record, candidate in match_records(result, builder.sent)
                     if sent is not None}
        found.append((seed, distances.get(id(first)), distances.get(id(second))))
        if len(found) == 4:
            break
    print('  pairs without a phase step at the junction (seed, distances): %s' % found)
    assert len(found) == 4
    assert all(first == 0 and second == 0 for seed, first, second in found), found
