#!/usr/bin/env python3
"""The power table of a configuration against a reference's, equal but for the path of the copy."""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--reference-copy", required=True, help="the reference's copy folder, such as build/lenbound/src")
    parser.add_argument("--candidate-copy", required=True)
    args = parser.parse_args()

    tables = []
    for path in (args.reference, args.candidate):
        with open(path, "rb") as file:
            config = tomllib.load(file)
        if "power" not in config or not config["power"]:
            sys.exit(f"power table: {path} has no [power] table")
        tables.append(config["power"])
    reference, candidate = tables

    failed = 0
    for key in sorted(set(reference) | set(candidate)):
        if key not in reference or key not in candidate:
            print(f"FAIL {key}: only in {args.reference if key in reference else args.candidate}")
            failed += 1
            continue
        expected = reference[key]
        if isinstance(expected, str):
            expected = expected.replace(args.reference_copy.rstrip("/") + "/", args.candidate_copy.rstrip("/") + "/")
        if candidate[key] != expected:
            print(f"FAIL {key}: {candidate[key]!r}, where the reference gives {expected!r}")
            failed += 1
        else:
            print(f"PASS {key}: {candidate[key]!r}")
    if failed:
        sys.exit(f"power table: {failed} of {len(set(reference) | set(candidate))} keys differ")
    print(f"power table: {len(reference)} keys equal")


if __name__ == "__main__":
    main()
