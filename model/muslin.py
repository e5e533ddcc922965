from . import registers
from .correlator import Correlator, Word
from .engine import Engine
from .records import PointBuffer, pack

# a gap word poisons every point whose last sample was read up to the point's reference cycle,
# DUMP_CYCLES + 18 x NUM_TONES + 45 cycles after it
DUMP_CYCLES = 7
# Without read cycles, pairs are taken as read two to three cycles apart, the spacing at the
# ADC rate and above.
PAIR_CYCLES = (2, 3)


def poison_window(num_tones):
    return DUMP_CYCLES + 18 * num_tones + 45


def window_state(last, word, n, window):
    """'in' or 'past' the poisoning window of a point whose last sample was pair `last` (with
    its read cycle), seen from pair n, or None where the read timing decides and is not given."""
    last_n, last_cycle = last
    if last_cycle is not None and word.cycle is not None:
        return "in" if word.cycle - last_cycle <= window else "past"
    pairs = n - last_n
    if PAIR_CYCLES[0] * pairs > window:
        return "past"
    if PAIR_CYCLES[1] * pairs <= window:
        return "in"
    return None


def simulate(samples, config, tables, events=(), port_stalled=False):
    """Run the data path over sample pairs read from the FIFO, from n = 0 after data-path reset.

    samples: Word tuples (hi, lo, sync_edge, ref, gap, cycle), hi and lo signed 12-bit, cycle the
    clk_core cycle in which the pair enters the core where the read timing is known, else None.
    config: register values by name (see registers.default_config).
    tables: 2 * NUM_TONES lists of 512 table entries, table index = gain * NUM_TONES + tone.
    events: (n, name, value) register writes taking effect before pair n is read; TABLE_DATA
    takes (table, entry, value) and applies to points dumped from pair n on.
    port_stalled: the port never reads, so the buffer fills and drops.
    """
    config = dict(config)
    config["TONE_FREQ"] = list(config["TONE_FREQ"])
    num_tones = config["NUM_TONES"]
    window = poison_window(num_tones)
    correlator = Correlator(num_tones)
    engine = Engine(num_tones)
    buffer = PointBuffer()
    pending = sorted(events)
    in_flight = []
    results = []
    status = 0

    def finish(entry):
        nonlocal status
        dump, poisoned, _, point_tables = entry
        fields = engine.process(dump, point_tables, poisoned)
        fields["record"] = pack(fields)
        fields["dump_sample"] = dump.sample
        if port_stalled:
            fields["dropped"] = not buffer.write(fields["record"])
        else:
            fields["dropped"] = False
        if fields["dropped"]:
            status |= registers.STATUS_BUFFER_OVERFLOW
        if dump.line_last:
            status |= registers.STATUS_LINE_DONE
        results.append(fields)

    for n, word in enumerate(samples):
        word = Word(*word)
        while pending and pending[0][0] <= n:
            _, name, value = pending.pop(0)
            if name == "TONE_FREQ":
                config["TONE_FREQ"] = list(value)
            elif name == "TABLE_DATA":
                table, entry, data = value
                tables = list(tables)
                tables[table] = list(tables[table])
                tables[table][entry] = data & 0xFFFF
            else:
                config[name] = value

        # points past their reference cycle have stored before this pair
        while in_flight and window_state(in_flight[0][2], word, n, window) == "past":
            finish(in_flight.pop(0))

        # overrun: clear VALID, poison unfinished points and the point in progress
        if word.gap:
            status |= registers.STATUS_FIFO_OVERRUN
            engine.clear_valid()
            for dump, _, last, _ in in_flight:
                if window_state(last, word, n, window) != "in":
                    raise ValueError("gap word at pair %d: the read timing decides whether the point dumped at "
                                     "pair %d is poisoned" % (n, dump.sample))
            in_flight = [(dump, True, last, point_tables) for dump, _, last, point_tables in in_flight]

        dump = correlator.step(word, config)
        if dump is not None:
            in_flight.append((dump, dump.gap_in_point, (n, word.cycle), tables))

    for entry in in_flight:
        finish(entry)

    if correlator.sync_ignored:
        status |= registers.STATUS_SYNC_IGNORED

    return {
        "records": [fields["record"] for fields in results if not fields["dropped"]],
        "points": results,
        "status": status,
        "ref_valid": engine.ref_valid_register(),
        "table_reads": engine.table_reads,
        "line_active": correlator.line_active,
        "pairs": len(samples),
    }


def words_from_pins(hi, lo, point_sync, ref_flag, start=0, drops=(), reads=None):
    """FIFO words for the pin streams, from ADC sample `start` on.

    drops: (index, count) pairs of ADC samples lost to a full FIFO; the next word
    written carries gap = 1, and the sync edge of a lost sample moves to it.
    reads: read cycle of each ADC sample, where known.
    """
    reads = reads or {}
    lost = set()
    for index, count in drops:
        lost.update(range(index, index + count))
    words = []
    previous_sync = 0
    gap = 0
    edge_pending = 0
    for index in range(start, len(hi)):
        edge = int(point_sync[index] and not previous_sync) | edge_pending
        previous_sync = point_sync[index]
        if index in lost:
            gap = 1
            edge_pending = edge
            continue
        words.append(Word(hi[index], lo[index], edge, int(ref_flag[index]), gap, reads.get(index)))
        gap = 0
        edge_pending = 0
    return words
