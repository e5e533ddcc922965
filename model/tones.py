import math

PHASE_BITS = 32
PHASE_MASK = (1 << PHASE_BITS) - 1

QTAB = [round(2047 * math.sin(2 * math.pi * (a + 0.5) / 1024)) for a in range(256)]


def _sine_entry(index):
    quadrant = index >> 8
    a = index & 0xFF
    if quadrant == 0:
        return QTAB[a]
    if quadrant == 1:
        return QTAB[255 - a]
    if quadrant == 2:
        return -QTAB[a]
    return -QTAB[255 - a]


SINE = [_sine_entry(index) for index in range(1024)]
COSINE = [SINE[(index + 256) & 1023] for index in range(1024)]


def sine(phase):
    return SINE[(phase & PHASE_MASK) >> 22]


def cosine(phase):
    return COSINE[(phase & PHASE_MASK) >> 22]


def tone_phase(n, step):
    return (n * step) & PHASE_MASK
