#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from evenrun_patch import CONSTANTS, read_liberty, read_netlist

PREFIX = 'sky130_fd_sc_hd__'
SPARE_REGISTER = PREFIX + 'sdfrtp_2'

# scan twins of the registers that the patch adds, and whether the spare flip-flop can take them
# an enable becomes a mux in the cone, and a register without reset takes the core reset
REGISTER_FORMS = {'sdfrtp': 'reset', 'sdfxtp': 'no reset', 'sedfxtp': 'enable'}


# the lists of the patch script's Tcl file
def tcl_words(text):
    words = []
    stack = [words]
    position = 0
    while position < len(text):
        character = text[position]
        if character.isspace() or character == '\\':
            position += 1
        elif character == '{':
            end = text.index('}', position)
            stack[-1].append(text[position + 1:end])
            position = end + 1
        elif character == '[':
            command = re.match(r'\[(list|dict create)', text[position:])
            if command is None:
                raise SystemExit('unreadable Tcl at %r' % text[position:position + 40])
            inner = []
            stack[-1].append(inner)
            stack.append(inner)
            position += command.end()
        elif character == ']':
            stack.pop()
            position += 1
        else:
            match = re.match(r'[^\s\[\]{}]+', text[position:])
            stack[-1].append(match.group())
            position += match.end()
    return words


def read_patch(path):
    values = {}
    text = re.sub(r'#[^\n]*\n', '\n', open(path).read())
    for statement in re.split(r'\n(?=set )', text.strip()):
        words = tcl_words(statement)
        if len(words) != 3 or words[0] != 'set':
            raise SystemExit('%s: unreadable statement %r' % (path, statement[:60]))
        values[words[1]] = words[2]
    for name in ('patch_choices', 'patch_nets', 'patch_cells', 'patch_reconnect', 'patch_registers',
                 'patch_removed'):
        if name not in values:
            raise SystemExit('%s: no %s' % (path, name))
    choices = values['patch_choices']
    patch = {
        'choices': {choices[index]: choices[index + 1] for index in range(0, len(choices), 2)},
        'nets': values['patch_nets'],
        'cells': [(name, master, list(zip(pins[0::2], pins[1::2]))) for name, master, pins in values['patch_cells']],
        'reconnect': [tuple(item) for item in values['patch_reconnect']],
        'registers': [(name, master, list(zip(pins[0::2], pins[1::2])),
                       {shared[index]: shared[index + 1] for index in range(0, len(shared), 2)})
                      for name, master, pins, shared in values['patch_registers']],
        'removed': values['patch_removed'],
    }
    return patch


def port_name(net):
    if net.startswith('@'):
        return 'choice_' + net[1:]
    if not re.fullmatch(r'[A-Za-z_]\w*', net):
        raise SystemExit('net %s of the patch has no plain name' % net)
    return net


def verilog_function(function, connections):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r"(\w+)'", r'(~\1)', expression)

    def replace(match):
        name = match.group()
        if name not in connections:
            raise SystemExit('function %s reads pin %s, which is unconnected' % (function, name))
        return port_name(connections[name])

    return re.sub(r'[A-Za-z_]\w*', replace, expression)


def register_form(master):
    form = re.sub(r'^' + PREFIX + r'(\w+?)_\d+$', r'\1', master)
    if form not in REGISTER_FORMS:
        raise SystemExit('register master %s cannot be mapped onto %s' % (master, SPARE_REGISTER))
    return REGISTER_FORMS[form]


# cone
def data_port(register_net):
    return register_net + '_d'


def reconnect_port(register, net):
    return port_name(net) if not net.startswith('@') else re.sub(r'\W', '_', register) + '_D'


def write_cone(patch, cells, path):
    inputs = set()
    outputs = set()
    driven = set()
    lines = []
    for name, master, pins in patch['cells']:
        cell = cells.get(master)
        if cell is None:
            raise SystemExit('cell %s: master %s is not in the Liberty' % (name, master))
        connections = dict(pins)
        for pin, net in pins:
            direction, function = cell['pins'].get(pin, (None, None))
            if direction == 'output':
                if function is None:
                    raise SystemExit('cell %s: output %s of %s has no function' % (name, pin, master))
                lines.append('  assign %s = %s;' % (port_name(net), verilog_function(function, connections)))
                driven.add(port_name(net))
            elif net.startswith('@'):
                inputs.add(port_name(net))

    # an added register's data, with its enable as a mux, leaves the cone and its output enters it
    for name, master, pins, shared in patch['registers']:
        connections = dict(pins)
        form = register_form(master)
        for pin, net in pins:
            if net.startswith('@'):
                inputs.add(port_name(net))
        inputs.add(port_name(connections['Q']))
        data = port_name(connections['D'])
        if form == 'enable':
            data = '%s ? %s : %s' % (port_name(connections['DE']), data, port_name(connections['Q']))
        lines.append('  assign %s = %s;' % (data_port(port_name(connections['Q'])), data))
        outputs.add(data_port(port_name(connections['Q'])))

    for register, pin, net in patch['reconnect']:
        port = reconnect_port(register, net)
        if net.startswith('@'):
            inputs.add(port_name(net))
            lines.append('  assign %s = %s;' % (port, port_name(net)))
        outputs.add(port)

    for name in patch['nets']:
        if port_name(name) not in driven and port_name(name) not in inputs:
            raise SystemExit('new net %s has no driver in the cone' % name)

    ports = ['  input %s' % port for port in sorted(inputs)] + ['  output %s' % port for port in sorted(outputs)]
    text = ['module spare_cone (', ',\n'.join(ports), ');']
    text += ['  wire %s;' % net for net in sorted(driven - outputs)]
    text += lines
    text.append('endmodule')
    open(path, 'w').write('\n'.join(text) + '\n')
    print('cone: %d inputs, %d outputs, %d assignments' % (len(inputs), len(outputs), len(lines)))


# placement of the released layout
def read_lef_sizes(path):
    sizes = {}
    for match in re.finditer(r'\nMACRO\s+(\S+).*?\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(path).read(), re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_components(path, names, sizes):
    # centres in um of the named components, from the COMPONENTS section of a DEF
    wanted = set(names)
    found = {}
    units = 1000.0
    pattern = re.compile(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+\w+\s+\w+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside:
                continue
            match = pattern.search(line)
            if match is None:
                continue
            name = match.group(1).replace('\\[', '[').replace('\\]', ']')
            if name not in wanted:
                continue
            width, height = sizes.get(match.group(2), (0.0, 0.0))
            if match.group(5) in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            found[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
    return found


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def module_of(name):
    return name.split('.')[0] if '.' in name else None



# count
class Released:
    def __init__(self, path, cells):
        self.ports, assigns, self.instances = read_netlist(path)
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                if cell is None and pin.startswith('dout') or cell is not None and cell['pins'].get(pin, (None,))[0] == 'output':
                    self.driver[net] = name
        self.nets = set(self.driver) | set(self.ports)


def resolve_nets(ports, assigns, instances, patch, name):
    # a net of the mapped cone as a net of the patch: a released net's choice, a new net of the patch, or a
    # net of its own for the mapped cone's inner wires
    alias = dict(assigns)
    inputs = {port for port, direction in ports.items() if direction == 'input'}
    outputs = {port for port, direction in ports.items() if direction == 'output'}
    choices = {port_name(key): key for key in patch['choices']}
    inner = {}

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        if net in CONSTANTS:
            return net
        if net in choices:
            return choices[net]
        if net in inputs or net in outputs:
            return net
        if net not in inner:
            inner[net] = '%s_mapped_net_%d' % (name, len(inner))
        return inner[net]

    return resolve


def count(args):
    cells = read_liberty(args.liberty)
    patch = read_patch(args.patch)
    ports, assigns, instances = read_netlist(args.mapped)
    released = Released(args.released, cells)
    spares = set(args.spares)
    cluster = {item.split('=')[0]: int(item.split('=')[1]) for item in args.cluster}

    # the mapped cells may be of the spare types alone, and every net of the patch must be in the released netlist
    faults = ['cell %s of the mapped cone is %s, which is no spare type' % (cell, master)
              for cell, (master, connections) in sorted(instances.items()) if master not in spares]
    for key, nets in sorted(patch['choices'].items()):
        faults += ['net %s of the patch (%s) is not in the released netlist' % (net, key)
                   for net in nets if net not in released.nets]
    faults += ['register %s of the patch is not in the released netlist' % register
               for register, pin, net in patch['reconnect'] if register not in released.instances]
    faults += ['removed cell %s of the patch is not in the released netlist' % cell
               for cell in patch['removed'] if cell not in released.instances]
    expected = set()
    for register, pin, net in patch['reconnect']:
        expected.add(reconnect_port(register, net))
    for register, master, pins, shared in patch['registers']:
        expected.add(data_port(port_name(dict(pins)['Q'])))
    faults += ['output %s of the cone is missing from the mapped cone' % port
               for port in sorted(expected - {port for port, direction in ports.items() if direction == 'output'})]
    if faults:
        raise SystemExit('\n'.join(faults))
    resolve = resolve_nets(ports, assigns, instances, patch, args.name)

    items = []
    for cell, (master, connections) in sorted(instances.items()):
        items.append({'name': '%s_spare_%d' % (args.name, len(items)), 'type': master[len(PREFIX):],
                      'pins': {pin: resolve(net) for pin, net in sorted(connections.items())}})

    # each added register becomes a spare flip-flop on the clock and core reset of a released neighbour
    for register, master, pins, shared in patch['registers']:
        connections = dict(pins)
        form = register_form(master)
        neighbours = [neighbour for pin in ('RESET_B', 'CLK') for neighbour in shared.get(pin, [])
                      if neighbour in released.instances and 'RESET_B' in released.instances[neighbour][1]]
        if not neighbours:
            raise SystemExit('added register %s has no released neighbour with a clock and a reset' % register)
        neighbour = released.instances[neighbours[0]][1]
        items.append({'name': '%s_spare_%d' % (args.name, len(items)), 'type': SPARE_REGISTER[len(PREFIX):],
                      'register': register, 'form': form,
                      'pins': {'D': resolve(data_port(port_name(connections['Q']))), 'Q': connections['Q'],
                               'CLK': neighbour['CLK'], 'RESET_B': neighbour['RESET_B'],
                               'SCD': 'clk scan chain', 'SCE': 'scan enable'}})

    # released cells that each spare reaches: drivers of the released nets it reads, and the registers whose
    # data pins its outputs take
    reconnected = {}
    for register, pin, net in patch['reconnect']:
        new_net = resolve(reconnect_port(register, net))
        reconnected.setdefault(new_net, []).append(register)
    reaches = {}
    copies = {}
    for item in items:
        names = set()
        for pin, net in item['pins'].items():
            if net in patch['choices']:
                drivers = sorted({released.driver[choice] for choice in patch['choices'][net] if choice in released.driver})
                if len(drivers) == 1:
                    names.update(drivers)
                elif drivers:
                    copies[(item['name'], pin)] = drivers
            elif net in released.nets and net in released.driver:
                names.add(released.driver[net])
            names.update(reconnected.get(net, []))
        reaches[item['name']] = names

    sizes = read_lef_sizes(args.lef)
    wanted = set(name for names in reaches.values() for name in names) | set(name for drivers in copies.values()
                                                                           for name in drivers)
    places = read_components(args.def_file, wanted, sizes)
    missing = sorted(wanted - set(places))
    if missing:
        raise SystemExit('%d released cells are not in the COMPONENTS of %s, the first %s'
                         % (len(missing), args.def_file, missing[0]))

    # of equal copies of a net, the one whose driver is nearest the spare's other released cells
    every = [places[name] for names in reaches.values() for name in names]
    cone_centre = mean(every) if every else mean([places[name] for drivers in copies.values() for name in drivers])
    for (item_name, pin), drivers in sorted(copies.items()):
        item = next(item for item in items if item['name'] == item_name)
        own = [places[name] for name in reaches[item_name]]
        target = mean(own) if own else cone_centre
        nearest = min(drivers, key=lambda name: (distance(places[name], target), name))
        net = item['pins'][pin]
        item.setdefault('equal_nets', {})[pin] = patch['choices'][net]
        item['pins'][pin] = next(choice for choice in patch['choices'][net] if released.driver.get(choice) == nearest)
        reaches[item_name].add(nearest)
    for item in items:
        for pin, net in item['pins'].items():
            if net in patch['choices']:
                item['pins'][pin] = patch['choices'][net][0]

    # spares that reach no released cell, such as a tie cell, stand by the spares they feed
    centres = {item['name']: mean([places[name] for name in reaches[item['name']]])
               for item in items if reaches[item['name']]}
    users = {}
    for item in items:
        for net in item['pins'].values():
            users.setdefault(net, set()).add(item['name'])
    for _ in items:
        for item in items:
            if item['name'] in centres:
                continue
            near = [centres[other] for net in item['pins'].values() for other in users.get(net, ())
                    if other in centres and other != item['name']]
            if near:
                centres[item['name']] = mean(near)
    for item in items:
        if item['name'] not in centres:
            raise SystemExit('%s reaches no released cell' % item['name'])
        centre = centres[item['name']]
        item['centre_um'] = [round(centre[0], 2), round(centre[1], 2)]
        item['reaches'] = sorted(reaches[item['name']])
        item['reach_um'] = round(max([distance(places[name], centre) for name in reaches[item['name']]] or [0.0]), 1)

    counts = {}
    for item in items:
        counts[item['type']] = counts.get(item['type'], 0) + 1
    centre = mean([centres[item['name']] for item in items])
    released_nets = sorted({net for item in items for net in item['pins'].values() if net in released.nets})
    new_nets = sorted({net for item in items for net in item['pins'].values()
                       if net not in released.nets and net not in CONSTANTS and ' ' not in net})
    masters = {}
    for cell, master, pins in patch['cells']:
        masters[master[len(PREFIX):]] = masters.get(master[len(PREFIX):], 0) + 1
    for register, master, pins, shared in patch['registers']:
        masters[master[len(PREFIX):]] = masters.get(master[len(PREFIX):], 0) + 1
    modules = {}
    for names in reaches.values():
        for cell in names:
            if '.' in cell:
                modules[module_of(cell)] = modules.get(module_of(cell), 0) + 1
    summary = {
        'candidate': args.name,
        'counts': dict(sorted(counts.items())),
        'cells': len(items),
        'cluster': cluster,
        'beyond_one_cluster': {kind: number - cluster.get(kind, 0) for kind, number in sorted(counts.items())
                               if number > cluster.get(kind, 0)},
        'before_mapping': {'cells_added': len(patch['cells']) + len(patch['registers']),
                           'registers_added': len(patch['registers']), 'cells_removed': len(patch['removed']),
                           'masters': dict(sorted(masters.items()))},
        'modules': dict(sorted(modules.items())),
        'centre_um': [round(centre[0], 2), round(centre[1], 2)],
        'spread_um': round(max(distance(centres[item['name']], centre) for item in items), 1),
        'reconnected': [{'register': register, 'pin': pin, 'released_net': released.instances[register][1][pin],
                         'net': resolve(reconnect_port(register, net)) if not net.startswith('@')
                         else patch['choices'][net][0]}
                        for register, pin, net in patch['reconnect']],
        'unused': patch['removed'],
        'released_nets': released_nets,
        'new_nets': new_nets,
        'spares': items,
    }
    json.dump(summary, open(args.output, 'w'), indent=1)
    open(args.output, 'a').write('\n')
    print('%s: %d spare cells (%s) for %d cells before mapping, %d released cells unused, centre (%.1f, %.1f) um, '
          'spread %.1f um' % (args.name, len(items), ' '.join('%s %d' % item for item in sorted(counts.items())),
                              summary['before_mapping']['cells_added'], len(patch['removed']), centre[0], centre[1],
                              summary['spread_um']))
    return 0


def table(args):
    summaries = [json.load(open(path)) for path in args.summaries]
    kinds = sorted({kind for summary in summaries for kind in list(summary['counts']) + list(summary['cluster'])})
    print('%-12s' % 'type' + ''.join('%14s' % summary['candidate'] for summary in summaries) + '%10s' % 'cluster')
    for kind in kinds:
        print('%-12s' % kind + ''.join('%14d' % summary['counts'].get(kind, 0) for summary in summaries)
              + '%10d' % summaries[0]['cluster'].get(kind, 0))
    print('%-12s' % 'all' + ''.join('%14d' % summary['cells'] for summary in summaries)
          + '%10d' % sum(summaries[0]['cluster'].values()))
    return 0


# the count must refuse a cone that the spares cannot take, and a patch that names what the layout lacks
def bad_input(args):
    os.makedirs(args.folder, exist_ok=True)
    mapped = open(args.mapped).read()
    patch = open(args.patch).read()
    cases = []

    path = os.path.join(args.folder, 'foreign_cell.v')
    open(path, 'w').write(re.sub(r'sky130_fd_sc_hd__nand2_2|sky130_fd_sc_hd__nor2_2', 'sky130_fd_sc_hd__nand3_1',
                                 mapped, count=1))
    cases.append(('a mapped cell of no spare type', ['--mapped', path, '--patch', args.patch]))

    path = os.path.join(args.folder, 'missing_net.tcl')
    open(path, 'w').write(re.sub(r'\{@0\} \[list \{[^}]+\}', '{@0} [list {no_such_net}', patch, count=1))
    cases.append(('a patch net that the released netlist lacks', ['--mapped', args.mapped, '--patch', path]))

    path = os.path.join(args.folder, 'set_register.tcl')
    open(path, 'w').write(re.sub(r'sky130_fd_sc_hd__sdfrtp_1', 'sky130_fd_sc_hd__sdfstp_1', patch, count=1))
    cases.append(('an added register with set', ['--mapped', args.mapped, '--patch', path]))

    failed = 0
    for label, extra in cases:
        command = [sys.executable, os.path.abspath(__file__), 'count', '--liberty', args.liberty,
                   '--released', args.released, '--def', args.def_file, '--lef', args.lef, '--name', args.name,
                   '--output', os.path.join(args.folder, 'spares.json'), '--spares'] + args.spares + \
                  ['--cluster'] + args.cluster + extra
        result = subprocess.run(command, capture_output=True, text=True)
        message = (result.stderr.strip().splitlines() or ['no message'])[-1]
        if result.returncode == 0:
            failed += 1
            print('FAIL %s: the count passed' % label)
        else:
            print('ok   %s: refused (%s)' % (label, message))
    print('%d passed, %d failed' % (len(cases) - failed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    cone_parser = commands.add_parser('cone')
    cone_parser.add_argument('--liberty', required=True)
    cone_parser.add_argument('--patch', required=True)
    cone_parser.add_argument('--verilog', required=True)
    for name in ('count', 'bad-input'):
        command = commands.add_parser(name)
        command.add_argument('--liberty', required=True)
        command.add_argument('--patch', required=True)
        command.add_argument('--mapped', required=True)
        command.add_argument('--released', required=True)
        command.add_argument('--def', dest='def_file', required=True)
        command.add_argument('--lef', required=True)
        command.add_argument('--spares', nargs='+', required=True)
        command.add_argument('--cluster', nargs='+', required=True)
        command.add_argument('--name', required=True)
        if name == 'count':
            command.add_argument('--output', required=True)
        else:
            command.add_argument('--folder', required=True)
    table_parser = commands.add_parser('table')
    table_parser.add_argument('summaries', nargs='+')
    args = parser.parse_args()

    if args.command == 'cone':
        write_cone(read_patch(args.patch), read_liberty(args.liberty), args.verilog)
        return 0
    if args.command == 'count':
        return count(args)
    if args.command == 'bad-input':
        return bad_input(args)
    return table(args)


if __name__ == '__main__':
    sys.exit(main())
