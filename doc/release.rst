============================
Muslin-PRP release 1.0 notes
============================

Release 1.0 is the first signed-off Muslin-PRP chip: the three-tone phase-ranging
processor in IHP SG13G2 at 120 MHz, one flat level with eight SRAMs, 65 pads
with bond pads, seal ring and fill on a die of 2,304 um square. The release
is tagged ``v1.0``.

Sign-off
========

The release rests on two runs of the same final layout L17.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Run
     - Commit
     - Result
   * - S5
     - 884b7c9
     - whole sign-off run with ``--record`` on the database built by the
       flow: ``SIGNOFF PASS muslin: 30 passed; not applicable: frozen,
       rebuilt, levels, record``. Its figures are the record in
       ``runs/signoff.csv`` (commit e593c56).
   * - R1
     - e593c56
     - ``make signoff`` on a clean checkout with an empty build folder: the
       chip rebuilt from the committed files to the filled GDS and the
       hand-off views, the whole sign-off run with the release bars
       (``signoff run signoff/muslin.toml --release``), the own checks and the
       hand-off comparison. ``SIGNOFF PASS muslin: 31 passed; not
       applicable: frozen, rebuilt, levels``; every recorded figure equal to
       S5's, the own checks and the hand-off comparison passed, and the
       rebuilt DEF and netlist equal to S5's byte for byte.

The commits between the runs and the tag change documents and run records
only.

One item stands open in ``signoff/pending``: sign-off's extraction reads no
database fill, so its timing of the filled layout leaves the fill out. The own
check ``fill_coupling`` stands in for it, with the fill's load derived from the
fill shapes (setup +0.136 ns and hold +0.078 ns at slow and fast in every
mode).

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, testbench, reference model and test cases
     - ``rtl/``, ``tb/``, ``model/``, ``tests/``
   * - Constraints of the modes ``func``, ``shift`` and ``bist``
     - ``constraints/``
   * - Flow from synthesis to the filled GDS
     - ``flow/``, ``tools/``, ``Makefile``, ``mk/``
   * - Hand-off views: filled GDS with seal ring, LEF, Liberty and SPEF at
       slow, typical and fast, netlist with and without supply pins, SDC of
       each mode
     - built by ``make handoff`` into ``build/handoff/`` and described in the
       integration notes (Hand-off views)
   * - Bonding table
     - integration notes (Bonding table), checked against the placed pads by
       the floorplan check
   * - Spare-cell map and the metal-only fix procedure
     - ``doc/spare_cells.csv``, ``doc/spare_cells.rst``
   * - Memory BIST simulation on the final netlist
     - ``make bist-netlist``, record ``runs/bist_netlist.rst``
   * - Test notes: scan chains, BIST procedure, reset sequence
     - ``doc/test.rst``
   * - Specification, interface specification, review table
     - ``doc/spec.rst``, ``doc/interface.rst``, ``doc/design_review.rst``

Nothing built is committed. Every view is rebuilt from the committed files by
``make signoff`` or ``make handoff``.

Targets
=======

Figures of S5 and of the own checks on L17. R1 reproduced them on the clean
rebuild (see the README, Targets and results).

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Target
     - Specification
     - Measured
   * - Clock
     - 120 MHz at slow, hold at slow and fast, every mode
     - setup +0.293 ns, hold +0.101 ns
   * - Point and sample rate
     - 120 cycles a point, 2 cycles a pair
     - 120 and 2.0 cycles
   * - Cells
     - about 32,000 (limit 64,000)
     - 31,810 logic cells
   * - Die
     - at most 5,308,416 um2
     - 2,304 x 2,304 um
   * - ``clk_core`` insertion
     - 3.5 ns or less
     - 2.349 ns
   * - Idle power
     - 15% or less of the 1 Mpt/s load
     - 10.2%
   * - Static IR drop
     - 1.6% at load, 2% at 1.25 times load
     - 0.063% and 0.17%
   * - Decap
     - half of the filler area
     - 82.3%
   * - Spare cells
     - within 150 um, about 2% of cell area
     - 134.1 um, 1.95%
   * - Utilization
     - 53%
     - 53.7%
   * - Antennas, DRC, LVS
     - none, clean, clean
     - 0, clean, clean
   * - Scan
     - eight chains through every functional flop
     - 8 of 8 chains shift
   * - Memory BIST
     - passes, and flags a faulty SRAM
     - passes; stuck cells read ``BIST`` 0x00900002
   * - Coverage and mutants
     - 90% of lines and branches, mutant bars
     - 100% and 100%, 96.7% and 90%

Changes since the first signed-off layout
=========================================

The first signed-off layout (L15, sign-off run S4) is replaced by L17. The
outline and pad ring are frozen at the figures of the specification's
Floorplan section, every SRAM data output reaches its read register with no
cell in between, and the correlator poisons a point whose gap word is read
between its last sample and its dump. The testbench checks the ADC's output
window, the overrun window at both ends, SPI at its minimum ``spi_cs_n`` times,
and the memory BIST with stuck SRAM cells.

RTL freeze of release 1.0: commit 38d2fb0. Commit ebeff60 changed the
correlator after the freeze, after a failing test: a gap word read between a
point's last sample and its dump now poisons the point
(``runs/overrun_window.rst``). L17 and S5 contain this change.

Rebuilds from later commits
===========================

Release 1.0's RTL, constraints and sign-off configuration are unchanged since
R1. The floorplan and macro stages now read the die, core box, pad ring and
table column height from a file of each chip (``flow/outline_muslin.tcl``
holds release 1.0's), and run R4 rebuilt releases 1.0 and 1.1 from main after
Muslin-PRP4's changes: synthesized and final netlists, final DEFs and filled
DEFs equal to R1's and R2's byte for byte, and no GDS layer different from the
GDS built from the release commits (``runs/r4_releases.rst``). Muslin-PRP4's
closure changed the Makefile, ``flow/settings.tcl`` and ``flow/cts.tcl`` only
where a chip's own settings ask for it, and run R4b rebuilt both releases from
commit 717e6a7 with the same outcome (``runs/r4b_releases.rst``). The
floorplan check now reads each scan register's clock edge from the clock
tree's polarity (commit f0facba); it passes release 1.0's and 1.1's final DEFs
as before.

Its make target, ``make signoff``, still rebuilds the same netlists, DEFs and
GDS layers (R4, R4b, R5, R6), and it signs off again from the release commits
of 2.0 and 2.1 (``SIGNOFF PASS muslin: 31 passed``, R5 and R6).

Known limitations
=================

The main limitations for a user of the chip are below. Every open item and
known weakness is written out under Known weaknesses, which also gives those
that hold for every release.

- The output pads are loaded beyond their Liberty capacitance limits by the
  board's 10 pF, inside their delay tables (integration notes, Output pads at
  the board's load).
- The hand-off Liberty views cannot carry the chip's ``-ignore_clock_latency``
  bounds, and report a ``clk_core`` least period of 10.20 ns at slow that is
  not a requirement of the chip.
- The fill's coupling is an estimate of the project's own, not part of
  sign-off's extraction.
- No ATPG patterns are delivered, and capture mode is not timed.
- Three tones and eight SRAMs, not the four tones of the first plan.

Known weaknesses
================

These are written down plainly; none is hidden by a waiver. The items below
are release 1.0's and hold for all later releases as well. The notes of
releases 1.1, 2.0 and 2.1 give the weaknesses of each release's own.

- Sign-off's extraction reads no database fill: the filled DEF's 1,282,505
  fill squares give the same parasitics as the unfilled DEF, so its timing of
  the filled layout leaves the fill out. This stands in ``signoff/pending`` as
  ``fill_coupling``. The own check ``fill_coupling`` stands in. It adds the
  fill's load, derived from the fill shapes as grounded metal (70.2 pF on L17)
  and also extracted as grounded wires, and every mode keeps at least +0.136
  ns of setup slack and +0.078 ns of hold slack at slow and fast
  (``runs/fill_coupling.rst``). Crosstalk through floating fill is not
  analysed, no IR run was made with the fill's load, and the check takes the
  slow and fast capacitance scales (1.12, 0.88) as fixed numbers.
- The board's 10 pF lies above every output pad's Liberty limit (2.63, 4.53
  and 9.69 pF for ``sg13g2_IOPadOut30mA``, 2.10, 4.21 and 6.50 pF for the 16
  mA pad and 0.66, 1.11 and 1.69 pF for the 4 mA pad at slow, typical and
  fast), and inside their delay tables. At 10 pF the port data pads take 4.16
  to 4.24 ns (rise) and 3.91 to 3.92 ns (fall) at slow with transitions of
  2.44 and 2.54 ns, ``spi_miso`` 4.50 and 4.08 ns and ``irq`` 8.79 and 8.61 ns
  (transition 14.2 ns). Port timing holds at every corner: ``port_data`` and
  ``port_valid`` setup +3.915 ns and hold +2.029 ns at slow, ``spi_miso``
  +22.18 and +6.19 ns. Sign-off lists the pad pins under
  ``[[timing.macro_pin]]`` and does not judge their slew
  (integration notes, Output pads at the board's load).
- The hand-off Liberty views cannot carry the chip's ``-ignore_clock_latency``
  bounds on ``rst_n``, ``point_sync``, ``ref_flag``, ``irq`` and ``spi_cs_n``,
  which a top must not apply to them. They give ``clk_core`` a least period of
  10.20 ns at slow, from the half-cycle path of the falling-edge ``port_clk``
  flop doubled, which is not a requirement of the chip, and they flag every
  output pad over its capacitance limit. The LEF view's Metal5 and TopMetal2
  obstructions cover the pin squares (``runs/handoff_views.rst``).
- Three mutants survive sign-off's mutant run without changing anything at the
  pins: the buffer's clock-gate enable (power only), the reset of the engine's
  bank pointer and one unwrap register load. Sign-off's mutant run simulates a
  flattened copy that no bench can probe inside. The core bench of the CI
  tones step checks each of the three inside the core, and each is planted
  there as a fault. The ADC capture edge is caught since the ADC source drives
  data only inside the ADC's output window, and the BIST enable's hold cycle
  since the SRAM model checks the datasheet's rule on ``A_BIST_EN``
  (``runs/mutants_coverage.rst``).
- The SRAMs are simulated with the project's model ``tb/sram_models.sv``
  around the kit's behavioural array, which adds the datasheet's rule on
  ``A_BIST_EN`` and stuck cells. The faults made are single stuck-at bits in
  one word of two SRAMs (no coupling, transition or decoder faults), and the
  rule is checked only at BIST clock edges in the runs that arm it
  (``runs/bist_netlist.rst``).
- An overrun pulse exactly in a point's dump cycle is in no case, since pairs
  read every second cycle give only even distances. The collision rule for SPI
  table writes follows the RTL (a write waits out one interpolation's four
  corner reads), and only a write to the table that a point reads first is
  tested exactly (``runs/overrun_window.rst``).
- In RTL simulation with random initial values the SPI frame logic keeps its
  start value until its first frame, because the simulator applies an
  asynchronous reset only on its edge; the RTL testbench runs from zero
  initial values, and every run begins with a short reset pulse so that the
  chip reset gives each asynchronous reset a falling edge. The netlist
  simulations start from random values and pass.
- Sign-off's RTL equivalence proved 16,794 of its 16,924 compare points; the
  other 130, in the correlator's mixers, rest on 20,000 random cycles (S5).
- The own insertion check times the active edge of every register; the pad's
  falling edge at the rising-edge registers (3.23 ns at slow in the flow's
  report of L17) is covered only by the flow's report.
- On L17, 29 spare groups reach the tie-low of their flops' inputs through a
  repair buffer (``doc/spare_cells.csv``). A metal-only fix that uses such an
  input cuts the buffer's output, not the tie.
- Capture mode is not timed and no ATPG patterns exist; the order of entering
  and leaving test mode in the test notes is reasoned from the design, not
  simulated.
- The chip has three tones, not the four of the first plan: flat synthesis
  gave 34,608 cells at three tones, 37,772 at four and 45,403 at five, and
  three comes nearest the planned 32,000 (``runs/synthesis.rst``). It
  therefore holds eight SRAMs, not ten; Muslin-PRP4 is the four-tone chip with
  ten. The five-tone floorplan of the plan (a flat fifth pair) is not built;
  the macro stage stacks every table pair in the two columns.
- The sign-off IR figure leaves out the pads' own current, and the power
  figures leave out glitch power (the activity comes from a simulation without
  cell delays).
