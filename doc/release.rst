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

Known limitations
=================

The README lists every open item and known weakness. The main ones for a user
of the chip:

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
