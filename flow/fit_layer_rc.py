#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]


class InputError(Exception):
    pass


def read_via_cuts(path):
    """The cut layer of every via that a LEF defines."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    cut_layers = set(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE CUT ;", text, re.M))
    cut_of = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        layers = [layer for layer in re.findall(r"^\s*LAYER (\S+) ;", body, re.M) if layer in cut_layers]
        if len(layers) == 1:
            cut_of[name] = layers[0]
    if not cut_of:
        raise InputError(f"{path}: no via with a cut layer")
    return cut_of


def read_routes(path, cut_of):
    """Wire length by layer and cut count by via layer of every routed net, and the nets that carry a clock."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise InputError(f"{path}: no UNITS or NETS section")
    dbu = int(units.group(1))

    # vias that the DEF defines itself
    cut_of = dict(cut_of)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", text.split("\nVIAS", 1)[1].split("END VIAS")[0], re.M | re.S) \
            if "\nVIAS" in text else []:
        cuts = [layer for layer in re.findall(r"\+ LAYERS \S+ (\S+) \S+", body)]
        if cuts:
            cut_of[name] = cuts[0]

    routes = {}
    clocks = set()
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        if "+ USE CLOCK" in entry:
            clocks.add(name)
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = {}
        for segment in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [^)]* \)| \S+)*)", entry):
            layer, rest = segment
            if layer not in lengths:
                continue
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if "RECT" not in rest:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
            tail = rest.split(")")[-1].split()
            if tail and not tail[0].startswith("RECT"):
                via = tail[0]
                vias[via] = vias.get(via, 0) + 1
        if any(lengths.values()):
            routes[name] = (lengths, vias)
    if not routes:
        raise InputError(f"{path}: no routed nets")
    return routes, clocks, cut_of


def read_spef(path):
    """Total capacitance (pF) and the sum of resistances (ohm) of every net."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if "*C_UNIT 1 PF" not in text or "*R_UNIT 1 OHM" not in text or "*D_NET" not in text:
        raise InputError(f"{path}: not a SPEF in pF and ohm with nets")
    head = text[:text.index("*D_NET")]
    names = dict(re.findall(r"^\*(\d+) (\S+)$", head, re.M))
    nets = {}
    for key, total, body in re.findall(r"^\*D_NET \*?(\S+) (\S+)\n(.*?)^\*END", text, re.M | re.S):
        name = names.get(key, key).replace("\\", "")
        resistance = 0.0
        if "*RES" in body:
            for line in body.split("*RES", 1)[1].strip().splitlines():
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
        nets[name] = (float(total), resistance)
    return nets


def fit(rows, values):
    solution, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)
    return solution


def main():
    parser = argparse.ArgumentParser(description="per-layer wire resistance and capacitance fitted to an extracted layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="parasitics of that DEF from sign-off's extraction at the slow corner")
    parser.add_argument("--lef", required=True, help="technology LEF, for the cut layer of each via")
    parser.add_argument("--cuts", required=True, help="cut resistances in ohm, as mcon=9.3,via=4.5,...")
    parser.add_argument("--output", required=True)
    parser.add_argument("--min-length", type=float, default=50.0, help="shortest net in the fit, um")
    options = parser.parse_args()

    try:
        cuts = {name: float(ohms) for name, ohms in (item.split("=") for item in options.cuts.split(","))}
        routes, clocks, cut_of = read_routes(options.def_file, read_via_cuts(options.lef))
        parasitics = read_spef(options.spef)
    except (InputError, ValueError) as error:
        print(f"fit_layer_rc: {error}")
        sys.exit(2)

    # nets long enough that the wire, not the pins' own shapes, sets their figures
    rows = []
    capacitances = []
    resistances = []
    signal_length = dict.fromkeys(LAYERS, 0.0)
    clock_length = dict.fromkeys(LAYERS, 0.0)
    missing = 0
    for name, (lengths, vias) in routes.items():
        total = sum(lengths.values())
        if name not in parasitics:
            missing += 1
            continue
        for layer in LAYERS:
            (clock_length if name in clocks else signal_length)[layer] += lengths[layer]
        if total < options.min_length or name in clocks:
            continue
        capacitance, resistance = parasitics[name]
        via_ohms = sum(count * cuts.get(cut_of.get(via, ""), 0.0) for via, count in vias.items())
        rows.append([lengths[layer] for layer in SIGNAL_LAYERS])
        capacitances.append(capacitance)
        resistances.append(max(resistance - via_ohms, 0.0))
    if missing > len(routes) // 100 or len(rows) < 1000:
        print(f"fit_layer_rc: {missing} of {len(routes)} routed nets have no parasitics, {len(rows)} nets to fit")
        sys.exit(2)

    capacitance = fit(rows, capacitances)
    resistance = fit(rows, resistances)
    if any(value <= 0 for value in list(capacitance) + list(resistance)):
        print(f"fit_layer_rc: a fitted value is not positive: {capacitance} {resistance}")
        sys.exit(1)

    predicted = numpy.array(rows) @ capacitance
    error = numpy.abs(predicted - numpy.array(capacitances)) / numpy.array(capacitances)

    def mixed(lengths, values):
        used = sum(lengths[layer] for layer in SIGNAL_LAYERS)
        return sum(lengths[layer] * value for layer, value in zip(SIGNAL_LAYERS, values)) / used

    lines = [
        f"# generated by flow/fit_layer_rc.py from {len(rows)} routed nets of at least {options.min_length:g} um,",
        "# fitted to the slow corner's extraction with the kit's maximum rules",
        f"# capacitance fit: median error {100 * numpy.median(error):.1f}%, 90th percentile {100 * numpy.percentile(error, 90):.1f}%",
        "",
        "# layers, in kohm/um and pF/um",
    ]
    for layer, c, r in zip(SIGNAL_LAYERS, capacitance, resistance):
        lines.append(f"set_layer_rc -layer {layer} -resistance {r / 1000:.4e} -capacitance {c:.4e}")
    lines += ["", "# cuts, in kohm"]
    for via, ohms in cuts.items():
        lines.append(f"set_layer_rc -via {via} -resistance {ohms / 1000:.4e}")
    lines += [
        "",
        "# placement estimates, with each layer weighted by its share of the routed wire",
        f"set_wire_rc -signal -resistance {mixed(signal_length, resistance) / 1000:.4e} "
        f"-capacitance {mixed(signal_length, capacitance):.4e}",
        f"set_wire_rc -clock -resistance {mixed(clock_length, resistance) / 1000:.4e} "
        f"-capacitance {mixed(clock_length, capacitance):.4e}",
    ]
    with open(options.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
