#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import deque
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel_budget as budget  # noqa: E402
import floorplan  # noqa: E402

CLASSES = ["frequency bus", "unit configuration", "channel table to capture", "engine configuration", "timestamp",
           "unit symbol outputs", "history SRAM interface", "store SRAM interface", "capture and stream",
           "APB and bridge handshake", "scan", "clock and reset", "other"]
SHORT = ["frequency bus", "unit config", "channel table", "engine config", "timestamp", "unit symbols",
         "history SRAM", "store SRAM", "capture", "APB", "scan", "clock and reset", "other"]
REMOVED = ["unit configuration", "channel table to capture", "engine configuration"]

# a cone stops at this many logic levels or nets, buffers and inverters not counted
CONE_DEPTH = 24
CONE_NETS = 4000

# the planned bus, and the square at the notch corner that it must keep out of; a cut that the tree
# crosses gets every write net and the gather chain twice, however many branches cross it
WRITE_NETS = 18
GATHER_NETS = 5
CORNER_SQUARE = 200.0
ROOT_BELOW_TOPS = 150.0

# cell families by master name, after the library prefix
FAMILIES = [
    ("none", r"(tapvpwrvgnd|fill|decap|diode|fakediode)_\d+"),
    ("tie", r"conb_\d+"),
    ("buffer", r"(buf|clkbuf|bufbuf|dlygate4sd[123]|dlymetal6s[246]s|clkdlybuf4s[1-5][05])_\d+"),
    ("inverter", r"(inv|clkinv|clkinvlp|bufinv)_\d+"),
    ("clock gate", r"s?dlclkp_\d+"),
    ("register", r"(s?e?df[a-z]+|dl[xr][a-z]+)_\d+"),
    ("logic", r"((and|or|nand|nor)[234](b|bb)?|xn?or[23]|[ao][0-9b]+(oi|ai|o|a)|maj3|mux2i?|mux4|fa|ha)_\d+"),
]
LIBRARY_PREFIX = re.compile(r"^sky130_(fd|ef)_sc_hd__")

# pin roles at the ends
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCD", "SCE"}

APB_PORTS = re.compile(r"^(pclk|presetn|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq)\b")
CLOCK_PORTS = {"clk", "pclk"}
RESET_PORTS = {"rst_n", "presetn"}
SCAN_PORTS = re.compile(r"^scan_(en|mode|in|out)\b")
FRONT_END_PORTS = re.compile(r"^adc_")
STREAM_PORTS = re.compile(r"^cap_")

# register file fields by where they go
UNIT_FIELDS = {"unit_center", "gate_limit", "unit_enable", "unit_write"}
CHANNEL_FIELDS = {"unit_channel", "unit_write"}
ENGINE_FIELDS = {"access_address", "unit_aa_select", "threshold", "unit_enable", "unit_write"}
FRONT_END_FIELDS = {"dc_shift", "dc_enable", "iq_gain", "iq_phase"}
# register file registers that the bus takes over, with their write strobes and per-unit read-back
BUS_FIELDS = {"unit_center": "unit configuration", "gate_limit": "unit configuration",
              "unit_enable": "unit configuration", "unit_write": "unit configuration",
              "write_gate": "unit configuration", "read_unit": "unit configuration",
              "read_from_unit": "unit configuration", "unit_channel": "channel table to capture",
              "access_address": "engine configuration", "unit_aa_select": "engine configuration",
              "threshold": "engine configuration", "write_access_address": "engine configuration",
              "write_threshold": "engine configuration"}

NUMBER = r"(-?\d+)"


def fail(message):
    sys.exit(f"cut_classes: {message}")


def plain(name):
    return name.replace("\\", "")


# cell and macro views

def read_views(paths):
    views = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"{path}: {name} has no size")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(INPUT|OUTPUT|INOUT)", pin.group(2))
                if not direction:
                    fail(f"{path}: pin {pin.group(1)} of {name} has no direction")
                pins[pin.group(1)] = direction.group(1)
            views[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins,
                           "family": family(name, path)}
    return views


def family(master, path):
    if LIBRARY_PREFIX.match(master):
        short = LIBRARY_PREFIX.sub("", master)
        for kind, pattern in FAMILIES:
            if re.fullmatch(pattern, short):
                return kind
        return None
    return "macro"


# connectivity from the def

class Netlist:
    def __init__(self):
        self.master = {}
        self.centre = {}
        self.net_pins = {}
        self.inst_pins = {}

    def connect(self, net, inst, pin):
        self.net_pins.setdefault(net, []).append((inst, pin))
        self.inst_pins.setdefault(inst, {})[pin] = net


def read_connectivity(path, views, units):
    netlist = Netlist()
    section = None
    statement = []
    net = None
    net_open = False
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                found = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*" + NUMBER + r"\s+"
                                 + NUMBER + r"\s*\)\s*(\S+)\s*;\s*$", line)
                if not found:
                    fail(f"{path}:{number}: cannot parse component: {line.strip()}")
                inst, master, x, y, orient = found.groups()
                view = views.get(master)
                if view is None:
                    fail(f"{path}:{number}: cell {master} is in no LEF given")
                if view["family"] is None:
                    fail(f"{path}:{number}: cell {master} belongs to no known family")
                width, height = view["width"], view["height"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                inst = plain(inst)
                netlist.master[inst] = master
                netlist.centre[inst] = (int(x) / units + width / 2, int(y) / units + height / 2)
                continue
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    section = None
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(part.strip() for part in statement)
                statement = []
                if re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
                    continue
                found = re.match(r"^\s*-\s+(\S+)\s+\+\s*NET\s+(\S+).*\+\s*DIRECTION\s+(INPUT|OUTPUT)\b.*"
                                 r"\+\s*(?:PLACED|FIXED)\s*\(\s*" + NUMBER + r"\s+" + NUMBER + r"\s*\)", text)
                if not found:
                    fail(f"{path}:{number}: cannot parse pin: {text.strip()[:120]}")
                port, net_name, direction, x, y = found.groups()
                inst = "port:" + plain(port)
                netlist.master[inst] = "port " + direction
                netlist.centre[inst] = (int(x) / units, int(y) / units)
                continue
            if section == "NETS":
                if words[:2] == ["END", "NETS"]:
                    section = None
                    continue
                if not words:
                    continue
                if words[0] == "-":
                    net = plain(words[1])
                    netlist.net_pins.setdefault(net, [])
                    net_open = True
                    rest = line.split(None, 2)[2] if len(words) > 2 else ""
                elif words[0] in ("+", "NEW", ";"):
                    net_open = False
                    continue
                elif words[0] == "(" and net_open:
                    rest = line
                else:
                    fail(f"{path}:{number}: cannot parse net line: {line.strip()[:120]}")
                # connections come before the first keyword of the net
                head = rest.split("+", 1)[0]
                if "+" in rest or head.rstrip().endswith(";"):
                    net_open = False
                head = head.rstrip().rstrip(";")
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
                    fail(f"{path}:{number}: cannot parse connections: {head.strip()[:120]}")
                for inst, pin in pairs:
                    inst = "port:" + plain(pin) if inst == "PIN" else plain(inst)
                    netlist.connect(net, inst, plain(pin) if inst.startswith("port:") else pin)
                continue
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                statement = []
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    if not ended or section is not None:
        fail(f"{path} ends early, inside {section or 'the design'}")
    for inst, pins in netlist.inst_pins.items():
        if inst not in netlist.master:
            fail(f"{path}: net pin on {inst}, which is no component or pin")
    return netlist


# connectivity from a written netlist

def read_verilog(path, views, placed):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    identifier = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    netlist = Netlist()
    netlist.centre = placed.centre
    aliases = {}
    modules = 0
    for statement in text.split(";"):
        body = statement.strip()
        if not body:
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        if body.startswith("module"):
            modules += 1
            continue
        if re.match(r"^(input|output|inout|wire)\b", body):
            continue
        found = re.match(r"^assign\s+" + identifier + r"(\[\d+\])?\s*=\s*" + identifier + r"(\[\d+\])?$", body)
        if found:
            left = plain(found.group(1).strip() + (found.group(2) or ""))
            right = plain(found.group(3).strip() + (found.group(4) or ""))
            aliases[left] = right
            continue
        found = re.match(r"^" + identifier + r"\s*" + identifier + r"\s*\((.*)\)$", body, re.S)
        if not found:
            fail(f"{path}: cannot parse statement: {body[:120]}")
        master, inst, connections = found.group(1).strip(), plain(found.group(2).strip()), found.group(3)
        view = views.get(master)
        if view is None or view["family"] is None:
            fail(f"{path}: cell {master} is unknown")
        netlist.master[inst] = master
        connection = r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)"
        if re.sub(connection, "", connections, flags=re.S).replace(",", "").strip():
            fail(f"{path}: cannot parse the connections of {inst}")
        for pin, value in re.findall(connection, connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [plain(item.strip()) for item in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
                bits = sorted((int(re.search(r"\[(\d+)\]$", name).group(1)), name)
                              for name in view["pins"] if re.match(re.escape(pin) + r"\[\d+\]$", name))
                if len(bits) != len(items):
                    fail(f"{path}: {inst} pin {pin} has {len(bits)} bits and {len(items)} connections")
                for (_, name), item in zip(reversed(bits), items):
                    netlist.connect(item, inst, name)
            else:
                netlist.connect(plain(value), inst, pin)
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")
    # ports and the nets that assign statements join to them
    for inst, master in placed.master.items():
        if inst.startswith("port:"):
            netlist.master[inst] = master
            port = inst[len("port:"):]
            netlist.connect(aliases.get(port, port), inst, port)
    missing = [inst for inst, master in placed.master.items() if inst not in netlist.master
               and not inst.startswith("port:") and views[master]["family"] != "none"]
    if missing:
        fail(f"{path} lacks {len(missing)} cells of the DEF, {missing[0]} first")
    return netlist


# tracing

class Tracer:
    def __init__(self, netlist, views):
        self.netlist = netlist
        self.views = views
        self.driver = {}
        self.sinks = {}
        for net, pins in netlist.net_pins.items():
            drivers = []
            sinks = []
            for inst, pin in pins:
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    drivers.append((inst, pin))
                elif direction == "INPUT":
                    if self.kind(inst) != "none":
                        sinks.append((inst, pin))
                else:
                    fail(f"net {net} reaches {inst} {pin}, which is {direction}")
            if len(drivers) > 1:
                fail(f"net {net} has {len(drivers)} drivers")
            self.driver[net] = drivers[0] if drivers else None
            self.sinks[net] = sinks
        self.source_memo = {}
        self.sink_memo = {}

    def kind(self, inst):
        master = self.netlist.master[inst]
        if master.startswith("port "):
            return "port"
        return self.views[master]["family"]

    def direction(self, inst, pin):
        master = self.netlist.master[inst]
        if master.startswith("port "):
            return "OUTPUT" if master == "port INPUT" else "INPUT"
        direction = self.views[master]["pins"].get(pin)
        if direction is None:
            fail(f"{inst} ({master}) has no pin {pin} in its LEF")
        return direction

    def inputs(self, inst):
        return [net for pin, net in self.netlist.inst_pins[inst].items() if self.direction(inst, pin) == "INPUT"]

    def outputs(self, inst):
        return [net for pin, net in self.netlist.inst_pins[inst].items() if self.direction(inst, pin) == "OUTPUT"]

    # registers, clock gates, macros, ports and tie cells end a trace; buffers and inverters are passed
    # at no cost, and logic at one level each, up to CONE_DEPTH levels or CONE_NETS nets
    def sources(self, net):
        if net in self.source_memo:
            return self.source_memo[net]
        ends = set()
        bounded = False
        seen = {net}
        queue = deque([(net, 0)])
        while queue:
            current, depth = queue.popleft()
            driver = self.driver.get(current)
            if driver is None:
                bounded = True
                continue
            inst = driver[0]
            kind = self.kind(inst)
            if kind in ("register", "clock gate", "macro", "port", "tie"):
                ends.add(driver)
                continue
            following = depth if kind in ("buffer", "inverter") else depth + 1
            if following > CONE_DEPTH or len(seen) > CONE_NETS:
                bounded = True
                continue
            for upstream in self.inputs(inst):
                if upstream not in seen:
                    seen.add(upstream)
                    queue.append((upstream, following))
        result = (frozenset(ends), bounded)
        self.source_memo[net] = result
        return result

    def reached(self, sink):
        if sink in self.sink_memo:
            return self.sink_memo[sink]
        ends = set()
        bounded = False
        start = sink[0]
        kind = self.kind(start)
        if kind in ("register", "clock gate", "macro", "port"):
            ends.add(sink)
        else:
            depth = 0 if kind in ("buffer", "inverter") else 1
            queue = deque((net, depth) for net in self.outputs(start))
            seen = set(self.outputs(start))
            while queue:
                current, depth = queue.popleft()
                for inst, pin in self.sinks[current]:
                    kind = self.kind(inst)
                    if kind in ("register", "clock gate", "macro", "port"):
                        ends.add((inst, pin))
                        continue
                    following = depth if kind in ("buffer", "inverter") else depth + 1
                    if following > CONE_DEPTH or len(seen) > CONE_NETS:
                        bounded = True
                        continue
                    for downstream in self.outputs(inst):
                        if downstream not in seen:
                            seen.add(downstream)
                            queue.append((downstream, following))
        result = (frozenset(ends), bounded)
        self.sink_memo[sink] = result
        return result


# what an end belongs to, from its hierarchical name

def tag(inst):
    if inst.startswith("port:"):
        port = inst[len("port:"):]
        if port in CLOCK_PORTS:
            return ("clock",)
        if port in RESET_PORTS:
            return ("reset",)
        if SCAN_PORTS.match(port):
            return ("scan",)
        if APB_PORTS.match(port):
            return ("apb",)
        if FRONT_END_PORTS.match(port):
            return ("front end",)
        if STREAM_PORTS.match(port):
            return ("capture",)
        return ("unknown", port)
    found = re.match(r"^g_unit\[(\d+)\]\.", inst)
    if found:
        return ("unit", int(found.group(1)))
    top, _, rest = inst.partition(".")
    found = re.match(r"^u_(corr|hist|store)(\d+)$", top)
    if found:
        return ({"corr": "engine", "hist": "history", "store": "store"}[found.group(1)], int(found.group(2)))
    if top == "u_regfile":
        field = re.match(r"[A-Za-z_0-9]+", rest)
        return ("regfile", field.group(0) if field else "")
    if top == "u_fe_diff" and rest.startswith("root_"):
        return ("bus root",)
    if top in ("u_fe_input", "u_fe_diff") or re.match(r"^u_fe_atan\d+$", top):
        return ("front end",)
    simple = {"u_freq_bus": "frequency bus", "u_cap_ctrl": "capture controller", "u_pkt_store": "packet store",
              "u_apb_bridge": "apb", "u_core_reset": "reset", "u_apb_reset": "reset"}
    if top in simple:
        return (simple[top],)
    return ("unknown", top)


def role(tracer, inst, pin):
    kind = tracer.kind(inst)
    if kind == "port":
        return "port"
    if pin in CLOCK_PINS or (pin == "GATE" and kind == "register") or (pin == "CLK" and kind == "clock gate"):
        return "clock"
    if pin in RESET_PINS:
        return "reset"
    if pin in SCAN_PINS:
        return "scan"
    if kind == "clock gate" and pin == "GCLK":
        return "clock"
    return "data"


def describe(tags):
    return ", ".join(sorted({" ".join(str(part) for part in item if part != "") for item in tags}))


# classes, first rule that holds:
#   clock and reset   a clock port or clock gate output behind the net, every far end a clock pin,
#                     a reset port or reset synchronizer behind it, or every far end a reset pin
#   scan              a scan port behind it, or every far end a scan data or enable pin or a scan port
#   other             no end found on one side within the cone bound (untraced)
#   history, store    an SRAM or its read register at either end
#   APB               the bridge or an APB port at either end
#   frequency bus     the bus root or a regional register behind it
#   register file     register file to register file: the class of the fields in BUS_FIELDS when
#                     every far end is one of them (write path) or else every end behind it is
#                     (read-back), the first in class order where they differ, otherwise APB
#   configuration     register file fields behind it, by the block at the far end: unit_center,
#                     gate_limit, unit_enable and unit_write into a unit are unit configuration,
#                     unit_channel and unit_write into the capture controller the channel table,
#                     access_address, unit_aa_select, threshold, unit_enable and unit_write into an
#                     engine engine configuration, cycle_count into an engine or the capture
#                     controller the timestamp, capture_length capture, the front-end settings other;
#                     a far block whose own registers are also behind the net does not count
#   unit symbols      a unit behind it and an engine at the far end
#   capture           the capture controller, the packet store or a stream port at either end
#   other             whatever is left, named by the blocks at its ends
def classify(sources, source_bounded, ends, end_bounded, tracer):
    source_tags = {tag(inst) for inst, _ in sources}
    clock_sources = any(t == ("clock",) for t in source_tags) or any(
        tracer.kind(inst) == "clock gate" for inst, _ in sources)
    roles = [role(tracer, inst, pin) for inst, pin in ends]
    if clock_sources or (roles and all(r == "clock" for r in roles)):
        return "clock and reset", "clock"
    if any(t == ("reset",) for t in source_tags) or (roles and all(r == "reset" for r in roles)):
        return "clock and reset", "reset"
    scan_ports = {inst for inst, _ in ends if inst.startswith("port:scan_out")}
    if any(t == ("scan",) for t in source_tags) or (
            roles and all(r == "scan" or inst in scan_ports for r, (inst, _) in zip(roles, ends))):
        return "scan", "scan port" if any(t == ("scan",) for t in source_tags) else "scan chain"
    if not sources or not ends:
        side = "driver" if not sources else "load"
        bound = source_bounded if not sources else end_bounded
        return "other", f"untraced {side}" + (" (cone bound)" if bound else "")

    far = {tag(inst) for (inst, pin), r in zip(ends, roles) if r in ("data", "port")}
    if not far:
        far = {tag(inst) for inst, _ in ends}
    both = source_tags | far
    kinds = {t[0] for t in both}
    if "history" in kinds:
        return "history SRAM interface", describe(source_tags) + " to " + describe(far)
    if "store" in kinds:
        return "store SRAM interface", describe(source_tags) + " to " + describe(far)
    if "apb" in kinds:
        return "APB and bridge handshake", describe(source_tags) + " to " + describe(far)
    if {t[0] for t in source_tags} & {"bus root", "frequency bus"}:
        return "frequency bus", describe(source_tags) + " to " + describe(far)
    if kinds == {"regfile"}:
        for fields, path in (({t[1] for t in far}, "write path"), ({t[1] for t in source_tags}, "read-back")):
            if fields <= set(BUS_FIELDS):
                return min((BUS_FIELDS[field] for field in fields), key=CLASSES.index), f"register file {path}"
        return "APB and bridge handshake", "register file access"

    fields = {t[1] for t in source_tags if t[0] == "regfile"}
    # a block whose own registers share the cone with the field is counted as internal to it
    far_kinds = {t[0] for t in far - source_tags}
    found = []
    if fields & UNIT_FIELDS and "unit" in far_kinds:
        found.append("unit configuration")
    if fields & CHANNEL_FIELDS and "capture controller" in far_kinds:
        found.append("channel table to capture")
    if fields & ENGINE_FIELDS and "engine" in far_kinds:
        found.append("engine configuration")
    if "cycle_count" in fields and far_kinds & {"engine", "capture controller"}:
        found.append("timestamp")
    if "capture_length" in fields and "capture controller" in far_kinds:
        found.append("capture and stream")
    if found:
        return min(found, key=CLASSES.index), describe(source_tags) + " to " + describe(far)
    if fields & FRONT_END_FIELDS and "front end" in far_kinds:
        return "other", "front-end settings"

    source_kinds = {t[0] for t in source_tags}
    if "unit" in source_kinds and "engine" in far_kinds:
        return "unit symbol outputs", describe(source_tags) + " to " + describe(far)
    if kinds & {"capture controller", "packet store", "capture"}:
        return "capture and stream", describe(source_tags) + " to " + describe(far)
    groups = {"unit": "units", "engine": "engines"}
    label = lambda tags: ", ".join(sorted({groups.get(t[0], " ".join(str(p) for p in t)) for t in tags}))
    return "other", label(source_tags) + " to " + label(far)


# a cut and the side of it that a point lies on

def line_cut(cut):
    axis = 0 if cut["axis"] == "x" else 1
    return {"segments": [cut], "side": lambda point: point[axis] > cut["at"]}


def area_cut(rect, core, base_top):
    x0, y0, x1, y1 = rect
    segments = []
    # edges on or beyond the revision's core boundary are no cut; an edge that reaches the revision's
    # core top counts the base's wires up to the base's core top, as the north band cuts do
    top = base_top if y1 >= core[3] else y1
    if x0 > core[0]:
        segments.append({"axis": "x", "at": x0, "low": max(y0, core[1]), "high": min(y1, core[3]), "demand_high": top})
    if x1 < core[2]:
        segments.append({"axis": "x", "at": x1, "low": max(y0, core[1]), "high": min(y1, core[3]), "demand_high": top})
    if y0 > core[1]:
        segments.append({"axis": "y", "at": y0, "low": max(x0, core[0]), "high": min(x1, core[2])})
    if y1 < core[3]:
        segments.append({"axis": "y", "at": y1, "low": max(x0, core[0]), "high": min(x1, core[2])})
    inside = lambda point: x0 <= point[0] <= x1 and y0 <= point[1] <= (y1 if y1 < core[3] else base_top)
    return {"segments": segments, "side": inside}


def classify_cut(net_names, cut, tracer, netlist):
    counts = {name: 0 for name in CLASSES}
    reasons = {}
    records = {}
    for net in net_names:
        driver = tracer.driver.get(net)
        if net not in tracer.sinks:
            fail(f"net {net} crosses a cut but has no connections")
        sinks = tracer.sinks[net]
        if driver is not None:
            driver_side = cut["side"](netlist.centre[driver[0]])
            far = [sink for sink in sinks if cut["side"](netlist.centre[sink[0]]) != driver_side] or sinks
            sources, source_bounded = tracer.sources(net)
        else:
            far, sources, source_bounded = sinks, frozenset(), True
        ends = set()
        end_bounded = False
        for sink in far:
            reached, bounded = tracer.reached(sink)
            ends |= reached
            end_bounded |= bounded
        name, reason = classify(sorted(sources), source_bounded, sorted(ends), end_bounded, tracer)
        counts[name] += 1
        if name == "other":
            reasons[reason] = reasons.get(reason, 0) + 1
        records[net] = [name, reason]
    return counts, dict(sorted(reasons.items(), key=lambda item: -item[1])), records


# planned route of the bus

def read_halo(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    halo = [re.search(r"^\s*(?:export\s+)?MACRO_HALO_" + axis + r"\s*\??=\s*([\d.]+)", text, re.M) for axis in "XY"]
    if not all(halo):
        fail(f"{path} sets no MACRO_HALO_X and MACRO_HALO_Y")
    return float(halo[0].group(1)), float(halo[1].group(1))


def core_shape(polygon):
    xs = sorted({point[0] for point in polygon})
    ys = sorted({point[1] for point in polygon})
    if len(polygon) != 6:
        fail("the core is not an L with one notch")
    inner = [point for point in polygon if point[0] not in (xs[0], xs[-1]) and point[1] not in (ys[0], ys[-1])]
    if len(inner) != 1:
        fail("no inner notch corner in the core polygon")
    corner = inner[0]
    # the notch lies at the lower left, as inside_core expects
    if not any(point[0] == xs[0] and point[1] == corner[1] for point in polygon):
        fail("the notch is not at the core's lower left")
    return SimpleNamespace(core_left=xs[0], core_bottom=ys[0], core_right=xs[-1], core_top=ys[-1],
                           corner_x=corner[0], corner_y=corner[1])


def holder_points(plan, netlist):
    boxes = {macro["instance"].split(".")[0]: budget.box_of(macro) for macro in plan["macros"]}
    points = {f"group {index}": tuple(point) for index, point in enumerate(plan["bus_groups"])}
    if len(points) != 8:
        fail(f"the floorplan has {len(points)} bus group points, not 8")
    for engine in (0, 1):
        members = [boxes[f"u_hist{engine + 2 * slot}"] for slot in range(4)]
        span = (min(box[0] for box in members), max(box[2] for box in members))
        channels = [rect for rect in plan["cross_channels"] if abs(rect[0] - span[0]) < 0.01 and abs(rect[2] - span[1]) < 0.01]
        if len(channels) != 1:
            fail(f"no single cross channel spans the history SRAMs of engine {engine}")
        rect = channels[0]
        points[f"engine {engine}"] = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    cells = [centre for inst, centre in netlist.centre.items() if inst.startswith("u_cap_ctrl.")]
    if not cells:
        fail("no u_cap_ctrl cell in the DEF")
    points["capture controller"] = (sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells))

    west = [boxes["u_hist6"], boxes["u_hist2"]]
    east = [boxes["u_hist5"], boxes["u_hist1"]]
    left, right = max(box[2] for box in west), min(box[0] for box in east)
    if right <= left:
        fail("the west block's east column and the east block's west column leave no gap")
    top = max(box[3] for box in west + east)
    root = ((left + right) / 2, top - ROOT_BELOW_TOPS)
    return root, points, len(cells)


def bus_tree(plan, revision_plan, halo, root, points):
    grid = floorplan.BUS_GRID
    core = core_shape(revision_plan["core_polygon"])
    obstacles = [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
                 for box in (budget.box_of(macro) for macro in plan["macros"])]
    half = CORNER_SQUARE / 2
    square = (core.corner_x - half, core.corner_y - half, core.corner_x + half, core.corner_y + half)
    obstacles.append(square)
    columns = int(core.core_right / grid) + 2
    rows = int(core.core_top / grid) + 2

    def free(cell):
        x0, y0 = cell[0] * grid, cell[1] * grid
        centre = (x0 + grid / 2, y0 + grid / 2)
        if not floorplan.inside_core(core, (*centre, *centre)):
            return False
        return not any(floorplan.boxes_overlap((x0, y0, x0 + grid, y0 + grid), box) for box in obstacles)

    def cell_of(point):
        return int(point[0] // grid), int(point[1] // grid)

    # breadth first from the root gives one shortest rectilinear path to every free cell
    start = cell_of(root)
    if not free(start):
        fail(f"the register file's point {root} lies on no free grid cell")
    parent = {start: None}
    queue = deque([start])
    while queue:
        cell = queue.popleft()
        for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            following = (cell[0] + step[0], cell[1] + step[1])
            if 0 <= following[0] < columns and 0 <= following[1] < rows and following not in parent and free(following):
                parent[following] = cell
                queue.append(following)

    edges = set()
    paths = {}
    for name, point in points.items():
        cell = cell_of(point)
        moved = 0.0
        if cell not in parent:
            # a point on a halo or blocked cell joins the tree at the nearest reached cell
            nearest = min(parent, key=lambda c: abs(c[0] - cell[0]) + abs(c[1] - cell[1]))
            moved = (abs(nearest[0] - cell[0]) + abs(nearest[1] - cell[1])) * grid
            cell = nearest
        length = 0
        while parent[cell] is not None:
            edges.add((cell, parent[cell]))
            cell = parent[cell]
            length += 1
        paths[name] = {"point": [round(v, 2) for v in point], "path_um": length * grid, "moved_um": moved}
    return {"edges": [(centre(a, grid), centre(b, grid)) for a, b in edges], "paths": paths,
            "tree_um": len(edges) * grid, "square": square}


def centre(cell, grid):
    return ((cell[0] + 0.5) * grid, (cell[1] + 0.5) * grid)


def tree_crossings(edges, segments):
    count = 0
    for a, b in edges:
        for cut in segments:
            axis = 0 if cut["axis"] == "x" else 1
            along = 1 - axis
            if a[along] != b[along]:
                continue
            if min(a[axis], b[axis]) < cut["at"] <= max(a[axis], b[axis]) and cut["low"] <= a[along] <= cut["high"]:
                count += 1
    return count


# the router's failing cut

def read_grt_cuts(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pattern = re.compile(r"\[WARNING GRT-1285\] (\d+) nets must cross the edge of the area from \(([-\d.]+), ([-\d.]+)\) "
                         r"to \(([-\d.]+), ([-\d.]+)\) um,\s*but at these settings the router counts (\d+) tracks across it")
    found = pattern.findall(text)
    if text.count("GRT-1285") != len(found):
        fail(f"{path}: {len(found)} of {text.count('GRT-1285')} GRT-1285 messages parsed")
    cuts = []
    for nets, x0, y0, x1, y1, router_tracks in found:
        rect = [float(x0), float(y0), float(x1), float(y1)]
        entry = {"rect": rect, "router_nets": int(nets), "router_tracks": int(router_tracks)}
        if entry not in cuts:
            cuts.append(entry)
    return cuts


# output

def ratio(nets, tracks):
    return round(nets / tracks, 2) if tracks else None


def write_rst(path, rows, verdict):
    header = ["channel", "nets"] + SHORT + ["revision tracks", "revision ratio", "removed nets", "added bus nets",
                                             "ratio after"]
    lines = [".. csv-table::", "   :header: " + ", ".join(header), ""]
    for row in rows:
        cells = [f'"{cell}"' if isinstance(cell, str) and "," in cell else ("" if cell is None else str(cell))
                 for cell in row]
        lines.append("   " + ", ".join(cells))
    lines += [""] + verdict
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="nets across each channel cut by function, before and after the "
                                                 "configuration bus")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base")
    parser.add_argument("--netlist", help="routed netlist of the base, read for connectivity in place of the DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the base")
    parser.add_argument("--revision", required=True, help="plan.json of the revision's outline")
    parser.add_argument("--config", required=True, help="flow settings with the macro halo")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--grt-log", required=True, help="log of the revision's global route")
    parser.add_argument("--revision-def", help="placed DEF of the revision, whose nets with pins inside and outside "
                                               "the router's failing area are classified as well")
    parser.add_argument("--guides", help="route guides of the base's global route, read for the wires in place of "
                        "the DEF's routing")
    parser.add_argument("--revision-layout", help="DEF of the revision's own floorplan or placement, whose channels "
                        "give the revision's tracks; with it --revision is the revision's plan with its macros")
    parser.add_argument("--json", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    plan = budget.read_json(args.floorplan, ["macros", "core_polygon", "die_polygon", "cross_channels", "bus_groups"])
    revision_plan = budget.read_json(args.revision, ["core_polygon", "die_polygon", "ceded_um"])
    halo = read_halo(args.config)
    grt_cuts = read_grt_cuts(args.grt_log)
    if not grt_cuts:
        fail(f"{args.grt_log} names no failing cut (GRT-1285)")
    views = read_views([args.cell_lef] + args.macro_lef)
    layers = budget.read_tech(args.tech_lef)
    macro_views = dict(budget.read_macro_lef(path) for path in args.macro_lef)

    channels = budget.find_channels(plan, revision_plan)
    layout = budget.read_layout(args.def_path, args.floorplan, plan, layers, macro_views, args.guides)
    revision_layout, revision_channels = budget.revision_side(args, revision_plan, layers, macro_views)
    budget.measure(channels, layout, revision_layout, revision_channels)
    units = layout["units"]
    net_names = [plain(name) for name in layout["nets"]]

    netlist = read_connectivity(args.def_path, views, units)
    if args.netlist:
        netlist = read_verilog(args.netlist, views, netlist)
    tracer = Tracer(netlist, views)

    root, points, cap_cells = holder_points(plan, netlist)
    tree = bus_tree(plan, revision_plan, halo, root, points)
    revision_core = [min(p[0] for p in revision_plan["core_polygon"]), min(p[1] for p in revision_plan["core_polygon"]),
                     max(p[0] for p in revision_plan["core_polygon"]), max(p[1] for p in revision_plan["core_polygon"])]

    records = {}
    results = []

    def project(entry, nets, tracks_total, segments, cut, source=None):
        names = [net_names[index] for index in nets] if source is None else nets
        counts, reasons, found = classify_cut(names, cut, *(source or (tracer, netlist)))
        records.update(found)
        removed = sum(counts[name] for name in REMOVED)
        crossings = tree_crossings(tree["edges"], segments)
        added = WRITE_NETS + 2 * GATHER_NETS if crossings else 0
        entry.update({"nets": len(nets), "classes": counts, "other": reasons, "revision_tracks": tracks_total,
                      "revision_ratio": ratio(len(nets), tracks_total), "removed": removed,
                      "bus_branches": crossings, "added": added, "after": len(nets) - removed + added,
                      "ratio_after": ratio(len(nets) - removed + added, tracks_total)})
        results.append(entry)
        print(f"{entry['name']}: {len(nets)} nets, {removed} removed, {added} added, "
              f"{entry['revision_ratio']} to {entry['ratio_after']} of {tracks_total} tracks")

    for item in channels:
        cut = dict(item["cut"])
        if "revision_rect" in item:
            cut["high"] = min(cut["high"], revision_core[3])
        nets = budget.crossing_nets(layout["wires"], item["cut"], units)
        entry = {"name": item["name"], "flow": item["flow"], "group": item["group"], "cut": item["cut"]}
        project(entry, nets, item["revision"]["tracks"], [cut], line_cut(item["cut"]))

    for grt in grt_cuts:
        cut = area_cut(grt["rect"], revision_core, max(p[1] for p in plan["core_polygon"]))
        if not cut["segments"]:
            fail(f"the area {grt['rect']} of GRT-1285 has no edge inside the revision's core")
        nets = set()
        tracks_total = 0
        for segment in cut["segments"]:
            demand = dict(segment, high=segment.get("demand_high", segment["high"]))
            nets |= set(budget.crossing_nets(layout["wires"], demand, units).tolist())
            measured = budget.tracks(segment, segment["high"], layout["layers"], layout["design"], layout["blockers"], units)
            tracks_total += sum(value["free"] for value in measured.values())
        rect = ", ".join(f"{value:.1f}" for value in grt["rect"])
        entry = {"name": f"router's cut, area ({rect})", "flow": "GRT-1285", "group": "router", "rect": grt["rect"],
                 "segments": cut["segments"], "router_nets": grt["router_nets"], "router_tracks": grt["router_tracks"]}
        project(entry, sorted(nets), tracks_total, cut["segments"], cut)

        # the same area on the revision's own placement, where the router found its count
        if args.revision_def:
            placed = read_connectivity(args.revision_def, views, units)
            placed_tracer = Tracer(placed, views)
            across = sorted(net for net, pins in placed.net_pins.items()
                            if len({cut["side"](placed.centre[inst]) for inst, _ in pins}) == 2)
            entry = {"name": f"router's cut on the revision's placement, area ({rect})", "flow": "GRT-1285",
                     "group": "router", "rect": grt["rect"], "def": args.revision_def,
                     "router_nets": grt["router_nets"], "router_tracks": grt["router_tracks"]}
            project(entry, across, tracks_total, cut["segments"], cut, (placed_tracer, placed))

    rows = []
    for entry in results:
        if entry["group"] == "router" or (entry["revision_ratio"] or 0) > 0.6:
            label = entry["name"] if entry["group"] == "router" else f"{entry['name']} ({entry['flow']})"
            rows.append([label, entry["nets"]] + [entry["classes"][name] for name in CLASSES]
                        + [entry["revision_tracks"], entry["revision_ratio"], entry["removed"], entry["added"],
                           entry["ratio_after"]])

    north = [entry for entry in results if entry["group"] == "north band"]
    worst = max(north, key=lambda entry: entry["ratio_after"])
    kept = {name: worst["classes"][name] for name in CLASSES if name not in REMOVED and name != "other"}
    largest = max(kept, key=kept.get)
    if worst["ratio_after"] <= 0.8:
        verdict = [f"Every cut of the north band comes to 0.8 or less after the change; the highest is "
                   f"{worst['name']} at {worst['ratio_after']}."]
    else:
        over = [entry["name"] for entry in north if entry["ratio_after"] > 0.8]
        verdict = [f"{len(over)} cuts of the north band stay above 0.8 after the change. The worst is "
                   f"{worst['name']} at {worst['ratio_after']} ({worst['after']} nets on {worst['revision_tracks']} "
                   f"tracks), where the largest class left is {largest} with {kept[largest]} nets."]

    summary = {
        "def": args.def_path, "netlist": args.netlist or args.def_path, "grt_log": args.grt_log,
        "cone_depth": CONE_DEPTH, "cone_nets": CONE_NETS, "classes": CLASSES, "removed_classes": REMOVED,
        "bus": {"root": [round(v, 2) for v in root], "holders": tree["paths"], "tree_um": tree["tree_um"],
                "corner_square": [round(v, 2) for v in tree["square"]], "halo_um": halo,
                "capture_controller_cells": cap_cells, "write_nets": WRITE_NETS, "gather_nets": GATHER_NETS},
        "cuts": results,
        "north_band": {"worst": worst["name"], "ratio_after": worst["ratio_after"], "at_most_0_8": worst["ratio_after"] <= 0.8,
                       "largest_class_left": largest, "classes_left": kept},
        "nets": records,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    json.dump(summary, open(args.json, "w"), indent=1)
    write_rst(args.rst, rows, verdict)
    print(verdict[0])


if __name__ == "__main__":
    main()
