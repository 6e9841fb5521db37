from dataclasses import dataclass, field

DEFAULT_AMPLITUDE = 400
# the converter's full scale less the noise's largest value
MOST_AMPLITUDE = 509


@dataclass
class Packet:
    start: int
    increment: int
    bits: list
    # the level of the signal in converter steps, and the seed of its noise, 0 for none
    amplitude: int = 400
    noise: int = 0

    def hex_bits(self):
        value = 0
        for position, bit in enumerate(self.bits):
            value |= (bit & 1) << position
        digits = (len(self.bits) + 3) // 4
        return '%0*X' % (digits, value)


@dataclass
class Write:
    cycle: int
    address: int
    data: int
    group: int = None


@dataclass
class Scenario:
    name: str
    end: int = 0
    writes: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    invalid: list = field(default_factory=list)
    ready: list = field(default_factory=list)
    records: list = field(default_factory=list)
    groups: list = field(default_factory=list)
    counters: tuple = None


def format_scenario(scenario):
    lines = ['T %s' % scenario.name]
    for write in sorted(scenario.writes, key=lambda item: item.cycle):
        if write.group is None:
            lines.append('G %d %03X %08X' % (write.cycle, write.address, write.data & 0xFFFFFFFF))
        else:
            lines.append('W %d %03X %08X %d' % (write.cycle, write.address, write.data & 0xFFFFFFFF, write.group))
    for cycle, count in sorted(scenario.invalid):
        lines.append('V %d %d' % (cycle, count))
    for cycle, pattern in sorted(scenario.ready):
        lines.append('S %d %08X' % (cycle, pattern & 0xFFFFFFFF))
    level = (DEFAULT_AMPLITUDE, 0)
    for packet in sorted(scenario.packets, key=lambda item: item.start):
        if (packet.amplitude, packet.noise) != level:
            level = (packet.amplitude, packet.noise)
            lines.append('L %d %d' % level)
        lines.append('P %d %d %d %s' % (packet.start, packet.increment, len(packet.bits), packet.hex_bits()))
    groups = scenario.groups or [None] * len(scenario.records)
    for record, group in zip(scenario.records, groups):
        words = ' '.join('%08X' % word for word in record)
        if group is None:
            lines.append('R %d %s' % (len(record), words))
        else:
            lines.append('Q %d %d %s' % (group, len(record), words))
    if scenario.counters is not None:
        lines.append('C %d %d %d %d' % tuple(scenario.counters))
    lines.append('X %d' % scenario.end)
    return '\n'.join(lines) + '\n'


def parse_scenario(text):
    scenario = None
    level = (DEFAULT_AMPLITUDE, 0)
    for number, line in enumerate(text.splitlines(), start=1):
        tokens = line.split()
        if not tokens:
            continue
        kind = tokens[0]
        try:
            if kind == 'T':
                if scenario is not None or len(tokens) != 2:
                    raise ValueError('title')
                scenario = Scenario(name=tokens[1])
                continue
            if scenario is None:
                raise ValueError('no title line')
            if kind == 'G' and len(tokens) == 4:
                scenario.writes.append(Write(int(tokens[1]), int(tokens[2], 16), int(tokens[3], 16)))
            elif kind == 'W' and len(tokens) == 5:
                scenario.writes.append(Write(int(tokens[1]), int(tokens[2], 16), int(tokens[3], 16), int(tokens[4])))
            elif kind == 'P' and len(tokens) == 5:
                count = int(tokens[3])
                if len(tokens[4]) != (count + 3) // 4:
                    raise ValueError('bit field length')
                value = int(tokens[4], 16)
                if value >> count:
                    raise ValueError('bit field value')
                bits = [(value >> position) & 1 for position in range(count)]
                scenario.packets.append(Packet(int(tokens[1]), int(tokens[2]), bits, *level))
            elif kind == 'L' and len(tokens) == 3:
                level = (int(tokens[1]), int(tokens[2]))
                if not 0 < level[0] <= MOST_AMPLITUDE or not 0 <= level[1] < 1 << 32:
                    raise ValueError('level')
            elif kind == 'V' and len(tokens) == 3:
                scenario.invalid.append((int(tokens[1]), int(tokens[2])))
            elif kind == 'S' and len(tokens) == 3:
                scenario.ready.append((int(tokens[1]), int(tokens[2], 16)))
            elif kind == 'R' and len(tokens) >= 2:
                count = int(tokens[1])
                if len(tokens) != count + 2:
                    raise ValueError('record word count')
                scenario.records.append([int(token, 16) for token in tokens[2:]])
                scenario.groups.append(None)
            elif kind == 'Q' and len(tokens) >= 3:
                count = int(tokens[2])
                if len(tokens) != count + 3:
                    raise ValueError('record word count')
                scenario.records.append([int(token, 16) for token in tokens[3:]])
                scenario.groups.append(int(tokens[1]))
            elif kind == 'C' and len(tokens) == 5:
                scenario.counters = tuple(int(token) for token in tokens[1:])
            elif kind == 'X' and len(tokens) == 2:
                scenario.end = int(tokens[1])
            else:
                raise ValueError('unknown record')
        except ValueError as error:
            raise ValueError('line %d: %s: %s' % (number, error, line)) from None
    if scenario is None or scenario.end <= 0:
        raise ValueError('scenario without title or end line')
    return scenario


def read_scenario(path):
    with open(path) as handle:
        return parse_scenario(handle.read())


def write_scenario(path, scenario):
    with open(path, 'w') as handle:
        handle.write(format_scenario(scenario))
