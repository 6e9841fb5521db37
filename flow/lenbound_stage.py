#!/usr/bin/env python3
"""The metal-only stage's routing rounds: map the cone onto the spares, cut the changed nets and write the
scratch layout, route it, and take the result only when no new wire breaks a rule. A spare whose contacts the
router could not reach cleanly is left out of the next round's mapping."""
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lenbound_def as ld  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log):
    with open(log, "w") as out:
        return subprocess.call(command, shell=True, stdout=out, stderr=subprocess.STDOUT)


def new_wire(routed_path, names, vias):
    """Rectangles of the new wiring of the routed nets, in um."""
    design = ld.Design(routed_path)
    shapes = {}
    for name in names:
        if name not in design.nets:
            continue
        _, _, _, elements, _ = ld.split_net(design.net_text(name))
        wiring = ld.Wiring(elements, vias)
        shapes[name] = [(layer, [value / 1000 for value in rect]) for index in range(len(wiring.items))
                        for layer, rect in wiring.rects(index)]
    return shapes


def faults(drc_path, state, routed_path, vias):
    """Violations of the router's report at new wire of a routed net. The pieces that it reports apart are kept
    wire joined by vias that the scratch layout does not show, and a violation that no new wire touches lies
    between fixed shapes of the scratch layout."""
    routed = {name for name, net in state["nets"].items() if len(net["pieces"]) > 1}
    shapes = new_wire(routed_path, routed, vias)
    found = []
    for text in open(drc_path).read().split("violation type: ")[1:]:
        kind = text.split("\n")[0].strip()
        names = re.findall(r"net:(\S+)", text)
        box = [float(value) for value in re.findall(r"-?\d+\.\d+", text.split("bbox")[1])[:4]]
        if kind == "Apart" or not any(name in routed for name in names):
            continue

        # the scratch layout leaves a routed net's cell pins unconnected, so a pin of the same net is no short
        pins = re.findall(r"iterm:(\S+)/(\S+)", text)
        own = {tuple(pair) for name in names if name in state["nets"] for pair in state["nets"][name]["connections"]}
        if pins and all(pin in own for pin in pins) and len(names) == 1:
            continue
        if not any(ld.touch(rect, box) for name in names for _, rect in shapes.get(name, [])):
            continue
        found.append({"kind": kind, "nets": names, "box": box, "layer": text.rsplit("Layer", 1)[-1].strip()})
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--router", required=True, help="command that routes the scratch layout")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--clear", type=float, default=3.0)
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--cone", default="first")
    parser.add_argument("--ties", default="rejoin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    folder = args.folder
    vias = ld.read_lef(args.lef)[0]
    lefs = " ".join(f"--lef {lef}" for lef in args.lef)
    excluded = []
    record = []
    for number in range(1, args.rounds + 1):
        here = os.path.join(folder, f"round{number}")
        os.makedirs(here, exist_ok=True)
        plan = os.path.join(here, "plan.json")
        if run(f"python3 {HERE}/lenbound_map.py --def {args.def_path} {lefs} --reach {args.reach} "
               f"--cone {args.cone} --ties {args.ties} --exclude '{','.join(excluded)}' --output {plan}", os.path.join(here, "map.log")):
            sys.exit(f"mapping failed, see {here}/map.log")
        state = os.path.join(here, "state.json")
        scratch = os.path.join(here, "scratch.def")
        if run(f"python3 {HERE}/lenbound_edit.py --def {args.def_path} {lefs} --plan {plan} --clear {args.clear} "
               f"--margin {args.margin} --scratch {scratch} --state {state} --summary {here}/summary.json",
               os.path.join(here, "edit.log")):
            sys.exit(f"the cut failed, see {here}/edit.log")
        environment = (f"LENBOUND_SCRATCH={os.path.abspath(scratch)} LENBOUND_GUIDES={os.path.abspath(here)}/guides.txt "
                       f"LENBOUND_DRC={os.path.abspath(here)}/drc.rpt LENBOUND_ROUTED={os.path.abspath(here)}/routed.def")
        if run(f"{environment} {args.router}", os.path.join(here, "route.log")):
            sys.exit(f"the router failed, see {here}/route.log")
        found = faults(os.path.join(here, "drc.rpt"), json.load(open(state)), os.path.join(here, "routed.def"), vias)
        record.append({"round": number, "excluded": list(excluded), "faults": found})
        print(f"round {number}: {len(found)} violations on new wire, {len(excluded)} spares left out")
        for fault in found:
            print(f"  {fault['kind']} on {fault['layer']} at {fault['box']}: {' '.join(fault['nets'])}")
        if not found:
            break

        # the spares whose cut contacts lie near a violation are left out next time
        gates = json.load(open(plan))["gates"]
        centre = {gate["spare"]: gate["at_um"] for gate in gates}
        blamed = set()
        for fault in found:
            x, y = (fault["box"][0] + fault["box"][2]) / 2, (fault["box"][1] + fault["box"][3]) / 2
            near = sorted(centre, key=lambda spare: abs(centre[spare][0] - x) + abs(centre[spare][1] - y))
            if near and abs(centre[near[0]][0] - x) + abs(centre[near[0]][1] - y) < 8:
                blamed.add(near[0])
        if not blamed:
            break
        excluded += sorted(blamed - set(excluded))
    json.dump(record, open(os.path.join(folder, "rounds.json"), "w"), indent=1)
    if record[-1]["faults"]:
        sys.exit(f"{len(record[-1]['faults'])} violations on new wire are left after {len(record)} rounds")

    # the round that routed clean is spliced into the layout
    if run(f"python3 {HERE}/lenbound_edit.py --def {args.def_path} {lefs} --plan {plan} --clear {args.clear} "
           f"--margin {args.margin} --routed {here}/routed.def --output {args.output} --summary {folder}/summary.json",
           os.path.join(folder, "splice.log")):
        sys.exit(f"the splice failed, see {folder}/splice.log")
    for name in ("plan.json", "state.json", "drc.rpt", "route.log", "map.log"):
        subprocess.call(["cp", os.path.join(here, name), os.path.join(folder, name)])
    summary = json.load(open(os.path.join(folder, "summary.json")))
    lengths = sorted((net["new_wire_um"], name) for name, net in summary.items()
                     if isinstance(net, dict) and "new_wire_um" in net)
    print(f"round {len(record)} spliced into {args.output}: {len(summary) - 1} nets changed, "
          f"{sum(length for length, _ in lengths):.1f} um of new wire, longest {lengths[-1][1]} {lengths[-1][0]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
