from dataclasses import dataclass, field
from typing import NamedTuple, Optional

from .registers import clamp_point_samples
from .tones import COSINE, SINE, PHASE_MASK

ACCUMULATOR_BITS = 36
FULL_SCALE = (2047, -2048)


class Word(NamedTuple):
    hi: int
    lo: int
    sync_edge: int = 0
    ref: int = 0
    gap: int = 0
    cycle: Optional[int] = None


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Dump:
    sample: int
    i_sums: list
    q_sums: list
    sat_hi: bool
    sat_lo: bool
    ref_all: bool
    ref_any: bool
    line_start: bool
    gap_in_point: bool
    point_index: int
    line_index: int
    line_last: bool
    config: dict = field(default_factory=dict)


class Correlator:
    def __init__(self, num_tones):
        self.num_tones = num_tones
        self.phases = [0] * num_tones
        self.n = 0
        self.line_active = False
        self.lines_started = 0
        self.sync_ignored = False
        self._clear_point()

    def _clear_point(self):
        self.i_sums = [[0] * self.num_tones for _ in range(2)]
        self.q_sums = [[0] * self.num_tones for _ in range(2)]
        self.count = 0
        self.sat = [False, False]
        self.ref_all = True
        self.ref_any = False
        self.gap_in_point = False

    def step(self, word, config):
        """Take one sample pair; return a Dump when it ends a point."""
        dump = None

        # framing
        if word.sync_edge:
            if self.line_active:
                self.sync_ignored = True
            else:
                self.line_active = True
                self.line_index = self.lines_started & 0xF
                self.lines_started += 1
                self.line_points = max(config["LINE_POINTS"] & 0xFFFF, 1)
                self.point_index = 0
                self.point_samples = clamp_point_samples(config["POINT_SAMPLES"])
                self._clear_point()

        # mix and accumulate
        if self.line_active:
            samples = (word.hi, word.lo)
            for channel in range(2):
                x = samples[channel]
                if x in FULL_SCALE:
                    self.sat[channel] = True
                for k in range(self.num_tones):
                    index = self.phases[k] >> 22
                    self.i_sums[channel][k] += x * COSINE[index]
                    self.q_sums[channel][k] -= x * SINE[index]
            self.ref_all = self.ref_all and bool(word.ref)
            self.ref_any = self.ref_any or bool(word.ref)
            self.gap_in_point = self.gap_in_point or bool(word.gap)
            self.count += 1

            if self.count == self.point_samples:
                line_last = self.point_index + 1 == self.line_points
                dump = Dump(
                    sample=self.n,
                    i_sums=[[wrap(v, ACCUMULATOR_BITS) for v in row] for row in self.i_sums],
                    q_sums=[[wrap(v, ACCUMULATOR_BITS) for v in row] for row in self.q_sums],
                    sat_hi=self.sat[0],
                    sat_lo=self.sat[1],
                    ref_all=self.ref_all,
                    ref_any=self.ref_any,
                    line_start=self.point_index == 0,
                    gap_in_point=self.gap_in_point,
                    point_index=self.point_index & 0xFFFF,
                    line_index=self.line_index,
                    line_last=line_last,
                    config=dict(config),
                )
                self.point_index += 1
                self.point_samples = clamp_point_samples(config["POINT_SAMPLES"])
                self._clear_point()
                if line_last:
                    self.line_active = False

        # tone step after the pair is mixed
        steps = config["TONE_FREQ"]
        for k in range(self.num_tones):
            self.phases[k] = (self.phases[k] + steps[k]) & PHASE_MASK
        self.n += 1
        return dump
