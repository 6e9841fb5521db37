import random
from dataclasses import dataclass

from model import ble, registers
from model.correlate import PHASES, WINDOW_BITS
from model.receiver import APPLY_DELAY, DECISION_DELAY, restart_quarter, run
from model.registers import Settings, UnitConfig
from model.scenario import DEFAULT_AMPLITUDE, Packet, Scenario, Write
from model.signal import packet_length
from model.tables import SAMPLES_PER_SYMBOL
from model.unit import CYCLES_PER_QUARTER, SAMPLES_PER_QUARTER

WRITE_SPACING = APPLY_DELAY + 1
WRITE_LEAD = 95
# the bench reads ID before the first write
FIRST_WRITE = 150
ELIGIBLE_QUARTERS = PHASES + PHASES * WINDOW_BITS
ACCESS_ADDRESS_END = SAMPLES_PER_SYMBOL * (WINDOW_BITS + 1)
LONGEST_RUN = 8


def write_cycle(quarter):
    return CYCLES_PER_QUARTER * quarter + 32 - WRITE_LEAD


@dataclass
class Sent:
    packet: Packet
    channel: int
    pdu: bytes
    access_address: int
    length: int

    @property
    def access_end(self):
        return self.packet.start + ACCESS_ADDRESS_END

    @property
    def body_bits(self):
        return self.packet.bits[WINDOW_BITS:]


class ScenarioBuilder:
    def __init__(self, name, seed, budget, units=registers.UNIT_COUNT):
        self.units = registers.check_unit_count(units)
        self.scenario = Scenario(name)
        self.random = random.Random(seed)
        self.budget = budget
        self.settings = Settings()
        self.write_cycles = []
        self.next_global = FIRST_WRITE
        self.air_free = 0
        self.capture_free = 0
        self.drain_cycles = 0
        self.sent = []
        self.unit_ready = {}
        self.unit_config = {}

    def write(self, cycle, address, data, group=None):
        for other in self.write_cycles:
            if abs(other - cycle) < WRITE_SPACING:
                raise ValueError('%s: write at %d is within %d cycles of %d'
                                 % (self.scenario.name, cycle, WRITE_SPACING, other))
        self.write_cycles.append(cycle)
        self.scenario.writes.append(Write(cycle, address, data & 0xFFFFFFFF, group))

    def set_global(self, address, data):
        self.write(self.next_global, address, data)
        self.next_global += WRITE_SPACING + 9
        self.settings.apply(address, data)

    def free_quarter(self, earliest=0):
        quarter = max(earliest, 0)
        quarter += (-quarter) % PHASES
        while True:
            cycle = write_cycle(quarter)
            if cycle >= self.next_global and all(abs(other - cycle) >= WRITE_SPACING for other in self.write_cycles):
                return quarter
            quarter += PHASES

    def configure(self, unit, channel, access_select=0, enable=True, center=None, quarter=None, cycle=None):
        if not 0 <= unit < self.units:
            raise ValueError('%s: unit %d of %d' % (self.scenario.name, unit, self.units))
        if center is None:
            center = ble.channel_center(channel)
        config = UnitConfig(enable, access_select, channel, center)
        if cycle is None:
            quarter = self.free_quarter(0 if quarter is None else quarter)
            cycle = write_cycle(quarter)
        else:
            quarter = restart_quarter(cycle)
            if restart_quarter(cycle + APPLY_DELAY) != quarter:
                raise ValueError('%s: unit %d write at %d has no single restart quarter'
                                 % (self.scenario.name, unit, cycle))
        self.write(cycle, registers.unit_address(unit), config.encode())
        self.unit_config[unit] = config
        self.unit_ready[unit] = quarter + ELIGIBLE_QUARTERS
        return quarter

    def capture_words(self, pdu):
        return min(max(self.settings.capture_length, 1), ble.payload_words(pdu[1]))

    def place(self, earliest_sample, alignment):
        start = max(earliest_sample, 0)
        return start + (alignment - start) % SAMPLES_PER_SYMBOL

    def send(self, channel, access_address, pdu, crc_initial=ble.ADVERTISING_CRC_INIT, offset_hz=0,
             alignment=25, earliest=0, unit=None, gap_symbols=2):
        earliest = max(earliest, self.air_free, self.capture_free - ACCESS_ADDRESS_END)
        if unit is not None:
            ready_sample = SAMPLES_PER_QUARTER * (self.unit_ready[unit] + PHASES)
            earliest = max(earliest, ready_sample - ACCESS_ADDRESS_END)
        start = self.place(earliest, alignment)
        return self.send_at(start, channel, access_address, pdu, crc_initial, offset_hz, gap_symbols)

    def send_at(self, start, channel, access_address, pdu, crc_initial=ble.ADVERTISING_CRC_INIT, offset_hz=0,
                gap_symbols=2, amplitude=DEFAULT_AMPLITUDE, noise=0):
        bits = ble.air_bits(access_address, pdu, channel, crc_initial)
        return self.send_bits(start, channel, bits, self.capture_words(pdu), offset_hz, gap_symbols, pdu,
                              access_address, amplitude, noise)

    def send_bits(self, start, channel, bits, length, offset_hz=0, gap_symbols=2, pdu=bytes(2),
                  access_address=registers.ADVERTISING_ACCESS_ADDRESS, amplitude=DEFAULT_AMPLITUDE, noise=0):
        if start < self.air_free:
            raise ValueError('%s: packet at %d overlaps the previous one' % (self.scenario.name, start))
        self.saved = (self.air_free, self.capture_free)

        packet = Packet(start, ble.carrier_increment(channel, offset_hz), bits, amplitude, noise)
        sent = Sent(packet, channel, pdu, access_address, length)
        self.scenario.packets.append(packet)
        self.sent.append(sent)
        self.air_free = start + packet_length(len(bits)) + SAMPLES_PER_SYMBOL * gap_symbols
        self.capture_free = sent.access_end + SAMPLES_PER_SYMBOL * (32 * length + 2)
        return sent

    def undo(self):
        self.scenario.packets.pop()
        self.sent.pop()
        self.air_free, self.capture_free = self.saved

    def activity_end(self):
        last = max(self.air_free, self.capture_free) // 4
        return last + 3 * CYCLES_PER_QUARTER + DECISION_DELAY + self.drain_cycles + 400

    def fits(self, extra_samples=0):
        return self.activity_end() + extra_samples // 4 <= self.budget

    def random_pdu(self, advertising, length):
        if advertising:
            return ble.advertising_pdu(self.random, length)
        return ble.data_pdu(self.random, length)

    def limited_pdu(self, advertising, length, channel, access_address, crc_initial, longest_run=LONGEST_RUN):
        return self.limited(lambda: self.random_pdu(advertising, length), channel, access_address, crc_initial,
                            longest_run)

    def limited(self, make, channel, access_address, crc_initial, longest_run=LONGEST_RUN, attempts=1000):
        # packets meant to come through exactly keep their runs of equal bits short,
        # as the scenarios were drawn that way
        for _ in range(attempts):
            pdu = make()
            bits = ble.air_bits(access_address, pdu, channel, crc_initial)
            if longest_equal_run(bits[8:]) <= longest_run:
                return pdu
        raise ValueError('%s: no packet without a run of more than %d equal bits'
                         % (self.scenario.name, longest_run))

    def reply(self, sent, pdu, crc_initial, offset_hz=0, gap_symbols=2):
        # the reply's first bit starts the interframe space after the last bit
        # of the packet, each bit centred in the middle symbol of its pulse
        start = sent.packet.start + SAMPLES_PER_SYMBOL * len(sent.packet.bits) + ble.interframe_samples()
        if start + ACCESS_ADDRESS_END < self.capture_free:
            raise ValueError('%s: the reply at %d meets the capture of the packet before it'
                             % (self.scenario.name, start))
        return self.send_at(start, sent.channel, sent.access_address, pdu, crc_initial, offset_hz, gap_symbols)

    def candidate(self, sent):
        # the model's candidate for a packet already sent, from the scenario so far
        trial = Scenario(self.scenario.name, self.activity_end(), list(self.scenario.writes),
                         list(self.scenario.packets), list(self.scenario.invalid), list(self.scenario.ready))
        result = run(trial, units=self.units)
        near = [candidate for candidate in result.candidates
                if abs(SAMPLES_PER_QUARTER * (candidate.chosen_quarter + 1) - sent.access_end) < SAMPLES_PER_SYMBOL]
        if len(near) != 1:
            raise ValueError('%s: %d candidates for the packet at %d'
                             % (self.scenario.name, len(near), sent.packet.start))
        return near[0]

    def finish(self, end=None):
        self.scenario.end = self.activity_end() if end is None else end
        if self.scenario.end > self.budget:
            raise ValueError('%s needs %d cycles, more than the budget of %d'
                             % (self.scenario.name, self.scenario.end, self.budget))
        result = run(self.scenario, units=self.units)
        if result.issues:
            raise ValueError('%s: %s' % (self.scenario.name, '; '.join(result.issues)))
        self.scenario.records = result.records
        self.scenario.groups = result.groups
        self.scenario.counters = result.counters
        return result


def longest_equal_run(bits):
    longest = 0
    run = 0
    previous = None
    for bit in bits:
        run = run + 1 if bit == previous else 1
        previous = bit
        longest = max(longest, run)
    return longest


def record_bits(record):
    bits = []
    for word in record[2:]:
        bits.extend((word >> position) & 1 for position in range(32))
    return bits


def match_records(result, sent):
    # pairs each record with the packet whose access address ends within a
    # symbol of the record's timestamp
    pairs = []
    for kind, candidate, record in result.outcomes:
        if kind != 'record':
            continue
        window_end = SAMPLES_PER_QUARTER * (candidate.chosen_quarter + 1)
        near = [item for item in sent if abs(item.access_end - window_end) < SAMPLES_PER_SYMBOL]
        pairs.append((near[0] if len(near) == 1 else None, record, candidate))
    return pairs


def payload_errors(item, record):
    received = record_bits(record)
    sent_bits = item.body_bits
    count = min(len(received), len(sent_bits))
    return sum(1 for position in range(count) if received[position] != sent_bits[position])
