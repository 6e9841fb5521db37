from fractions import Fraction

CONVERTER_CENTER_MHZ = 2441
SAMPLE_RATE_HZ = 400_000_000
ADVERTISING_CHANNELS = (37, 38, 39)
ADVERTISING_CRC_INIT = 0x555555
# no PDU on the advertising channels carries more than 37 bytes after its header
ADVERTISING_LONGEST_PDU = 37
INTERFRAME_SPACE_US = 150
SCAN_REQUEST = 0x3
SCAN_RESPONSE = 0x4


def round_fraction(value):
    if value >= 0:
        return int(value + Fraction(1, 2))
    return -int(-value + Fraction(1, 2))


def channel_frequency(channel):
    if channel == 37:
        return 2402
    if channel == 38:
        return 2426
    if channel == 39:
        return 2480
    if channel <= 10:
        return 2404 + 2 * channel
    return 2428 + 2 * (channel - 11)


def channel_center(channel):
    offset = channel_frequency(channel) - CONVERTER_CENTER_MHZ
    return round_fraction(Fraction(16384, 100) * offset)


def carrier_increment(channel, offset_hz=0):
    frequency = (channel_frequency(channel) - CONVERTER_CENTER_MHZ) * 1_000_000 + offset_hz
    return round_fraction(Fraction(frequency * 2 ** 32, SAMPLE_RATE_HZ))


def whitening_sequence(channel, count):
    register = [1] + [(channel >> (5 - position)) & 1 for position in range(6)]
    sequence = []
    for _ in range(count):
        output = register[6]
        sequence.append(output)
        register = [output] + register[:6]
        register[4] ^= output
    return sequence


def whiten(bits, channel):
    return [bit ^ mask for bit, mask in zip(bits, whitening_sequence(channel, len(bits)))]


def bits_of(value, count):
    return [(value >> position) & 1 for position in range(count)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend(bits_of(byte, 8))
    return bits


def crc24(bits, initial):
    state = initial
    for bit in bits:
        feedback = ((state >> 23) & 1) ^ bit
        state = (state << 1) & 0xFFFFFF
        if feedback:
            state ^= 0x00065B
    return [(state >> (23 - position)) & 1 for position in range(24)]


def preamble(access_address):
    first = access_address & 1
    return [first if (7 - position) % 2 else 1 - first for position in range(8)]


def search_pattern(access_address):
    return preamble(access_address) + bits_of(access_address, 32)


def air_bits(access_address, pdu, channel, crc_initial):
    pdu_bits = bytes_to_bits(pdu)
    body = pdu_bits + crc24(pdu_bits, crc_initial)
    return search_pattern(access_address) + whiten(body, channel)


def advertising_pdu(random, length):
    header = [0x02 | (random.getrandbits(1) << 6), length]
    return bytes(header) + bytes(random.getrandbits(8) for _ in range(length))


def device_address(random):
    return bytes(random.getrandbits(8) for _ in range(6))


def scan_request_pdu(random, advertiser, advertiser_random):
    header = [SCAN_REQUEST | (random.getrandbits(1) << 6) | (advertiser_random << 7), 12]
    return bytes(header) + device_address(random) + advertiser


def scan_response_pdu(random, advertiser, advertiser_random, data_length):
    header = [SCAN_RESPONSE | (advertiser_random << 6), 6 + data_length]
    return bytes(header) + advertiser + bytes(random.getrandbits(8) for _ in range(data_length))


def data_pdu(random, length):
    llid = 1 if length == 0 else random.choice((1, 2))
    header = [llid | (random.getrandbits(2) << 2), length]
    return bytes(header) + bytes(random.getrandbits(8) for _ in range(length))


# the reply acknowledges the packet (NESN one past its SN) and carries the
# sequence number that the packet's NESN asks for
def data_reply_pdu(random, packet, length):
    sequence = (packet[0] >> 3) & 1
    expected = (packet[0] >> 2) & 1
    llid = 1 if length == 0 else random.choice((1, 2))
    header = [llid | ((1 - sequence) << 2) | (expected << 3), length]
    return bytes(header) + bytes(random.getrandbits(8) for _ in range(length))


def interframe_samples():
    return INTERFRAME_SPACE_US * SAMPLE_RATE_HZ // 1_000_000


def payload_words(pdu_length):
    return -(-(40 + 8 * pdu_length) // 32)


# a capture on an advertising channel never runs longer than the longest advertising PDU, so a misread length
# field there cannot lengthen it, while a data channel keeps the whole of CAP_LEN
ADVERTISING_WORDS = payload_words(ADVERTISING_LONGEST_PDU)


def capture_limit(capture_length, channel):
    limit = max(capture_length, 1)
    if channel in ADVERTISING_CHANNELS:
        limit = min(limit, ADVERTISING_WORDS)
    return limit
