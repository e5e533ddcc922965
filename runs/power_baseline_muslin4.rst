B1: power of Muslin-PRP4's L23 at the sustained load
====================================================

B1 is the baseline of release 2.1 (level ``muslin4_lp``). It is sign-off's
power check on release 2.0's build of L23, given the workload's window of
records at 1 Mpt/s, and split by unit and by group. Every candidate layout of
the level is compared with it in the same window, on the same bench and at the
same corner. Release 2.0's build was made again by ``make muslin4-handoff`` at
commit 3e2950e, which adds only the level's locked limits to ee722ab, with the
level's other files uncommitted beside it. Its netlists and DEFs are those of
S9 and R5 byte for byte (``muslin_chip.v`` f9a9fcbd8472,
``muslin_chip_filled.def`` 15402dbd8c5e).

Runs
----

The windowed run goes through the level's configuration, whose locked limits
set the power check's window to the testbench's ``workload_from_ns`` and
``workload_to_ns`` figures, with the build variable set to release 2.0's
build. The run over the whole workload is release 2.0's own configuration,
which sets no window::

   signoff run signoff/muslin4_lp.toml -D build=build/muslin4 --only power --out build/power_baseline/signoff
   signoff run signoff/muslin4.toml --only power --out build/power_baseline/whole
   python3 scripts/power_split.py build/power_baseline/signoff --name L23 --tsv build/power_baseline/signoff.tsv \
     --liberty ... (typical stdcell, IO and both SRAM libraries)

``make muslin4_lp-power-baseline`` repeats the first run and the split into
``build/muslin4_lp/power_baseline``, and gave the same instance report byte for
byte. ``make muslin4_lp-power-split`` splits the level's last sign-off run
(``build/signoff/muslin4_lp``, or the folder in ``M4LP_POWER_RUN``) and prints
it against that baseline, by group and by unit, with the differences. The
windowed run took 8 minutes, of which 477 s were the power check::

   PASS  power        5 of 5 items passed, 477 s
           note: activity is counted from 375221 to 446227 ns of the run's 467308
   figures: power_mw=55.46

The run over the whole workload (424 s) reads ``power_mw=21.08``, the figure
of S9.

Where the power goes
--------------------

All figures are at the typical corner in mode ``func``. The groups of the
split agree with sign-off's own group figures (``sequential_``, ``clock_``
and ``combinational_power_mw``) to 0.01 mW in both runs.

.. list-table:: L23, sign-off's power check, mW
   :header-rows: 1

   * - Part
     - 375.2 to 446.2 us
     - Whole run (467.3 us)
   * - ``u_pad_port_clk``
     - 9.49
     - 9.48
   * - other pads
     - 2.38
     - 0.46
   * - registers
     - 25.55
     - 6.36
   * - clock tree and gates
     - 9.84
     - 3.29
   * - other logic
     - 8.16
     - 1.49
   * - SRAMs
     - 0.04
     - 0.004
   * - standard cells
     - 43.55
     - 11.14
   * - ``power_mw``
     - 55.46
     - 21.08

The level's goal is at most 32.7 mW of standard cells in the window
(``power_mw - pad_power_mw - macro_power_mw``). Pads take 11.87 mW in the
window and 9.94 mW over the whole run, almost all of it the ``port_clk`` pad,
which toggles without a pause.

Units are the instances under ``u_core``. The registers, clock gates and SRAMs
keep their hierarchy in their names (``u_core.u_phase_engine.*``; the generate
loops ``g_table_sram[*]`` and ``g_buffer_sram[*]`` count as one unit each).
The flat netlist has no hierarchy on its other cells, so each of them is given
to the unit that most of its loads belong to, as in the flow's cell count by
unit. Pads and the cells that only drive pads form the top, the spare groups
(``spare_*``) a unit of their own, and cells without a load (fill, decap,
antenna diodes) a last one. The clock tree is every cell found by walking back
from each clock pin to the pads, through buffers, inverters, clock gates (at
their clock pin) and clock muxes (at their data pins).

.. list-table:: L23 by unit, 375.2 to 446.2 us, mW
   :header-rows: 1

   * - Unit
     - Instance
     - Registers
     - Clock tree and gates
     - Other logic
     - Total
     - Whole run
   * - phase engine
     - ``u_phase_engine``
     - 12.14
     - 4.56
     - 1.23
     - 17.93
     - 3.26
   * - correlator
     - ``u_correlator``
     - 9.77
     - 3.04
     - 5.24
     - 18.04
     - 3.15
   * - tone generator
     - ``u_tone_gen``
     - 1.20
     - 0.53
     - 1.41
     - 3.14
     - 1.13
   * - ADC capture and FIFO words
     - ``u_adc_capture``
     - 0.49
     - 0.22
     - 0.10
     - 0.82
     - 0.84
   * - table SRAMs and read registers
     - ``g_table_sram``
     - 0.62
     - 0.13
     - 0.02
     - 0.80 (SRAMs 0.04)
     - 0.14
   * - FIFO read side
     - ``u_sample_fifo_read``
     - 0.18
     - 0.09
     - 0.05
     - 0.32
     - 0.31
   * - clocks and resets
     - ``u_clock_reset``
     - 0.04
     - 0.13
     - 0.02
     - 0.19
     - 0.18
   * - buffer SRAMs and read registers
     - ``g_buffer_sram``
     - 0.11
     - 0.06
     - 0.01
     - 0.18 (SRAMs 0.01)
     - 0.03
   * - port transmitter
     - ``u_port_tx``
     - 0.08
     - 0.06
     - 0.03
     - 0.18
     - 0.04
   * - register bank, SPI, point buffer, BIST
     - ``u_reg_bank``, ``u_spi_*``, ``u_point_buffer``, ``u_mem_bist``
     - 0.09
     - 0.08
     - 0.00
     - 0.18
     - 0.26
   * - spare groups
     - ``spare_*``
     - 0.84
     - 0.94
     - 0.00
     - 1.77
     - 1.77
   * - no load
     -
     - 0.00
     - 0.00
     - 0.04
     - 0.04
     - 0.04

In the window the engine and the correlator draw 36.0 of the 43.55 mW of
standard cells. The register column counts each register cell's own power,
most of it at its clock pin, and the clock column the tree and gates that
drive the unit's registers.

.. list-table:: L23 registers by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Load enable by name
     - Hold found
     - Window (mW)
     - Whole run (mW)
   * - phase engine
     - 2,661
     - 2,617
     - 2,335
     - 12.14
     - 2.28
   * - correlator
     - 1,797
     - 1,251
     - 1,222
     - 9.77
     - 1.77
   * - tone generator
     - 226
     - 0
     - 4
     - 1.20
     - 0.46
   * - table SRAMs, read registers
     - 128
     - 0
     - 0
     - 0.62
     - 0.11
   * - ADC capture
     - 288
     - 10
     - 10
     - 0.49
     - 0.51
   * - FIFO read side
     - 44
     - 0
     - 3
     - 0.18
     - 0.18
   * - buffer SRAMs, read registers
     - 128
     - 0
     - 0
     - 0.11
     - 0.02
   * - port transmitter
     - 68
     - 68
     - 68
     - 0.08
     - 0.01
   * - register bank
     - 312
     - 287
     - 289
     - 0.03
     - 0.03
   * - SPI slave and core side
     - 171
     - 90
     - 48
     - 0.05
     - 0.10
   * - point buffer, BIST, clocks and resets
     - 82
     - 44
     - 30
     - 0.06
     - 0.04
   * - spare groups
     - 162
     - 0
     - 0
     - 0.84
     - 0.84
   * - total
     - 6,067
     - 4,367
     - 4,009
     - 25.55
     - 6.36

"Load enable by name" counts the registers that synthesis named as flops with
an enable (``$_DFFE_``). "Hold found" counts the registers whose data pin,
within four levels of logic, gives Q back for one value of one net (or of two,
where one of them otherwise loads data free of Q). It misses 376 of the named
ones (284 in the phase engine, 42 in the SPI slave, 32 of the correlator's
accumulator bits and 18 in the BIST), whose enable lies deeper than the cone or
was folded into an adder, and finds 18 that synthesis did not name so, such as
flags that are only ever set.

Check of the split
------------------

``scripts/power_split.py`` fails on an unreadable or incomplete line of
``power/instances.tsv``, a missing column, an empty file, a register or
SRAM missing from the netlist, and on totals of ``power_mw``,
``pad_power_mw`` or ``macro_power_mw`` more than 0.01 mW from
``report.json``. On a copy of B1's folder with the instance report cut at
6,000,000 bytes::

   $ python3 scripts/power_split.py build/power_baseline/bad/truncated --liberty ...
   power_split: FAIL build/power_baseline/bad/truncated/power/instances.tsv:85078: unreadable line: FILLER_362_1608 sg13g2_fi
   exit 1

With the report cut at a line's end after 100,000 lines, without the column
``total_w``, and empty, the script fails so::

   power_split: FAIL build/power_baseline/bad/lines: the instances add up to 0.446 mW of power_mw, report.json gives 55.460 mW
   power_split: FAIL build/power_baseline/bad/column/power/instances.tsv: no column total_w
   power_split: FAIL build/power_baseline/bad/empty/power/instances.tsv: empty

Notes
-----

- The own idle-power check computes the workload's standard-cell power from
  its own simulation of the netlist and the flow's extraction. It reads
  34.66 mW for the same window, against sign-off's 43.55 mW. It was not run
  again for this record. Only sign-off's figure is held against the goal,
  and the idle share is taken from the own check.
- The windowed run reads the level's design file, so its bench is built
  with the level's copy of the RTL (``build/muslin4_lp/src``) beside release
  2.0's netlist, which is the design simulated. ``report.json`` lists those
  files among its inputs, and the run can only be repeated while that copy
  builds.
- The spare groups' 162 flops take every edge of the ungated branch, and
  with the leaf trees that drive them draw 1.77 mW in both runs, 4% of the
  standard cells in the window.
- The plan of the power revision (Muslin-PRP4 power revision, section "Where the power goes")
  gives 1.46 mW of other logic over the whole run, where sign-off reads
  1.49 mW (``combinational_power_mw`` 1.4905), and 6,070 flops, where the
  final netlist holds 6,067 (the 5,905 of synthesis and 162 spare flops).
  Every other figure of its table is the same.
