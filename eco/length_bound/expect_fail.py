#!/usr/bin/env python3
"""Reads sign-off's report of the changed bench on release 1.2's RTL and netlists.

Release 1.2 bounds a capture by CAP_LEN alone, so the run that plays the misread-length scenario must fail in
RTL and in every netlist, and every other run must pass. The failing items are printed.
"""
import json
import sys

MUST_FAIL = ("then=length_misread",)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: expect_fail.py REPORT.json")
    try:
        report = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        print(f"FAULT no report: {error}")
        print("release 1.2 under the changed bench: no report")
        return 1
    checks = report.get("checks", {})
    faults = []
    for check in ("bench", "gatesim"):
        if check not in checks:
            faults.append(f"{check}: not in the report")
            continue
        runs = [item for item in checks[check]["items"] if "test=" in item["name"]]
        if not runs:
            faults.append(f"{check}: no run in the report")
        for item in runs:
            expected = "fail" if any(word in item["name"] for word in MUST_FAIL) else "pass"
            print(f"{check} {item['name']}: {item['status']}, expected {expected}")
            if item["status"] == "fail":
                for line in item.get("text", "").splitlines()[:6]:
                    print("    " + line)
            if item["status"] != expected:
                faults.append(f"{check} {item['name']}: {item['status']}, expected {expected}")
        for word in MUST_FAIL:
            if not any(word in item["name"] for item in runs):
                faults.append(f"{check}: no run named with {word}")
    for fault in faults:
        print("FAULT " + fault)
    print("release 1.2 under the changed bench: " + ("as expected" if not faults else f"{len(faults)} faults"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
