from . import registers
from .correlator import Correlator, Word
from .engine import Engine
from .records import PointBuffer, pack

# A dumped point counts as unfinished in the engine for this many sample pairs after
# its dump, so a gap word read in that window poisons it. The engine finishes within
# 100 clk_core cycles, which is 50 pairs at the fastest read rate.
ENGINE_FINISH_PAIRS = 50


def simulate(samples, config, tables, events=(), finish_pairs=ENGINE_FINISH_PAIRS, port_stalled=False):
    """Run the data path over sample pairs read from the FIFO, from n = 0 after data-path reset.

    samples: Word tuples (hi, lo, sync_edge, ref, gap), hi and lo signed 12-bit.
    config: register values by name (see registers.default_config).
    tables: 2 * NUM_TONES lists of 512 table entries, table index = gain * NUM_TONES + tone.
    events: (n, name, value) register writes taking effect before pair n is read.
    port_stalled: the port never reads, so the buffer fills and drops.
    """
    config = dict(config)
    config["TONE_FREQ"] = list(config["TONE_FREQ"])
    num_tones = config["NUM_TONES"]
    correlator = Correlator(num_tones)
    engine = Engine(num_tones)
    buffer = PointBuffer()
    pending = sorted(events)
    in_flight = []
    results = []
    status = 0

    def finish(entry):
        nonlocal status
        dump, poisoned = entry
        fields = engine.process(dump, tables, poisoned)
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
            else:
                config[name] = value

        while in_flight and in_flight[0][0].sample + finish_pairs < n:
            finish(in_flight.pop(0))

        # overrun: clear VALID, poison unfinished points and the point in progress
        if word.gap:
            status |= registers.STATUS_FIFO_OVERRUN
            engine.clear_valid()
            in_flight = [(dump, True) for dump, _ in in_flight]

        dump = correlator.step(word, config)
        if dump is not None:
            in_flight.append((dump, dump.gap_in_point))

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


def words_from_pins(hi, lo, point_sync, ref_flag, start=0, drops=()):
    """FIFO words for the pin streams, from ADC sample `start` on.

    drops: (index, count) pairs of ADC samples lost to a full FIFO; the next word
    written carries gap = 1, and the sync edge of a lost sample moves to it.
    """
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
        words.append(Word(hi[index], lo[index], edge, int(ref_flag[index]), gap))
        gap = 0
        edge_pending = 0
    return words
