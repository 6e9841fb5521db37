#!/usr/bin/env python3
"""Copy of a DEF with one sram moved east by the pitch of its rows' site."""
import argparse
import re
import sys

PLACE = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", default="u_store0.u_sram")
    args = parser.parse_args()

    pitch = None
    moved = None
    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            if pitch is None and words[:1] == ["ROW"]:
                found = re.search(r"\bSTEP\s+(\d+)\s+\d+", line)
                pitch = int(found.group(1)) if found else None
            elif words[:2] == ["-", args.instance] and moved is None:
                found = PLACE.search(line)
                if pitch is None or not found:
                    print(f"FAIL {args.instance}: {'no row step before it' if pitch is None else 'no place on its line'}")
                    return 1
                moved = (int(found.group(2)), int(found.group(2)) + pitch)
                line = line[:found.start(2)] + str(moved[1]) + line[found.end(2):]
            target.write(line)
    if moved is None:
        print(f"FAIL no component {args.instance} in {args.input}")
        return 1
    print(f"{args.instance} moved from x {moved[0]} to {moved[1]} (DEF units) in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
