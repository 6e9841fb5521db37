import argparse
import os
import sys

from model.history import history_lines
from model.receiver import run
from model.registers import UNIT_COUNT
from model.scenario import read_scenario


def compare(path, units=UNIT_COUNT):
    scenario = read_scenario(path)
    if scenario.counters is None:
        return ['%s: no counter line' % path]
    result = run(scenario, units=units)
    faults = ['%s: %s' % (path, issue) for issue in result.issues]
    if result.counters != scenario.counters:
        faults.append('%s: counters %s, the model gives %s' % (path, scenario.counters, result.counters))
    if len(result.records) != len(scenario.records):
        faults.append('%s: %d records, the model gives %d' % (path, len(scenario.records), len(result.records)))
    for index, (expected, computed) in enumerate(zip(scenario.records, result.records)):
        if expected != computed:
            faults.append('%s: record %d differs from the model' % (path, index))
    if scenario.groups != result.groups:
        faults.append('%s: probe groups of the records differ from the model' % path)
    history_path = os.path.splitext(path)[0] + '.hist'
    try:
        with open(history_path) as handle:
            kept = handle.read().splitlines()
    except OSError:
        return faults + ['%s: no history file' % history_path]
    try:
        computed = history_lines(scenario.name, scenario, result, units)
    except ValueError as error:
        return faults + ['%s: %s' % (history_path, error)]
    if kept != computed:
        faults.append('%s: history words differ from the model' % history_path)
    return faults


def main(arguments=None):
    parser = argparse.ArgumentParser(description='recompute scenario files with the model')
    parser.add_argument('paths', nargs='+')
    parser.add_argument('--units', type=int, default=UNIT_COUNT, help='channel units of the design')
    options = parser.parse_args(arguments)
    failed = 0
    for path in options.paths:
        try:
            faults = compare(path, options.units)
        except (OSError, ValueError) as error:
            faults = ['%s: %s' % (path, error)]
        for fault in faults:
            print(fault)
        failed += bool(faults)
        print('%s %s' % ('FAIL' if faults else 'PASS', path))
    print('%d passed, %d failed' % (len(options.paths) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
