#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import multiprocessing
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import ble, correlate, registers
from model.builder import ACCESS_ADDRESS_END, ScenarioBuilder, match_records, payload_errors, record_bits
from model.correlate import PHASES
from model.receiver import Receiver
from model.scenario import read_scenario
from model.unit import SAMPLES_PER_QUARTER

CASES = os.path.join(ROOT, 'tests', 'cases')
RULES = ('earlier', 'later', 'outside', 'start_pair', 'pair_match')
RELEASE_RULE = 'earlier'
NEW_RULE = 'pair_match'
OFFSETS = (0, 50_000, -50_000, 150_000, -150_000)
GROUPS = (('mark', range(0, 1)), ('1-49', range(1, 50)), ('50', range(50, 51)), ('51-99', range(51, 100)))
SWEEP_RUN = 7
ALIGNMENT_BLOCK = 25
PROCESSES = 4


# shared receive path
def receive(scenario):
    # the front end, unit bits and distances do not depend on the rule, so
    # they are computed once and every rule decides on the same segments
    front = Receiver(scenario)
    settings = front.configure()
    frequency, sample_valid = front.front(settings)
    segments = front.build_segments(frequency, sample_valid, settings)

    results = {}
    saved = correlate.EVEN_RUN
    try:
        for rule in RULES:
            correlate.EVEN_RUN = rule
            receiver = Receiver(scenario)
            receiver.result.issues = list(front.result.issues)
            receiver.result.segments = segments
            receiver.arbitrate(receiver.find_candidates(segments, settings), settings)
            results[rule] = receiver.result
    finally:
        correlate.EVEN_RUN = saved
    return results, settings


def run_span(distances, threshold):
    best = min(distance for distance in distances if distance <= threshold)
    start = distances.index(best)
    length = 1
    while start + length < len(distances) and distances[start + length] == best:
        length += 1
    return start, length


def takes_later(rule, distances, start, length, threshold):
    if length % 2 or rule == 'earlier':
        return False
    if rule == 'later':
        return True
    if rule == 'start_pair':
        return start == 0 and length == 2
    if rule == 'pair_match':
        return start == 0 and length == 2 and distances[2] <= threshold
    if rule == 'outside':
        before = distances[start - 1] if start > 0 else math.inf
        after = distances[start + length] if start + length < len(distances) else math.inf
        return after < before
    raise ValueError('unknown even-run rule ' + rule)


def check_positions(results, threshold):
    # every rule sees the same windows, and each decision must follow its
    # rule as restated here from the run and the distances beside it
    base = results[RELEASE_RULE].candidates
    windows = [(item.unit, item.first, item.distances) for item in base]
    for rule in RULES:
        candidates = results[rule].candidates
        assert [(item.unit, item.first, item.distances) for item in candidates] == windows, rule
        for item in candidates:
            start, length = run_span(item.distances, threshold)
            expected = start + (length - 1) // 2 + takes_later(rule, item.distances, start, length, threshold)
            assert item.chosen - item.first == expected, (rule, item.distances, item.chosen - item.first)
    return [run_span(item.distances, threshold)[1] for item in base]


# boundary sweep
def scenario_addresses():
    # every access address that an enabled unit of a scenario searches for,
    # with the threshold and the first channel it is used on
    found = {}
    for path in sorted(glob.glob(os.path.join(CASES, '*.scn'))):
        scenario = read_scenario(path)
        settings = registers.Settings()
        for write in sorted(scenario.writes, key=lambda item: item.cycle):
            if write.address in registers.GLOBAL_ADDRESSES:
                settings.apply(write.address, write.data)
                continue
            if registers.unit_of(write.address) is None:
                continue
            config = registers.UnitConfig.decode(write.data)
            if config.enable:
                key = (settings.access_addresses[config.access_select], settings.threshold)
                found.setdefault(key, config.channel)
    return [(address, threshold, channel) for (address, threshold), channel in found.items()]


def sweep_body():
    # a lone bit after every run of two to seven equal bits, of either
    # polarity
    bits = []
    for first in (1, 0):
        bit = first
        for run in range(SWEEP_RUN, 1, -1):
            bits += [bit] * run + [1 - bit, bit]
            bit = 1 - bit
    return bits


def sweep_task(task):
    address, threshold, channel, offset, placements = task
    body = sweep_body()
    words = -(-len(body) // 32)
    rows = []
    for phase, alignment in placements:
        builder = ScenarioBuilder('even_run', 0, 1 << 30)
        builder.set_global(registers.THRESHOLD, threshold)
        builder.set_global(registers.AA0 + 4, address)

        # the body's first bits give a length field of no meaning, and the
        # capture stops at the body's own words at the latest, so that it
        # never runs past the end of the scenario
        builder.set_global(registers.CAP_LEN, words)
        builder.configure(0, channel, 1)
        ready = SAMPLES_PER_QUARTER * (builder.unit_ready[0] + PHASES) - ACCESS_ADDRESS_END
        start = builder.place(ready, SAMPLES_PER_QUARTER * phase + alignment)
        sent = builder.send_bits(start, channel, ble.search_pattern(address) + body, words, offset,
                                 access_address=address)
        builder.scenario.end = builder.activity_end()

        results, settings = receive(builder.scenario)
        lengths = check_positions(results, threshold)
        wrong = {}
        later = {}
        issues = []
        for rule, result in results.items():
            pairs = [pair for pair in match_records(result, [sent]) if pair[0] is not None]
            if len(pairs) == 1:
                record = pairs[0][1]
                missing = max(0, len(body) - len(record_bits(record)))
                wrong[rule] = payload_errors(sent, record) + missing
            else:
                wrong[rule] = len(body)
            later[rule] = sum(1 for old, new in zip(results[RELEASE_RULE].candidates, result.candidates)
                              if new.chosen != old.chosen)
            issues += ['%s: %s' % (rule, issue) for issue in result.issues]
        nearest = {}
        for rule, result in results.items():
            nearest[rule] = min(result.candidates, default=None, key=lambda item: abs(
                SAMPLES_PER_QUARTER * (item.chosen_quarter + 1) - sent.access_end))
        window = nearest[RELEASE_RULE]
        rows.append({'address': address, 'offset': offset, 'phase': phase, 'alignment': alignment, 'wrong': wrong,
                     'later': later, 'decisions': len(lengths),
                     'even': sum(1 for length in lengths if length % 2 == 0),
                     'distances': window.distances if window else None,
                     'span': run_span(window.distances, threshold) if window else None,
                     'record_phase': {rule: item.chosen_quarter % PHASES if item else None
                                      for rule, item in nearest.items()},
                     'issues': issues, 'bits': len(body)})
    return rows


def sweep():
    # every alignment of one phase, and the exact mark of the other three
    tasks = []
    for address, threshold, channel in scenario_addresses():
        for offset in OFFSETS:
            for first in range(0, SAMPLES_PER_QUARTER, ALIGNMENT_BLOCK):
                placements = [(0, alignment) for alignment in
                              range(first, min(SAMPLES_PER_QUARTER, first + ALIGNMENT_BLOCK))]
                tasks.append((address, threshold, channel, offset, placements))
            tasks.append((address, threshold, channel, offset, [(phase, 0) for phase in range(1, PHASES)]))
    with multiprocessing.Pool(min(len(tasks), PROCESSES)) as pool:
        blocks = pool.map(sweep_task, tasks, chunksize=1)
    return [row for block in blocks for row in block]


def sweep_table(rows):
    addresses = sorted({row['address'] for row in rows})
    columns = [(name, lambda row, alignments=alignments: row['phase'] == 0 and row['alignment'] in alignments)
               for name, alignments in GROUPS]
    columns.append(('mark q1-3', lambda row: row['phase'] > 0))
    lines = ['payload bits wrong %s, by boundary sample after a quarter mark of phase 0, and on the mark of '
             'phases 1-3' % '/'.join(RULES),
             'addresses %s, %d alignments each' % (' '.join('%08X' % address for address in addresses),
                                                   sum(1 for row in rows if row['phase'] == 0)
                                                   // len(addresses) // len(OFFSETS))]
    lines.append('%10s' % 'kHz' + ''.join('%18s' % name for name, select in columns))
    for offset in OFFSETS:
        cells = []
        for name, select in columns:
            group = [row for row in rows if row['offset'] == offset and select(row)]
            cells.append('%18s' % '/'.join(str(sum(row['wrong'][rule] for row in group)) for rule in RULES))
        lines.append('%+10d' % (offset // 1000) + ''.join(cells))
    cells = []
    for name, select in columns:
        group = [row for row in rows if select(row)]
        cells.append('%18s' % ('%d/%d' % (sum(row['even'] for row in group), sum(row['decisions'] for row in group))))
    lines.append('%10s' % 'even/all' + ''.join(cells))
    return lines


def mark_lines(rows):
    lines = []
    for phase in range(PHASES):
        marks = [row for row in rows if row['phase'] == phase and row['alignment'] == 0]
        spans = collections.Counter(row['span'] for row in marks)
        record_phases = sorted({row['record_phase'][NEW_RULE] for row in marks}, key=str)
        lines.append('exact mark phase %d: %d packets, bits wrong %s %s, record phase under %s %s, runs %s'
                     % (phase, len(marks), '/'.join(RULES),
                        '/'.join(str(sum(row['wrong'][rule] for row in marks)) for rule in RULES), NEW_RULE,
                        ','.join(map(str, record_phases)),
                        ' '.join('%d at %d x%d' % (length, start, count)
                                 for (start, length), count in sorted(spans.items(), key=str))))
    return lines


def test_boundary_sweep():
    started = time.time()
    rows = sweep()
    for line in sweep_table(rows) + mark_lines(rows):
        print(line)

    faults = []
    for row in rows:
        label = '%08X %+d kHz phase %d alignment %d distances %s' % (
            row['address'], row['offset'] // 1000, row['phase'], row['alignment'], row['distances'])
        old = row['wrong'][RELEASE_RULE]
        new = row['wrong'][NEW_RULE]
        if row['alignment'] == 0 and new:
            faults.append('exact mark, %s: %s reads %d bits wrong' % (label, NEW_RULE, new))
        if new > old:
            faults.append('worse, %s: %s %d bits wrong, %s %d' % (label, NEW_RULE, new, RELEASE_RULE, old))
        faults += ['issue, %s: %s' % (label, issue) for issue in row['issues']]

    print('summary: %d packets of %d bits, %d decisions, %d with an even run; %s judged against %s; %.1f s'
          % (len(rows), rows[0]['bits'], sum(row['decisions'] for row in rows), sum(row['even'] for row in rows),
             NEW_RULE, RELEASE_RULE, time.time() - started))
    marks = [row for row in rows if row['alignment'] == 0]
    for rule in RULES:
        worse = sum(1 for row in rows if row['wrong'][rule] > row['wrong'][RELEASE_RULE])
        better = sum(1 for row in rows if row['wrong'][rule] < row['wrong'][RELEASE_RULE])
        print('  %-10s %5d bits wrong, %3d at the mark; worse on %3d packets, better on %3d; '
              'later middle in %4d even-run decisions'
              % (rule, sum(row['wrong'][rule] for row in rows), sum(row['wrong'][rule] for row in marks),
                 worse, better, sum(row['later'][rule] for row in rows)))
    for fault in faults[:12]:
        print('  ' + fault)
    if len(faults) > 12:
        print('  and %d more' % (len(faults) - 12))
    assert not faults, '%d sweep faults, the first: %s' % (len(faults), faults[0])


# existing scenarios
def record_fields(old, new):
    names = []
    header_fields = (('marker', 28, 0xF), ('unit', 22, 0x3F), ('channel', 16, 0x3F), ('phase', 14, 0x3),
                     ('distance', 8, 0x3F), ('length', 0, 0xFF))
    for name, shift, mask in header_fields:
        if (old[0] >> shift) & mask != (new[0] >> shift) & mask:
            names.append(name)
    if old[1] != new[1]:
        names.append('timestamp')
    words = [index for index in range(max(len(old), len(new)) - 2)
             if index + 2 >= len(old) or index + 2 >= len(new) or old[index + 2] != new[index + 2]]
    if words:
        names.append('word %d' % words[0] if len(words) == 1 else 'words %d-%d' % (words[0], words[-1]))
    return ', '.join(names)


def keyed_records(result):
    records = {}
    for index, (kind, candidate, record) in enumerate(item for item in result.outcomes if item[0] == 'record'):
        records[(candidate.decision, candidate.unit)] = (index, candidate, record)
    return records


def blocker(result, candidate):
    # the capture that kept a dropped candidate out: the latest one opened at
    # or before its decision
    opened = [item for kind, item, decision in result.outcomes
              if kind == 'open' and item.decision <= candidate.decision and item is not candidate]
    return max(opened, key=lambda item: item.decision) if opened else None


def compare_scenario(path):
    scenario = read_scenario(path)
    results, settings = receive(scenario)
    check_positions(results, settings.threshold)
    name = os.path.basename(path)[:-4]
    old_result = results[RELEASE_RULE]
    new_result = results[NEW_RULE]

    # a record may differ only where the new rule moved a candidate, either
    # its own or that of the capture that kept it out
    chosen = {rule: {(item.decision, item.unit): item.chosen for item in result.candidates}
              for rule, result in results.items()}

    def moved(candidate):
        key = (candidate.decision, candidate.unit)
        return chosen[RELEASE_RULE][key] != chosen[NEW_RULE][key]

    agrees = [rule for rule, result in results.items()
              if result.records == scenario.records and result.counters == scenario.counters]
    differing = {rule: sum(1 for old, new in zip(old_result.records, result.records) if old != new)
                 + abs(len(old_result.records) - len(result.records)) for rule, result in results.items()}
    lines = []
    faults = []
    if not agrees:
        faults.append('%s: the kept records agree with no rule' % name)
    for rule, result in results.items():
        faults += ['%s %s: %s' % (name, rule, issue) for issue in result.issues]
    if old_result.counters != new_result.counters:
        lines.append('%s counters %s under %s, %s under %s'
                     % (name, old_result.counters, RELEASE_RULE, new_result.counters, NEW_RULE))

    old_records = keyed_records(old_result)
    new_records = keyed_records(new_result)
    for key in sorted(set(old_records) | set(new_records)):
        old = old_records.get(key)
        new = new_records.get(key)
        candidate = (old or new)[1]
        start, length = run_span(candidate.distances, settings.threshold)
        label = '%s unit %d decision %d record %s/%s run %d at %d' % (
            name, candidate.unit, candidate.decision, old[0] if old else '-', new[0] if new else '-', length, start)
        if old and new:
            if old[2] == new[2]:
                continue
            lines.append('%s: %s' % (label, record_fields(old[2], new[2])))
            if not moved(candidate):
                faults.append('%s differs, but %s did not move its candidate' % (label, NEW_RULE))
            continue

        missing = NEW_RULE if old else RELEASE_RULE
        cause = blocker(results[missing], candidate)
        if cause is None:
            lines.append('%s: no record under %s, and no capture in its way' % (label, missing))
            faults.append('%s is dropped without a cause' % label)
            continue
        # the capture in the way may itself be one that the other rule keeps out, which its own line explains
        cause_start, cause_length = run_span(cause.distances, settings.threshold)
        other_records = old_records if missing == NEW_RULE else new_records
        cause_differs = (cause.decision, cause.unit) not in other_records
        lines.append('%s: no record under %s, behind unit %d decision %d run %d at %d%s'
                     % (label, missing, cause.unit, cause.decision, cause_length, cause_start,
                        ', itself kept out under the other rule' if cause_differs else ''))
        if not moved(candidate) and not moved(cause) and not cause_differs:
            faults.append('%s is dropped, but %s moved neither it nor the capture in its way' % (label, NEW_RULE))
    return lines, faults, agrees, differing


def test_scenario_records():
    paths = sorted(glob.glob(os.path.join(CASES, '*.scn')))
    assert paths, 'no scenario in %s' % CASES
    lines = []
    faults = []
    for path in paths:
        scenario_lines, scenario_faults, agrees, differing = compare_scenario(path)
        print('%s: kept records agree with %s; records differing from %s: %s'
              % (os.path.basename(path), ' and '.join(agrees) or 'no rule', RELEASE_RULE,
                 ' '.join('%s %d' % (rule, count) for rule, count in differing.items() if rule != RELEASE_RULE)))
        lines += scenario_lines
        faults += scenario_faults
    print('records that differ between %s and %s (record index under each, run length at its start): %s'
          % (RELEASE_RULE, NEW_RULE, len(lines) or 'none'))
    for line in lines:
        print('  ' + line)
    for fault in faults:
        print('  FAULT ' + fault)
    assert not faults, '%d faults, the first: %s' % (len(faults), faults[0])


def main(arguments=None):
    global NEW_RULE
    parser = argparse.ArgumentParser(description='compare the even-run rules of the candidate')
    parser.add_argument('--new-rule', choices=RULES, default=NEW_RULE,
                        help='rule judged against release 1.0, whose rule is earlier')
    options = parser.parse_args(arguments)
    NEW_RULE = options.new_rule

    passed = failed = 0
    for test in (test_boundary_sweep, test_scenario_records):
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
