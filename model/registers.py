from dataclasses import dataclass

ID = 0x000
STATUS = 0x004
THRESHOLD = 0x008
GATE = 0x00C
CAP_LEN = 0x010
DC_CTRL = 0x014
IQ_COEF = 0x018
AA0 = 0x020
IRQ_STATUS = 0x030
IRQ_ENABLE = 0x034
RECORDS = 0x038
DROP_BUSY = 0x03C
DROP_FULL = 0x040
ABORTS = 0x044
TIME = 0x048
STORE_USED = 0x04C
UNIT_CFG = 0x100

UNIT_COUNT = 32
FEWEST_UNITS = 14
MOST_UNITS = 40
ACCESS_ADDRESS_COUNT = 4
ADVERTISING_ACCESS_ADDRESS = 0x8E89BED6

GLOBAL_ADDRESSES = (THRESHOLD, GATE, CAP_LEN, DC_CTRL, IQ_COEF) + tuple(
    AA0 + 4 * index for index in range(ACCESS_ADDRESS_COUNT))
MAPPED_ADDRESSES = (ID, STATUS) + GLOBAL_ADDRESSES + tuple(range(IRQ_STATUS, STORE_USED + 4, 4))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unit_address(unit):
    return UNIT_CFG + 4 * unit


def unit_of(address, units=UNIT_COUNT):
    if UNIT_CFG <= address < UNIT_CFG + 4 * units and address % 4 == 0:
        return (address - UNIT_CFG) // 4
    return None


def is_mapped(address, units=UNIT_COUNT):
    return address in MAPPED_ADDRESSES or unit_of(address, units) is not None


def check_unit_count(units):
    if not FEWEST_UNITS <= units <= MOST_UNITS:
        raise ValueError('unit count %d is outside %d to %d' % (units, FEWEST_UNITS, MOST_UNITS))
    return units


@dataclass
class Settings:
    threshold: int = 4
    gate: int = 96
    capture_length: int = 11
    dc_shift: int = 10
    dc_enable: bool = True
    iq_gain: int = 0
    iq_phase: int = 0
    access_addresses: tuple = (ADVERTISING_ACCESS_ADDRESS, 0, 0, 0)

    def apply(self, address, data):
        data &= 0xFFFFFFFF
        if address == THRESHOLD:
            self.threshold = data & 0x3F
        elif address == GATE:
            self.gate = data & 0xFFF
        elif address == CAP_LEN:
            self.capture_length = data & 0x7F
        elif address == DC_CTRL:
            self.dc_shift = data & 0xF
            self.dc_enable = bool((data >> 8) & 1)
        elif address == IQ_COEF:
            self.iq_gain = signed(data, 10)
            self.iq_phase = signed(data >> 16, 10)
        elif AA0 <= address < AA0 + 4 * ACCESS_ADDRESS_COUNT:
            addresses = list(self.access_addresses)
            addresses[(address - AA0) // 4] = data
            self.access_addresses = tuple(addresses)

    def reserve(self):
        return 2 + max(self.capture_length, 1)


@dataclass
class UnitConfig:
    enable: bool
    access_select: int
    channel: int
    center: int

    @classmethod
    def decode(cls, data):
        return cls(enable=bool(data & 1),
                   access_select=(data >> 1) & 3,
                   channel=(data >> 8) & 0x3F,
                   center=signed(data >> 16, 16))

    def encode(self):
        return ((self.center & 0xFFFF) << 16) | (self.channel << 8) | (self.access_select << 1) | int(self.enable)
