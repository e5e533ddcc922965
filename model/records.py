from collections import deque

BUFFER_RECORDS = 1024

FIELDS = (
    ("range", 40, 24),
    ("amplitude", 28, 12),
    ("gain_low", 27, 1),
    ("sat_hi", 26, 1),
    ("sat_lo", 25, 1),
    ("reference", 24, 1),
    ("ref_ok", 23, 1),
    ("ref_changed", 22, 1),
    ("line_start", 21, 1),
    ("overrun", 20, 1),
    ("line_index", 16, 4),
    ("point_index", 0, 16),
)

FLAGS_MASK = (1 << 28) - 1
ALL_MASK = (1 << 64) - 1


def pack(fields):
    record = 0
    for name, low, width in FIELDS:
        record |= (fields[name] & ((1 << width) - 1)) << low
    return record


def unpack(record):
    return {name: (record >> low) & ((1 << width) - 1) for name, low, width in FIELDS}


def record_bytes(record):
    return [(record >> (56 - 8 * index)) & 0xFF for index in range(8)]


class PointBuffer:
    """Record FIFO that drops a new record when it already holds 1024."""

    def __init__(self, capacity=BUFFER_RECORDS):
        self.capacity = capacity
        self.records = deque()
        self.overflow = False

    def write(self, record):
        if len(self.records) >= self.capacity:
            self.overflow = True
            return False
        self.records.append(record)
        return True

    def read(self):
        return self.records.popleft() if self.records else None

    def __len__(self):
        return len(self.records)
