"""DEF and LEF reading for the metal-only stage: nets with their routing as point graphs, pins of cells."""
import re

WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
METALS = ("li1", "met1", "met2", "met3", "met4", "met5")
CUTS = {"mcon": ("li1", "met1"), "via": ("met1", "met2"), "via2": ("met2", "met3"), "via3": ("met3", "met4"),
        "via4": ("met4", "met5")}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class DefError(Exception):
    pass


def read_lef(paths, units=1000):
    """Vias (layer rectangles) and macros (size, pin rectangles) of the LEF files."""
    vias, macros = {}, {}
    for path in paths:
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "VIA" and not lines[index].startswith(" "):
                name, shapes, layer = words[1], [], None
                index += 1
                while not lines[index].strip().startswith("END " + name):
                    item = lines[index].split()
                    if item and item[0] == "LAYER":
                        layer = item[1]
                    elif item and item[0] == "RECT":
                        shapes.append((layer, tuple(round(float(value) * units) for value in item[1:5])))
                    index += 1
                vias[name] = shapes
            elif len(words) >= 2 and words[0] == "MACRO":
                name, pins, size, pin, layer = words[1], {}, None, None, None
                index += 1
                while not (lines[index].strip().startswith("END " + name) and lines[index].strip().split() == ["END", name]):
                    item = lines[index].split()
                    if item and item[0] == "SIZE":
                        size = (round(float(item[1]) * units), round(float(item[3]) * units))
                    elif item and item[0] == "PIN":
                        pin = item[1]
                        pins[pin] = []
                    elif item and item[0] == "OBS":
                        pin = None
                    elif item and item[0] == "LAYER":
                        layer = item[1]
                    elif item and item[0] == "RECT" and pin is not None:
                        pins[pin].append((layer, tuple(round(float(value) * units) for value in item[1:5])))
                    elif item and item[0] == "END" and len(item) == 2 and item[1] == pin:
                        pin = None
                    index += 1
                macros[name] = {"size": size, "pins": pins}
            index += 1
    return vias, macros


def place_rect(rect, location, orient, size):
    x0, y0, x1, y1 = rect
    x, y = location
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise DefError(f"orientation {orient} not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


class Design:
    """The DEF as lines, with the sections and the nets indexed."""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.sections = {}
        for number, line in enumerate(self.lines):
            for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES"):
                if line.startswith(name + " "):
                    self.sections[name] = [number, None]
                elif line.startswith("END " + name):
                    self.sections[name][1] = number
        self.components = {}
        start, end = self.sections["COMPONENTS"]
        component = re.compile(r"^\s+- (\S+) (\S+) (?:.*?)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
        for number in range(start + 1, end):
            match = component.match(self.lines[number])
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, (int(x), int(y)), orient)
        self.nets = {}
        start, end = self.sections["NETS"]
        number = start + 1
        while number < end:
            if self.lines[number].startswith("    - "):
                first = number
                while not self.lines[number].rstrip().endswith(";"):
                    number += 1
                name = self.lines[first].split()[1]
                self.nets[name] = (first, number)
            number += 1

    def net_text(self, name):
        first, last = self.nets[name]
        return self.lines[first:last + 1]


def split_net(text):
    """Connections, the options before the routing, and the routing elements of a net's DEF record."""
    joined = " ".join(line.strip() for line in text)
    if joined.endswith(";"):
        joined = joined[:-1].rstrip()
    head, _, routing = joined.partition("+ ROUTED ")
    after = ""
    if routing:
        # options after the routing, such as + USE, would follow a '+' outside the routing
        parts = re.split(r"\s\+\s(?=[A-Z])", routing, maxsplit=1)
        routing = parts[0]
        after = "+ " + parts[1] if len(parts) > 1 else ""
    name = head.split()[1]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    options = re.sub(r"^-\s+\S+\s*", "", re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head)).split()
    elements = [element.strip() for element in routing.split(" NEW ")] if routing else []
    return name, connections, " ".join(options), elements, after


def parse_element(element, vias):
    """Shapes of one routing element: segments (layer, p, q), vias (name, point) and patches (layer, rect)."""
    # a taper returns to the default widths, which the clock's rule keeps, so only its spacing is lost here
    words = [word for word in element.split() if word != "TAPER"]
    layer = words[0]
    rest = " ".join(words[1:])
    if "TAPERRULE" in rest or rest.startswith("STYLE") or "VIRTUAL" in rest or "MASK" in rest:
        raise DefError(f"routing form not handled: {element}")
    segments, via_list, patches = [], [], []
    tokens = re.findall(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", rest)
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("RECT"):
            values = [int(value) for value in re.findall(r"-?\d+", token)]
            patches.append((layer, (previous[0] + values[0], previous[1] + values[1],
                                    previous[0] + values[2], previous[1] + values[3]), previous))
        elif token.startswith("("):
            match = POINT.match(token)
            if not match:
                raise DefError(f"point not read: {token} in {element}")
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            extension = match.group(3)
            if extension is not None and int(extension) != WIDTH.get(layer, 0) // 2:
                raise DefError(f"extension not handled: {element}")
            point = (x, y)
            if previous is not None:
                segments.append((layer, previous, point))
            previous = point
        else:
            if token not in vias:
                raise DefError(f"via {token} unknown in {element}")
            via_list.append((token, previous))
            layers = [shape_layer for shape_layer, _ in vias[token] if shape_layer in METALS]
            others = [name for name in layers if name != layer]
            if not others:
                raise DefError(f"via {token} does not leave {layer}")
            layer = others[0]
        index += 1
    return segments, via_list, patches


def segment_rect(layer, p, q):
    half = WIDTH[layer] // 2
    return (min(p[0], q[0]) - half, min(p[1], q[1]) - half, max(p[0], q[0]) + half, max(p[1], q[1]) + half)


def via_rects(name, point, vias):
    return [(layer, (point[0] + r[0], point[1] + r[1], point[0] + r[2], point[1] + r[3])) for layer, r in vias[name]]


def via_layers(name, vias):
    metals = [layer for layer, _ in vias[name] if layer in METALS]
    order = sorted(set(metals), key=METALS.index)
    return order[0], order[-1]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Wiring:
    """A net's routing as shapes with a point graph: nodes (layer, x, y), edges for segments and vias."""

    def __init__(self, elements, vias):
        self.vias = vias
        self.items = []
        for number, element in enumerate(elements):
            segments, via_list, patches = parse_element(element, vias)
            for layer, p, q in segments:
                if p != q:
                    self.items.append(("segment", layer, p, q, number))
            for name, point in via_list:
                self.items.append(("via", name, point, None, number))
            for layer, rect, anchor in patches:
                self.items.append(("patch", layer, rect, anchor, number))
        self.elements = elements

    def nodes_of(self, item):
        kind = item[0]
        if kind == "segment":
            return [(item[1], item[2]), (item[1], item[3])]
        if kind == "via":
            bottom, top = via_layers(item[1], self.vias)
            return [(bottom, item[2]), (top, item[2])]
        return [(item[1], item[3])]

    def graph(self):
        """Items split at every node that lies inside a segment, then adjacency of nodes."""
        points = {}
        for item in self.items:
            for layer, point in self.nodes_of(item):
                points.setdefault(layer, set()).add(point)
        edges = []
        for index, item in enumerate(self.items):
            if item[0] == "segment":
                layer, p, q = item[1], item[2], item[3]
                inside = [point for point in points[layer]
                          if min(p[0], q[0]) <= point[0] <= max(p[0], q[0])
                          and min(p[1], q[1]) <= point[1] <= max(p[1], q[1])
                          and (p[0] == q[0] == point[0] or p[1] == q[1] == point[1])]
                inside.sort(key=lambda point: abs(point[0] - p[0]) + abs(point[1] - p[1]))
                for a, b in zip(inside, inside[1:]):
                    edges.append(((layer, a), (layer, b), index))
            elif item[0] == "via":
                a, b = self.nodes_of(item)
                edges.append((a, b, index))
            else:
                node = self.nodes_of(item)[0]
                edges.append((node, node, index))
        return edges

    def rects(self, index):
        item = self.items[index]
        if item[0] == "segment":
            return [(item[1], segment_rect(item[1], item[2], item[3]))]
        if item[0] == "via":
            return via_rects(item[1], item[2], self.vias)
        return [(item[1], item[2])]


def format_point(point):
    return f"( {point[0]} {point[1]} )"


def format_item(item):
    """One routing element for an item."""
    kind = item[0]
    if kind == "segment":
        return f"{item[1]} {format_point(item[2])} {format_point(item[3])}"
    if kind == "via":
        return None
    layer, rect, anchor = item[1], item[2], item[3]
    return (f"{layer} {format_point(anchor)} RECT ( {rect[0] - anchor[0]} {rect[1] - anchor[1]} "
            f"{rect[2] - anchor[0]} {rect[3] - anchor[1]} )")


def format_via(item, vias):
    bottom, _ = via_layers(item[1], vias)
    return f"{bottom} {format_point(item[2])} {item[1]}"
