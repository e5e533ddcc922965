from fractions import Fraction

DEPTH = 8
LOCK_PHASE = Fraction(1, 4)
LOCKED_PERIOD = Fraction(2)
BURST_PERIOD = Fraction(1, 2)


def locked_reads(fast, first, last):
    """Sample FIFO timing with adc_clk locked to clk_core, in clk_core cycles.

    The edge that captures ADC line `first` comes LOCK_PHASE after a clk_core edge, after a
    pause that has emptied the FIFO. Each later line is captured LOCKED_PERIOD after the line
    before, or BURST_PERIOD where fast[line] is set, up to line last - 1. The word written at
    the edge of line e holds line e - 2 (two capture stages).

    Returns (reads, dropped): the cycle in which each written line is taken into the core
    (sample_valid high), counted from the clk_core edge before the first locked edge, and
    the lines lost to a full FIFO in order.
    """
    adc_edges = []
    time = LOCK_PHASE
    for line in range(first, last):
        if line > first:
            time += BURST_PERIOD if fast[line] else LOCKED_PERIOD
        adc_edges.append((time, line))
    assert all(time.denominator > 1 for time, _ in adc_edges), "adc_clk edge on a clk_core edge"

    # write side: pointer, read pointer through two flops
    write_count = 0
    read_seen = [0, 0]
    # read side: pointer, write pointer through two flops, output register valid
    read_count = 0
    write_seen = [0, 0]
    sample_valid = False

    word_lines = []
    reads = {}
    dropped = []
    core_edge = 0
    for time, edge_line in adc_edges:
        while core_edge < time:
            read_en = read_count != write_seen[1] and not sample_valid
            write_seen = [write_count, write_seen[0]]
            if read_en:
                reads[word_lines[read_count]] = core_edge
                read_count += 1
            sample_valid = read_en
            core_edge += 1

        line = edge_line - 2
        occupied = write_count - read_seen[1]
        assert occupied <= DEPTH
        if occupied < DEPTH:
            word_lines.append(line)
            write_count += 1
        else:
            # the read pointer seen at the first two edges dates from before the pause
            assert edge_line >= first + 2, "FIFO full at the edge after the pause"
            dropped.append(line)
        read_seen = [read_count, read_seen[0]]

    # drain what was written
    while read_count < write_count:
        read_en = read_count != write_seen[1] and not sample_valid
        write_seen = [write_count, write_seen[0]]
        if read_en:
            reads[word_lines[read_count]] = core_edge
            read_count += 1
        sample_valid = read_en
        core_edge += 1
    return reads, dropped


def drop_runs(dropped):
    """(first line, count) for each run of consecutive dropped lines."""
    runs = []
    for line in dropped:
        if runs and runs[-1][0] + runs[-1][1] == line:
            runs[-1] = (runs[-1][0], runs[-1][1] + 1)
        else:
            runs.append((line, 1))
    return runs
