from dataclasses import dataclass, field

import numpy

from model import registers
from model.ble import capture_limit, payload_words, whitening_sequence
from model.correlate import PHASES, choose_position, window_distances
from model.frontend import LANES, FrontEnd
from model.signal import scenario_samples
from model.store import ReadySchedule, StoreBounds
from model.unit import CYCLES_PER_QUARTER, unit_bits

APPLY_DELAY = 60
STORE_WORDS = 3072
DRAIN_HOLD = 8
HEADER_MARKER = 0xA
COUNTER_MASK = 0xFFFF
CHUNK_CYCLES = 1 << 18

# bound on the cycles from a quarter's last sample to its bit, compare and
# decision inside the block; events closer than this to a register write are
# reported as undetermined instead of being guessed
DECISION_DELAY = 100

# a write to the capturing unit aborts only when its whole landing window lies
# this many quarters inside the capture
ABORT_MARGIN = 8


def restart_quarter(cycle):
    quarter = max(0, -(-(cycle - 32) // CYCLES_PER_QUARTER))
    return quarter + (-quarter) % PHASES


def quarter_end(quarter):
    return CYCLES_PER_QUARTER * quarter + CYCLES_PER_QUARTER - 1


@dataclass
class Segment:
    unit: int
    config: registers.UnitConfig
    restart: int
    stop: int
    next_write: int
    bits: numpy.ndarray = None
    distances: numpy.ndarray = None

    def quarter(self, index):
        return self.restart + PHASES + index

    def certain(self, index):
        if self.next_write is None:
            return True
        return quarter_end(self.quarter(index)) + DECISION_DELAY < self.next_write


@dataclass
class Candidate:
    segment: Segment
    first: int
    chosen: int
    distance: int
    distances: list

    @property
    def unit(self):
        return self.segment.unit

    @property
    def decision(self):
        return self.segment.quarter(self.first + PHASES - 1)

    @property
    def chosen_quarter(self):
        return self.segment.quarter(self.chosen)


@dataclass
class Capture:
    candidate: Candidate
    record: list
    last_quarter: int
    length: int = None
    group: int = None


@dataclass
class Result:
    records: list = field(default_factory=list)
    groups: list = field(default_factory=list)
    counters: tuple = (0, 0, 0, 0)
    issues: list = field(default_factory=list)
    candidates: list = field(default_factory=list)
    outcomes: list = field(default_factory=list)
    segments: list = field(default_factory=list)


class Receiver:
    def __init__(self, scenario, drain_hold=DRAIN_HOLD, units=registers.UNIT_COUNT):
        self.scenario = scenario
        self.drain_hold = drain_hold
        self.units = registers.check_unit_count(units)
        self.result = Result()
        self.end_quarter = scenario.end // CYCLES_PER_QUARTER

    def issue(self, text):
        self.result.issues.append(text)

    def unit_of(self, address):
        return registers.unit_of(address, self.units)

    def run(self):
        settings = self.configure()
        frequency, sample_valid = self.front(settings)
        segments = self.build_segments(frequency, sample_valid, settings)
        candidates = self.find_candidates(segments, settings)
        self.arbitrate(candidates, settings)
        return self.result

    def configure(self):
        settings = registers.Settings()
        writes = sorted(self.scenario.writes, key=lambda write: write.cycle)
        for write in writes:
            if not registers.is_mapped(write.address, self.units):
                self.issue('write at %d to %03X, which is no register with %d units'
                           % (write.cycle, write.address, self.units))
        for earlier, later in zip(writes, writes[1:]):
            if later.cycle - earlier.cycle < APPLY_DELAY:
                self.issue('writes at %d and %d are closer than %d cycles' % (earlier.cycle, later.cycle, APPLY_DELAY))

        unit_writes = [write for write in writes if self.unit_of(write.address) is not None]
        first_restart = min((restart_quarter(write.cycle) for write in unit_writes), default=self.end_quarter)
        first_sample = min((packet.start for packet in self.scenario.packets), default=4 * self.scenario.end)
        quiet_until = min(CYCLES_PER_QUARTER * first_restart, first_sample // LANES)
        for write in writes:
            if write.address in registers.GLOBAL_ADDRESSES:
                if write.cycle + APPLY_DELAY >= quiet_until:
                    self.issue('global write at %d is not before the first restart and packet' % write.cycle)
                settings.apply(write.address, write.data)
        return settings

    def front(self, settings):
        cycles = self.scenario.end
        cycle_valid = numpy.ones(cycles, dtype=bool)
        for first, count in self.scenario.invalid:
            cycle_valid[max(0, first):max(0, first + count)] = False

        frequency = numpy.zeros(LANES * cycles, dtype=numpy.int16)
        sample_valid = numpy.zeros(LANES * cycles, dtype=bool)
        front_end = FrontEnd(settings)
        packets = sorted(self.scenario.packets, key=lambda packet: packet.start)
        for first in range(0, cycles, CHUNK_CYCLES):
            stop = min(cycles, first + CHUNK_CYCLES)
            samples_i, samples_q = scenario_samples(packets, LANES * first, LANES * (stop - first))
            silent = numpy.repeat(~cycle_valid[first:stop], LANES)
            samples_i[silent] = 0
            samples_q[silent] = 0
            chunk_frequency, chunk_valid = front_end.process(samples_i, samples_q, cycle_valid[first:stop])
            frequency[LANES * first:LANES * stop] = chunk_frequency
            sample_valid[LANES * first:LANES * stop] = chunk_valid
        return frequency, sample_valid

    def build_segments(self, frequency, sample_valid, settings):
        by_unit = {}
        for write in sorted(self.scenario.writes, key=lambda item: item.cycle):
            unit = self.unit_of(write.address)
            if unit is not None:
                by_unit.setdefault(unit, []).append(write)

        segments = []
        for unit, writes in sorted(by_unit.items()):
            for index, write in enumerate(writes):
                config = registers.UnitConfig.decode(write.data)
                restart = restart_quarter(write.cycle)
                following = writes[index + 1] if index + 1 < len(writes) else None
                if not config.enable:
                    continue
                if restart_quarter(write.cycle + APPLY_DELAY) != restart:
                    self.issue('unit %d write at %d has no single restart quarter' % (unit, write.cycle))

                stop = self.end_quarter
                if following is not None:
                    stop = min(stop, restart_quarter(following.cycle + APPLY_DELAY))
                segment = Segment(unit, config, restart, stop, following.cycle if following else None)
                segment.bits = unit_bits(frequency, sample_valid, config.center, settings.gate, restart, stop)
                address = settings.access_addresses[config.access_select]
                segment.distances = window_distances(segment.bits, address)
                segments.append(segment)
        self.result.segments = segments
        return segments

    def find_candidates(self, segments, settings):
        candidates = []
        for segment in segments:
            matches = numpy.nonzero(segment.distances <= settings.threshold)[0].tolist()
            free = 0
            for first in matches:
                if first < free:
                    continue
                free = first + PHASES
                if not segment.certain(first):
                    self.issue('unit %d matches at quarter %d next to its reconfiguration'
                               % (segment.unit, segment.quarter(first)))
                    continue
                last = first + PHASES - 1
                if last >= len(segment.bits):
                    self.issue('unit %d candidate at quarter %d is cut by the end'
                               % (segment.unit, segment.quarter(first)))
                    continue
                if not segment.certain(last):
                    self.issue('unit %d candidate at quarter %d overlaps its reconfiguration'
                               % (segment.unit, segment.quarter(first)))
                distances = segment.distances[first:first + PHASES].tolist()
                position, distance = choose_position(distances, settings.threshold)
                candidates.append(Candidate(segment, first, first + position, distance, distances))
        candidates.sort(key=lambda candidate: (candidate.decision, candidate.unit))
        self.result.candidates = candidates
        return candidates

    def payload_bit(self, candidate, position, sure=True):
        segment = candidate.segment
        index = candidate.chosen + PHASES * (position + 1)
        if index >= len(segment.bits) or (sure and not segment.certain(index)):
            return None
        return int(segment.bits[index])

    def open_capture(self, candidate, settings):
        header_bits = [self.payload_bit(candidate, position) for position in range(16)]
        capture = Capture(candidate, None, candidate.chosen_quarter + PHASES * 32)
        if None in header_bits:
            return capture
        mask = whitening_sequence(candidate.segment.config.channel, 16)
        pdu_length = sum((header_bits[8 + position] ^ mask[8 + position]) << position for position in range(8))
        capture.length = min(capture_limit(settings.capture_length, candidate.segment.config.channel),
                             payload_words(pdu_length))
        capture.last_quarter = candidate.chosen_quarter + PHASES * 32 * capture.length
        return capture

    def complete_capture(self, capture):
        candidate = capture.candidate
        if capture.length is None:
            self.issue('unit %d capture at quarter %d has an undetermined length' % (candidate.unit, candidate.decision))
            return False
        words = []
        for word_index in range(capture.length):
            value = 0
            for position in range(32):
                # a probe's capture commits only if its bits were written before the write landed
                bit = self.payload_bit(candidate, 32 * word_index + position, capture.group is None)
                if bit is None:
                    self.issue('unit %d capture at quarter %d runs past the end or a reconfiguration'
                               % (candidate.unit, candidate.decision))
                    return False
                value |= bit << position
            words.append(value)
        header = ((HEADER_MARKER << 28) | (candidate.unit << 22) | (candidate.segment.config.channel << 16)
                  | ((candidate.chosen_quarter % PHASES) << 14) | (candidate.distance << 8) | capture.length)
        timestamp = quarter_end(candidate.chosen_quarter) & 0xFFFFFFFF
        capture.record = [header, timestamp] + words
        return True

    def arbitrate(self, candidates, settings):
        schedule = ReadySchedule(self.scenario.ready)
        store = StoreBounds(STORE_WORDS, schedule, self.drain_hold)
        counts = {'records': 0, 'busy': 0, 'full': 0, 'aborts': 0}
        outcomes = self.result.outcomes

        events = []
        groups = {}
        for candidate in candidates:
            groups.setdefault(candidate.decision, []).append(candidate)
        for decision, group in groups.items():
            events.append((quarter_end(decision), 1, decision, group))
        for write in self.scenario.writes:
            if self.unit_of(write.address) is not None:
                events.append((write.cycle, 0, None, write))
        events.sort(key=lambda event: (event[0], event[1]))

        state = {'open': None, 'busy_until': -1, 'unsettled': None, 'closed': None, 'optional_words': 0}

        def commit(capture):
            state['open'] = None
            state['closed'] = capture
            if not self.complete_capture(capture):
                return
            self.result.records.append(capture.record)
            self.result.groups.append(capture.group)
            outcomes.append(('record', capture.candidate, capture.record))
            if capture.group is not None:
                state['optional_words'] += len(capture.record)
                return
            counts['records'] += 1
            store.commit(quarter_end(capture.last_quarter),
                         quarter_end(capture.last_quarter + 3) + DECISION_DELAY, len(capture.record))

        # A probe write (one with a group) may land on either side of the end of its capture's abort
        # window. The record is then optional and counted in neither RECORDS nor ABORTS, and the
        # testbench requires the captures of a group to share one outcome.
        def make_optional(capture, write):
            if capture.group is not None:
                self.issue('unit %d capture at quarter %d meets two probe writes'
                           % (capture.candidate.unit, capture.candidate.decision))
            capture.group = write.group
            state['unsettled'] = (write.cycle // CYCLES_PER_QUARTER - PHASES,
                                  (write.cycle + APPLY_DELAY + DECISION_DELAY) // CYCLES_PER_QUARTER + 1)
            outcomes.append(('probe', capture.candidate, write.cycle))

        for time, kind, decision, item in events:
            capture = state['open']
            if capture is not None and time > quarter_end(capture.last_quarter + 2):
                if (kind == 0 and item.group is not None and self.unit_of(item.address) == capture.candidate.unit
                        and item.cycle <= quarter_end(capture.last_quarter + 3) + DECISION_DELAY):
                    make_optional(capture, item)
                    commit(capture)
                    continue
                commit(capture)
                capture = None

            if kind == 0:
                unit = self.unit_of(item.address)
                closed = state['closed']
                if item.group is not None:
                    # a probe aborts for sure only when it lands before the quarter of the last payload bit
                    if capture is not None and unit == capture.candidate.unit:
                        if (item.cycle >= CYCLES_PER_QUARTER * (capture.candidate.decision + ABORT_MARGIN)
                                and item.cycle + APPLY_DELAY <= CYCLES_PER_QUARTER * capture.last_quarter):
                            counts['aborts'] += 1
                            outcomes.append(('abort', capture.candidate, item.cycle))
                            state['open'] = None
                            state['busy_until'] = -1
                            state['unsettled'] = (item.cycle // CYCLES_PER_QUARTER - PHASES,
                                                  (item.cycle + APPLY_DELAY + DECISION_DELAY) // CYCLES_PER_QUARTER + 1)
                        elif item.cycle >= CYCLES_PER_QUARTER * (capture.candidate.decision + ABORT_MARGIN):
                            make_optional(capture, item)
                        else:
                            self.issue('probe write at %d is too close to the start of its capture' % item.cycle)
                    elif (closed is not None and unit == closed.candidate.unit
                          and item.cycle <= quarter_end(closed.last_quarter + 3) + DECISION_DELAY):
                        self.issue('probe write at %d comes after an earlier event closed its capture' % item.cycle)
                    continue
                if (capture is None and closed is not None and unit == closed.candidate.unit
                        and item.cycle <= quarter_end(closed.last_quarter + 3) + DECISION_DELAY):
                    self.issue('write at %d to unit %d may meet its capture before the commit' % (item.cycle, unit))
                if capture is None or unit != capture.candidate.unit:
                    continue
                opened = capture.candidate.decision
                if (item.cycle >= CYCLES_PER_QUARTER * (opened + ABORT_MARGIN)
                        and item.cycle + APPLY_DELAY <= CYCLES_PER_QUARTER * (capture.last_quarter - ABORT_MARGIN)):
                    counts['aborts'] += 1
                    outcomes.append(('abort', capture.candidate, item.cycle))
                    state['open'] = None
                    state['busy_until'] = -1
                    state['unsettled'] = (item.cycle // CYCLES_PER_QUARTER - PHASES,
                                          (item.cycle + APPLY_DELAY + DECISION_DELAY) // CYCLES_PER_QUARTER + 1)
                else:
                    self.issue('write at %d to unit %d is too close to the start or end of its capture'
                               % (item.cycle, capture.candidate.unit))
                continue

            group = sorted(item, key=lambda candidate: candidate.unit)
            unsettled = state['unsettled']
            if unsettled is not None and unsettled[0] <= decision <= unsettled[1]:
                self.issue('candidates at quarter %d are too close to an abort' % decision)

            closed = state['closed']
            optional = capture if capture is not None else closed
            if optional is not None and optional.group is not None and decision <= state['busy_until']:
                self.issue('candidates at quarter %d meet a capture that a probe may abort' % decision)

            if capture is not None or decision <= state['busy_until']:
                for candidate in group:
                    counts['busy'] += 1
                    outcomes.append(('busy', candidate, decision))
                continue

            winner = group[0]
            for candidate in group[1:]:
                counts['busy'] += 1
                outcomes.append(('busy', candidate, decision))

            least_free, most_free = store.free_bounds(quarter_end(decision))
            reserve = settings.reserve()
            if most_free < reserve:
                if len(group) > 1:
                    self.issue('several candidates at quarter %d meet a full store' % decision)
                counts['full'] += 1
                outcomes.append(('full', winner, decision))
                continue
            if least_free - state['optional_words'] < reserve <= least_free:
                self.issue('room for the capture at quarter %d depends on optional records' % decision)
            if least_free < reserve:
                self.issue('room for the capture at quarter %d depends on the drain (free %d to %d)'
                           % (decision, least_free, most_free))

            capture = self.open_capture(winner, settings)
            state['open'] = capture
            state['busy_until'] = capture.last_quarter + 2
            outcomes.append(('open', winner, decision))

        capture = state['open']
        if capture is not None:
            if quarter_end(capture.last_quarter + 3) + DECISION_DELAY < self.scenario.end:
                commit(capture)
            else:
                self.issue('capture of unit %d is still open at the end' % capture.candidate.unit)

        self.result.counters = tuple(counts[name] & COUNTER_MASK for name in ('records', 'busy', 'full', 'aborts'))


def run(scenario, drain_hold=DRAIN_HOLD, units=registers.UNIT_COUNT):
    return Receiver(scenario, drain_hold, units).run()
