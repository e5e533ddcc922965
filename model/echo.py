import math
import random

SAMPLE_RATE = 50e6
LIGHT_SPEED = 299792458.0


def tone_frequency(step):
    return step / 2 ** 32 * SAMPLE_RATE


def range_unit(steps):
    """Range per LSB of the 24-bit range, in metres (one turn of tone 0 is 2^24)."""
    return LIGHT_SPEED / (2 * tone_frequency(steps[0])) / 2 ** 24


def echo_phase(step, distance, offset=0.0):
    return 2 * math.pi * (tone_frequency(step) * 2 * distance / LIGHT_SPEED) + offset


def quantize(value):
    return max(-2048, min(2047, int(math.floor(value + 0.5))))


def synthesize(steps, amplitudes, distances, noise=0.0, seed=1, offsets=None, start=0):
    """ADC codes for a sum of tones, one amplitude and distance per sample.

    Every tone k has phase 2*pi*f_k*(2*distance/c) plus its own offset (the
    instrument's path), and each sample index i is taken at time i / 50 MHz.
    """
    generator = random.Random(seed)
    offsets = offsets or [0.0] * len(steps)
    codes = []
    for index, (amplitude, distance) in enumerate(zip(amplitudes, distances), start=start):
        value = 0.0
        for k, step in enumerate(steps):
            level = amplitude[k] if isinstance(amplitude, (list, tuple)) else amplitude
            phase = 2 * math.pi * ((step * index) % 2 ** 32) / 2 ** 32
            value += level * math.cos(phase + echo_phase(step, distance, offsets[k]))
        if noise:
            value += generator.gauss(0.0, noise)
        codes.append(quantize(value))
    return codes
