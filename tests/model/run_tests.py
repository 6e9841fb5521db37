#!/usr/bin/env python3
import importlib
import os
import sys
import time
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, ROOT)
sys.path.insert(0, HERE)


def main():
    # words select tests by label, and a word after --skip leaves out every test whose label holds it
    selected = []
    skipped = []
    arguments = sys.argv[1:]
    while arguments:
        word = arguments.pop(0)
        if word == '--skip' and arguments:
            skipped.append(arguments.pop(0))
        else:
            selected.append(word)
    passed = 0
    failed = 0
    for name in sorted(os.listdir(HERE)):
        if not (name.startswith('test_') and name.endswith('.py')):
            continue
        module = importlib.import_module(name[:-3])
        for function_name in sorted(dir(module)):
            if not function_name.startswith('test_'):
                continue
            label = '%s::%s' % (name, function_name)
            if selected and not any(word in label for word in selected):
                continue
            if any(word in label for word in skipped):
                continue
            started = time.time()
            try:
                getattr(module, function_name)()
            except Exception:
                failed += 1
                print('FAIL %s' % label)
                traceback.print_exc()
                continue
            passed += 1
            print('ok   %s (%.1f s)' % (label, time.time() - started))
    if passed + failed == 0:
        print('no test selected')
        return 1
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
