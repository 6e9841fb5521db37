#!/usr/bin/env python3
"""Cases of the li1 reading of the floorplan check's wire-layer rule on a routed DEF, each with its outcome."""
import argparse
import concurrent.futures
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_floorplan  # noqa: E402

RULE = "signal wires only on met1 to met4"


def run(args, label, def_path):
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "check_floorplan.py"),
               "--settings", args.settings, "--config", args.config, "--floorplan", args.floorplan, "--placed", def_path,
               "--utilization", str(args.utilization), "--verbose"] + [item for lef in args.lef for item in ("--lef", lef)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    open(os.path.join(args.folder, label.replace(" ", "_") + ".log"), "w").write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if RULE in line]
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result.returncode, lines, failures


def largest(rects):
    return max(rects, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]))


def centre(rect):
    return ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)


def pick_pair(design, shapes, text):
    # the first net, by name, with li1 pins on two cells that stand side by side in one row
    cache = {}
    for name in sorted(design["nets"]):
        net = design["nets"][name]
        if not net["routes"] or f"\n    - {name} " not in text:
            continue
        cells = [(instance, pin, check_floorplan.pin_rects(design, shapes, instance, pin, cache))
                 for instance, pin in net["connections"] if instance != "PIN"
                 and design["components"][instance]["master"].startswith("sky130_fd_sc_hd__")]
        cells = [cell for cell in cells if cell[2]]
        for index, first in enumerate(cells):
            for second in cells[index + 1:]:
                a, b = design["components"][first[0]], design["components"][second[0]]
                if first[0] != second[0] and a["y"] == b["y"] and abs(a["x"] - b["x"]) <= 3.0:
                    return name, first, second
    raise check_floorplan.Failure("no net joins two neighbouring cells")


def add_route(text, net, route):
    start = text.index(f"\n    - {net} ", text.index("\nNETS "))
    end = text.index(";\n", start)
    return text[:end] + route + " " + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True, help="a routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    text = open(args.placed).read()
    design = check_floorplan.read_def(args.placed)
    shapes = check_floorplan.read_shapes(args.lef)
    net, first, second = pick_pair(design, shapes, text)
    half = round(shapes["widths"]["li1"] * design["scale"] / 2)

    # pin access: a wire along the middle of the pin's largest shape, and one from the pin to a contact off it
    pins = [rects for _, _, rects in (first, second)]
    box = largest(first[2])
    x, y = centre(box)
    if box[2] - box[0] >= box[3] - box[1]:
        inside = ((box[0] + half, y), (box[2] - half, y))
    else:
        inside = ((x, box[1] + half), (x, box[3] - half))
    if not all(check_floorplan.covered(rect, first[2]) for rect in check_floorplan.wire_rects([(p, None) for p in inside], half)):
        raise check_floorplan.Failure(f"no li1 wire fits inside {first[0]} {first[1]}")
    away = next(point for point in ((x, box[3] + 1000), (x, box[1] - 1000), (box[2] + 1000, y), (box[0] - 1000, y))
                if not any(check_floorplan.touches(point, rects) for rects in pins))
    good_text = add_route(text, net, f"\n      NEW li1 ( {inside[0][0]} {inside[0][1]} ) ( {inside[1][0]} {inside[1][1]} )"
                                     f"\n      NEW li1 ( {x} {y} ) ( {away[0]} {away[1]} ) L1M1_PR")

    # li1 routing: a wire from a pin of one cell to a pin of its neighbour
    other = centre(largest(second[2]))
    corner = f" ( {other[0]} {y} )" if other[1] != y else ""
    bridge = f"\n      NEW li1 ( {x} {y} ){corner} ( {other[0]} {other[1]} )"

    # li1 routing: a contact of another net 20 um east of one of its pins, on none of them
    cache = {}
    for target in sorted(design["nets"]):
        if target == net or not design["nets"][target]["routes"] or f"\n    - {target} " not in text:
            continue
        pins = [check_floorplan.pin_rects(design, shapes, instance, pin, cache)
                for instance, pin in design["nets"][target]["connections"] if instance != "PIN"]
        pins = [rects for rects in pins if rects]
        if not pins:
            continue
        spot = centre(largest(pins[0]))
        spot = (spot[0] + 20000, spot[1])
        if not any(check_floorplan.touches(spot, rects) for rects in pins):
            break
    else:
        raise check_floorplan.Failure("no net has room for a stray contact")
    stray = f"\n      NEW li1 ( {spot[0]} {spot[1]} ) L1M1_PR"

    inputs = {"good input": args.placed}
    for label, body in (("access wires", good_text), ("wire between two cells", add_route(text, net, bridge)),
                        ("contact on no pin", add_route(text, target, stray))):
        path = os.path.join(args.folder, label.replace(" ", "_") + ".def")
        open(path, "w").write(body)
        inputs[label] = path
    print(f"net {net}: {first[0]} {first[1]} and {second[0]} {second[1]}; stray contact on {target} at {spot}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        outcomes = dict(zip(inputs, pool.map(lambda item: run(args, *item), inputs.items())))

    failed = 0
    for label, (status, lines, failures) in outcomes.items():
        line = lines[0] if lines else "no line of the rule"
        if label in ("good input", "access wires"):
            ok = bool(lines) and line.startswith("pass") and status == 0
            if label == "access wires":
                ok = ok and "2 wires" in line
        else:
            named = target if label == "contact on no pin" else net
            ok = status == 1 and line.startswith("FAIL") and line.endswith(f"li1 routing 1 on net {named}") and len(failures) == 1
        print(f"{'pass' if ok else 'FAIL'} {label}: exit {status}, {line}")
        failed += not ok
    for label, path in inputs.items():
        if path != args.placed:
            os.remove(path)
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
