#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "check_floorplan.py")
FIGURE = re.compile(r"-?\d+(?:\.\d+)?")


def run(args, rows, label):
    pending = os.path.join(args.folder, f"{label}.pending")
    with open(pending, "w") as out:
        out.writelines(rows)
    command = [sys.executable, CHECK, "--settings", args.settings, "--config", args.config, "--floorplan", args.floorplan,
               "--utilization", str(args.utilization), "--pending", pending, "--key", args.key]
    command += [item for lef in args.lef for item in ("--lef", lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.folder, f"{label}.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("pass utilization", "FAIL utilization"))]
    return result.returncode, (lines or (result.stdout + result.stderr).strip().splitlines() or ["no output"])[-1]


def main():
    parser = argparse.ArgumentParser(description="the utilization gate on copies of the pending list")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    rows = open(args.pending).readlines()
    own = [index for index, row in enumerate(rows) if row.split(None, 1)[:1] == [args.key]]
    if len(own) != 1:
        sys.exit(f"bad_utilization: {args.pending} holds {len(own)} rows {args.key}")
    index = own[0]
    key, reason = rows[index].split("\t", 1)

    status, line = run(args, rows, "listed")
    found = re.match(r"pass utilization (\d+\.\d\d) %", line)
    if status != 0 or not found:
        print(f"FAIL the pending list as it stands: exit {status}, {line}")
        sys.exit(1)
    print(f"pass the pending list as it stands: {line.split(' ', 1)[1]}")
    measured = float(found.group(1))

    # a figure 0.01 below the measured one, the row taken out, and the row without a figure
    lower = f"{key}\t{FIGURE.sub(f'{measured - 0.01:.2f}', reason, count=1)}"
    cases = [("row below the figure", rows[:index] + [lower] + rows[index + 1:], f"up to {measured - 0.01:g} %"),
             ("no row", rows[:index] + rows[index + 1:], f"has no row {args.key}"),
             ("row without a figure", rows[:index] + [f"{key}\t{FIGURE.sub('', reason)}"] + rows[index + 1:],
              "gives no figure")]
    failed = 0
    for label, copy, expected in cases:
        status, line = run(args, copy, label.replace(" ", "_"))
        ok = status == 1 and line.startswith("FAIL") and expected in line
        print(f"{'pass' if ok else 'FAIL'} {label}: exit {status}, {line}")
        failed += not ok
    print(f"{len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
