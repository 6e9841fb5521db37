#!/usr/bin/env python3
import argparse
import collections
import glob
import multiprocessing
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import ble, receiver, registers
from model.builder import ACCESS_ADDRESS_END, ScenarioBuilder, match_records
from model.correlate import PHASES
from model.receiver import Receiver
from model.scenario import read_scenario
from model.unit import SAMPLES_PER_QUARTER
from test_even_run import scenario_addresses

CASES = os.path.join(ROOT, 'tests', 'cases')
RELEASE = 'release 1.2'
BOUND = 'bound'
RULES = (RELEASE, BOUND)
OFFSETS = (0, 50_000, -50_000, 150_000, -150_000)
ALIGNMENTS = range(SAMPLES_PER_QUARTER)
ALIGNMENT_BLOCK = 25
PROCESSES = 4

# CAP_LEN as a capture of the longest data PDU (255 bytes) needs it, so that only the length field ends a capture
CAPTURE_WORDS = ble.payload_words(255)

# scenarios whose records the bound must change, each for a length field above 37 on an advertising channel
CHANGED_SCENARIOS = ('length_misread',)


def release_limit(capture_length, channel):
    return max(capture_length, 1)


def limits():
    return {RELEASE: release_limit, BOUND: ble.capture_limit}


# the rule against the clamp of the length field
def clamped_words(capture_length, channel, pdu_length):
    if channel in ble.ADVERTISING_CHANNELS:
        pdu_length = min(pdu_length, ble.ADVERTISING_LONGEST_PDU)
    return min(max(capture_length, 1), ble.payload_words(pdu_length))


def clamp_mismatches(limit):
    mismatches = []
    for channel in range(40):
        for capture_length in range(128):
            for pdu_length in range(256):
                words = min(limit(capture_length, channel), ble.payload_words(pdu_length))
                if words != clamped_words(capture_length, channel, pdu_length):
                    mismatches.append((channel, capture_length, pdu_length, words))
    return mismatches


def test_bound_is_the_clamp():
    # the capture controller's word count, (71 + 8 n) >> 5, is the model's
    assert all((71 + 8 * length) >> 5 == ble.payload_words(length) for length in range(256))
    assert ble.ADVERTISING_WORDS == 11
    mismatches = clamp_mismatches(ble.capture_limit)
    assert not mismatches, '%d lengths differ from the clamp, the first %s' % (len(mismatches), mismatches[0])

    # a limit of 10 words on the advertising channels is no clamp, and must be told apart
    def short_limit(capture_length, channel):
        return min(max(capture_length, 1), 10) if channel in ble.ADVERTISING_CHANNELS else max(capture_length, 1)
    assert clamp_mismatches(short_limit)
    assert clamp_mismatches(release_limit)


# shared receive path
def receive(scenario):
    # bits and candidates do not depend on the limit, so both limits arbitrate the same candidates
    front = Receiver(scenario)
    settings = front.configure()
    frequency, sample_valid = front.front(settings)
    segments = front.build_segments(frequency, sample_valid, settings)

    results = {}
    saved = receiver.capture_limit
    try:
        for rule, limit in limits().items():
            receiver.capture_limit = limit
            result_receiver = Receiver(scenario)
            result_receiver.result.issues = list(front.result.issues)
            result_receiver.result.segments = segments
            result_receiver.arbitrate(result_receiver.find_candidates(segments, settings), settings)
            results[rule] = result_receiver.result
    finally:
        receiver.capture_limit = saved
    return results


# packet sweep
def sweep_pairs():
    # the advertising address on the three advertising channels, and every address of the scenarios on the
    # channel it is used on
    pairs = [(registers.ADVERTISING_ACCESS_ADDRESS, 4, channel) for channel in ble.ADVERTISING_CHANNELS]
    return pairs + scenario_addresses()


# lengths of the legacy advertising PDU types, ADV_IND to ADV_SCAN_IND
ADVERTISING_LENGTHS = ((6, 37), (12, 12), (6, 37), (12, 12), (6, 37), (34, 34), (6, 37))

# headers whose length field lies above 37 bytes, the longest advertising PDU, each followed by only a few bytes
# and the CRC; on the advertising channels the bound must cut their captures, on the data channels not
LONG_FIELD_PACKETS = 50
LONG_FIELD_BODY = 12
CRC_INITIAL = 0x654321


def crc_initial(address):
    return ble.ADVERTISING_CRC_INIT if address == registers.ADVERTISING_ACCESS_ADDRESS else CRC_INITIAL


def headers(address):
    # every legacy advertising type with each of its flag bits, or every data LLID with NESN, SN and MD
    if address == registers.ADVERTISING_ACCESS_ADDRESS:
        return [(kind | (flags << 5), length) for kind, (shortest, longest) in enumerate(ADVERTISING_LENGTHS)
                for flags in range(8) for length in range(shortest, longest + 1)]
    return [(llid | (flags << 2), length) for llid in (1, 2, 3) for flags in range(8)
            for length in range(0 if llid == 1 else 1, 28)]


def random_pdu(address, channel, alignment):
    generator = random.Random('%08X:%d:%d' % (address, channel, alignment))
    first, length = generator.choice(headers(address))
    return bytes([first, length]) + bytes(generator.getrandbits(8) for _ in range(length))


def long_field_pdus(address, channel):
    generator = random.Random('long:%08X:%d' % (address, channel))
    pdus = []
    for _ in range(LONG_FIELD_PACKETS):
        first = generator.choice(headers(address))[0]
        length = generator.randint(ble.ADVERTISING_LONGEST_PDU + 1, 255)
        body = generator.randint(0, LONG_FIELD_BODY)
        pdus.append(bytes([first, length]) + bytes(generator.getrandbits(8) for _ in range(body)))
    return pdus


def sweep_task(task):
    kind, address, threshold, channel, offset, placements = task
    rows = []
    for alignment, pdu in placements:
        builder = ScenarioBuilder('length_bound', 0, 1 << 30)
        builder.set_global(registers.THRESHOLD, threshold)
        builder.set_global(registers.AA0 + 4, address)
        builder.set_global(registers.CAP_LEN, CAPTURE_WORDS)
        builder.configure(0, channel, 0 if address == registers.ADVERTISING_ACCESS_ADDRESS else 1)
        ready = SAMPLES_PER_QUARTER * (builder.unit_ready[0] + PHASES) - ACCESS_ADDRESS_END
        start = builder.place(ready, alignment)
        sent = builder.send_at(start, channel, address, pdu, crc_initial(address), offset)

        # the scenario lasts as long as the capture that the length field gives without the bound
        full = min(CAPTURE_WORDS, ble.payload_words(pdu[1]))
        builder.capture_free = sent.access_end + SAMPLES_PER_QUARTER * PHASES * (32 * full + 2)
        builder.scenario.end = builder.activity_end()

        results = receive(builder.scenario)
        lengths = {}
        issues = []
        for rule, result in results.items():
            pairs = [pair for pair in match_records(result, [sent]) if pair[0] is not None]
            lengths[rule] = pairs[0][1][0] & 0xFF if len(pairs) == 1 else None
            issues += ['%s: %s' % (rule, issue) for issue in result.issues]
        rows.append({'kind': kind, 'address': address, 'channel': channel, 'offset': offset, 'alignment': alignment,
                     'header': pdu[0], 'pdu_length': pdu[1],
                     'expected': clamped_words(CAPTURE_WORDS, channel, pdu[1]), 'lengths': lengths,
                     'issues': issues})
    return rows


def sweep():
    # random headers at every alignment, and the long length fields each at one alignment, in turn
    tasks = []
    for address, threshold, channel in sweep_pairs():
        long_fields = long_field_pdus(address, channel)
        for offset in OFFSETS:
            for first in range(0, len(ALIGNMENTS), ALIGNMENT_BLOCK):
                placements = [(alignment, random_pdu(address, channel, alignment))
                              for alignment in ALIGNMENTS[first:first + ALIGNMENT_BLOCK]]
                tasks.append(('random', address, threshold, channel, offset, placements))
            for first in range(0, len(long_fields), ALIGNMENT_BLOCK):
                placements = [(ALIGNMENTS[(7 * index) % len(ALIGNMENTS)], long_fields[index])
                              for index in range(first, min(len(long_fields), first + ALIGNMENT_BLOCK))]
                tasks.append(('long field', address, threshold, channel, offset, placements))
    with multiprocessing.Pool(min(len(tasks), PROCESSES)) as pool:
        blocks = pool.map(sweep_task, tasks, chunksize=1)
    return [row for block in blocks for row in block]


def outcome(row, rule):
    length = row['lengths'][rule]
    if length is None:
        return 'lost'
    if length > row['expected']:
        return 'longer'
    if length < row['expected']:
        return 'shorter'
    return 'right'


def sweep_table(rows):
    groups = [(kind, name, lambda row, kind=kind, advertising=advertising: row['kind'] == kind
               and (row['channel'] in ble.ADVERTISING_CHANNELS) == advertising)
              for kind in ('random', 'long field') for name, advertising in (('advertising', True), ('data', False))]
    lines = ['packets whose capture is longer/shorter than the bounded length field gives, under %s' % ', '.join(RULES),
             '%-20s' % 'headers' + ''.join('%+11d kHz' % (offset // 1000) for offset in OFFSETS) + '%10s' % 'packets']
    for kind, name, select in groups:
        cells = []
        for offset in OFFSETS:
            group = [row for row in rows if row['offset'] == offset and select(row)]
            cells.append('%15s' % ' '.join('%d/%d' % (sum(outcome(row, rule) == 'longer' for row in group),
                                                       sum(outcome(row, rule) == 'shorter' for row in group))
                                           for rule in RULES))
        lines.append('%-20s' % ('%s %s' % (kind, name)) + ''.join(cells)
                     + '%10d' % sum(1 for row in rows if select(row)))
    return lines


def wrong_lines(rows):
    lines = []
    for row in rows:
        if outcome(row, BOUND) == 'right':
            continue
        lines.append('%s %08X channel %2d %+4d kHz alignment %2d: header %02X, PDU length %3d, %d words expected, '
                     'read %s' % (row['kind'], row['address'], row['channel'], row['offset'] // 1000,
                                  row['alignment'], row['header'], row['pdu_length'], row['expected'],
                                  ', '.join('%s %s' % (rule, row['lengths'][rule]) for rule in RULES)))
    return lines


def judge(rows, rule):
    # a rule must record every packet, read every capture at the bounded length of its length field, hold every
    # advertising capture to the longest advertising PDU, and cut some capture that release 1.2 reads longer
    faults = []
    cut = 0
    for row in rows:
        label = '%08X channel %d %+d kHz alignment %d length field %d' % (
            row['address'], row['channel'], row['offset'] // 1000, row['alignment'], row['pdu_length'])
        old = row['lengths'][RELEASE]
        new = row['lengths'][rule]
        if old is None or new is None:
            faults.append('record, %s: %s under %s, %s under %s' % (label, old, RELEASE, new, rule))
            continue
        if new != row['expected']:
            faults.append('length, %s: %s reads %d words, %d expected' % (label, rule, new, row['expected']))
        if row['channel'] in ble.ADVERTISING_CHANNELS and new > ble.ADVERTISING_WORDS:
            faults.append('unbounded, %s: %s reads %d words' % (label, rule, new))
        cut += new < old
    if not cut:
        faults.append('%s shortens no capture that %s reads' % (rule, RELEASE))
    return faults


def test_length_sweep():
    started = time.time()
    rows = sweep()
    for line in sweep_table(rows) + wrong_lines(rows):
        print(line)
    print('summary: %d packets, CAP_LEN %d; %s judged against %s; %.1f s'
          % (len(rows), CAPTURE_WORDS, BOUND, RELEASE, time.time() - started))
    issues = [issue for row in rows for issue in row['issues']]

    # release 1.2 judged as if it were the rule must fail, or the judge sees nothing
    for rule in RULES:
        counts = collections.Counter(outcome(row, rule) for row in rows)
        extra = sum(row['lengths'][rule] - row['expected'] for row in rows if outcome(row, rule) == 'longer')
        faults = judge(rows, rule)
        print('  %-12s right %4d, longer %3d (%4d words over), shorter %3d, lost %d; %s'
              % (rule, counts['right'], counts['longer'], extra, counts['shorter'], counts['lost'],
                 'as the rule: %d faults, the first: %s' % (len(faults), faults[0]) if faults else 'as the rule: no fault'))
    for issue in issues[:12]:
        print('  issue ' + issue)
    faults = judge(rows, BOUND) + ['issue: ' + issue for issue in issues]
    if not judge(rows, RELEASE):
        faults.append('release 1.2 passes as the rule')
    assert not faults, '%d sweep faults, the first: %s' % (len(faults), faults[0])


# scenarios
def test_scenario_records():
    # the kept records are the bound's, and release 1.2 reads the same except in the scenarios named above
    paths = sorted(glob.glob(os.path.join(CASES, '*.scn')))
    assert paths, 'no scenario in %s' % CASES
    faults = []
    names = set()
    for path in paths:
        name = os.path.basename(path)[:-4]
        names.add(name)
        scenario = read_scenario(path)
        results = receive(scenario)
        bound = results[BOUND]
        release = results[RELEASE]
        if bound.records != scenario.records or bound.counters != scenario.counters:
            faults.append('%s: the kept records are not those of the bound' % name)
        differing = (sum(1 for old, new in zip(release.records, bound.records) if old != new)
                     + abs(len(release.records) - len(bound.records)))
        same = differing == 0 and release.counters == bound.counters
        if same == (name in CHANGED_SCENARIOS):
            faults.append('%s: %d records differ between %s and %s, counters %s and %s'
                          % (name, differing, RELEASE, BOUND, release.counters, bound.counters))
        print('%s: %d records; %d differ from %s, counters %s under %s, %s under %s'
              % (name, len(bound.records), differing, RELEASE, release.counters, RELEASE, bound.counters, BOUND))
    faults += ['%s: no scenario file' % name for name in CHANGED_SCENARIOS if name not in names]
    assert not faults, '%d faults, the first: %s' % (len(faults), faults[0])


def main(arguments=None):
    parser = argparse.ArgumentParser(description='the capture-length bound against release 1.2 and the clamp')
    parser.add_argument('--quick', action='store_true', help='leave out the packet sweep')
    options = parser.parse_args(arguments)

    tests = [test_bound_is_the_clamp] + ([] if options.quick else [test_length_sweep]) + [test_scenario_records]
    passed = failed = 0
    for test in tests:
        started = time.time()
        try:
            test()
        except AssertionError as error:
            failed += 1
            print('FAIL %s: %s' % (test.__name__, error))
            continue
        passed += 1
        print('ok   %s (%.1f s)' % (test.__name__, time.time() - started))
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
