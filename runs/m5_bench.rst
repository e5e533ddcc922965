Testbench at five tones
=======================

Muslin-PRP5's testbench is Muslin-PRP4's with one more patch,
``muslin5/testbench.patch``, which make applies after the released chips'
patches in the chip's copy. It reads the five-tone cases in
``tests/cases/muslin5``, which ``make muslin5-cases`` writes from the reference
model. The runs below are sign-off's checks lock, design, bench, coverage and
mutants on the five-tone RTL (``signoff/muslin5.toml``), the core bench of
``make muslin5-tones``, and every run of the testbench in the simulator.

Test cases
----------

``make muslin5-cases`` stopped in ``range_walk_top`` on the check that a table
write landing before a point's reads changes that point's record. Tone 0 at
0x00400000 makes a quarter turn in a point of 256 samples, so the product at
twice its frequency does not cancel, and tone 0's amplitude alternated from
point to point at five tones::

   3 [60800, 62724, 63514, 63838, 64159, 64480, 64796, 64958]
   5 [24953, 65535, 26051, 65535, 26214, 65535, 26462, 65535]

(tone count, then ``amp16`` of tone 0 in the eight points). The points whose
amplitude fell below the top interval do not weigh entry 511 at all. At five
tones the points are 512 samples long, half a turn of tone 0, and the
amplitudes are those of three tones again (60,780 to 64,978).

Two more scenarios needed changes. In ``unwrap_margin`` tone 0 makes a
twentieth of a turn in a point of 50 samples, so its measured phase stays on
one line whatever the echo's phase, and the three lower tones leak into each
other's sums by more than a tone's own echo. Turning one tone then moved its
step over less than a turn (tone 2's measured phase covered about a third of
a turn, from 48,629 through 0 to 6,033), and the generator found no turn for
several points. At
five tones step k turns tone k, the first step included, the turned tone's
echo is 350 LSB against 120 LSB for the others, and the high gain of the
second line is 10 times the low gain's, so that it clips in every point. In
``length_writes`` a slower tone 0 reads anything from almost nothing to twice
its echo with the phase at the point's start, and no echo clamped every point
of 100 and 200 samples but none of 50. Tone 0 keeps its four-tone step
there, and tone 4 steps by 17 x 2^27, twice tone 3, because 17 x 2^28 does not
fit the register (``UNWRAP_SHIFT`` 0x7642 in that scenario).

The overrun window's probes come from the tone count, so the case loses a pair
1, 2, 3, 4, 35, 71 and 72 pairs after the reference point's last sample, on
both sides of the 142-cycle window::

   5 142 [(1, 2), (2, 4), (3, 6), (4, 8), (35, 70), (71, 142), (72, 144)]

The model's self-test now checks the window and this case at five tones too,
and that the four-tone distances, all inside the window, fail the case's check
at five tones. Every change is taken only at five tones:
``python3 -m model.make_cases`` and ``make muslin4-cases`` wrote the three- and
four-tone files byte for byte as committed (``git status`` shows none of
their files changed).

Testbench
---------

The patch expects ``ID`` 0x4D500205 exactly. BIST covers twelve SRAMs, with
stuck cells in both tables of the fifth tone, table 9 (low gain) with bank 1
and table 4 (high gain) with bank 0, and the expected words written out as
0x0A000002 and 0x04100002. In the simulator the first version of the patch
passed every run but ``resets``, which failed in four states::

   BENCH FAIL port_data xx unknown with port_valid high at 448385868

The line that ``point_sync`` starts as the chip reset ends runs with the reset
values (``TEMPERATURE`` 0, so grid rows 0 and 1), and its first point read
entries of those rows in tables 0 and 5 (30, 31 and 62 of table 0), which no
scenario writes. The SRAM model holds X there, and the record's range came
out unknown. The RTL of releases 2.0 and 2.1 with their own bench fails the
same way (at 303824304 ps), so the fault is the bench's. The ``resets`` run
now starts with a BIST run, which leaves every entry at 0. All eleven runs then passed in the simulator, ``resets`` and
``bist`` also with seeds 2 and 3, and in sign-off's Verilator build.

::

   PASS  bench        16 of 16 items passed, 268 s
   figures: ... bench_point_cycles=120 bench_sample_cycles=2 bench_idle_from_ns=35881 bench_idle_to_ns=95720
   mean record interval 119.986 cycles over 72 records
   mean record interval 100.012 cycles over 72 records, adc_clk 16.658 ns
   bist stuck cells in the fifth tone's low-gain table: BIST 0x0a000002 read 5426 cycles after the start
   bist stuck cells in the fifth tone's high-gain table: BIST 0x04100002 read 5426 cycles after the start
   bist: irq rose 5141 cycles after the start and fell 6 cycles after the clear
   overrun_window: 16 records match, start offset 4 (live set 0010)

The stress run keeps the FIFO from running empty, and the engine took a point
every 100.012 cycles, as at three and four tones. The eleven runs simulate for
9.8 s in all (``rtl_simulation_s``), against 8.9 s at four tones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Muslin-PRP4 (release 2.1)
     - Muslin-PRP5
   * - ``bench_point_cycles`` (at most 120)
     - 120
     - 120
   * - ``bench_sample_cycles`` (at most 2.0)
     - 2
     - 2
   * - ``unwrap_margin`` records
     - 96
     - 128
   * - BIST words with stuck cells
     - 0x02800002, 0x01100002
     - 0x0A000002, 0x04100002
   * - ``rtl_simulation_s``
     - 8.9
     - 9.8

The core bench needed no change. ``make muslin5-tones`` runs it at four and
five tones on the chip's RTL::

   NUM_TONES 5: idle for 2 us after the chip reset, gate edges 0 correlator, 0 engine, 0 buffer
   NUM_TONES 5: longest record spacing 100.0 cycles
   NUM_TONES 5: 4 records match, open start offsets 0020
   NUM_TONES 5: fewest register-level gate edges in the line 1 (reference 0)
   BENCH PASS

Mutants and coverage
--------------------

::

   PASS  coverage     3 of 3 items passed, 268 s
   lines: 100 % (at least 90), 1334 of 1334 covered
   branches: 100 % (at least 90), 674 of 674 covered
   PASS  mutants      2 of 2 items passed, 656 s
   all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The survivors are release 2.1's 19, 101 and 112: the buffer gate's enable
with ``port_busy`` stuck at 1, the unwrap's shift register loading on
``!start``, and bit 2 of the radix-4 multiply's step counter inverted, which
the enumeration in the run record Core bench and scan check of the power
revision shows to be equivalent (``amplitude_scale.sv`` does not depend on the
tone count). None
changes a pin. The core bench catches the first two inside the core, and
each planted as a fault fails it at five tones::

   BENCH FAIL a root clock gate passed edges while the chip was idle
   BENCH FAIL unwrap shift register went from 0000 to 8642 at 264354480 without a start

Faults
------

``bench_release_1_1`` reversed ``muslin4/testbench.patch`` alone, which no
longer applies over the chip's patch (4 of 8 hunks fail). It now reverses
both, and ``bench_release_2_1`` reverses the chip's patch alone, so that
Muslin-PRP4's bench runs with its four-tone cases. Sign-off's ``faults`` check
on the level (``--only faults``) passed all ten testbench faults, the first
six through ``make muslin5-tones`` and the last four in a run of the
``bench`` check::

   ERROR faults       10 of 30 items passed, 446 s
   pass bench_release_2_1 | caught by bench:run/test=workload,seed=1: BENCH FAIL ID read 0x4d500205 at 2991733, expected 0x4D500204
   pass bist_fail_bits_lost | caught by bench:run/test=bist,seed=1: BENCH FAIL bist stuck cells in the fifth tone's low-gain table: BIST read 0x00000006 at 133594651, expected 0x0a000002

Each was also applied to a copy of the chip's source and run at five tones
alone, with these lines:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Fault
     - Line
   * - ``buffer_gate_open``
     - ``BENCH FAIL a root clock gate passed edges while the chip was idle``
   * - ``bank_pointer_unreset``
     - ``BENCH FAIL engine bank pointer x after the chip reset``
   * - ``unwrap_shift_load``
     - ``BENCH FAIL unwrap shift register went from 0000 to 8642 at
       264354480 without a start``
   * - ``dump_follows_sums``
     - ``BENCH FAIL correlator dump registers changed at 263521080 without a
       dump``
   * - ``tone_table_unreset``
     - ``BENCH FAIL tone table cosines xxxxxxxxxxxxxxxxxx after the chip
       reset``
   * - ``dump_gate_open``
     - ``BENCH FAIL a register-level clock gate passed edges while the chip
       was idle after the chip reset: dump (240)``
   * - ``bist_enable_early``
     - ``A_BIST_EN went to 0 ... with an access at the edge before the
       change``, at each of the twelve SRAMs
   * - ``bist_fail_bits_lost``
     - ``BIST read 0x00000006 ..., expected 0x0a000002``
   * - ``bench_release_2_1``
     - ``BENCH FAIL ID read 0x4d500205 at 2985342, expected 0x4D500204``
   * - ``bench_release_1_1``
     - ``BENCH FAIL workload is written for NUM_TONES 3, the chip has 5``

The first six lines come from the core bench at five tones. In
``make muslin5-tones``, which runs four tones first and stops at a failure,
each of them fails at four tones already. The last four come from the
simulator.

The other 20 faults of the configuration judge the own checks and the
floorplan check on the chip's final layout, which does not exist yet, so their
commands fail without the fault and the check gives them as errors
(``the command fails without the fault``). ``scan_chain_lengths`` is one of
them, and it still expects Muslin-PRP4's chain lengths, which the chip's own
layout will change.

Not checked
-----------

The ``faults`` check fails on this level until the chip's layout and own
checks exist (20 of 30 faults, none of them the testbench's). Gate-level
simulation (``gatesim``) was not run. The interface specification has no
chapter on Muslin-PRP5 yet, so the twelve ``FAIL`` bits and the other
five-tone fields were taken from the plan and from the rules of the chapter
on Muslin-PRP4.
