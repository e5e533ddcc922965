import math
import random
import sys
import unittest

from . import engine, fifo, make_cases, muslin, registers
from .echo import range_unit, synthesize
from .muslin import simulate, words_from_pins
from .records import PointBuffer, pack, unpack

STEPS = [1 << 24, 1 << 26, 1 << 28, 1 << 30]
TONE_STEPS = {3: STEPS[1:], 4: STEPS, 5: [1 << 22] + STEPS}
SHIFTS = registers.pack_unwrap_shift([0, 2, 4, 6])
FIGURES = {}


def zero_tables(num_tones=4):
    return [[0] * registers.TABLE_ENTRIES for _ in range(2 * num_tones)]


def run_points(amplitude, distances, point_samples, ref_points=0, shifts=SHIFTS, steps=STEPS, tables=None):
    """One line of back-to-back points, one distance per point, the first ref_points flagged."""
    config = registers.default_config(len(steps))
    config.update(
        TONE_FREQ=steps,
        LINE_POINTS=len(distances),
        POINT_SAMPLES=point_samples,
        POINT_RECIP=registers.point_recip(point_samples),
        UNWRAP_SHIFT=shifts,
    )
    lead = 16
    length = lead + point_samples * len(distances) + 8
    per_sample = [distances[0]] * lead
    for distance in distances:
        per_sample += [distance] * point_samples
    per_sample += [distances[-1]] * 8
    hi = synthesize(steps, [amplitude] * length, per_sample)
    lo = [0] * length
    sync = [0] * lead + [1] * (length - lead)
    ref = [0] * lead + [1] * (ref_points * point_samples) + [0] * (length - lead - ref_points * point_samples)
    return simulate(words_from_pins(hi, lo, sync, ref), config, tables or zero_tables(len(steps)))


def phase_error(measure, vectors):
    worst = 0.0
    for i_sum, q_sum in vectors:
        phase16, _ = measure(i_sum, q_sum, registers.point_recip(50))
        expected = math.atan2(q_sum, i_sum) / (2 * math.pi) * 65536
        error = (phase16 - expected + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    return worst


def cordic_vectors(count=20000, seed=7):
    generator = random.Random(seed)
    vectors = [(1 << 20, 0), (-(1 << 20), 0), (0, 1 << 20), (0, -(1 << 20)), (-(1 << 34), -1), (-(1 << 34), 1)]
    while len(vectors) < count:
        magnitude = 2.0 ** generator.uniform(15.5, 34.9)
        angle = generator.uniform(-math.pi, math.pi)
        vectors.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    return vectors


def amplitude_ratio(recip_for):
    amplitudes = {}
    for samples in (50, 4096):
        config = registers.default_config(1)
        config.update(TONE_FREQ=[1 << 30], LINE_POINTS=1, POINT_SAMPLES=samples, POINT_RECIP=recip_for(samples))
        length = samples + 24
        hi = synthesize([1 << 30], [1000.0] * length, [2.5] * length)
        words = words_from_pins(hi, [0] * length, [0] * 16 + [1] * (length - 16), [0] * length)
        amplitudes[samples] = simulate(words, config, zero_tables(1))["points"][0]["amplitudes"][0][0]
    return amplitudes


def clamp_errors(walk):
    generator = random.Random(3)
    table = [generator.randint(-30000, 30000) & 0xFFFF for _ in range(512)]
    errors = 0
    for t in range(16):
        for a in range(32):
            expected = engine.signed(table[t * 32 + a], 16)
            value, addresses = walk(table, min(a * 2048, 0xFFFF), t * 256)
            errors += value != expected or max(addresses) > 511
    for amp16, temperature in ((65535, 4095), (64000, 3900), (63488, 3840)):
        value, addresses = walk(table, amp16, temperature)
        errors += value != engine.signed(table[15 * 32 + 31], 16) or max(addresses) > 511
    return errors


def unreviewed_walk(table, amp16, temperature):
    """Range walk without clamping: the neighbour of the last point wraps to the next row."""
    a_index, a_fraction = amp16 >> 11, (amp16 >> 3) & 0xFF
    t_index, t_fraction = temperature >> 8, temperature & 0xFF

    def entry(t, a):
        return engine.signed(table[(t * 32 + a) & 511], 16)

    top = entry(t_index, a_index) * (256 - a_fraction) + entry(t_index, a_index + 1) * a_fraction
    bottom = entry(t_index + 1, a_index) * (256 - a_fraction) + entry(t_index + 1, a_index + 1) * a_fraction
    return (top * (256 - t_fraction) + bottom * t_fraction + 32768) >> 16, {(t_index * 32 + a_index + 33)}


def unwrap_error(shifts, count=12):
    generator = random.Random(11)
    unit = range_unit(STEPS)
    reference_distance = 0.37
    worst = 0
    for _ in range(count):
        distance = generator.uniform(0.5, 700.0)
        result = run_points(450.0, [reference_distance, distance], 1024, ref_points=1, shifts=shifts)
        expected = round((distance - reference_distance) / unit) % (1 << 24)
        measured = result["points"][1]["range"]
        worst = max(worst, abs((measured - expected + (1 << 23)) % (1 << 24) - (1 << 23)))
    return worst


def reference_residue(measurement_distance):
    result = run_points(450.0, [12.0, measurement_distance], 256, ref_points=1)
    point = result["points"][1]
    return point["phases"], point["range"], point["ref_ok"]


def overrun_flags(gap_after_dump, num_tones=4, cycles=True):
    """Two reference points of 200 samples with one gap word read `gap_after_dump` pairs after the
    last sample of the first, with pairs read every second cycle, or with no read cycles given."""
    steps = TONE_STEPS[num_tones]
    config = registers.default_config(num_tones)
    config.update(TONE_FREQ=steps, LINE_POINTS=2, POINT_SAMPLES=200, POINT_RECIP=registers.point_recip(200))
    length = 16 + 400 + 8
    hi = synthesize(steps, [300.0] * length, [1.0] * length)
    reads = {index: 2 * index for index in range(length)} if cycles else None
    words = words_from_pins(hi, [0] * length, [0] * 16 + [1] * (length - 16), [1] * length, reads=reads)
    dump = 16 + 199
    gap = dump + gap_after_dump
    words[gap] = words[gap]._replace(gap=1)
    result = simulate(words, config, zero_tables(num_tones))
    return [(point["overrun"], point["reference"], point["ref_ok"]) for point in result["points"]], result["ref_valid"]


class ModelTest(unittest.TestCase):
    def test_cordic_phase(self):
        vectors = cordic_vectors()
        worst = phase_error(engine.measure, vectors)
        FIGURES["cordic worst phase error (LSB of 2^16)"] = round(worst, 3)
        self.assertLessEqual(worst, 2.0)

        saved = engine.ATAN[3]
        engine.ATAN[3] += 40
        try:
            self.assertGreater(phase_error(engine.measure, vectors[:500]), 2.0)
        finally:
            engine.ATAN[3] = saved

    def test_amplitude_scale(self):
        amplitudes = amplitude_ratio(registers.point_recip)
        ratio = amplitudes[4096] / amplitudes[50]
        FIGURES["amp16 at 50 and 4096 samples (echo 1000 LSB)"] = (amplitudes[50], amplitudes[4096])
        self.assertLess(abs(ratio - 1.0), 0.01)
        self.assertLess(abs(amplitudes[50] / 32000.0 - 1.0), 0.01)

        fixed = amplitude_ratio(lambda samples: registers.point_recip(50))
        self.assertGreater(abs(fixed[4096] / fixed[50] - 1.0), 0.01)

    def test_range_walk_clamp(self):
        self.assertEqual(clamp_errors(engine.range_walk), 0)
        FIGURES["range walk grid and clamp mismatches (unclamped walk)"] = clamp_errors(unreviewed_walk)
        self.assertGreater(clamp_errors(unreviewed_walk), 0)

    def test_unwrap(self):
        worst = unwrap_error(SHIFTS)
        FIGURES["unwrap worst range error (LSB, %.1f um each)" % (range_unit(STEPS) * 1e6)] = worst
        self.assertLessEqual(worst, 16)

        ratio_shifts = registers.pack_unwrap_shift([0, 2, 2, 2])
        self.assertGreater(unwrap_error(ratio_shifts, count=3), 16)

    def test_reference_zero(self):
        phases, distance, ref_ok = reference_residue(12.0)
        FIGURES["reference residue (phases, range)"] = (phases, distance)
        self.assertEqual(phases, [0, 0, 0, 0])
        self.assertEqual(distance, 0)
        self.assertEqual(ref_ok, 1)

        phases, distance, _ = reference_residue(12.001)
        self.assertNotEqual(distance, 0)

    def test_overrun_window(self):
        # 7 + 18 x NUM_TONES + 45 cycles: 106 at three tones, 124 at four and 142 at five, 53, 62
        # and 71 pairs read every second cycle
        for num_tones, edge in ((3, 53), (4, 62), (5, 71)):
            with self.subTest(num_tones=num_tones):
                self.assertEqual(muslin.poison_window(num_tones), 2 * edge)
                for pairs in (1, 3, 4, edge // 2, edge):
                    flags, ref_valid = overrun_flags(pairs, num_tones)
                    self.assertEqual(flags, [(1, 0, 0), (1, 0, 0)], pairs)
                    self.assertEqual(ref_valid, 0)
                flags, ref_valid = overrun_flags(edge + 1, num_tones)
                self.assertEqual(flags, [(0, 1, 1), (1, 0, 0)])
                self.assertEqual(ref_valid, 0)
                flags, _ = overrun_flags(-100, num_tones)
                self.assertEqual(flags, [(1, 0, 0), (0, 1, 1)])

                # without read cycles only the pairs that every spacing puts on one side are decided
                flags, _ = overrun_flags(2 * edge // 3, num_tones, cycles=False)
                self.assertEqual(flags, [(1, 0, 0), (1, 0, 0)])
                flags, _ = overrun_flags(edge + 1, num_tones, cycles=False)
                self.assertEqual(flags, [(0, 1, 1), (1, 0, 0)])
                with self.assertRaises(ValueError):
                    overrun_flags(2 * edge // 3 + 1, num_tones, cycles=False)

        saved = muslin.DUMP_CYCLES
        muslin.DUMP_CYCLES -= 1
        try:
            self.assertNotEqual(overrun_flags(62)[0], [(1, 0, 0), (1, 0, 0)])
        finally:
            muslin.DUMP_CYCLES = saved

    def test_overrun_cases(self):
        # the overrun_window case loses one pair on each side of the window's edge at every tone count
        for num_tones, edge in ((3, 53), (4, 62), (5, 71)):
            with self.subTest(num_tones=num_tones):
                scenario = make_cases.overrun_window(num_tones)
                probes = [(distance, cycles) for distance, _, cycles in scenario.probes]
                self.assertEqual(probes[-2:], [(edge, 2 * edge), (edge + 1, 2 * edge + 2)])
                make_cases.check(scenario, make_cases.run(scenario, make_cases.table_surface(num_tones)))

        # the distances of a lower tone count all fall inside the window
        saved = make_cases.overrun_distances
        for num_tones, distances in ((4, (1, 2, 3, 4, 26, 53, 54)), (5, (1, 2, 3, 4, 31, 62, 63))):
            make_cases.overrun_distances = lambda count, distances=distances: distances
            try:
                scenario = make_cases.overrun_window(num_tones)
                with self.assertRaises(AssertionError):
                    make_cases.check(scenario, make_cases.run(scenario, make_cases.table_surface(num_tones)))
            finally:
                make_cases.overrun_distances = saved

    def test_sample_fifo(self):
        # locked at two cycles a pair the FIFO is read every second cycle, and a burst of
        # four edges in one cycle pair fills it until it drops
        fast = [0] * 120
        reads, dropped = fifo.locked_reads(fast, 0, 120)
        cycles = [reads[line] for line in range(-2, 118)]
        self.assertEqual({b - a for a, b in zip(cycles, cycles[1:])}, {2})
        self.assertEqual(dropped, [])

        fast[60:72] = [1] * 12
        reads, dropped = fifo.locked_reads(fast, 0, 120)
        self.assertTrue(dropped)
        self.assertEqual(len(reads) + len(dropped), 120)
        written = sorted(reads, key=reads.get)
        self.assertEqual(written, sorted(written))
        cycles = sorted(reads.values())
        self.assertEqual({b - a for a, b in zip(cycles, cycles[1:])}, {2})

    def test_record_and_buffer(self):
        fields = {name: 0 for name in ("range", "amplitude", "gain_low", "sat_hi", "sat_lo", "reference",
                                       "ref_ok", "ref_changed", "line_start", "overrun", "line_index",
                                       "point_index")}
        fields.update(range=0xABCDEF, amplitude=0x123, sat_lo=1, line_index=9, point_index=0x4567)
        record = pack(fields)
        self.assertEqual(record, 0xABCDEF1232094567)
        self.assertEqual(unpack(record)["point_index"], 0x4567)

        buffer = PointBuffer()
        accepted = [buffer.write(index) for index in range(1025)]
        self.assertEqual(accepted.count(False), 1)
        self.assertFalse(accepted[-1])
        self.assertEqual(buffer.read(), 0)
        self.assertTrue(buffer.overflow)

    def test_point_recip(self):
        self.assertEqual(registers.point_recip(50), round(2 ** 39 / (1023.5 * 1.646760258 * 50)))
        self.assertEqual(registers.clamp_point_samples(10), 50)
        self.assertEqual(registers.clamp_point_samples(5000), 4096)


if __name__ == "__main__":
    program = unittest.main(exit=False, verbosity=2)
    for name, value in FIGURES.items():
        print("FIGURE", name, value, file=sys.stderr)
    raise SystemExit(not program.result.wasSuccessful())
