import math

AMPLITUDE = 400
TABLE_SIZE = 1024
SAMPLES_PER_SYMBOL = 400
PULSE_SYMBOLS = 3
PULSE_LENGTH = SAMPLES_PER_SYMBOL * PULSE_SYMBOLS
BANDWIDTH_TIME = 0.5

# 250 khz at 400 ms/s with a full turn as 2**32
DEVIATION_INCREMENT = 2684355


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def sincos_table():
    cosine = []
    sine = []
    for index in range(TABLE_SIZE):
        angle = 2.0 * math.pi * index / TABLE_SIZE
        cosine.append(round_half_away(AMPLITUDE * math.cos(angle)))
        sine.append(round_half_away(AMPLITUDE * math.sin(angle)))
    return cosine, sine


def gaussian_tail(value):
    return 0.5 * math.erfc(value / math.sqrt(2.0))


def pulse_table():
    scale = 2.0 * math.pi * BANDWIDTH_TIME / math.sqrt(math.log(2.0))
    shape = []
    for index in range(PULSE_LENGTH):
        time = (index + 0.5) / SAMPLES_PER_SYMBOL - PULSE_SYMBOLS / 2.0
        shape.append(gaussian_tail(scale * (time - 0.5)) - gaussian_tail(scale * (time + 0.5)))

    sums = [shape[index] + shape[index + SAMPLES_PER_SYMBOL] + shape[index + 2 * SAMPLES_PER_SYMBOL]
            for index in range(SAMPLES_PER_SYMBOL)]
    gain = DEVIATION_INCREMENT * SAMPLES_PER_SYMBOL / sum(sums)

    # the outer two symbols are rounded and the middle symbol takes the
    # remainder, so the three copies add up to the deviation at every sample
    # and the pulse stays symmetric
    pulse = [0] * PULSE_LENGTH
    for index in range(SAMPLES_PER_SYMBOL):
        early = round_half_away(gain * shape[index])
        late = round_half_away(gain * shape[index + 2 * SAMPLES_PER_SYMBOL])
        pulse[index] = early
        pulse[index + 2 * SAMPLES_PER_SYMBOL] = late
        pulse[index + SAMPLES_PER_SYMBOL] = DEVIATION_INCREMENT - early - late
    return pulse


def sincos_lines():
    cosine, sine = sincos_table()
    return ['%03X%03X' % (cosine[index] & 0xFFF, sine[index] & 0xFFF) for index in range(TABLE_SIZE)]


def pulse_lines():
    return ['%08X' % (value & 0xFFFFFFFF) for value in pulse_table()]
