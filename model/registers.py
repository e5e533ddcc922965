ID = 0x00
CONTROL = 0x01
LINE_POINTS = 0x02
POINT_SAMPLES = 0x03
POINT_RECIP = 0x04
TEMPERATURE = 0x05
UNWRAP_SHIFT = 0x06
TONE_FREQ = 0x08
STATUS = 0x10
IRQ_ENABLE = 0x11
BUFFER_LEVEL = 0x12
REF_VALID = 0x13
BIST = 0x14
TABLE_ADDR = 0x18
TABLE_DATA = 0x19
SCRATCH = 0x1F

STATUS_FIFO_OVERRUN = 1 << 0
STATUS_BUFFER_OVERFLOW = 1 << 1
STATUS_SYNC_IGNORED = 1 << 2
STATUS_LINE_DONE = 1 << 3

CORDIC_GAIN = 1.646760258
TABLE_ENTRIES = 512


def point_recip(point_samples):
    return round(2 ** 39 / (1023.5 * CORDIC_GAIN * clamp_point_samples(point_samples)))


def clamp_point_samples(value):
    return min(max(value & 0x1FFF, 50), 4096)


def pack_unwrap_shift(shifts):
    word = 0
    for k, shift in enumerate(shifts[1:], start=1):
        word |= (shift & 0xF) << (4 * k - 4)
    return word


def unpack_unwrap_shift(word, num_tones):
    return [0] + [(word >> (4 * k - 4)) & 0xF for k in range(1, num_tones)]


def default_config(num_tones=4):
    return {
        "NUM_TONES": num_tones,
        "LINE_POINTS": 1000,
        "POINT_SAMPLES": 50,
        "POINT_RECIP": point_recip(50),
        "TEMPERATURE": 0,
        "UNWRAP_SHIFT": 0,
        "TONE_FREQ": [0] * num_tones,
    }


def config_writes(config):
    writes = [
        (LINE_POINTS, config["LINE_POINTS"] & 0xFFFF),
        (POINT_SAMPLES, config["POINT_SAMPLES"]),
        (POINT_RECIP, config["POINT_RECIP"] & 0xFFFFFF),
        (TEMPERATURE, config["TEMPERATURE"] & 0xFFF),
        (UNWRAP_SHIFT, config["UNWRAP_SHIFT"]),
    ]
    for k, step in enumerate(config["TONE_FREQ"]):
        writes.append((TONE_FREQ + k, step & 0xFFFFFFFF))
    return writes


def table_writes(table, entries, contents):
    writes = []
    previous = None
    for entry in sorted(entries):
        if previous is None or entry != previous + 1:
            writes.append((TABLE_ADDR, (table << 9) | entry))
        writes.append((TABLE_DATA, contents[entry] & 0xFFFF))
        previous = entry
    return writes
