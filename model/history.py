from dataclasses import dataclass

from model import registers
from model.correlate import PHASES
from model.receiver import DECISION_DELAY, quarter_end
from model.unit import CYCLES_PER_QUARTER

WORD_BITS = 32
HISTORY_WORDS = 12
OPEN_END = 0xFFFFFFFF


def written_words(bits):
    # every bit rewrites its word, and a word's first bit starts it from zero
    words = []
    word = 0
    for index, bit in enumerate(bits):
        if index % WORD_BITS == 0:
            word = 0
        word |= int(bit) << (index % WORD_BITS)
        words.append(word)
    return words


def packed_words(bits):
    words = []
    for first in range(0, len(bits), WORD_BITS):
        value = 0
        for position, bit in enumerate(bits[first:first + WORD_BITS]):
            value |= int(bit) << position
        words.append(value)
    return words


@dataclass
class StreamSegment:
    unit: int
    phase: int
    bits: list
    checked: int
    required: int
    most: int


def stream_segments(scenario, result, units=registers.UNIT_COUNT):
    # Bits closer than DECISION_DELAY to a write of their unit are not
    # determined, and a disable stops the stream in the cycle it lands, so
    # only determined bits are sure to be written before it.
    unit_writes = {}
    for write in sorted(scenario.writes, key=lambda item: item.cycle):
        unit = registers.unit_of(write.address, units)
        if unit is not None:
            unit_writes.setdefault(unit, []).append(write)
    end_quarter = scenario.end // CYCLES_PER_QUARTER

    segments = []
    for segment in result.segments:
        following = next((write for write in unit_writes[segment.unit] if write.cycle == segment.next_write), None)
        open_end = segment.stop == end_quarter
        stays_enabled = following is not None and registers.UnitConfig.decode(following.data).enable
        stop_cycle = scenario.end if following is None else min(scenario.end, following.cycle)
        for phase in range(PHASES):
            indices = range(phase, len(segment.bits), PHASES)
            bits = [int(segment.bits[index]) for index in indices]
            checked = sum(1 for index in indices if segment.certain(index))
            sure = sum(1 for index in indices if quarter_end(segment.quarter(index)) + DECISION_DELAY < stop_cycle)
            if open_end:
                required, most = sure, OPEN_END
            elif stays_enabled:
                required = most = len(bits)
            else:
                required, most = sure, len(bits)
            if most == 0:
                continue
            if required == 0 and not open_end:
                raise ValueError('unit %d phase %d: a segment of %d bits may be written not at all'
                                 % (segment.unit, phase, len(bits)))
            segments.append(StreamSegment(segment.unit, phase, bits, checked, required, most))
    return segments


def history_lines(name, scenario, result, units=registers.UNIT_COUNT):
    # word 0 is the stream count, then one offset for each stream (unit times
    # four plus phase) to its segment count and its segments, each made of the
    # checked, required and largest bit counts, the bit count, and the bits
    segments = stream_segments(scenario, result, units)
    streams = PHASES * units
    table = [[] for _ in range(streams)]
    for segment in segments:
        table[PHASES * segment.unit + segment.phase].append(segment)

    words = [streams] + [0] * streams
    for stream, entries in enumerate(table):
        if not entries:
            continue
        words[1 + stream] = len(words)
        words.append(len(entries))
        for entry in entries:
            words.extend([entry.checked, entry.required, entry.most, len(entry.bits)])
            words.extend(packed_words(entry.bits))
    header = '// history SRAM writes of %s, written by tests/cases/gen_cases.py from the reference model' % name
    return [header] + ['%08X' % word for word in words]
