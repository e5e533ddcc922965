import math

from .registers import unpack_unwrap_shift

CORDIC_ITERATIONS = 18
Z_BITS = 20
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** Z_BITS) for i in range(CORDIC_ITERATIONS)]
AMPLITUDE_GRID = 32
TEMPERATURE_GRID = 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def normalize(i_sum, q_sum):
    length = (abs(i_sum) | abs(q_sum)).bit_length()
    shift = max(length - 16, 0)
    return (i_sum >> shift) << 2, (q_sum >> shift) << 2, shift


def cordic(x, y):
    """Vectoring CORDIC on a normalized vector; returns (phase16, magnitude)."""
    if x < 0:
        x, y, z = -x, -y, 1 << (Z_BITS - 1)
    else:
        z = 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        z &= (1 << Z_BITS) - 1
    phase16 = ((z + 8) >> 4) & 0xFFFF
    return phase16, x


def measure(i_sum, q_sum, point_recip):
    """Phase (turn = 2^16) and amplitude of one accumulated vector."""
    x, y, shift = normalize(i_sum, q_sum)
    phase16, magnitude = cordic(x, y)
    amp16 = min(0xFFFF, (magnitude * point_recip) >> (36 - shift))
    return phase16, amp16


def range_walk(table, amp16, temperature):
    a_point = amp16 >> 11
    a_index = min(a_point, AMPLITUDE_GRID - 2)
    a_fraction = 256 if a_point >= AMPLITUDE_GRID - 1 else (amp16 >> 3) & 0xFF
    t_point = (temperature & 0xFFF) >> 8
    t_index = min(t_point, TEMPERATURE_GRID - 2)
    t_fraction = 256 if t_point >= TEMPERATURE_GRID - 1 else temperature & 0xFF

    def entry(t, a):
        return signed(table[t * AMPLITUDE_GRID + a], 16)

    v00 = entry(t_index, a_index)
    v10 = entry(t_index, a_index + 1)
    v01 = entry(t_index + 1, a_index)
    v11 = entry(t_index + 1, a_index + 1)
    top = v00 * (256 - a_fraction) + v10 * a_fraction
    bottom = v01 * (256 - a_fraction) + v11 * a_fraction
    walk = (top * (256 - t_fraction) + bottom * t_fraction + 32768) >> 16
    addresses = {t * AMPLITUDE_GRID + a for t in (t_index, t_index + 1) for a in (a_index, a_index + 1)}
    return walk, addresses


def unwrap(phases, shifts):
    value = (phases[0] << 8) & 0xFFFFFF
    for k in range(1, len(phases)):
        predicted = (value << shifts[k]) & 0xFFFFFF
        delta = signed((phases[k] << 8) - predicted, 24)
        value = (value + (delta >> shifts[k])) & 0xFFFFFF
    return value


class Engine:
    def __init__(self, num_tones):
        self.num_tones = num_tones
        self.reference = [[0] * num_tones for _ in range(2)]
        self.valid = [[False] * num_tones for _ in range(2)]
        self.table_reads = {}

    def clear_valid(self):
        self.valid = [[False] * self.num_tones for _ in range(2)]

    def ref_valid_register(self):
        word = 0
        for k in range(self.num_tones):
            word |= int(self.valid[0][k]) << k
            word |= int(self.valid[1][k]) << (8 + k)
        return word

    def process(self, dump, tables, poisoned):
        config = dump.config
        tones = self.num_tones

        # phase, amplitude and range walk per gain and tone
        corrected = [[0] * tones for _ in range(2)]
        amplitude = [[0] * tones for _ in range(2)]
        for gain in range(2):
            for k in range(tones):
                phase16, amp16 = measure(dump.i_sums[gain][k], dump.q_sums[gain][k], config["POINT_RECIP"])
                table_index = gain * tones + k
                walk, addresses = range_walk(tables[table_index], amp16, config["TEMPERATURE"])
                self.table_reads.setdefault(table_index, set()).update(addresses)
                corrected[gain][k] = (phase16 - walk) & 0xFFFF
                amplitude[gain][k] = amp16

        keep = 1 if dump.sat_hi else 0
        saturated = (dump.sat_hi, dump.sat_lo)

        # reference store or subtraction
        reference_point = dump.ref_all and not poisoned
        if reference_point:
            for gain in range(2):
                if not saturated[gain]:
                    for k in range(tones):
                        self.reference[gain][k] = corrected[gain][k]
                        self.valid[gain][k] = True
            phases = list(corrected[keep])
        else:
            phases = [
                (corrected[keep][k] - (self.reference[keep][k] if self.valid[keep][k] else 0)) & 0xFFFF
                for k in range(tones)
            ]
        ref_ok = all(self.valid[keep])

        shifts = unpack_unwrap_shift(config["UNWRAP_SHIFT"], tones)
        return {
            "range": unwrap(phases, shifts),
            "amplitude": amplitude[keep][0] >> 4,
            "gain_low": keep,
            "sat_hi": int(dump.sat_hi),
            "sat_lo": int(dump.sat_lo),
            "reference": int(reference_point),
            "ref_ok": int(ref_ok),
            "ref_changed": int(dump.ref_any and not dump.ref_all),
            "line_start": int(dump.line_start),
            "overrun": int(poisoned),
            "line_index": dump.line_index,
            "point_index": dump.point_index,
            "phases": phases,
            "amplitudes": amplitude,
            "corrected": corrected,
        }
