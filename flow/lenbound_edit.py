#!/usr/bin/env python3
"""Metal-only change on a routed DEF: new connections of a plan, the changed nets cut at met1 and above, a
scratch DEF in which every other net of the region is fixed wiring and each changed net's kept pieces are its
pins, and the splice of the scratch's new wires into the patched DEF."""
import argparse
import fnmatch
import json
import re
import sys

import lenbound_def as ld

ROUTE_LAYERS = ("met1", "met2", "met3", "met4")
ROUTE_VIAS = ("M1M2_PR", "M2M3_PR", "M3M4_PR")


def pin_rects(design, macros, inst, pin):
    master, location, orient = design.components[inst]
    macro = macros[master]
    if pin not in macro["pins"]:
        raise ld.DefError(f"{master} has no pin {pin}")
    return [(layer, ld.place_rect(rect, location, orient, macro["size"])) for layer, rect in macro["pins"][pin]]


def item_rects(wiring, index):
    return wiring.rects(index)


def pin_group(wiring, rects):
    """Items of the pin's access: li1 pieces and li1-to-met1 contacts that touch the pin, with their patches."""
    li1 = [rect for layer, rect in rects if layer == "li1"]
    group = set()
    grown = True
    while grown:
        grown = False
        for index, item in enumerate(wiring.items):
            if index in group:
                continue
            shapes = [rect for layer, rect in item_rects(wiring, index) if layer == "li1"]
            if not shapes:
                continue
            near = li1 + [rect for member in group for layer, rect in item_rects(wiring, member) if layer == "li1"]
            if any(ld.touch(a, b) for a in shapes for b in near):
                group.add(index)
                grown = True
    anchors = {wiring.items[index][2] for index in group if wiring.items[index][0] == "via"}
    for index, item in enumerate(wiring.items):
        if item[0] == "patch" and item[3] in anchors:
            group.add(index)
    return group


def prune(wiring, alive, terminals):
    """Removes met1-and-above items that end in a node which no other item and no terminal holds."""
    changed = True
    while changed:
        changed = False
        holders = {}
        for index in alive:
            item = wiring.items[index]
            if item[0] == "patch":
                continue
            for node in wiring.nodes_of(item):
                holders.setdefault(node, set()).add(index)
        for index in sorted(alive):
            item = wiring.items[index]
            if index in terminals:
                continue
            if item[0] == "patch":
                if not holders.get((item[1], item[3])):
                    alive.discard(index)
                    changed = True
                continue
            if item[0] == "segment" and item[1] == "li1":
                continue
            if item[0] == "via" and item[1].startswith("L1M1"):
                continue
            if item[0] == "segment":
                ends = wiring.nodes_of(item)
                inner = [node for node in holders if node[0] == item[1] and node not in ends
                         and on_segment(node[1], item[2], item[3])]
                dangling = [node for node in ends if holders.get(node, set()) == {index}]
                if dangling and not inner:
                    alive.discard(index)
                    changed = True
            elif item[0] == "via":
                if any(holders.get(node, set()) == {index} for node in wiring.nodes_of(item)):
                    alive.discard(index)
                    changed = True
    return alive


def tie_nets(plan):
    return {change["from"] for change in plan["connections"] if change["from"].endswith(("_lo", "_hi"))}


def cut(nets, losers, moved, vias):
    for name in losers:
        net = nets[name]
        prune(net.wiring, net.alive, set().union(*net.owner.values()) if net.owner else set())
    conflicts = []
    for source, target, items, pin in moved:
        pads = [rect for item in items for rect in rects_of(item, vias) if rect[0] != "li1"]
        for index in sorted(source.alive):
            for layer, rect in source.wiring.rects(index):
                if any(layer == pad_layer and ld.touch(rect, pad) for pad_layer, pad in pads):
                    conflicts.append(f"{source.name} {source.wiring.items[index][0]} at {pin}")
                    source.alive.discard(index)
    for name in losers:
        net = nets[name]
        prune(net.wiring, net.alive, set().union(*net.owner.values()) if net.owner else set())
    return conflicts


def pin_clash(design, macros, vias, items, inst, pin):
    """Metal of a moved contact that touches another pin of its cell, as a contact placed on a tied pin's met1."""
    master = design.components[inst][0]
    pads = [shape for item in items for shape in rects_of(item, vias) if shape[0] != "li1"]
    for other in macros[master]["pins"]:
        if other == pin or other in ("VPWR", "VGND", "VPB", "VNB"):
            continue
        for layer, rect in pin_rects(design, macros, inst, other):
            if any(layer == pad_layer and ld.touch(rect, pad) for pad_layer, pad in pads):
                return other
    return None


def removal(design, vias, macros, name, pins, cache, whole=True):
    """Whether a net can lose the given pins: each has a contact of its own that touches no other pin of its
    cell, and, where whole, the net keeps no wire at the contacts and stays in one piece."""
    if name not in cache:
        cache[name] = design.net_text(name)
    net = Net.__new__(Net)
    net.name = name
    net.text = cache[name]
    _, net.connections, net.options, elements, net.after = ld.split_net(net.text)
    net.wiring = ld.Wiring(elements, vias)
    net.alive = set(range(len(net.wiring.items)))
    net.owner = {}
    for inst, pin in net.connections:
        if inst != "PIN":
            net.owner[(inst, pin)] = pin_group(net.wiring, pin_rects(design, macros, inst, pin))
    moved = []
    for pin in pins:
        group = net.owner.pop(pin, set())
        if not group or any(items & group for items in net.owner.values()):
            return False
        if pin_clash(design, macros, vias, [net.wiring.items[index] for index in group], *pin):
            return False
        net.alive -= group
        moved.append((net, None, [net.wiring.items[index] for index in sorted(group)], pin))
    if not whole:
        return True
    conflicts = cut({name: net}, {name}, moved, vias)
    return not conflicts and len(components(net.wiring, net.alive)) == 1


def on_segment(point, p, q):
    return ((p[0] == q[0] == point[0] and min(p[1], q[1]) <= point[1] <= max(p[1], q[1]))
            or (p[1] == q[1] == point[1] and min(p[0], q[0]) <= point[0] <= max(p[0], q[0])))


def components(wiring, alive):
    """Connected groups of the alive items, by the point graph and by touching li1 shapes."""
    parent = {index: index for index in alive}

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(a, b):
        parent[find(a)] = find(b)

    holders = {}
    for index in alive:
        item = wiring.items[index]
        nodes = wiring.nodes_of(item)
        if item[0] == "segment":
            for other in alive:
                if other == index:
                    continue
                for node in wiring.nodes_of(wiring.items[other]):
                    if node[0] == item[1] and on_segment(node[1], item[2], item[3]):
                        join(index, other)
        for node in nodes:
            if node in holders:
                join(index, holders[node])
            else:
                holders[node] = index
    li1 = [(index, rect) for index in alive for layer, rect in wiring.rects(index) if layer == "li1"]
    for a in range(len(li1)):
        for b in range(a + 1, len(li1)):
            if ld.touch(li1[a][1], li1[b][1]):
                join(li1[a][0], li1[b][0])
    groups = {}
    for index in alive:
        groups.setdefault(find(index), set()).add(index)
    return list(groups.values())


class Net:
    def __init__(self, design, vias, name):
        self.name = name
        self.text = design.net_text(name)
        _, self.connections, self.options, elements, self.after = ld.split_net(self.text)
        self.wiring = ld.Wiring(elements, vias)
        self.alive = set(range(len(self.wiring.items)))
        self.owner = {}
        self.extra = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("--scratch", help="scratch DEF to write")
    parser.add_argument("--state", help="JSON of the cut nets, written with --scratch, read with --routed")
    parser.add_argument("--routed", help="the scratch DEF after routing")
    parser.add_argument("--output", help="patched DEF to write, with --routed")
    parser.add_argument("--reroute", default="", help="nets, as patterns, that keep only their contacts")
    parser.add_argument("--clear", type=float, default=0.0,
                        help="um round a moved contact in which its old net keeps no wire above li1")
    parser.add_argument("--summary")
    args = parser.parse_args()

    design = ld.Design(args.def_path)
    vias, macros = ld.read_lef(args.lef)
    plan = json.load(open(args.plan))

    # every pin that changes net, with its old and new net
    moves = []
    for change in plan["connections"]:
        moves.append((change["inst"], change["pin"], change["from"], change["to"]))
    touched = sorted({move[2] for move in moves} | {move[3] for move in moves})
    for name in touched:
        if name not in design.nets:
            raise ld.DefError(f"net {name} not in the DEF")
    nets = {name: Net(design, vias, name) for name in touched}

    # pin groups of every pin of the touched nets
    for net in nets.values():
        for inst, pin in net.connections:
            if inst == "PIN":
                continue
            rects = pin_rects(design, macros, inst, pin)
            group = pin_group(net.wiring, rects) & net.alive
            net.owner[(inst, pin)] = group

    # connections and pin groups move to the new nets
    moved = []
    for inst, pin, old, new in moves:
        source, target = nets[old], nets[new]
        if (inst, pin) not in [tuple(pair) for pair in source.connections]:
            raise ld.DefError(f"{inst}/{pin} is not on {old}")
        source.connections = [pair for pair in source.connections if tuple(pair) != (inst, pin)]
        target.connections.append((inst, pin))
        group = source.owner.pop((inst, pin))
        if not group:
            raise ld.DefError(f"{inst}/{pin} on {old} has no li1 contact of its own")
        shared = [other for other, items in source.owner.items() if items & group]
        if shared:
            raise ld.DefError(f"{inst}/{pin} shares its li1 access with {shared} on {old}")
        items = [source.wiring.items[index] for index in sorted(group)]
        clash = pin_clash(design, macros, vias, items, inst, pin)
        if clash:
            raise ld.DefError(f"the contact of {inst}/{pin} touches its pin {clash}")
        source.alive -= group
        moved.append((source, target, items, (inst, pin)))

    # cut: the old nets lose every met1-and-above piece that served only the moved pins, and a moved contact
    # touches no piece that its old net keeps
    losers = {source.name for source, _, _, _ in moved}
    conflicts = cut(nets, losers, moved, vias)
    # room round each moved contact: the old net's wire there goes, the pieces on either side stay, and the
    # router joins them
    reach = round(args.clear * 1000)
    ends = {}
    for source, target, items, pin in moved:
        if not reach or source.name in tie_nets(plan):
            continue
        pads = [rect for item in items for layer, rect in rects_of(item, vias) if layer != "li1"]
        area = (min(r[0] for r in pads) - reach, min(r[1] for r in pads) - reach,
                max(r[2] for r in pads) + reach, max(r[3] for r in pads) + reach)
        held = set().union(*source.owner.values()) if source.owner else set()
        gone = set()
        for index in sorted(source.alive - held):
            if any(layer != "li1" and ld.touch(rect, area) for layer, rect in source.wiring.rects(index)):
                gone.add(index)
        source.alive -= gone
        nodes = {node for index in gone for node in source.wiring.nodes_of(source.wiring.items[index])}
        for index in source.alive:
            if set(source.wiring.nodes_of(source.wiring.items[index])) & nodes:
                ends.setdefault(source.name, set()).add(index)
    for name, boundary in ends.items():
        net = nets[name]
        held = set().union(*net.owner.values()) if net.owner else set()
        prune(net.wiring, net.alive, held | boundary)

    # nets routed afresh above their contacts, where a kept tree would box in a contact
    patterns = [pattern for pattern in args.reroute.split(",") if pattern]
    for net in nets.values():
        if any(fnmatch.fnmatchcase(net.name, pattern) for pattern in patterns):
            net.alive &= set().union(*net.owner.values()) if net.owner else set()

    # the moved groups join the new nets' wiring
    for source, target, items, pin in moved:
        for item in items:
            target.wiring.items.append(item)
            index = len(target.wiring.items) - 1
            target.alive.add(index)
            target.owner.setdefault(pin, set()).add(index)

    # a patch fills a notch between a contact and the wire that left it, so one that no wire touches any more
    # would stand alone below the minimum width
    for net in nets.values():
        segments = [rect for index in net.alive if net.wiring.items[index][0] == "segment"
                    for rect in [net.wiring.rects(index)[0]]]
        for index in sorted(net.alive):
            item = net.wiring.items[index]
            if item[0] == "patch" and not any(rect[0] == item[1] and ld.touch(rect[1], item[2]) for rect in segments):
                net.alive.discard(index)

    # pieces of every net to be joined by the router
    state = {"nets": {}, "conflicts": conflicts}
    for net in nets.values():
        groups = components(net.wiring, net.alive)
        pins_left = [pair for pair in net.connections if pair[0] != "PIN"]
        state["nets"][net.name] = {
            "connections": [list(pair) for pair in net.connections],
            "options": net.options,
            "after": net.after,
            "kept": [net.wiring.items[index] for index in sorted(net.alive)],
            "pieces": [[net.wiring.items[index] for index in sorted(group)] for group in groups],
            "removed": len(net.wiring.items) - len(net.alive),
            "pins": len(pins_left),
        }

    if args.scratch:
        write_scratch(design, vias, state, args.scratch, args.margin)
        json.dump(state, open(args.state, "w"), indent=1)
    if args.routed:
        new_wire = splice(design, vias, macros, state, args.routed, args.output)
    if args.summary:
        summary = {name: {"pieces": len(net["pieces"]), "kept": len(net["kept"]), "removed": net["removed"],
                          "pins": net["pins"]} for name, net in state["nets"].items()}
        if args.routed:
            for name, length in new_wire.items():
                summary[name]["new_wire_um"] = round(length, 2)
        summary["conflicts"] = conflicts
        json.dump(summary, open(args.summary, "w"), indent=1)
    for name, net in sorted(state["nets"].items()):
        print(f"{name}: {net['pins']} pins, {len(net['pieces'])} pieces, {len(net['kept'])} shapes kept, "
              f"{net['removed']} removed")
    for conflict in conflicts:
        print("cut also at a moved contact: " + conflict)
    return 0


def rects_of(item, vias):
    kind = item[0]
    if kind == "segment":
        return [(item[1], ld.segment_rect(item[1], tuple(item[2]), tuple(item[3])))]
    if kind == "via":
        return ld.via_rects(item[1], tuple(item[2]), vias)
    return [(item[1], tuple(item[2]))]


def format_items(items, vias):
    elements = []
    for item in items:
        item = [item[0], item[1], tuple(item[2]), tuple(item[3]) if item[3] is not None else None, item[4]]
        if item[0] == "via":
            elements.append(ld.format_via(item, vias))
        else:
            elements.append(ld.format_item(item))
    return elements


def net_record(name, connections, options, elements, after):
    head = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections)
    if options:
        head += " " + options
    lines = [head]
    for number, element in enumerate(elements):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + element)
    if after:
        lines.append("      " + after)
    lines[-1] += " ;"
    return lines


def even(shape):
    """Scratch rectangles for one shape. The DEF reader refuses a rectangle whose width and height are both odd,
    so such a patch is drawn as two that leave out a 5 nm corner."""
    layer, rect = shape
    x0, y0, x1, y1 = rect
    if (x1 - x0) % 2 and (y1 - y0) % 2:
        return [(layer, (x0, y0, x1, y1 - 5)), (layer, (x0, y1 - 10, x1 - 5, y1))]
    return [shape]


def within(rect, window):
    return window[0] <= rect[0] and rect[2] <= window[2] and window[1] <= rect[1] and rect[3] <= window[3]


def clip(shape, window):
    """A scratch rectangle cut to the region, so that no fixed shape reaches the blockages round it."""
    layer, rect = shape
    width = ld.WIDTH.get(layer, 0)
    x0, y0, x1, y1 = max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3])
    if x1 - x0 < width:
        x0, x1 = (x0, x0 + width) if x0 > rect[0] else (x1 - width, x1)
    if y1 - y0 < width:
        y0, y1 = (y0, y0 + width) if y0 > rect[1] else (y1 - width, y1)
    return layer, (x0, y0, x1, y1)


def window_of(state, vias, margin):
    """The region: the small pieces of the changed nets (contacts, stubs, short trees) and a margin round them."""
    boxes = []
    for net in state["nets"].values():
        if len(net["pieces"]) < 2:
            continue
        for piece in net["pieces"]:
            rects = [rect for item in piece for _, rect in rects_of(item, vias)]
            box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
            if box[2] - box[0] <= 20000 and box[3] - box[1] <= 20000:
                boxes.append(box)
    if not boxes:
        raise ld.DefError("no net needs routing")
    pad = round(margin * 1000)
    return (min(box[0] for box in boxes) - pad, min(box[1] for box in boxes) - pad,
            max(box[2] for box in boxes) + pad, max(box[3] for box in boxes) + pad)


def write_scratch(design, vias, state, path, margin):
    window = window_of(state, vias, margin)
    lines = design.lines
    out = []
    start = design.sections["COMPONENTS"][0]
    for line in lines[:start]:
        if line.startswith("ROW "):
            continue
        out.append(line)

    # cells that reach into the region
    inside = []
    for name, (master, location, orient) in design.components.items():
        x, y = location
        if window[0] - 20000 <= x <= window[2] and window[1] - 3000 <= y <= window[3]:
            inside.append(name)
    keep = set(inside)
    begin, end = design.sections["COMPONENTS"]
    kept_lines = [line for line in lines[begin + 1:end]
                  if line.startswith("    - ") and line.split()[1] in keep]
    out.append(f"COMPONENTS {len(kept_lines)} ;")
    out.extend(kept_lines)
    out.append("END COMPONENTS")

    # every piece of a changed net is one of its pins
    pins = []
    for name, net in sorted(state["nets"].items()):
        if len(net["pieces"]) < 2:
            continue
        for number, piece in enumerate(net["pieces"]):
            shapes = [part for item in piece for shape in rects_of(item, vias)
                      if shape[0] in ROUTE_LAYERS and within(shape[1], window) for part in even(shape)]
            if not shapes:
                raise ld.DefError(f"piece {number} of {name} has no metal above li1")
            pin_name = f"eco_{len(pins)}"
            x0, y0 = shapes[0][1][0], shapes[0][1][1]
            text = [f"    - {pin_name} + NET {name} + DIRECTION INPUT + USE SIGNAL", "      + PORT"]
            for layer, rect in shapes:
                text.append(f"        + LAYER {layer} ( {rect[0] - x0} {rect[1] - y0} ) ( {rect[2] - x0} {rect[3] - y0} )")
            text.append(f"        + FIXED ( {x0} {y0} ) N ;")
            pins.append((pin_name, name, text))
    out.append(f"PINS {len(pins)} ;")
    for _, _, text in pins:
        out.extend(text)
    out.append("END PINS")

    # the region's edge as routing blockages
    die = [int(value) for value in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]
    xs, ys = die[0::2], die[1::2]
    outer = (min(xs), min(ys), max(xs), max(ys))
    edge = (window[0] - 1000, window[1] - 1000, window[2] + 1000, window[3] + 1000)
    ring = [(outer[0], outer[1], edge[0], outer[3]), (edge[2], outer[1], outer[2], outer[3]),
            (edge[0], outer[1], edge[2], edge[1]), (edge[0], edge[3], edge[2], outer[3])]
    blockages = []
    for layer in ROUTE_LAYERS + ("met5",):
        for rect in ring:
            if rect[0] < rect[2] and rect[1] < rect[3]:
                blockages.append(f"    - LAYER {layer} RECT ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} ) ;")
    out.append(f"BLOCKAGES {len(blockages)} ;")
    out.extend(blockages)
    out.append("END BLOCKAGES")

    # supplies and held nets of the region as fixed wiring
    special = []
    begin, end = design.sections["SPECIALNETS"]
    record = []
    for line in lines[begin + 1:end]:
        record.append(line)
        if line.rstrip().endswith(";"):
            special.append(clip_special(record, window))
            record = []
    changed = set(state["nets"])
    for name, (first, last) in design.nets.items():
        if name in changed:
            continue
        text = lines[first:last + 1]
        if not coarse_touch(text, window):
            continue
        _, connections, options, elements, _ = ld.split_net(text)
        if not elements:
            continue
        wiring = ld.Wiring(elements, vias)
        body = []
        for index, item in enumerate(wiring.items):
            rects = wiring.rects(index)
            if not any(ld.touch(rect, window) for _, rect in rects):
                continue
            if item[0] == "via":
                if all(within(rect, window) for _, rect in rects):
                    bottom, _ = ld.via_layers(item[1], vias)
                    body.append(f"      + ROUTED {bottom} 0 ( {item[2][0]} {item[2][1]} ) {item[1]}")
            else:
                body += [f"      + RECT {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )"
                         for shape in rects for layer, rect in even(clip(shape, window))]
        if not body:
            continue
        local = [pair for pair in connections if pair[0] != "PIN" and pair[0] in keep]
        head = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in local)
        special.append([head] + body + ["      + USE SIGNAL ;"])
    # changed nets that need no routing keep their cut wiring as fixed wiring too
    for name, net in sorted(state["nets"].items()):
        if len(net["pieces"]) >= 2:
            continue
        body = []
        for item in net["kept"]:
            rects = rects_of(item, vias)
            if not any(ld.touch(rect, window) for _, rect in rects):
                continue
            if item[0] == "via":
                if all(within(rect, window) for _, rect in rects):
                    bottom, _ = ld.via_layers(item[1], vias)
                    body.append(f"      + ROUTED {bottom} 0 ( {item[2][0]} {item[2][1]} ) {item[1]}")
            else:
                body += [f"      + RECT {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )"
                         for shape in rects for layer, rect in even(clip(shape, window))]
        local = [pair for pair in net["connections"] if pair[0] != "PIN" and pair[0] in keep]
        special.append([f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in local)] + body
                       + ["      + USE SIGNAL ;"])
    out.append(f"SPECIALNETS {len(special)} ;")
    for record in special:
        out.extend(record)
    out.append("END SPECIALNETS")

    routed = [(name, net) for name, net in sorted(state["nets"].items()) if len(net["pieces"]) >= 2]
    out.append(f"NETS {len(routed)} ;")
    for name, net in routed:
        own = [pin_name for pin_name, net_name, _ in pins if net_name == name]
        out.append(f"    - {name} " + " ".join(f"( PIN {pin_name} )" for pin_name in own) + " + USE SIGNAL ;")
    out.append("END NETS")
    out.append("END DESIGN")
    open(path, "w").write("\n".join(out) + "\n")
    print(f"scratch: window {[value / 1000 for value in window]} um, {len(kept_lines)} cells, {len(pins)} pins, "
          f"{len(special)} fixed nets, {len(routed)} nets to route")


def coarse_touch(text, window):
    """Whether the points of a net's record come within 2 um of the region, a quick test before parsing."""
    xs, ys = [], []
    for line in text[1:]:
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", line):
            if x != "*":
                xs.append(int(x))
            if y != "*":
                ys.append(int(y))
    if not xs or not ys:
        return False
    return ld.touch((min(xs) - 2000, min(ys) - 2000, max(xs) + 2000, max(ys) + 2000), window)


def clip_special(record, window):
    """A supply's record with only the wiring that reaches the region."""
    head = []
    elements = []
    for line in record:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED") or stripped.startswith("NEW"):
            elements.append(line)
        else:
            head.append(line)
    kept = []
    for line in elements:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
        resolved = []
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            resolved.append((x, y))
            last = (x, y)
        if not resolved:
            continue
        xs, ys = [point[0] for point in resolved], [point[1] for point in resolved]
        if not ld.touch((min(xs) - 2000, min(ys) - 2000, max(xs) + 2000, max(ys) + 2000), window):
            continue
        if len(resolved) == 1:
            # a via stands only inside the region
            if within((xs[0], ys[0], xs[0], ys[0]), window):
                kept.append(line.strip())
            continue
        # a rail or strap stops at the region's edge
        clamped = [(min(max(x, window[0]), window[2]), min(max(y, window[1]), window[3])) for x, y in resolved]
        text = line.strip()
        first = text.index("(")
        tail = text[text.rindex(")") + 1:]
        kept.append(text[:first] + " ".join(f"( {x} {y} )" for x, y in clamped) + tail)
    out = [line for line in head if not line.strip().startswith("+ USE") and not line.strip() == ";"]
    tail = [line for line in head if line.strip().startswith("+ USE")]
    for number, element in enumerate(kept):
        element = re.sub(r"^(\+ ROUTED|NEW)\s+", "", element).rstrip(" ;")
        out.append(("      + ROUTED " if number == 0 else "      NEW ") + element)
    out.extend("      " + line.strip().rstrip(" ;") for line in tail)
    out[-1] = out[-1].rstrip(" ;") + " ;"
    return out


def connected(elements, vias, pins):
    """Pieces of a net's wiring with its pins, by touching shapes on each layer and by vias and pins."""
    wiring = ld.Wiring(elements, vias)
    count = len(wiring.items)
    shapes = [(index, layer, rect) for index in range(count) for layer, rect in wiring.rects(index)]
    shapes += [(count + number, layer, rect) for number, rects in enumerate(pins) for layer, rect in rects]
    parent = list(range(count + len(pins)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for a in range(len(shapes)):
        for b in range(a + 1, len(shapes)):
            if shapes[a][1] == shapes[b][1] and ld.touch(shapes[a][2], shapes[b][2]):
                parent[find(shapes[a][0])] = find(shapes[b][0])
    return len({find(index) for index in range(count + len(pins))})


def splice(design, vias, macros, state, routed_path, output):
    routed = ld.Design(routed_path)
    new_lines = list(design.lines)
    new_wire = {}
    replacements = {}
    for name, net in state["nets"].items():
        elements = format_items(net["kept"], vias)
        if len(net["pieces"]) >= 2:
            if name not in routed.nets:
                raise ld.DefError(f"{name} missing from the routed scratch")
            _, _, _, added, _ = ld.split_net(routed.net_text(name))
            if not added:
                raise ld.DefError(f"{name} was not routed")
            for element in added:
                layers = set(re.findall(r"\b(li1|met\d)\b", element))
                used = set(re.findall(r"\b([A-Z0-9]+_PR\w*)\b", element))
                if not layers <= set(ROUTE_LAYERS) or any(not via.startswith(ROUTE_VIAS) for via in used):
                    raise ld.DefError(f"{name}: new wire outside met1 to met4: {element}")
            elements += added
            new_wire[name] = sum(abs(item[2][0] - item[3][0]) + abs(item[2][1] - item[3][1])
                                 for item in ld.Wiring(added, vias).items if item[0] == "segment") / 1000
        pins = [pin_rects(design, macros, inst, pin) for inst, pin in net["connections"] if inst != "PIN"]
        pieces = connected(elements, vias, pins)
        if pieces != 1:
            raise ld.DefError(f"{name} is in {pieces} pieces after the splice")
        replacements[name] = net_record(name, net["connections"], net["options"], elements, net["after"])
    for name in sorted(replacements, key=lambda name: design.nets[name][0], reverse=True):
        first, last = design.nets[name]
        new_lines[first:last + 1] = replacements[name]
    open(output, "w").write("\n".join(new_lines))
    print(f"patched DEF: {len(replacements)} nets rewritten")
    return new_wire


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ld.DefError as error:
        print(f"lenbound_edit: {error}", file=sys.stderr)
        sys.exit(1)
