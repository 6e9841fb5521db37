#!/usr/bin/env python3
"""Functional patch from a resynthesized netlist into a routed one.

The fan-in cones of the changed registers are copied from the new netlist. A cone stops at each net
whose function, by random simulation from the registers, inputs and macro outputs, equals that of a net
of the released netlist, which it then uses instead. The released netlist's gates that only fed the old
cones are removed. The result is a Tcl file of lists for the layout script and a JSON summary.
"""
import argparse
import fnmatch
import json
import re
import sys
import zlib

import numpy

CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}

# clock and asynchronous pins of an added register join the nets of its neighbours in the layout
SHARED_PINS = ('CLK', 'GATE', 'RESET_B', 'SET_B')


# liberty: direction and function of every pin, and whether a cell holds state
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            depth = 1
            pin_end = pin_start
            while depth:
                brace = re.compile(r'[{}]').search(body, pin_end)
                depth += 1 if brace.group() == '{' else -1
                pin_end = brace.end()
            pin_body = body[pin_start:pin_end]
            direction = re.search(r'\n\s*direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = bool(re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body))
        cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r"(\w+)'", r'(~\1)', expression)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    if expression.strip() in ('0', '1'):
        return names, expression.strip()
    return names, expression


# structural verilog of one flat module
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    for direction, width, names in re.findall(r'\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = [int(value) for value in re.findall(r'\d+', width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    assigns = []
    for left, right in re.findall(r'\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]\']+)\s*;', text):
        assigns.append((left.strip().lstrip('\\'), right.strip().lstrip('\\')))
    instances = {}
    pattern = re.compile(r'(\w+)\s+(\\\S+\s|\w+)\s*\((\s*\..*?)\)\s*;', re.S)
    for master, name, body in pattern.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)', body):
            net = net.strip()
            if net:
                connections[pin] = net.lstrip('\\')
        instances[name.strip().lstrip('\\')] = (master, connections)
    return ports, assigns, instances


class Design:
    def __init__(self, path, cells, words, seed_text):
        self.ports, self.assigns, self.instances = read_netlist(path)
        self.cells = cells
        self.words = words
        self.seed_text = seed_text
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.driver[left] = ('=assign', right)
            self.loads.setdefault(right, []).append(('=assign', left))
        self.values = {}
        self.compiled = {}

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            # macros: the SRAMs' read data are their only outputs
            return pin.startswith('dout')
        return cell["pins"].get(pin, (None, None))[0] == 'output'

    def random(self, key):
        generator = numpy.random.default_rng(zlib.crc32(f'{self.seed_text}:{key}'.encode()))
        return generator.integers(0, 2**63, size=self.words, dtype=numpy.uint64) * numpy.uint64(2) \
            + generator.integers(0, 2, size=self.words, dtype=numpy.uint64)

    def is_sequential(self, master):
        cell = self.cells.get(master)
        return cell is None or cell["sequential"]

    # value of a net, evaluated through combinational cells back to registers, macros, inputs and constants
    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.values[current] = numpy.full(self.words, numpy.uint64(2**64 - 1) if CONSTANTS[current] else 0,
                                                  dtype=numpy.uint64)
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                # inputs, and nets that nothing drives, read as free variables
                self.values[current] = self.random(f'net:{current}')
                stack.pop()
                continue
            name, pin = source
            if name == '=assign':
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, connections = self.instances[name]
            if self.is_sequential(master):
                self.values[current] = self.state_output(name, master, pin)
                stack.pop()
                continue
            names, expression = self.function(master, pin)
            missing = [connections[input_name] for input_name in names
                       if connections.get(input_name) is not None and connections[input_name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {}
            for input_name in names:
                input_net = connections.get(input_name)
                if input_net is None:
                    raise SystemExit(f'{name} ({master}): pin {input_name} is unconnected')
                scope[input_name] = self.values[input_net]
            self.values[current] = self.evaluate(expression, scope)
            stack.pop()
        return self.values[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            direction, function = self.cells[master]["pins"][pin]
            if function is None:
                raise SystemExit(f'{master}/{pin} has no function')
            self.compiled[key] = compile_function(function)
        return self.compiled[key]

    def evaluate(self, expression, scope):
        if expression == '0':
            return numpy.zeros(self.words, dtype=numpy.uint64)
        if expression == '1':
            return numpy.full(self.words, numpy.uint64(2**64 - 1), dtype=numpy.uint64)
        return eval(expression, {"__builtins__": {}}, scope)

    # a register's or macro's output: its state, shared by name with the other netlist
    def state_output(self, name, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return self.random(f'macro:{name}:{pin}')
        direction, function = cell["pins"][pin]
        if function is None:
            return self.random(f'state:{name}:{pin}')
        names, expression = compile_function(function)
        scope = {}
        for variable in names:
            if variable.endswith('_N') and variable[:-2] in names:
                continue
            scope[variable] = self.random(f'state:{name}:{variable}')
        for variable in names:
            if variable.endswith('_N') and variable[:-2] in names:
                scope[variable] = ~scope[variable[:-2]]
        return self.evaluate(expression, scope)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--released', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--registers', required=True, nargs='+', help='changed registers, as glob patterns')
    parser.add_argument('--prefix', default='evenrun')
    parser.add_argument('--words', type=int, default=64)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    released = Design(args.released, cells, args.words, 'patch')
    new = Design(args.new, cells, args.words, 'patch')

    # the changed registers, by name in both netlists
    registers = sorted(name for name, (master, _) in new.instances.items()
                       if new.is_sequential(master) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not registers:
        raise SystemExit('no register of the new netlist matches ' + ' '.join(args.registers))
    for name in registers:
        if name not in released.instances:
            raise SystemExit(f'register {name} is not in the released netlist')

    # every released net's function, keyed by its simulated value
    # a net that is nearly constant over the samples can't be told apart from others, so it is never a match
    released_index = {}
    total = 64 * args.words
    for net in list(released.driver) + [port for port, direction in released.ports.items() if direction == 'input']:
        value = released.value(net)
        ones = int(sum(bin(int(word)).count('1') for word in value))
        if ones < total // 32 or ones > total - total // 32:
            continue
        released_index.setdefault(value.tobytes(), []).append(net)

    # the new cones, copied back to the first nets that match
    cone = []
    added_registers = []
    cut = {}
    inverted = {}
    unmatched = {}
    queue = []
    for name in registers:
        master, connections = new.instances[name]
        queue.append(connections['D'])
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net in CONSTANTS:
            cut[net] = net
            continue
        matches = released_index.get(new.value(net).tobytes())
        if matches:
            cut[net] = matches
            continue

        # a released net of the opposite polarity serves through an inverter
        matches = released_index.get((~new.value(net)).tobytes())
        if matches:
            inverted[net] = matches
            continue
        source = new.driver.get(net)
        if source is None or source[0] == '=assign':
            raise SystemExit(f'net {net} of the new netlist has no match and no gate to copy')
        name, pin = source
        master, connections = new.instances[name]
        if new.is_sequential(master):
            if name in released.instances or master not in cells:
                raise SystemExit(f'the cone reaches register {name}, which has no match')

            # a register that the released netlist lacks is added, and the cone goes on from its data pins
            added_registers.append(name)
            for output_pin, output_net in connections.items():
                if new.is_output(master, output_pin):
                    unmatched[output_net] = name
            for input_pin, input_net in connections.items():
                if input_pin not in SHARED_PINS and not new.is_output(master, input_pin) and input_net not in seen:
                    queue.append(input_net)
            continue
        cone.append(name)
        unmatched[net] = name
        for input_pin, input_net in connections.items():
            if input_net not in seen and not new.is_output(master, input_pin):
                queue.append(input_net)

    # a released net stands in for each cut net: the one not fed through a buffer, else the first
    def buffered(net):
        source = released.driver.get(net)
        if source is None or source[0] == '=assign':
            return False
        master = released.instances[source[0]][0]
        return re.search(r'__(buf|clkbuf|dlygate|dlymetal)', master) is not None

    def choose(matches):
        unbuffered = [match for match in matches if not buffered(match)]
        return sorted(unbuffered or matches)[0]

    # equal nets, such as the copies behind a buffer tree, are offered together, and the layout takes the
    # copy whose driver is nearest the new cell
    choices = {}

    def offer(matches):
        key = tuple(sorted(matches, key=lambda match: (buffered(match), match)))
        if key not in choices:
            choices[key] = f'@{len(choices)}'
        return choices[key]

    stand_in = {}
    for net, matches in cut.items():
        if net in CONSTANTS:
            raise SystemExit(f'the new cone reads the constant {net}')
        stand_in[net] = offer(matches)
    inverter_source = {net: offer(matches) for net, matches in inverted.items()}

    # the released gates that fed only the old D inputs
    old_d = {}
    for name in registers:
        old_d[name] = released.instances[name][1]['D']
    kept_loads = {}
    for net in [match for key in choices for match in key]:
        kept_loads[net] = kept_loads.get(net, 0) + 1
    loads = {net: [load for load in pins if load[0] != '=assign'] for net, pins in released.loads.items()}
    removed = []
    removed_nets = []
    work = list(set(old_d.values()))
    for name in registers:
        loads[old_d[name]] = [load for load in loads.get(old_d[name], []) if load != (name, 'D')]
    while work:
        net = work.pop()
        if net in removed_nets or net in CONSTANTS or kept_loads.get(net) or net in released.ports:
            continue
        real = [load for load in loads.get(net, []) if 'diode' not in released.instances[load[0]][0]]
        if real:
            continue
        source = released.driver.get(net)
        if source is None or source[0] == '=assign':
            continue
        name, pin = source
        master, connections = released.instances[name]
        if released.is_sequential(master):
            continue
        outputs = [other for other_pin, other in connections.items() if released.is_output(master, other_pin)]
        if any(other != net and [load for load in loads.get(other, []) if 'diode' not in released.instances[load[0]][0]]
               for other in outputs):
            continue
        removed.append(name)
        for output in outputs:
            removed_nets.append(output)
            for load_name, load_pin in loads.get(output, []):
                if 'diode' in released.instances[load_name][0]:
                    removed.append(load_name)
        for input_pin, input_net in connections.items():
            if not released.is_output(master, input_pin):
                loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != name]
                work.append(input_net)

    # new cells and nets
    new_names = {}
    for index, name in enumerate(sorted(cone)):
        new_names[name] = f'{args.prefix}_cell_{index}'
    net_names = {}
    for index, net in enumerate(sorted(unmatched) + sorted(inverter_source)):
        net_names[net] = f'{args.prefix}_net_{index}'

    def mapped(net):
        if net in stand_in:
            return stand_in[net]
        return net_names[net]

    added = []
    for name in sorted(cone):
        master, connections = new.instances[name]
        pins = [[pin, mapped(net)] for pin, net in sorted(connections.items())]
        added.append([new_names[name], master, pins])
    for index, net in enumerate(sorted(inverter_source)):
        added.append([f'{args.prefix}_inverter_{index}', 'sky130_fd_sc_hd__inv_1',
                      [['A', inverter_source[net]], ['Y', net_names[net]]]])
    reconnect = [[name, 'D', mapped(new.instances[name][1]['D'])] for name in registers]

    # added registers as scan flip-flops, with the registers that share each clock or reset net in the new
    # netlist, of the same module, as neighbours whose nets in the layout they can take
    register_items = []
    for name in sorted(added_registers):
        master, connections = new.instances[name]
        scan_master = re.sub(r'__(e?df)', r'__s\1', master)
        if scan_master not in cells:
            raise SystemExit(f'{master} has no scan twin')
        pins = [[pin, mapped(net)] for pin, net in sorted(connections.items()) if pin not in SHARED_PINS]
        module = name.split('.')[0] + '.'
        shared = []
        for pin in SHARED_PINS:
            if pin not in connections:
                continue
            neighbours = sorted(load for load, load_pin in new.loads.get(connections[pin], [])
                                if load_pin == pin and load.startswith(module) and load in released.instances
                                and released.is_sequential(released.instances[load][0]))
            if not neighbours:
                raise SystemExit(f'{name}/{pin}: no register of {module} shares its net')
            shared.append([pin, neighbours])
        register_items.append([name, scan_master, pins, shared])

    def tcl_word(text):
        return '{' + text + '}'

    with open(args.tcl, 'w') as out:
        out.write('# generated by flow/evenrun_patch.py from the released and the new netlist\n')
        out.write('set patch_choices [dict create \\\n')
        for key, name in choices.items():
            out.write(f'  {tcl_word(name)} [list ' + ' '.join(tcl_word(match) for match in key) + '] \\\n')
        out.write(']\n')
        out.write('set patch_nets [list ' + ' '.join(tcl_word(name) for name in net_names.values()) + ']\n')
        out.write('set patch_cells [list \\\n')
        for name, master, pins in added:
            pin_words = ' '.join(f'{tcl_word(pin)} {tcl_word(net)}' for pin, net in pins)
            out.write(f'  [list {tcl_word(name)} {master} [list {pin_words}]] \\\n')
        out.write(']\n')
        out.write('set patch_reconnect [list ' + ' '.join(
            f'[list {tcl_word(name)} {pin} {tcl_word(net)}]' for name, pin, net in reconnect) + ']\n')
        out.write('set patch_registers [list \\\n')
        for name, master, pins, shared in register_items:
            pin_words = ' '.join(f'{tcl_word(pin)} {tcl_word(net)}' for pin, net in pins)
            shared_words = ' '.join(f'{tcl_word(pin)} [list ' + ' '.join(tcl_word(item) for item in neighbours) + ']'
                                    for pin, neighbours in shared)
            out.write(f'  [list {tcl_word(name)} {master} [list {pin_words}] [list {shared_words}]] \\\n')
        out.write(']\n')
        out.write('set patch_removed [list ' + ' '.join(tcl_word(name) for name in removed) + ']\n')
        out.write('set patch_removed_nets [list ' + ' '.join(tcl_word(net) for net in removed_nets) + ']\n')

    summary = {
        "registers": registers,
        "cells_added": len(added) + len(register_items),
        "registers_added": sorted(added_registers),
        "cells_removed": len(removed),
        "masters_added": sorted(master for _, master, _ in added),
        "removed": removed,
        "cut": {net: sorted(cut[net]) for net in sorted(cut)},
        "inverted": {net: sorted(inverted[net]) for net in sorted(inverted)},
        "samples": total,
    }
    json.dump(summary, open(args.summary, 'w'), indent=1)
    print(f'registers {len(registers)}, registers added {len(register_items)}, '
          f'cells added {len(added) + len(register_items)}, cells removed {len(removed)}, '
          f'cut nets {len(stand_in)}, inverted {len(inverter_source)}, samples {total}')
    for net in sorted(cut):
        print(f'  cut {net} -> {" ".join(sorted(cut[net]))}')
    for net in sorted(inverted):
        print(f'  cut {net} -> inverted {" ".join(sorted(inverted[net]))}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
