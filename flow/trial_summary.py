#!/usr/bin/env python3
"""Figures of a floorplan trial: the base's and the revision's global routes, the placed setup estimate, the bus
tree and the channel budget's cuts, read from a build folder of the flow (FLOW_DIR). Prints one JSON object.
Fails on a missing or unread report."""
import argparse
import json
import os
import re
import sys

# the router's messages, from the tool settings (tools/tools.mk), which export them
GROUPS = {"GRT_SHORT_PATTERN": 1, "GRT_CLEAR_PATTERN": 0, "GRT_FAILED_PATTERN": 4, "GRT_CUT_PATTERN": 6}


def pattern(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set; run through make")
    compiled = re.compile(value)
    if compiled.groups < GROUPS[name]:
        fail(f"{name} has {compiled.groups} groups, not {GROUPS[name]}")
    return compiled


LENGTH = re.compile(r"GRT-0018\] Total wirelength: (\d+) um")


def fail(message):
    sys.exit(f"trial_summary: {message}")


def route(log):
    """edges short after each global route call, the tightest area and the failing cut"""
    SHORT, CLEAR = pattern("GRT_SHORT_PATTERN"), pattern("GRT_CLEAR_PATTERN")
    FAILED, CUT = pattern("GRT_FAILED_PATTERN"), pattern("GRT_CUT_PATTERN")
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    calls = []
    for line in text.splitlines():
        found = SHORT.search(line)
        if found:
            calls.append(int(found.group(1)))
        elif CLEAR.search(line):
            calls.append(0)
        else:
            found = FAILED.search(line)
            if found:
                calls.append(int(found.group(4)))
    if not calls:
        fail(f"{log} states no count of gcell edges short of free tracks")
    result = {"first": calls[0], "end": calls[-1], "calls": len(calls),
              "failed": "GRT-0116" in text, "cuts": [], "wirelength_um": None}
    found = FAILED.search(text)
    if found:
        result["tightest"] = {"percent": int(found.group(1)), "at": [float(found.group(2)), float(found.group(3))]}
    for found in CUT.finditer(text):
        nets, x0, y0, x1, y1, tracks = found.groups()
        result["cuts"].append({"nets": int(nets), "tracks": int(tracks), "area": [float(v) for v in (x0, y0, x1, y1)]})
    lengths = LENGTH.findall(text)
    if lengths:
        result["wirelength_um"] = int(lengths[-1])
    return result


def setup(path):
    try:
        rows = [line.split("\t") for line in open(path).read().splitlines()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for row in rows[1:]:
        if row[:2] == ["setup", "all"]:
            return float(row[2])
    fail(f"{path} has no setup row")


def pins(folder):
    """exit status and last line of the revision's pin comparison"""
    try:
        status = int(open(os.path.join(folder, "pins", "exit")).read())
        lines = [line for line in open(os.path.join(folder, "pins", "compare.txt")).read().splitlines() if line.strip()]
    except (OSError, ValueError) as error:
        fail(f"no pin comparison in {folder}: {error}")
    return {"exit": status, "last": lines[-1] if lines else ""}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="FLOW_DIR of the trial")
    parser.add_argument("--strip-variant", default="strip")
    args = parser.parse_args()
    logs = os.path.join(args.folder, "logs", "sky130hd", "upland_rx")
    plan = json.load(open(os.path.join(args.folder, "floorplan", "floorplan.json")))
    revision_plan = json.load(open(os.path.join(args.folder, args.strip_variant, "floorplan", "plan.json")))
    budget_path = os.path.join(args.folder, args.strip_variant, "channel_budget.json")
    try:
        budget = json.load(open(budget_path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {budget_path}: {error}")
    cuts = {}
    for item in budget["channels"]:
        if item["group"] in ("channel mouth", "west crossing", "east crossing") or item["name"].startswith(("u_hist", "u_store")):
            cuts[item["name"]] = {"nets": item["demand"], "tracks": item["revision"]["tracks"],
                                  "ratio": item["revision"]["ratio"], "edges_over": item["congestion"]["edges"]}
    summary = {
        "folder": args.folder,
        "candidate": plan.get("candidate"),
        "raise_um": plan.get("raise_um"), "east_shift_um": plan.get("east_shift_um"),
        "west_lower_drop_um": plan.get("west_lower_drop_um"), "east_lower_drop_um": plan.get("east_lower_drop_um"),
        "bus_tree_um": plan["bus_tree_um"], "revision_bus_tree_um": revision_plan["bus_tree_um"],
        "revision_lowered_um": revision_plan.get("lowered_um"),
        "base_grt": route(os.path.join(logs, "base", "5_1_grt.log")),
        "revision_grt": route(os.path.join(logs, args.strip_variant, "5_1_grt.log")),
        "placed_setup_ns": setup(os.path.join(args.folder, "stage", "3_place", "summary.tsv")),
        "cuts": cuts,
        "pin_comparison": pins(args.folder),
    }
    json.dump(summary, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
