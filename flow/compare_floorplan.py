#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from fractions import Fraction

SRAM_MASTERS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
SRAM_NAME = re.compile(r"^u_(hist|store)\d+\.u_sram$")
# sections read in full, and sections passed over up to their end
READ_SECTIONS = ("COMPONENTS", "SPECIALNETS", "VIAS")
SKIPPED_SECTIONS = ("NETS", "PINS", "PINPROPERTIES", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
                    "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS", "SLOTS", "COMPONENTMASKSHIFT")
ONE_LINERS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID")
NET_OPTIONS = ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP", "FIXEDBUMP", "PROPERTY")
SHOWN = 5


class Unreadable(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = Counter()
        self.macros = {}
        self.vias = {}
        self.nets = {}
        self.seen = set()

    def nm(self, value):
        scaled = Fraction(int(value) * 1000, self.units)
        return int(scaled) if scaled.denominator == 1 else scaled


def statements(lines, section):
    """statements of a section, each joined into one string, up to its END line"""
    pending = []
    for line in lines:
        stripped = line.strip()
        if not pending and stripped.startswith("END " + section):
            return
        if not stripped or stripped.startswith("#"):
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(pending)
            pending = []
    raise Unreadable(f"no END {section}")


def read_layout(path):
    layout = Layout(path)
    try:
        handle = open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        lines = iter(handle)
        ended = False
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            if keyword in READ_SECTIONS:
                declared = int(words[1])
                count = {"COMPONENTS": read_components, "SPECIALNETS": read_special_nets, "VIAS": read_vias}[keyword](
                    layout, statements(lines, keyword))
                if count != declared:
                    raise Unreadable(f"{keyword} declares {declared} entries and holds {count}")
                layout.seen.add(keyword)
            elif keyword in SKIPPED_SECTIONS:
                for inner in lines:
                    if inner.startswith("END " + keyword) or inner.strip() == "END " + keyword:
                        break
                else:
                    raise Unreadable(f"no END {keyword}")
            elif keyword in ONE_LINERS:
                while not line.rstrip().endswith(";"):
                    line = next(lines, None)
                    if line is None:
                        raise Unreadable(f"{keyword} statement has no end")
            elif keyword == "UNITS":
                found = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line.strip())
                if not found:
                    raise Unreadable(f"unread UNITS line '{line.strip()}'")
                layout.units = int(found.group(1))
            elif keyword == "DIEAREA":
                text = line
                while not text.rstrip().endswith(";"):
                    more = next(lines, None)
                    if more is None:
                        raise Unreadable("DIEAREA has no end")
                    text += more
                layout.die = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if not layout.die:
                    raise Unreadable(f"unread DIEAREA '{text.strip()}'")
                layout.seen.add("DIEAREA")
            elif keyword == "ROW":
                read_row(layout, line)
            else:
                raise Unreadable(f"unread statement '{line.strip()[:80]}'")
    if not ended:
        raise Unreadable("no END DESIGN")
    if layout.units is None:
        raise Unreadable("no UNITS")
    missing = [name for name in ("DIEAREA", "COMPONENTS", "SPECIALNETS") if name not in layout.seen]
    if missing:
        raise Unreadable(f"no {', '.join(missing)}")
    if not layout.rows:
        raise Unreadable("no ROW")
    return layout


def read_row(layout, line):
    found = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                     r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*(?:\+\s+PROPERTY\s+.*)?;", line.strip())
    if not found:
        raise Unreadable(f"unread ROW '{line.strip()}'")
    site, x, y, orient, columns, rows, step_x, step_y = found.groups()
    layout.rows[(site, x, y, orient, columns or "1", rows or "1", step_x or "0", step_y or "0")] += 1


def read_components(layout, items):
    count = 0
    for item in items:
        count += 1
        words = item.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"unread component '{item[:80]}'")
        name, master = words[1].replace("\\", ""), words[2]
        if master not in SRAM_MASTERS:
            if SRAM_NAME.match(name):
                raise Unreadable(f"{name} is a {master}, not an sram")
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if not place:
            raise Unreadable(f"sram {name} is not placed")
        layout.macros[name] = (master, place.group(2), place.group(3), place.group(4), place.group(1))
    return count


def read_vias(layout, items):
    count = 0
    for item in items:
        count += 1
        words = item.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"unread via '{item[:80]}'")
        layout.vias[words[1]] = " ".join(item.split()[2:])
    return count


def read_special_nets(layout, items):
    count = 0
    for item in items:
        count += 1
        tokens = item.rstrip(";").replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unreadable(f"unread special net '{item[:80]}'")
        name = tokens[1].replace("\\", "")
        net = {"connections": [], "use": None, "shapes": Counter(), "via_names": set()}
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            net["connections"].append(" ".join(tokens[index + 1:close]))
            index = close + 1
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise Unreadable(f"special net {name}: unread '{' '.join(tokens[index:index + 6])}'")
            option = tokens[index + 1]
            index += 2
            if option in ("ROUTED", "FIXED", "COVER"):
                index = read_wiring(layout, net, name, tokens, index)
            elif option in ("RECT", "POLYGON"):
                end = index + 1
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                net["shapes"][("net " + option.lower(), tokens[index], "-", tuple(tokens[index + 1:end]))] += 1
                index = end
            elif option in NET_OPTIONS:
                if option == "USE":
                    net["use"] = tokens[index]
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"special net {name}: option + {option} not handled")
        layout.nets[name] = net
    return count


def read_wiring(layout, net, name, tokens, index):
    """routing elements from a ROUTED, FIXED or COVER keyword up to the next net option"""
    while True:
        if index + 1 >= len(tokens):
            raise Unreadable(f"special net {name}: routing ends early")
        layer, width = tokens[index], tokens[index + 1]
        index += 2
        shape = "none"
        while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            elif tokens[index + 1] == "STYLE":
                raise Unreadable(f"special net {name}: routing styles not handled")
            index += 3
        path, previous = [], None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                    raise Unreadable(f"special net {name}: unread point ( {' '.join(values)} )")
                point = tuple(previous[axis] if value == "*" else layout.nm(value) for axis, value in enumerate(values[:2]))
                path.append(point + tuple(layout.nm(value) for value in values[2:]))
                previous = point
                index = close + 1
            else:
                path.append(tokens[index])
                net["via_names"].add(tokens[index])
                index += 1
        if not path:
            raise Unreadable(f"special net {name}: {layer} element without points")
        points = [step for step in path if isinstance(step, tuple)]
        kind = shape.lower() + (" via" if len(points) == 1 and len(path) > 1 else "")
        net["shapes"][(kind, layer, layout.nm(width), tuple(path))] += 1
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def micron(value):
    return f"{float(value) / 1000:.3f}"


def place_text(layout, entry):
    master, x, y, orient, _ = entry
    return f"{master} ({micron(layout.nm(x))}, {micron(layout.nm(y))}) {orient}"


def shape_text(key):
    kind, layer, width, path = key
    steps = [f"({micron(step[0])}, {micron(step[1])})" if isinstance(step, tuple) else step for step in path]
    return f"{kind} {layer} width {micron(width) if not isinstance(width, str) else width} {' '.join(steps)}"


def compare(reference, candidate):
    rows, details = [], []

    def add(item, ref_text, cand_text, same, differences=()):
        rows.append((item, ref_text, cand_text, "same" if same else "DIFFERS"))
        details.extend(f"{item}: {line}" for line in differences)

    # die area
    ref_die = [(reference.nm(x), reference.nm(y)) for x, y in reference.die]
    cand_die = [(candidate.nm(x), candidate.nm(y)) for x, y in candidate.die]
    def describe(points):
        return " ".join(f"({micron(x)}, {micron(y)})" for x, y in points)

    add("die area", f"{len(ref_die)} points", f"{len(cand_die)} points", ref_die == cand_die,
        [] if ref_die == cand_die else [f"reference {describe(ref_die)}", f"candidate {describe(cand_die)}"])

    # rows, whatever their names
    def row_keys(layout):
        return Counter({(site, layout.nm(x), layout.nm(y), orient, columns, rows_by, layout.nm(step_x), layout.nm(step_y)): n
                        for (site, x, y, orient, columns, rows_by, step_x, step_y), n in layout.rows.items()})

    def row_text(key):
        site, x, y, orient, columns, rows_by, step_x, step_y = key
        return f"{site} at ({micron(x)}, {micron(y)}) {orient} {columns} by {rows_by} step {micron(step_x)} {micron(step_y)}"

    ref_rows, cand_rows = row_keys(reference), row_keys(candidate)
    add("rows", str(sum(ref_rows.values())), str(sum(cand_rows.values())), ref_rows == cand_rows,
        difference_lines(ref_rows, cand_rows, row_text))

    # srams
    names = sorted(set(reference.macros) | set(candidate.macros))
    moved = []
    for name in names:
        ref_entry, cand_entry = reference.macros.get(name), candidate.macros.get(name)
        if ref_entry is None or cand_entry is None:
            moved.append(f"{name} only in the {'candidate' if ref_entry is None else 'reference'}")
            continue
        ref_place = (ref_entry[0], reference.nm(ref_entry[1]), reference.nm(ref_entry[2]), ref_entry[3])
        cand_place = (cand_entry[0], candidate.nm(cand_entry[1]), candidate.nm(cand_entry[2]), cand_entry[3])
        if ref_place != cand_place:
            moved.append(f"{name} at {place_text(reference, ref_entry)} in the reference, "
                         f"{place_text(candidate, cand_entry)} in the candidate")
    odd = [name for layout in (reference, candidate) for name in layout.macros if not SRAM_NAME.match(name)]
    moved += [f"{name} is an sram outside the u_hist and u_store groups" for name in sorted(set(odd))]
    add("srams", str(len(reference.macros)), str(len(candidate.macros)), not moved and bool(names), moved)

    # power grid
    for name in sorted(set(reference.nets) | set(candidate.nets)):
        ref_net, cand_net = reference.nets.get(name), candidate.nets.get(name)
        if ref_net is None or cand_net is None:
            add(f"grid {name}", "-" if ref_net is None else "present", "-" if cand_net is None else "present", False,
                [f"only in the {'candidate' if ref_net is None else 'reference'}"])
            continue
        same_head = (ref_net["connections"], ref_net["use"]) == (cand_net["connections"], cand_net["use"])
        add(f"grid {name} connections", f"{len(ref_net['connections'])}, {ref_net['use']}",
            f"{len(cand_net['connections'])}, {cand_net['use']}", same_head,
            [] if same_head else [f"reference {ref_net['connections']} {ref_net['use']}",
                                  f"candidate {cand_net['connections']} {cand_net['use']}"])
        kinds = sorted({key[:2] for key in ref_net["shapes"]} | {key[:2] for key in cand_net["shapes"]})
        for kind in kinds:
            ref_shapes = Counter({key: n for key, n in ref_net["shapes"].items() if key[:2] == kind})
            cand_shapes = Counter({key: n for key, n in cand_net["shapes"].items() if key[:2] == kind})
            add(f"grid {name} {' '.join(kind)}", str(sum(ref_shapes.values())), str(sum(cand_shapes.values())),
                ref_shapes == cand_shapes, difference_lines(ref_shapes, cand_shapes, shape_text))

    # the generated vias that the grid uses
    used = set()
    for layout in (reference, candidate):
        for net in layout.nets.values():
            used |= net["via_names"]
    generated = sorted(name for name in used if name in reference.vias or name in candidate.vias)
    changed = [f"{name}: '{reference.vias.get(name, 'none')}' in the reference, '{candidate.vias.get(name, 'none')}' "
               f"in the candidate" for name in generated if reference.vias.get(name) != candidate.vias.get(name)]
    add("grid via definitions", str(sum(name in reference.vias for name in generated)),
        str(sum(name in candidate.vias for name in generated)), not changed, changed)
    return rows, details


def difference_lines(reference, candidate, text):
    only_reference = list((reference - candidate).elements())
    only_candidate = list((candidate - reference).elements())
    lines = []
    for label, found in (("reference", only_reference), ("candidate", only_candidate)):
        if found:
            lines.append(f"{len(found)} only in the {label}, such as")
            lines += [f"  {text(key)}" for key in sorted(found, key=str)[:SHOWN]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="compare the srams' places, the rows, the power grid and the die "
                                                 "area of two DEFs")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.reference, args.candidate):
        try:
            layouts.append(read_layout(path))
        except (Unreadable, ValueError, UnicodeDecodeError) as error:
            print(f"FAIL {path}: {error}")
            return 2
    reference, candidate = layouts
    if not reference.macros:
        print(f"FAIL {args.reference}: no sram of {' or '.join(SRAM_MASTERS)}")
        return 2
    if not reference.nets:
        print(f"FAIL {args.reference}: no special nets")
        return 2

    rows, details = compare(reference, candidate)
    widths = [max(len(row[column]) for row in rows + [("item", "reference", "candidate", "result")]) for column in range(4)]
    for row in [("item", "reference", "candidate", "result")] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if details:
        print()
        for line in details:
            print(line)
    failed = [row[0] for row in rows if row[3] != "same"]
    print()
    if failed:
        print(f"FAIL {len(failed)} of {len(rows)} items differ from {args.reference}: {', '.join(failed)}")
        return 1
    print(f"PASS {len(rows)} items equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
