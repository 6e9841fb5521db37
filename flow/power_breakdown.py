#!/usr/bin/env python3
"""Sign-off's power of a final layout, summed by data-flow group, SRAM pin, unit stage and register group."""
import argparse
import collections
import csv
import json
import re
import sys

CLOCK_HZ = 100e6
REGISTER_ROWS = 60
UNITS_PER_GROUP = 4
# the power that sign-off adds for each SRAM macro beside its Liberty, in W
MACRO_ADDED_W = 5e-3

GROUPS = [
    (r"u_fe_(input|diff|atan\d+)\.", "front end"),
    (r"u_freq_bus\.", "frequency bus"),
    (r"u_corr\d+\.|u_hist\d+\.(?!u_sram$)", "engines"),
    (r"u_cap_ctrl\.|u_pkt_store\.|u_store\d+\.(?!u_sram$)", "capture controller and store"),
    (r"u_regfile\.|u_apb_bridge\.|u_apb_reset\.|u_core_reset\.", "register file and bridge"),
    (r"spare_", "spares"),
    (r"clkbuf_|clkload", "clock tree"),
]

# registers of a channel unit by pipeline stage, as chan_unit names them
UNIT_STAGES = [
    (r"u_clk_gate\.", "unit clock gate"),
    (r"input_", "input register"),
    (r"gated|gate_mark", "gate"),
    (r"pair_|lane_sum|lane_mark", "adder tree"),
    (r"write_delay|restart_armed|stream_", "restart control"),
    (r"accumulator", "accumulator"),
    (r"quarter_sum|held_sum", "quarter sums"),
    (r"newer_half|older_half|difference\[", "symbol sum and difference"),
    (r"estimate|sliced_|quarter_done|quarter_restart|half_done|half_restart|difference_done|difference_restart",
     "slicer"),
]

# the enable that the RTL gives a unit's register group, whose share of cycles high is the group's share of loads
UNIT_ENABLES = [
    (r"quarter_sum|held_sum", "lane_mark"),
    (r"newer_half|older_half", "quarter_done"),
    (r"difference$", "half_done"),
    (r"estimate", "difference_done"),
]

# outputs of the top, for cells that drive a port and nothing named
PORT_GROUPS = [
    (r"cap_", "capture controller and store"),
    (r"prdata|pready|pslverr|irq", "register file and bridge"),
    (r"scan_out", "scan outputs"),
]


def read_liberty_outputs(paths):
    outputs = collections.defaultdict(set)
    clocks = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r"\s*clock\s*:\s*true", line)
                if match and cell and pin:
                    clocks[cell].add(pin)
    return outputs, clocks


def read_netlist(path):
    """Instances with their cell and pin-to-net map, from a flat netlist."""
    instances = {}
    text = open(path).read()
    body = re.compile(r"^\s*(\S+)\s+(\\\S+ |[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*?)\s*\)")
    for match in body.finditer(text):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout", "endmodule"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin_match in pin_pattern.finditer(pins):
            net = pin_match.group(2).strip()
            net = net[1:] if net.startswith("\\") else net
            if net:
                connections[pin_match.group(1)] = net
        instances[name] = (cell, connections)
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def named_group(name):
    for pattern, group in GROUPS:
        if re.match(pattern, name):
            return group
    match = re.match(r"g_unit\[(\d+)\]\.", name)
    if match:
        return f"unit group {int(match.group(1)) // UNITS_PER_GROUP}"
    return None


def unit_stage(name):
    match = re.match(r"g_unit\[\d+\]\.u_unit\.(.*)", name)
    if not match:
        return None
    for pattern, stage in UNIT_STAGES:
        if re.match(pattern, match.group(1)):
            return stage
    return "other"


def register_group(name):
    """A register's word: its name without the unit index, the bit index and synthesis's cell suffix."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"^g_unit\[\d+\]", "g_unit[*]", name)
    return name


def attribute(instances, outputs, owner, port_names):
    """Each unnamed cell takes the group of the named cells that its outputs reach first, by majority."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers.setdefault(net, []).append(name)
            else:
                loads[net].append(name)
    result = {}

    def reach(start):
        seen = {start}
        frontier = [start]
        found = collections.Counter()
        depth = 0
        while frontier and not found and depth < 40:
            following = []
            for name in frontier:
                cell, pins = instances[name]
                for pin, net in pins.items():
                    if pin not in outputs.get(cell, ()):
                        continue
                    if net in port_names:
                        found[port_names[net]] += 1
                    for load in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in owner:
                            found[owner[load]] += 1
                        elif load in result:
                            found[result[load]] += 1
                        else:
                            following.append(load)
            frontier = following
            depth += 1
        return found

    for name in instances:
        if name in owner:
            continue
        found = reach(name)
        result[name] = found.most_common(1)[0][0] if found else None
    return result


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", required=True, help="the SRAMs' Liberty, as priced")
    parser.add_argument("--json", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--title", default="Power breakdown")
    args = parser.parse_args()

    figures = json.load(open(args.report)).get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in needed if key not in figures]
    if missing:
        sys.exit(f"power breakdown: report lacks {', '.join(missing)}")

    power = {}
    cells = {}
    with open(args.instances) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            power[row["instance"]] = values
            cells[row["instance"]] = row["cell"]
    if not power:
        sys.exit("power breakdown: no instances read")

    outputs, clock_pins = read_liberty_outputs(args.liberty + args.macro_liberty)
    instances = read_netlist(args.netlist)
    # the netlist leaves out diodes and fill, whose power is a few nW
    unmatched = [name for name in power if name not in instances]
    unmatched_w = sum(abs(power[name][3]) for name in unmatched)
    if unmatched_w > 1e-6:
        sys.exit(f"power breakdown: {unmatched_w * 1e3:.4f} mW in instances not in the netlist, such as {unmatched[:3]}")
    activity = read_activity(args.activity)
    if not activity:
        sys.exit("power breakdown: no activity read")

    macros = {name for name, cell in cells.items() if cell.startswith("sky130_sram_")}
    owner = {}
    for name in instances:
        if name in macros:
            continue
        group = named_group(name)
        if group:
            owner[name] = group
    ports = {}
    for net in {net for _, pins in instances.values() for net in pins.values()}:
        for pattern, group in PORT_GROUPS:
            if re.match(pattern, net):
                ports[net] = group
    for name in macros:
        owner[name] = "SRAM macros"
    inferred = attribute(instances, outputs, owner, ports)

    # data-flow groups, with the total and the share of it in registers and clock gates
    groups = collections.defaultdict(lambda: [0.0] * 5)
    unowned = 0.0
    for name, values in power.items():
        if name not in instances:
            continue
        group = owner.get(name) or inferred.get(name)
        if group is None:
            unowned += values[3]
            group = "unattributed"
        entry = groups[group]
        for index in range(4):
            entry[index] += values[index]
        if re.search(r"df|sdlclkp|dlclkp", cells[name]):
            entry[4] += values[3]

    # srams by pin, from the priced Liberty and the workload's activity of each pin
    pin_energy = {}
    for path in args.macro_liberty:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                match = re.match(r"\s*values\s*\(\s*\"([-0-9.e+]+)\"\s*\)", line)
                if match and cell and pin in ("clk0", "clk1"):
                    pin_energy.setdefault((cell, pin), float(match.group(1)))
    sram_rows = []
    sram_total = collections.Counter()
    for name in sorted(macros, key=lambda text: (re.sub(r"\d+", "", text), int(re.search(r"\d+", text).group()))):
        cell = cells[name]
        leakage = power[name][2]
        pins = {}
        for pin in ("clk0", "clk1"):
            key = f"{name}.{pin}"
            if key not in activity:
                sys.exit(f"power breakdown: no activity for {key}")
            energy = pin_energy.get((cell, pin))
            if energy is None:
                sys.exit(f"power breakdown: no clock energy for {cell} {pin}")
            # the Liberty gives pJ for each rise and each fall, and the activity counts both
            pins[pin] = activity[key][0] * energy * 1e-12
        other = power[name][3] - pins["clk0"] - pins["clk1"] - leakage
        row = [name.split(".")[0], cell.split("_")[-2], pins["clk0"], pins["clk1"], other, leakage, MACRO_ADDED_W]
        sram_rows.append(row)
        for label, value in zip(("clk0", "clk1", "other", "leakage", "added"), row[2:]):
            sram_total[label] += value

    # a channel unit by stage, summed over all units
    stages = collections.defaultdict(lambda: [0.0, 0])
    unit_count = len({re.match(r"g_unit\[(\d+)\]", name).group(1) for name in instances if name.startswith("g_unit[")})
    for name, values in power.items():
        stage = unit_stage(name)
        if stage is None:
            source = inferred.get(name)
            if source and source.startswith("unit group"):
                # cells between the unit's registers: the stage of the register that they feed first
                stage = stage_of_loads(name, instances, outputs)
        if stage is None:
            continue
        stages[stage][0] += values[3]
        if re.search(r"df", cells[name]):
            stages[stage][1] += 1

    # register groups: power, bits and how often their bits change on the workload
    registers = collections.defaultdict(lambda: {"power": 0.0, "bits": 0, "toggles": [], "cell_area": 0})
    for name, values in power.items():
        if not re.search(r"df", cells[name]):
            continue
        word = register_group(name)
        entry = registers[word]
        entry["power"] += values[3]
        entry["bits"] += 1
        density = activity.get(f"{name}.Q", activity.get(f"{name}.Q_N", (None, None)))[0]
        if density is None:
            sys.exit(f"power breakdown: no activity for the output of {name}")
        entry["toggles"].append(density / CLOCK_HZ)

    enable_share = {}
    for word in registers:
        match = re.match(r"g_unit\[\*\]\.u_unit\.(.*)", word)
        if not match:
            continue
        for pattern, enable in UNIT_ENABLES:
            if re.match(pattern, match.group(1)):
                duties = [value[1] for key, value in activity.items()
                          if re.fullmatch(rf"g_unit\[\d+\]\.u_unit\.{enable}\$\w+\.Q", key)]
                if not duties:
                    sys.exit(f"power breakdown: no activity for {enable}")
                enable_share[word] = (enable, sum(duties) / len(duties))

    summary = {
        "figures": {key: figures[key] for key in needed},
        "groups": {group: {"internal_mw": v[0] * 1e3, "switching_mw": v[1] * 1e3, "leakage_mw": v[2] * 1e3,
                           "total_mw": v[3] * 1e3, "registers_and_gates_mw": v[4] * 1e3} for group, v in groups.items()},
        "sram_pins_mw": {key: value * 1e3 for key, value in sram_total.items()},
        "unit_stages_mw": {stage: value[0] * 1e3 for stage, value in stages.items()},
        "units": unit_count,
        "registers": {word: {"power_mw": entry["power"] * 1e3, "bits": entry["bits"],
                             "mean_toggle": sum(entry["toggles"]) / len(entry["toggles"]),
                             "max_toggle": max(entry["toggles"]),
                             "enable": enable_share.get(word)} for word, entry in registers.items()},
        "unattributed_mw": unowned * 1e3,
    }
    json.dump(summary, open(args.json, "w"), indent=1)

    lines = [args.title, "=" * len(args.title), "",
             f"Written by flow/power_breakdown.py from {args.report} and the files beside it; do not edit.", ""]
    lines += ["Sign-off's figures", "-" * 18, ""]
    lines.append(rst_table(["figure", "mW"], [[key, f"{figures[key]:.2f}"] for key in needed]
                           + [["power_mw - macro_power_mw", f"{figures['power_mw'] - figures['macro_power_mw']:.2f}"]]))
    lines += ["", "Data-flow groups", "-" * 16, ""]
    order = sorted(groups, key=lambda group: -groups[group][3])
    rows = []
    for group in order:
        values = groups[group]
        rows.append([group, f"{values[3] * 1e3:.2f}", f"{values[0] * 1e3:.2f}", f"{values[1] * 1e3:.2f}",
                     f"{values[2] * 1e3:.3f}", f"{values[4] * 1e3:.2f}"])
    total = [sum(groups[group][index] for group in groups) for index in range(5)]
    rows.append(["sum of the table", f"{total[3] * 1e3:.2f}", f"{total[0] * 1e3:.2f}", f"{total[1] * 1e3:.2f}",
                 f"{total[2] * 1e3:.3f}", f"{total[4] * 1e3:.2f}"])
    rows.append(["added for each SRAM", f"{MACRO_ADDED_W * 1e3 * len(macros):.2f}", "", "", "", ""])
    lines.append(rst_table(["group", "total mW", "internal", "switching", "leakage", "in registers and gates"], rows))
    lines += ["", "SRAMs by pin (typical-only model)", "-" * 33, ""]
    rows = [[row[0], row[1]] + [f"{value * 1e3:.3f}" for value in row[2:]] for row in sram_rows]
    rows.append(["all", ""] + [f"{sram_total[label] * 1e3:.2f}" for label in ("clk0", "clk1", "other", "leakage", "added")])
    lines.append(rst_table(["macro", "words", "clk0", "clk1", "other pins", "leakage", "added by sign-off"], rows))
    lines += ["", f"A channel unit by stage, summed over {unit_count} units", "-" * 50, ""]
    rows = [[stage, f"{value[0] * 1e3:.2f}", value[1]] for stage, value in sorted(stages.items(), key=lambda item: -item[1][0])]
    lines.append(rst_table(["stage", "mW", "flip-flops"], rows))
    lines += ["", f"Register groups of 8 bits or more, the {REGISTER_ROWS} with most power", "-" * 52, ""]
    rows = []
    chosen = [item for item in registers.items() if item[1]["bits"] >= 8]
    for word, entry in sorted(chosen, key=lambda item: -item[1]["power"])[:REGISTER_ROWS]:
        toggles = entry["toggles"]
        enable = enable_share.get(word)
        rows.append([word, entry["bits"], f"{entry['power'] * 1e3:.3f}", f"{max(toggles):.3f}",
                     f"{min(1.0, sum(toggles) / (unit_count if word.startswith('g_unit') else 1)):.3f}",
                     f"{enable[1]:.3f} ({enable[0]})" if enable else ""])
    lines.append(rst_table(["register group", "bits", "mW", "changes, lower", "changes, upper", "enable high"], rows))
    lines.append("")
    with open(args.rst, "w") as file:
        file.write("\n".join(lines))
    if unowned > 0.001 * figures["power_mw"] * 1e-3:
        print(f"power breakdown: {unowned * 1e3:.3f} mW left unattributed", file=sys.stderr)
    print(f"power breakdown: {len(power)} instances, {total[3] * 1e3:.2f} mW in the table, "
          f"{unowned * 1e3:.3f} mW unattributed")


STAGE_CACHE = {}


def stage_of_loads(name, instances, outputs):
    if name in STAGE_CACHE:
        return STAGE_CACHE[name]
    if not hasattr(stage_of_loads, "loads"):
        loads = collections.defaultdict(list)
        for other, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in outputs.get(cell, ()):
                    loads[net].append(other)
        stage_of_loads.loads = loads
    loads = stage_of_loads.loads
    seen = {name}
    frontier = [name]
    for _ in range(40):
        found = collections.Counter()
        following = []
        for current in frontier:
            cell, pins = instances[current]
            for pin, net in pins.items():
                if pin not in outputs.get(cell, ()):
                    continue
                for load in loads.get(net, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    stage = unit_stage(load)
                    if stage:
                        found[stage] += 1
                    else:
                        following.append(load)
        if found:
            STAGE_CACHE[name] = found.most_common(1)[0][0]
            return STAGE_CACHE[name]
        frontier = following
        if not frontier:
            break
    STAGE_CACHE[name] = None
    return None


if __name__ == "__main__":
    main()
