import glob
import os
import shutil
import subprocess
import sys
import tempfile

from model.check import compare
from model.scenario import format_scenario, parse_scenario, read_scenario

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, 'tests', 'cases')
NAMES = ('workload', 'r1_word_positions', 'r7_alignments', 'r6_two_addresses', 'r3_abort', 'store_full',
         'invalid_cycles', 'store_ring', 'exact_mark', 'length_misread', 'clean_packets')


def case_paths():
    return sorted(glob.glob(os.path.join(CASES, '*.scn')))


def test_every_case_is_present():
    present = {os.path.basename(path)[:-4] for path in case_paths()}
    assert present == set(NAMES)


def test_cases_agree_with_the_model():
    for path in case_paths():
        assert compare(path) == [], path


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        command = [sys.executable, os.path.join(CASES, 'gen_cases.py'), '--out', folder]
        completed = subprocess.run(command, capture_output=True, text=True, timeout=600)
        assert completed.returncode == 0, completed.stdout + completed.stderr
        for name in [name + suffix for name in NAMES for suffix in ('.scn', '.hist')] + ['sincos.hex', 'pulse.hex']:
            with open(os.path.join(folder, name)) as fresh, open(os.path.join(CASES, name)) as kept:
                assert fresh.read() == kept.read(), name


def test_format_round_trip():
    for path in case_paths():
        with open(path) as handle:
            text = handle.read()
        assert format_scenario(parse_scenario(text)) == text, path


def test_changed_record_is_caught():
    scenario = read_scenario(os.path.join(CASES, 'r3_abort.scn'))
    scenario.records[1][3] ^= 0x10
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, 'changed.scn')
        with open(path, 'w') as handle:
            handle.write(format_scenario(scenario))
        shutil.copy(os.path.join(CASES, 'r3_abort.hist'), os.path.join(folder, 'changed.hist'))
        faults = compare(path)
    assert faults == ['%s: record 1 differs from the model' % path]


def test_changed_history_is_caught():
    with open(os.path.join(CASES, 'r3_abort.hist')) as handle:
        lines = handle.read().splitlines()
    lines[200] = '%08X' % (int(lines[200], 16) ^ 0x100)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, 'r3_abort.scn')
        shutil.copy(os.path.join(CASES, 'r3_abort.scn'), path)
        with open(os.path.join(folder, 'r3_abort.hist'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        faults = compare(path)
    assert faults == ['%s: history words differ from the model' % (path[:-4] + '.hist')]


def test_bad_lines_are_refused():
    for text in ('T x\nQ 1 2\nX 10\n', 'T x\nP 0 1 5 3F\nX 10\n', 'T x\nR 2 00000001\nX 10\n', 'T x\n', 'G 1 2 3\n'):
        try:
            parse_scenario(text)
        except ValueError:
            continue
        raise AssertionError('accepted %r' % text)
