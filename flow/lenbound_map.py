#!/usr/bin/env python3
"""Maps the capture-length bound onto release 1.2's spare gates as a whole cone and writes the plan of new
connections: every gate on a spare of its type, placed so that the longest estimated wire from a held register
to a load of the limit is least."""
import argparse
import itertools
import json
import re
import sys

import lenbound_def as ld
import lenbound_edit as le

CHANNEL = r"u_cap_ctrl.channel\[{}\]$_DFFE_PP_"
LIMIT = r"u_cap_ctrl.length_limit\[{}\]$_DFFE_PP_"
SWAPPABLE = {"nand2": [("A", "B")], "nor2": [("A", "B")], "a21oi": [("A1", "A2")], "o21ai": [("A1", "A2")]}
OUTPUT = {"nand2": "Y", "nor2": "Y", "a21oi": "Y", "o21ai": "Y", "inv": "Y", "mux2": "X", "buf": "X", "xor2": "X"}
BUFFERS = re.compile(r"sky130_fd_sc_hd__(?:clk)?buf_\d+$")


def cone_shallow():
    """The bound in fewer levels from the channel: each bit takes an a21oi of the advertising and over-limit
    terms with the limit bit (inverted first where the bit is cleared), so no select net of seven loads lies
    between the channel decode and the bits."""
    gates = [
        ("channel_high", "nand2", {"A": "ch5", "B": "ch2"}),
        ("channel_middle", "nor2", {"A": "ch4", "B": "ch3"}),
        ("channel_low", "o21ai", {"A1": "ch1", "A2": "ch0", "B1": "channel_middle"}),
        ("advertising", "nor2", {"A": "channel_high", "B": "channel_low"}),
        ("limit_low", "a21oi", {"A1": "ll3", "A2": "ll2", "B1": "ll4"}),
        ("limit_high", "nor2", {"A": "ll6", "B": "ll5"}),
        ("limit_over", "nand2", {"A": "limit_low", "B": "limit_high"}),
    ]
    for bit in (0, 1, 3):
        gates.append((f"set{bit}", "a21oi", {"A1": "advertising", "A2": "limit_over", "B1": f"ll{bit}"}))
        gates.append((f"lim{bit}", "inv", {"A": f"set{bit}"}))
    for bit in (2, 4, 5, 6):
        gates.append((f"low{bit}", "inv", {"A": f"ll{bit}"}))
        gates.append((f"lim{bit}", "a21oi", {"A1": "advertising", "A2": "limit_over", "B1": f"low{bit}"}))
    return gates


def buffered(gates, net):
    """The cone with a buf_2 between a long net's driver and its readers, the buffer taking the net's name."""
    driver = f"{net}_drive"
    out = []
    for name, function, pins in gates:
        if name == net:
            out.append((driver, function, pins))
            out.append((net, "buf", {"A": driver}))
        else:
            out.append((name, function, pins))
    return out


def cone(mux_bits=()):
    """The bound as logic functions: 11 takes the place of the limit when the held channel is 37 to 39 and the
    limit is above 11, that is bits 0, 1 and 3 set and bits 2 and 4 to 6 cleared. A bit in mux_bits is one mux2
    of the limit and the bound, the only non-inverting spare, and the others a gate and an inverter."""
    gates = [
        ("channel_high", "nand2", {"A": "ch5", "B": "ch2"}),
        ("channel_middle", "nor2", {"A": "ch4", "B": "ch3"}),
        ("channel_low", "o21ai", {"A1": "ch1", "A2": "ch0", "B1": "channel_middle"}),
        ("advertising", "nor2", {"A": "channel_high", "B": "channel_low"}),
        ("limit_low", "a21oi", {"A1": "ll3", "A2": "ll2", "B1": "ll4"}),
        ("limit_high", "nor2", {"A": "ll6", "B": "ll5"}),
        ("limit_over", "nand2", {"A": "limit_low", "B": "limit_high"}),
        ("keep", "nand2", {"A": "advertising", "B": "limit_over"}),
        ("bound", "inv", {"A": "keep"}),
    ]
    for bit in (0, 1, 3):
        if bit in mux_bits:
            gates.append((f"lim{bit}", "set", {"A": f"ll{bit}", "B": "bound"}))
        else:
            gates.append((f"set{bit}", "nor2", {"A": f"ll{bit}", "B": "bound"}))
            gates.append((f"lim{bit}", "inv", {"A": f"set{bit}"}))
    for bit in (2, 4, 5, 6):
        if bit in mux_bits:
            gates.append((f"lim{bit}", "clear", {"A": f"ll{bit}", "B": "bound"}))
        else:
            gates.append((f"clear{bit}", "nand2", {"A": f"ll{bit}", "B": "keep"}))
            gates.append((f"lim{bit}", "inv", {"A": f"clear{bit}"}))
    return gates


# spare forms of each function: the spare type, its inputs from the function's, and inputs left on their tie
# (nand2, nor2 and mux2 inputs are tied low, the others high)
FORMS = {
    "nand2": [("nand2", {"A": "A", "B": "B"})],
    "nor2": [("nor2", {"A": "A", "B": "B"}), ("o21ai", {"A1": "A", "A2": "B"}), ("a21oi", {"A1": "A", "B1": "B"}),
             ("a21oi", {"A2": "A", "B1": "B"})],
    "inv": [("inv", {"A": "A"}), ("xor2", {"A": "A"}), ("xor2", {"B": "A"}), ("nand2", {"A": "A", "B": "A"}),
            ("nor2", {"A": "A", "B": "A"})],
    "a21oi": [("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "buf": [("buf", {"A": "A"})],
    "o21ai": [("o21ai", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "set": [("mux2", {"A0": "A", "A1": "B", "S": "B"})],
    "clear": [("mux2", {"A0": "A", "S": "B"})],
}
SPARE_FUNCTIONS = {
    "nand2": lambda p: 1 - (p["A"] & p["B"]),
    "nor2": lambda p: 1 - (p["A"] | p["B"]),
    "inv": lambda p: 1 - p["A"],
    "a21oi": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"]),
    "o21ai": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"]),
    "xor2": lambda p: p["A"] ^ p["B"],
    "mux2": lambda p: p["A1"] if p["S"] else p["A0"],
    "buf": lambda p: p["A"],
}
SPARE_PINS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "a21oi": ("A1", "A2", "B1"),
              "o21ai": ("A1", "A2", "B1"), "xor2": ("A", "B"), "mux2": ("A0", "A1", "S"), "buf": ("A",)}
TIE = {"nand2": 0, "nor2": 0, "mux2": 0, "inv": 1, "a21oi": 1, "o21ai": 1, "xor2": 1, "buf": 1}


def evaluate(mapped, channel, limit):
    """The mapped cone, spare by spare with the untaken inputs at their ties."""
    values = {f"ch{bit}": (channel >> bit) & 1 for bit in range(6)}
    values.update({f"ll{bit}": (limit >> bit) & 1 for bit in range(7)})
    for name, spare_type, inputs in mapped:
        pins = {pin: values[inputs[pin]] if pin in inputs else TIE[spare_type] for pin in SPARE_PINS[spare_type]}
        values[name] = SPARE_FUNCTIONS[spare_type](pins)
    return sum(values[f"lim{bit}"] << bit for bit in range(7))


def check_cone(mapped):
    """The mapped cone against the rule for every channel and limit."""
    for channel, limit in itertools.product(range(64), range(128)):
        expected = 11 if 37 <= channel <= 39 and limit > 11 else limit
        result = evaluate(mapped, channel, limit)
        if result != expected:
            raise ld.DefError(f"cone gives {result} for channel {channel}, limit {limit}, not {expected}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=200.0, help="spares searched within this distance, um")
    parser.add_argument("--exclude", default="", help="spares not to use, comma separated")
    parser.add_argument("--cone", choices=("first", "shallow"), default="shallow")
    parser.add_argument("--ties", choices=("clean", "rejoin"), default="rejoin",
                        help="clean: only contacts that the tie leaves without a cut elsewhere; rejoin: any "
                             "contact, the router joining the tie's pieces again")
    parser.add_argument("--buffer-over", type=float, default=150.0, help="um of new net that a buf_2 drives")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    gates = cone()
    check_cone(gates)
    design = ld.Design(args.def_path)
    _, macros = ld.read_lef(args.lef)

    # nets of every pin, and pins of every net
    net_of, pins_of = {}, {}
    for name, (first, last) in design.nets.items():
        head = []
        for line in design.lines[first:last + 1]:
            if "+ ROUTED" in line or line.strip().startswith("NEW") or line.strip().startswith("+ "):
                break
            head.append(line)
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))
        pins_of[name] = pairs
        for pair in pairs:
            net_of[pair] = name

    def centre(inst, pin=None):
        master, location, orient = design.components[inst]
        macro = macros[master]
        if pin and pin in macro["pins"]:
            rects = [ld.place_rect(rect, location, orient, macro["size"]) for layer, rect in macro["pins"][pin]]
            return ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2000,
                    (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2000)
        return ((location[0] + macro["size"][0] / 2) / 1000, (location[1] + macro["size"][1] / 2) / 1000)

    # sources: the held registers' outputs
    sources = {}
    for bit in range(6):
        sources[f"ch{bit}"] = net_of[(CHANNEL.format(bit), "Q")]
    for bit in range(7):
        sources[f"ll{bit}"] = net_of[(LIMIT.format(bit), "Q")]

    # loads of the limit: every functional input behind its output and its buffers, scan inputs and the
    # buffers that lead to the scan output left in place
    loads = {}
    for bit in range(7):
        found = []
        pending = [sources[f"ll{bit}"]]
        while pending:
            net = pending.pop()
            for inst, pin in pins_of[net]:
                if inst == "PIN" or pin in ("Q", "X") and net_of.get((inst, pin)) == net:
                    continue
                master = design.components[inst][0]
                if pin == "SCD":
                    continue
                if BUFFERS.match(master):
                    pending.append(net_of[(inst, "X")])
                    continue
                found.append((inst, pin, net))
        if not found:
            raise ld.DefError(f"no load of limit bit {bit}")
        loads[f"lim{bit}"] = found

    # free spares by type
    excluded = set(filter(None, args.exclude.split(",")))
    spares = {}
    spare_name = re.compile(r"^spare_(?!ff_)\w+?_(nand2|nor2|inv|a21oi|o21ai|mux2|xor2|buf)_2_\d+$")
    anchor = centre(LIMIT.format(3))
    for inst in design.components:
        match = spare_name.match(inst)
        if not match or inst in excluded:
            continue
        place = centre(inst)
        if abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) <= args.reach:
            spares.setdefault(match.group(1), []).append((inst, place))

    # fixed ends of each source and load net
    moved_loads = {(load[0], load[1]) for found in loads.values() for load in found}
    fixed = {}
    for name, net in sources.items():
        fixed[name] = [centre(inst, pin) for inst, pin in pins_of[net] if inst != "PIN" and (inst, pin) not in moved_loads]
    for name, found in loads.items():
        fixed[name] = [centre(inst, pin) for inst, pin, _ in found]

    # a spare's inputs leave their tie only where the tie keeps no wire at their contacts and stays in one piece
    vias = ld.read_lef(args.lef)[0]
    cache, clean = {}, {}

    def clean_form(inst, pinmap):
        key = (inst, tuple(sorted(pinmap)))
        if key not in clean:
            ties = {net_of[(inst, pin)] for pin in pinmap}
            clean[key] = len(ties) == 1 and le.removal(design, vias, macros, ties.pop(),
                                                       [(inst, pin) for pin in pinmap], cache,
                                                       whole=args.ties == "clean")
        return clean[key]

    best = None
    if args.cone == "first":
        candidates = [(cone(mux_bits), mux_bits) for mux_bits in
                      [()] + [combo for size in (1, 2, 3) for combo in itertools.combinations(range(7), size)]]
    else:
        candidates = [(cone_shallow(), ())]
    for gates, mux_bits in candidates:
        result = search(gates, spares, fixed, sources, clean_form)
        if result is None:
            continue
        if best is None or result["score"] < best["score"]:
            best = dict(result, gates=gates, mux_bits=mux_bits)
    if best is None:
        raise ld.DefError(f"no mapping within {args.reach} um")

    # a buf_2 drives each new net longer than the limit, and the cone is mapped again with it
    for _ in range(3):
        long_nets = [name for name, function, _ in best["gates"] if best["lengths"][name] > args.buffer_over
                     and function != "buf" and not name.endswith("_drive")]
        if not long_nets:
            break
        gates = best["gates"]
        for name in long_nets:
            gates = buffered(gates, name)
        result = search(gates, spares, fixed, sources, clean_form)
        if result is None:
            break
        best = dict(result, gates=gates, mux_bits=best["mux_bits"])
    gates, assignment = best["gates"], best["assignment"]
    worst, total, lengths, arrival = best["score"][0], best["score"][1], best["lengths"], best["arrival"]

    mapped = []
    for name, function, pins in gates:
        inst, place, spare_type, pinmap = assignment[name]
        mapped.append((name, spare_type, {spare_pin: pins[function_pin] for spare_pin, function_pin in pinmap.items()}))
    check_cone(mapped)

    output_net = {name: net_of[(assignment[name][0], OUTPUT[assignment[name][2]])] for name, _, _ in gates}
    real = dict(sources)
    real.update(output_net)

    # the plan: spare inputs off their ties onto the cone's nets, the limit's loads onto the bound's outputs
    connections = []
    for name, spare_type, inputs in mapped:
        inst = assignment[name][0]
        for pin, net in inputs.items():
            connections.append({"inst": inst, "pin": pin, "from": net_of[(inst, pin)], "to": real[net]})
    for bit in range(7):
        for inst, pin, net in loads[f"lim{bit}"]:
            connections.append({"inst": inst, "pin": pin, "from": net, "to": output_net[f"lim{bit}"]})
    plan = {
        "gates": [{"name": name, "function": function, "spare": assignment[name][0], "type": assignment[name][2],
                   "at_um": assignment[name][1], "output": output_net[name],
                   "inputs": {pin: real[net] for pin, net in inputs.items()},
                   "wire_um": round(lengths[name], 1)}
                  for (name, function, _), (_, _, inputs) in zip(gates, mapped)],
        "mux_bits": list(best["mux_bits"]),
        "sources": sources,
        "loads": {name: [[inst, pin, net] for inst, pin, net in found] for name, found in loads.items()},
        "connections": connections,
        "worst_path_wire_um": round(worst, 1),
        "total_wire_um": round(total, 1),
        "arrival_um": {name: round(value, 1) for name, value in arrival.items()},
    }
    json.dump(plan, open(args.output, "w"), indent=1)
    by_type = {}
    for gate in plan["gates"]:
        by_type[gate["type"]] = by_type.get(gate["type"], 0) + 1
    depth = {}
    for name, _, pins in gates:
        depth[name] = 1 + max(depth.get(net, 0) for net in pins.values())
    print(f"cone: {len(gates)} spares ({', '.join(f'{count} {kind}' for kind, count in sorted(by_type.items()))}), "
          f"mux2 on bits {list(best['mux_bits']) or 'none'}, depth {max(depth[f'lim{bit}'] for bit in range(7))} "
          f"from the channel and {max(depth[f'lim{bit}'] - (0 if 'clear' in str(bit) else 0) for bit in range(7))}, "
          f"checked against the rule for 64 channels and 128 limits")
    for gate in plan["gates"]:
        print(f"  {gate['name']:15s} {gate['function']:6s} on {gate['type']:6s} {gate['spare']:32s} "
              f"at {gate['at_um'][0]:.1f} {gate['at_um'][1]:.1f}  output wire {gate['wire_um']} um")
    refused = sorted(f"{inst}:{'+'.join(pins)}" for (inst, pins), ok in clean.items() if not ok)
    print(f"{len(refused)} of {len(clean)} spare forms refused, since their tie would keep wire at a taken contact "
          f"or fall apart")
    print(f"longest estimated path wire {worst:.1f} um, all new nets {total:.1f} um, {len(connections)} pins moved")
    return 0


def search(gates, spares, fixed, sources, clean_form):
    """Nearest free spare of a form to each gate's fixed ends, then moves and swaps while the longest path
    from a source to a load shortens, and the total wire after it."""
    names = [name for name, _, _ in gates]
    inputs = {name: list(pins.values()) for name, _, pins in gates}
    readers = {}
    for name, _, pins in gates:
        for net in set(pins.values()):
            readers.setdefault(net, []).append(name)
    options = {}
    for name, function, _ in gates:
        options[name] = [(inst, place, spare_type, pinmap) for spare_type, pinmap in FORMS[function]
                         for inst, place in spares.get(spare_type, []) if clean_form(inst, pinmap)]

    def wire(net, place):
        points = [place[reader] for reader in readers.get(net, [])]
        if net in place:
            points.append(place[net])
        if net in sources and net.startswith("ch"):
            # a new branch leaves the register's tree where it comes nearest
            points += [min(fixed[net], key=lambda point: abs(point[0] - spot[0]) + abs(point[1] - spot[1]))
                       for spot in list(points)]
        elif net in fixed:
            points += fixed[net]
        return (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))

    def cost(assignment):
        place = {name: item[1] for name, item in assignment.items()}
        lengths = {net: wire(net, place) for net in list(sources) + names}
        arrival = {net: lengths[net] for net in sources}
        for name in names:
            arrival[name] = max(arrival[net] for net in inputs[name]) + lengths[name]
        worst = max(arrival[f"lim{bit}"] for bit in range(7))
        return (round(worst, 3), round(sum(lengths.values()), 3)), lengths, arrival

    assignment, taken = {}, set()
    for name, function, pins in gates:
        ends = [point for net in pins.values() if net in fixed for point in fixed[net]]
        ends += [assignment[net][1] for net in pins.values() if net in assignment]
        ends += fixed.get(name, [])
        target = (sum(p[0] for p in ends) / len(ends), sum(p[1] for p in ends) / len(ends))
        choices = [option for option in options[name] if option[0] not in taken]
        if not choices:
            return None
        choice = min(choices, key=lambda option: abs(option[1][0] - target[0]) + abs(option[1][1] - target[1]))
        assignment[name] = choice
        taken.add(choice[0])
    score = cost(assignment)[0]
    improved = True
    while improved:
        improved = False
        for name in names:
            for option in options[name]:
                if option[0] == assignment[name][0] and option[2:] == assignment[name][2:]:
                    continue
                holder = next((other for other, item in assignment.items() if item[0] == option[0] and other != name), None)
                trial = dict(assignment)
                if holder is not None:
                    swap = [item for item in options[holder] if item[0] == assignment[name][0]]
                    if not swap:
                        continue
                    trial[holder] = swap[0]
                trial[name] = option
                trial_score = cost(trial)[0]
                if trial_score < score:
                    assignment, score, improved = trial, trial_score, True
    score, lengths, arrival = cost(assignment)
    return {"score": score, "assignment": assignment, "lengths": lengths, "arrival": arrival}


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ld.DefError as error:
        print(f"lenbound_map: {error}", file=sys.stderr)
        sys.exit(1)
