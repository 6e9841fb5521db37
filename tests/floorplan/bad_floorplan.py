#!/usr/bin/env python3
"""The floorplan check's rules for a floorplan without the north band, each seen to fail once.

From a floorplan.json of candidate 1 or 2 and a DEF of its layout that pass flow/check_floorplan.py, this writes
one bad input for each rule and runs the check on it. Each must exit 1 with the rule's failure among its lines:
a met5 strap across a macro edge and its halo, a top off the 6.9 um rule, a row, a tap and a met4 strap inside a
flush blockage, and a flush blockage missing from the layout. Any other outcome fails this script."""
import argparse
import json
import os
import re
import subprocess
import sys


def run(plan, placed, args, folder, label):
    plan_path = os.path.join(folder, f"{label}.json")
    def_path = os.path.join(folder, f"{label}.def")
    json.dump(plan, open(plan_path, "w"))
    open(def_path, "w").write(placed)
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "..", "..", "flow", "check_floorplan.py"),
               "--settings", plan_path, "--config", args.config, "--floorplan", args.floorplan, "--placed", def_path,
               "--utilization", str(args.utilization)] + [item for lef in args.lef for item in ("--lef", lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    plan = json.load(open(args.settings))
    text = open(args.placed).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    flush = plan.get("flush_blockages") or []
    if not flush:
        sys.exit("bad_floorplan: the plan has no flush blockage")
    x0, y0, x1, y1 = (round(v * units) for v in flush[0])
    mid_x = (x0 + x1) // 2 // 460 * 460
    row_y = (y0 + y1) // 2

    status, lines = run(plan, text, args, args.folder, "good")
    cases = [("good input", status == 0 and not lines, f"exit {status}, {len(lines)} failures")]

    # the unmoved store srams whose tops meet a strap (release 1.0's places), put under the strap rule
    bad = dict(plan, strap_checked=plan.get("strap_checked", []) + ["u_store1.u_sram"])
    cases.append(("strap across an edge", *run(bad, text, args, args.folder, "strap_edge")))

    # a north sram 1 um lower in the plan and the layout, off the 6.9 um rule
    name = "u_hist4.u_sram"
    found = re.search(r"(- " + re.escape(name) + r" \S+ \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) )(-?\d+)", text)
    moved = text[:found.start(3)] + str(int(found.group(3)) - units) + text[found.end(3):]
    bad = json.loads(json.dumps(plan))
    for macro in bad["macros"]:
        if macro["instance"] == name:
            macro["y"] = round(macro["y"] - 1.0, 3)
    cases.append(("top off the sram grid", *run(bad, moved, args, args.folder, "off_grid")))

    # a row, a tap and a met4 strap inside the first flush blockage
    row = f"ROW ROW_BAD unithd {mid_x} {row_y} N DO 10 BY 1 STEP 460 0 ;\n"
    first_row = re.search(r"^ROW ", text, re.M).start()
    cases.append(("row inside a blockage", *run(plan, text[:first_row] + row + text[first_row:], args, args.folder, "row")))
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    tap = f"    - TAP_BAD sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( {mid_x} {row_y} ) N ;\n"
    with_tap = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
    end = with_tap.index("END COMPONENTS")
    cases.append(("tap inside a blockage", *run(plan, with_tap[:end] + tap + with_tap[end:], args, args.folder, "tap")))
    special = re.search(r"^    - VDD .*?\n", text[text.index("SPECIALNETS"):], re.M | re.S)
    at = text.index("SPECIALNETS") + special.end()
    strap = f"      + ROUTED met4 1600 + SHAPE STRIPE ( {mid_x} {y0} ) ( {mid_x} {y1} )\n"
    cases.append(("met4 strap inside a blockage", *run(plan, text[:at] + strap + text[at:], args, args.folder, "strap")))

    # the first flush blockage taken out of the layout
    line = re.search(rf"^\s*- PLACEMENT RECT \( {x0} {y0} \) \( {x1} {y1} \) ;\n", text, re.M)
    blocks = re.search(r"^BLOCKAGES (\d+) ;", text, re.M)
    without = text[:line.start()] + text[line.end():]
    without = without[:blocks.start(1)] + str(int(blocks.group(1)) - 1) + without[blocks.end(1):]
    cases.append(("flush blockage missing", *run(plan, without, args, args.folder, "no_blockage")))

    expected = {"strap across an edge": "clear of met5 straps", "top off the sram grid": "above a multiple of",
                "row inside a blockage": "holds no row", "tap inside a blockage": "holds no tap",
                "met4 strap inside a blockage": "holds no met4 strap", "flush blockage missing": "hard placement blockage"}
    failed = 0
    for label, *outcome in cases:
        if label == "good input":
            ok, detail = outcome
            print(f"{'pass' if ok else 'FAIL'} {label}: {detail}")
            failed += not ok
            continue
        status, lines = outcome
        hits = [line for line in lines if expected[label] in line]
        ok = status == 1 and bool(hits)
        print(f"{'pass' if ok else 'FAIL'} {label}: exit {status}, {hits[0] if hits else 'no such failure'}"
              f" ({len(lines)} failures in all)")
        failed += not ok
    print(f"{len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
