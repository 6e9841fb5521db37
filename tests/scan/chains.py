#!/usr/bin/env python3
import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e)?df")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")

TOKEN = re.compile(r"\s+|(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;=:])|(.)")


class NetlistError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        if match.group(2) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"unexpected '{match.group(2)}' on line {line}")
        if match.group(1) is not None:
            found.append(match.group(1))
    return found


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n") + " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def model_outputs(paths):
    outputs = {}
    declaration = re.compile(r"\boutput\b(?:\s+(?:reg|wire|logic))?(?:\s*\[[^\]]*\])?\s+([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)")
    for path in paths:
        text = strip_comments(read_text(path))
        for match in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.group(1), match.group(2)
            ports = outputs.setdefault(name, set())
            for found in declaration.finditer(body):
                names = {part.strip() for part in found.group(1).split(",")}
                ports.update(names - {"input", "output", "inout"})
    return outputs


class Netlist:
    def __init__(self, path):
        self.tokens = tokens(strip_comments(read_text(path)))
        self.position = 0
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.instances = {}
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends inside a statement")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range_bits(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def net(self):
        token = self.take()
        if re.match(r"\d+'", token):
            return "constant " + token
        if not re.match(r"[A-Za-z_\\]", token):
            raise NetlistError(f"unexpected '{token}' where a net was expected, at token {self.position}")
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return f"{token}[{index}]"
        return token

    def expression(self):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        return [self.net()]

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            bits = self.range_bits()
        while True:
            name = self.net()
            names = [f"{name}[{bit}]" for bit in bits] if bits else [name]
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)
            if self.take() == ";":
                return

    def parse(self):
        self.take("module")
        self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
            elif token == "assign":
                target = self.net()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(source) != 1:
                    raise NetlistError(f"assign to {target} is not one bit")
                self.aliases[target] = source[0]
            else:
                self.instance(token)

    def instance(self, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in outputs})
        if missing:
            raise NetlistError(f"no model for {len(missing)} cells, first {missing[0]}")
        for name, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if pin not in outputs[cell]:
                    continue
                for index, bit in enumerate(bits):
                    width = len(bits)
                    label = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    self.drivers.setdefault(bit, []).append((name, label))

    # the flip-flop or port behind a net, through buffers and inverters
    def source(self, net):
        inverted = False
        visited = set()
        while True:
            if net in visited:
                return ("loop", net, inverted)
            visited.add(net)
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net.startswith("constant "):
                return ("constant", net.split()[1], inverted)
            if net in self.netlist.inputs:
                return ("port", net, inverted)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "multiple", net, inverted)
            instance, pin = drivers[0]
            cell, pins = self.netlist.instances[instance]
            if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
                return ("flop", instance, inverted != (pin == "Q_N"))
            repeater = REPEATER.match(cell)
            if (repeater or INVERTER.match(cell)) and len(pins.get("A", [])) == 1:
                inverted = inverted != (not repeater)
                net = pins["A"][0]
                continue
            return ("cell", f"{instance} ({cell.removeprefix(CELL_PREFIX)} pin {pin})", inverted)


def display(name):
    return name.removeprefix("\\")


def trace(netlist_path, model_paths, chain_count):
    netlist = Netlist(netlist_path)
    tracer = Tracer(netlist, model_outputs(model_paths))
    faults = []

    flops = sorted(name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell))
    plain = sorted(name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell))
    if not flops:
        raise NetlistError("no scan flip-flops in the netlist")
    if plain:
        faults.append(f"{len(plain)} flip-flops are not scan flip-flops, first {display(plain[0])}")

    # every scan flip-flop by the node that feeds its SCD
    followers = {}
    feeder = {}
    for name in flops:
        bits = netlist.instances[name][1].get("SCD", [])
        if len(bits) != 1:
            faults.append(f"{display(name)} has no SCD connection")
            continue
        kind, node, inverted = tracer.source(bits[0])
        feeder[name] = (kind, node, inverted)
        if kind in ("flop", "port"):
            followers.setdefault((kind, node), []).append((name, inverted))

    chains = []
    on_chain = set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        if port not in netlist.inputs:
            raise NetlistError(f"no input port {port}")
        out_port = f"scan_out[{chain}]"
        if out_port not in netlist.outputs:
            raise NetlistError(f"no output port {out_port}")
        members = []
        inversions = 0
        node = ("port", port)
        broken = False
        while node in followers:
            following = followers[node]
            if len(following) != 1:
                names = ", ".join(display(name) for name, _ in following[:3])
                faults.append(f"chain {chain}: {display(node[1])} feeds {len(following)} SCD pins ({names})")
                broken = True
                break
            name, inverted = following[0]
            if name in on_chain:
                faults.append(f"chain {chain}: {display(name)} is reached twice")
                broken = True
                break
            members.append(name)
            on_chain.add(name)
            inversions += inverted
            node = ("flop", name)

        kind, last, inverted = tracer.source(out_port)
        inversions += inverted
        if not broken and not members:
            faults.append(f"chain {chain}: {port} feeds no SCD pin")
        elif not broken and (kind != "flop" or last != members[-1]):
            faults.append(f"chain {chain}: ends at {display(members[-1])} after {len(members)} flip-flops, "
                          f"but {out_port} is driven by {kind} {display(last)}")
        chains.append((chain, len(members), inversions, members))

    # flip-flops on no chain, named by the first one whose feeder is not itself stray
    stray = [name for name in flops if name not in on_chain]
    if stray:
        stray_set = set(stray)
        heads = [name for name in stray if name not in feeder or feeder[name][1] not in stray_set]
        first = (heads or stray)[0]
        kind, node, _ = feeder.get(first, ("nothing", "", False))
        faults.append(f"{len(stray)} scan flip-flops lie on no chain, among them {display(first)}, "
                      f"whose SCD comes from {kind} {display(node)}")
    return flops, chains, faults


def main():
    parser = argparse.ArgumentParser(description="Follow the scan chains of a flat netlist from scan_in[i] to scan_out[i].")
    parser.add_argument("netlist")
    parser.add_argument("--model", action="append", required=True, help="Verilog model of the cells or macros")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    try:
        flops, chains, faults = trace(arguments.netlist, arguments.model, arguments.chains)
    except NetlistError as error:
        print(f"ERROR {error}")
        return 2

    for chain, length, inversions, members in chains:
        ends = f"{display(members[0])} to {display(members[-1])}" if members else "empty"
        print(f"CHAIN {chain} length {length} inverting_links {inversions} from {ends}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"FLOPS {len(flops)} on_chains {sum(length for _, length, _, _ in chains)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
