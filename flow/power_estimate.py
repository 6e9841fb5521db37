#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

GATE_ROLES = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
FIGURES = (("power_mw", "total"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
           ("leakage_power_mw", "leakage"), ("sequential_power_mw", "sequential"),
           ("combinational_power_mw", "combinational"), ("clock_power_mw", "clock"), ("macro_power_mw", "macro"))
CLOCK_TREE = "clock tree"
PORTS = "output ports"
UNLOADED = "no load"
UNREACHED = "unreached"


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def first_level(name):
    level = plain(name).split(".", 1)[0]
    return "spares" if level.startswith("spare_") else level


def clock_gates(paths):
    """masters with clock_gating_integrated_cell, and the roles of their pins"""
    found = {}
    for path in paths:
        cell, pin = None, None
        for line in open(path):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            if cell and text.startswith("clock_gating_integrated_cell"):
                found.setdefault(cell, {role: [] for role in GATE_ROLES})
            for role in GATE_ROLES:
                if cell and pin and re.match(rf'{role}\s*:\s*"?true"?', text):
                    found.setdefault(cell, {key: [] for key in GATE_ROLES})[role].append(pin)
    lines = []
    for cell, roles in sorted(found.items()):
        if len(roles["clock_gate_clock_pin"]) != 1 or len(roles["clock_gate_out_pin"]) != 1 \
                or not roles["clock_gate_enable_pin"]:
            raise Failure(f"clock gate {cell}: pins {roles} not understood")
        enables = roles["clock_gate_enable_pin"] + roles["clock_gate_test_pin"]
        lines.append(f"{cell}\t{roles['clock_gate_clock_pin'][0]}\t{','.join(enables)}\t{roles['clock_gate_out_pin'][0]}")
    if not lines:
        raise Failure("no clock gate cell in the Liberty files")
    return lines


def read_json(path):
    # the timer escapes brackets of instance names with a backslash, which JSON does not allow
    text = re.sub(r'\\(?!["\\/bfnrtu])', "", open(path).read())
    return json.loads(text)


def read_netlist(path):
    cells, ports, clock_ports = {}, [], set()
    current = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            clock_ports.add(plain(fields[1]))
        elif fields[0] == "port":
            ports.append((plain(fields[1]), fields[2], plain(fields[3])))
        elif fields[0] == "cell":
            current = {"master": fields[2], "kind": fields[3], "pins": []}
            cells[plain(fields[1])] = current
        elif fields[0] == "pin" and current is not None:
            current["pins"].append((fields[1], fields[2], plain(fields[3])))
        else:
            raise Failure(f"{path}: unread line '{line.strip()[:80]}'")
    return cells, ports, clock_ports


def assign_groups(cells, ports, clock_ports, registers):
    drivers, loads = {}, defaultdict(list)
    for name, cell in cells.items():
        for pin, direction, net in cell["pins"]:
            if direction == "output":
                drivers[net] = name
            elif direction == "input":
                loads[net].append((name, pin))
    group = {}

    # clock tree: buffers, inverters and gates reached from the clock ports, up to the clock pins of registers
    clock_nets = {net for port, _, net in ports if port in clock_ports}
    queue = deque(sorted(clock_nets))
    while queue:
        net = queue.popleft()
        for name, _ in loads[net]:
            cell = cells[name]
            if name in registers or name in group or cell["kind"] not in ("buffer", "gate"):
                continue
            group[name] = CLOCK_TREE
            for _, direction, out in cell["pins"]:
                if direction == "output" and out not in clock_nets:
                    clock_nets.add(out)
                    queue.append(out)

    # registers by their first name level
    for name in registers:
        if name in cells:
            group[name] = first_level(name)

    # every other cell joins the group of the nearest register, sram or clock gate that it feeds
    queue = deque()
    sinks = sorted(name for name in cells if name in registers or cells[name]["kind"] == "gate")
    for name in sinks:
        queue.append((name, first_level(name)))
    for port, direction, net in ports:
        if direction == "output":
            queue.append((None, PORTS, net))
    visited = set()
    while queue:
        item = queue.popleft()
        if len(item) == 3:
            nets = [item[2]]
            label = item[1]
        else:
            name, label = item
            if name in visited:
                continue
            visited.add(name)
            nets = [net for _, direction, net in cells[name]["pins"] if direction == "input" and net not in clock_nets]
        for net in nets:
            driver = drivers.get(net)
            if driver is None or driver in group:
                continue
            group[driver] = label
            queue.append((driver, label))

    for name, cell in cells.items():
        if name not in group and name.startswith("spare_"):
            group[name] = "spares"
        elif name not in group:
            has_load = any(direction == "output" and loads.get(net) for _, direction, net in cell["pins"])
            group[name] = UNREACHED if has_load else UNLOADED
    return group


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def mw(value):
    return f"{value * 1e3:.2f}"


def summary(args):
    out = args.out
    design = read_json(os.path.join(out, "design.json"))
    instances = read_json(os.path.join(out, "instances.json"))
    cells, ports, clock_ports = read_netlist(os.path.join(out, "netlist.tsv"))
    registers = {plain(line.strip()) for line in open(os.path.join(out, "registers.txt")) if line.strip()}
    missing = [line.split() for line in open(os.path.join(out, "unannotated.txt")) if line.strip()]
    gates = [line.rstrip("\n").split("\t") for line in open(os.path.join(out, "clock_gates.tsv"))][1:]
    if not instances or not cells:
        raise Failure(f"{out}: no instance power or no netlist")

    limits = tomllib.load(open(args.macro_limits, "rb"))
    allowance_by_master = limits.get("power", {}).get("macro_mw", {})
    macros = sorted(name for name, cell in cells.items() if cell["master"] in allowance_by_master)
    allowance = sum(allowance_by_master[cells[name]["master"]] for name in macros) * 1e-3

    lines = [f"power estimate of {args.def_path}", ""]
    counts = dict(line.split() for line in open(os.path.join(out, "annotation.txt")) if line.strip())
    missing_ports = sum(1 for kind, *_ in missing if kind == "port")
    lines.append(f"activity: {counts['annotated']} ports and register outputs set, {counts['renamed']} of them by "
                 f"the register name without its cell type; {len(missing)} without an entry, left to propagation "
                 f"({missing_ports} ports)")
    lines.append(f"clock gates: {len(gates)}, gated clocks set to the clock's density and duty times the "
                 f"chance that an enable is high")
    lines.append(f"sram allowance: {allowance * 1e3:.1f} mW for {len(macros)} srams, "
                 f"from [power.macro_mw] of {args.macro_limits}")
    lines.append("")

    # design figures beside sign-off's
    estimate = {
        "total": design["Total"]["total"] + allowance,
        "internal": design["Total"]["internal"],
        "switching": design["Total"]["switching"],
        "leakage": design["Total"]["leakage"],
        "sequential": design["Sequential"]["total"],
        "combinational": design["Combinational"]["total"],
        "clock": design["Clock"]["total"],
        "macro": design["Macro"]["total"] + allowance,
    }
    estimate["outside macros"] = estimate["total"] - estimate["macro"]
    signoff = None
    if args.signoff:
        figures = json.load(open(args.signoff))["figures"]
        signoff = {label: figures[key] * 1e-3 for key, label in FIGURES}
        signoff["outside macros"] = signoff["total"] - signoff["macro"]
    header = ("figure (mW)", "estimate") + (("sign-off", "difference", "error %") if signoff else ())
    rows = []
    for label in [label for _, label in FIGURES] + ["outside macros"]:
        row = [label, mw(estimate[label])]
        if signoff:
            difference = estimate[label] - signoff[label]
            row += [mw(signoff[label]), mw(difference),
                    f"{100 * difference / signoff[label]:+.1f}" if signoff[label] else "-"]
        rows.append(tuple(row))
    lines += table(rows, header)
    lines += ["", "total and macro include the sram allowance; internal, switching and leakage do not", ""]

    # srams
    power = {plain(item["name"]): item for item in instances}
    rows = [(name, cells[name]["master"], mw(power[name]["internal"]), mw(power[name]["leakage"]),
             mw(power[name]["total"])) for name in macros]
    rows.append(("all srams", "", mw(sum(power[name]["internal"] for name in macros)),
                 mw(sum(power[name]["leakage"] for name in macros)), mw(sum(power[name]["total"] for name in macros))))
    lines += table(rows, ("sram", "master", "internal", "leakage", "total (mW, without allowance)"))
    lines.append("")

    # groups
    group = assign_groups(cells, ports, clock_ports, registers)
    unknown = [name for name in power if name not in group]
    if unknown:
        raise Failure(f"{len(unknown)} instances with power but not in the netlist, such as {unknown[0]}")
    sums = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, item in power.items():
        entry = sums[group[name]]
        entry[0] += name in registers
        entry[1] += 1
        entry[2] += item["internal"]
        entry[3] += item["switching"]
        entry[4] += item["leakage"]
        entry[5] += item["total"]
    reference = defaultdict(float)
    outside = 0.0
    if args.signoff_instances:
        with open(args.signoff_instances) as handle:
            next(handle)
            for line in handle:
                name, _, _, _, _, total = line.rstrip("\n").split("\t")
                if name in group:
                    reference[group[name]] += float(total)
                else:
                    outside += float(total)
    header = ("group", "registers", "cells", "internal", "switching", "leakage", "total") + \
             (("sign-off", "error %") if args.signoff_instances else ())
    rows = []
    for name, entry in sorted(sums.items(), key=lambda item: -item[1][5]):
        row = [name, entry[0], entry[1], mw(entry[2]), mw(entry[3]), mw(entry[4]), mw(entry[5])]
        if args.signoff_instances:
            row += [mw(reference[name]),
                    f"{100 * (entry[5] - reference[name]) / reference[name]:+.1f}" if reference[name] else "-"]
        rows.append(tuple(row))
    lines += table(rows, header)
    if args.signoff_instances:
        lines.append(f"sign-off instances not in this layout: {mw(outside)} mW")
    lines += ["", "groups: registers and srams by the first level of their name; clock tree: buffers, inverters and "
              "clock gates from the clock ports to the registers; every other cell joins the group of the nearest "
              "register, sram or clock gate in its fan-out (output ports: only ports there); no load: cells whose "
              "outputs drive nothing (fill, taps, diodes); spares: spare flip-flops, and cells named spare_ that feed no "
              "other register"]

    with open(os.path.join(out, "groups.tsv"), "w") as handle:
        handle.write("group\tregisters\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, entry in sorted(sums.items()):
            handle.write("\t".join([name] + [str(value) for value in entry]) + "\n")
    text = "\n".join(lines) + "\n"
    open(os.path.join(out, "summary.txt"), "w").write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="clock gate pins of Liberty files, and the summary of a power estimate")
    commands = parser.add_subparsers(dest="command", required=True)
    gates = commands.add_parser("gates")
    gates.add_argument("--liberty", action="append", required=True)
    gates.add_argument("--output", required=True)
    report = commands.add_parser("summary")
    report.add_argument("--out", required=True)
    report.add_argument("--def", dest="def_path", required=True)
    report.add_argument("--macro-limits", required=True)
    report.add_argument("--signoff")
    report.add_argument("--signoff-instances")
    args = parser.parse_args()
    try:
        if args.command == "gates":
            open(args.output, "w").write("\n".join(clock_gates(args.liberty)) + "\n")
        else:
            summary(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
