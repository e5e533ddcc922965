Testbench at four tones
=======================

Muslin-PRP4's testbench is release 1.1's testbench with one more patch,
``muslin4/testbench.patch``, which make applies in the chip's patched copy. It
reads the four-tone cases in ``tests/cases/muslin4``, which
``make muslin4-cases`` writes from the reference model. The runs below are
sign-off's checks lock, design, bench, coverage and mutants on the four-tone
RTL (``signoff/muslin4.toml``, each with its own ``--out`` under ``build``).

Test cases
----------

The case generator placed the lost pairs of ``overrun_window`` at fixed
distances (1, 2, 3, 4, 26, 53 and 54 pairs) and asserted that exactly one lay
beyond the poisoning window. At four tones the window is 124 cycles (62 pairs),
so every probe lay inside it and the generator stopped (review finding D4).
Every scenario now takes the tone count, and the distances come from the
window: 1, 2, 3, 4, half the window, its last pair and the pair after it. At
four tones the case loses a pair 31, 62 and 63 pairs after the reference
point, so the edge is probed on both sides::

   3 106 [(1, 2), (2, 4), (3, 6), (4, 8), (26, 52), (53, 106), (54, 108)]
   4 124 [(1, 2), (2, 4), (3, 6), (4, 8), (31, 62), (62, 124), (63, 126)]

(tone count, window in cycles, then pairs and read cycles after the point's
last sample). The model's self-test checks the window and this case at three
and four tones, and fails with the fixed distances at four tones. After the
change ``python3 -m model.make_cases`` writes the three-tone files byte for
byte as committed (``git diff`` empty on ``tests/cases/*.hex``).

Three scenarios needed more than the tone count. At four tones tone 0 makes a
fifth of a turn in a point of 50 samples, and its measured phase bends with
the echo's phase so much that the stepping of ``unwrap_margin`` stalled on
ten of the 96 points (up to 8.2 million range LSB from their margin). The
generator now finds such points by a scan over one turn and a bisection, and
every step has points within 12,000 LSB of its wrap on both sides. In
``length_writes`` a 50-sample point read up to 1.6 times tone 0's echo of
1,400 LSB and clamped, so the echo is 1,100 LSB at four tones. The table
writes of ``range_walk_top`` were first moved nine lines later for the
engine's longer CORDIC. A probe in a local simulator build showed the request
then arriving 17 cycles after the engine's reads of table 0, because those
reads follow tone 0's CORDIC, which comes first at every tone count. At the
three-tone place of 25 lines the request meets them and waits::

   PROBE 50480 table0 read start
   PROBE 50483 req rise write=1 reading=11
   PROBE 50484 grant write=1
   PROBE 50484 table0 read end

Testbench
---------

The patch expects ``ID`` 0x4D500204 exactly. BIST covers ten SRAMs, with
stuck cells in table 7 (the fourth tone's low-gain table) and bank 1, then in
table 4 and bank 0, and a BIST run started while a line runs. The ``resets``
run adds, beside the chip reset and data-path reset of release 1.0, a line
started by ``point_sync`` held high as the chip reset and the data-path reset
end (read in ``STATUS`` in the first frame allowed), a whole frame inside the
chip reset, and three frames cut by ``spi_cs_n`` in mid-traffic, each followed
by a frame after the minimum ``spi_cs_n`` high time. All eleven runs passed on
the four-tone RTL at the first run of the patch, and again with every
addition::

   PASS  bench        16 of 16 items passed, 324 s
   figures: ... bench_point_cycles=120 bench_sample_cycles=2 ...
   bist stuck cells in the fourth tone's table: BIST 0x02800002 read 5426 cycles after the start
   bist stuck cells in table 4: BIST 0x01100002 read 5426 cycles after the start
   resets: three frames cut by spi_cs_n in mid-traffic, 8 records out

The workload's mean record interval is 120.014 cycles and the stress run's
100.012 cycles over 72 records, as at three tones, so the engine's 72 cycles
plus loading keep up with a point every 100 cycles. The eleven runs simulate
for 8.9 s in all (sign-off's ``rtl_simulation_s``), against 6.4 s for release
1.0's bench.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 14 12 12 14

   * - Run
     - Testbench
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
     - Survivors
   * - ``so_bench``
     - 7274373
     - 29 of 30
     - 17 of 20
     - 100%
     - 100%
     - 20, 92, 96, 105
   * - ``so_bench2``
     - d2f41fe, core bench 8dc4f69
     - 29 of 30
     - 17 of 20
     - 100%
     - 100%
     - 20, 92, 96, 105

Lines and branches were 1,340 and 680, all covered, with no exclusion.
Survivors 20, 92 and 105 are release 1.0's three (the buffer's clock-gate
enable, the reset of the engine's bank pointer and the unwrap's shift
register load), which change no pin. The core bench of the tones step checks
each inside the core, and each planted as a fault in the patched copy fails
``make muslin4-tones`` at four tones::

   BENCH FAIL a root clock gate passed edges while the chip was idle
   BENCH FAIL engine bank pointer x after the chip reset
   BENCH FAIL unwrap shift register went from 000 to 642 at 224417952 without a start

Survivor 96 is new in the four-tone draw. It loads a dump register of the
first tone of a mixer in every cycle except the dump. That register holds the
sum already at the edge before the dump, because the FIFO gives a pair at most
every second cycle, and the engine copies the dump in the next cycle, before
the next pair's product reaches the sum. No record changes. With the mutant
planted on every first-tone dump register, all eleven runs of the testbench
passed in a local simulator build. The core bench now also checks that the
dump registers change only at the dump (``muslin4/tones_bench.patch``), and
the planted fault fails it::

   BENCH FAIL correlator dump registers changed at 223576218 without a dump

The four faults stand in ``signoff/muslin4.toml`` with ``make muslin4-tones``
as their command, with the BIST enable and fail-bit faults of release 1.0 and
release 1.1's testbench on the four-tone chip. The survivors stay in
sign-off's mutant figures, because its mutant run simulates a flattened copy
that no bench can probe inside.

Releases 1.0 and 1.1
--------------------

Sign-off's lock, design and bench on ``signoff/muslin.toml`` and
``signoff/muslin_eco.toml`` passed with release 1.x's figures
(``bench_point_cycles=120``, ``bench_sample_cycles=2``, idle window 30,821 to
90,660 ns), and ``git diff main -- tests/cases/*.hex rtl tb eco`` is empty.

Not checked
-----------

Sign-off's faults check (``so_faults``, 683 s) passed the seven testbench
faults, each caught with the line above or by the run named. The other 17
faults of the configuration judge the own checks and the floorplan check on
the final layout, which was not built in this run's folder, so they could not
run there. Gate-level simulation of the four-tone netlists (sign-off's
``gatesim``) was not run either.
