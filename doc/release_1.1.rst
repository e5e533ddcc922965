============================
Muslin-PRP release 1.1 notes
============================

Release 1.1 gives the end of a memory BIST run an interrupt of its own and
carries revision 0x02 of the register bank. It is a metal-only ECO on the
signed-off routed database of release 1.0: 18 spare cells are reconnected, no
cell is added, removed, moved or resized, and only metal and vias up to
Metal5 and Via4 and their fill differ from release 1.0's GDS. The release is
commit 2b0064d, which the release run R2 built, and is tagged ``v1.1`` on a
later commit whose changes after 2b0064d are documents, run records and the
picture of the ECO's wires. Release 1.0 (tag ``v1.0``, commit 74f94e9) stays as it was
and ``make signoff`` still rebuilds it.

Changes at the pins and registers
=================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Revision 0x02
   * - ``ID`` (0x00)
     - reads 0x4D500203 (revision 0x01 reads 0x4D500103)
   * - ``STATUS`` (0x10)
     - bit 4 ``BIST_DONE``: sticky, write 1 to clear, set at the end of every
       BIST run, passed or failed; a set wins over a clear in the same cycle;
       cleared by the chip reset only. The reset value stays 0x200.
   * - ``IRQ_ENABLE`` (0x11)
     - bit 4 enables ``STATUS[4]`` into ``irq``, reset 0
   * - ``irq``
     - the registered OR of ``STATUS[4:0] & IRQ_ENABLE[4:0]``, one cycle after
       the bits

The interface specification (Registers) gives both revisions. A controller
that must work with both releases reads the revision field of ``ID`` first.

How it was made
===============

The RTL change (``eco/rtl.patch``), the testbench change
(``eco/testbench.patch``) and release 1.1's expectations of the netlist
benches and own checks (``eco/checks_bench.patch``,
``eco/checks_layout.patch``) are patches that make applies to a copy of the
project under ``build/eco/src``. The ECO stage (``flow/eco_find.py``,
``flow/eco_plan.tcl``, ``flow/eco_route.tcl``) finds the nets to join in
release 1.0's final netlist, chooses each spare as the nearest one that keeps
the spares' reach, times the change at placement, and routes the touched nets
again on Metal1 to Metal5. Release 1.0's fill, seal ring, GDS and hand-off
steps then run on the ECO's folders under ``build/eco``. The layout is L18
(``runs/l18_eco.rst``).

Sign-off
========

Release 1.1 is signed off on its own configuration,
``signoff/muslin_eco.toml``, which includes the same locked limits as release
1.0 and adds a ``[frozen]`` table against release 1.0's filled DEF (ports,
clock tree, placement, base layers, pins, pin order, outline, and the wires,
vias and fill of TopMetal1 and TopMetal2), with goals of 0 on
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Run
     - Commit
     - Result
   * - S6
     - f14ff2c
     - whole sign-off run with ``--record`` on the database built by the
       flow: ``SIGNOFF PASS muslin_eco: 31 passed; not applicable: rebuilt,
       levels, record``. Its figures are the rows ``muslin_eco`` of
       ``runs/signoff.csv`` (commit 2b0064d).
   * - R2
     - 2b0064d
     - ``make signoff-eco`` on a clean checkout with an empty build folder:
       release 1.0's layout and GDS rebuilt, the ECO, its fill, GDS and
       hand-off views, the whole sign-off run with the release bars
       (``signoff run signoff/muslin_eco.toml --release``), the own checks,
       the hand-off comparison, the equivalence proofs and the layer
       comparison. ``SIGNOFF PASS muslin_eco: 32 passed; not applicable:
       rebuilt, levels``; every recorded figure equal to S6's, the rebuilt
       DEF and netlist equal to S6's byte for byte, and release 1.0's built
       files unchanged by the 1.1 build.

The own checks, the hand-off comparison, the equivalence proofs and the layer
comparison passed in R2, every recorded figure equals S6's, and release 1.0's
25 built files hashed the same before and after the 1.1 build
(``runs/r2_release.rst``). Run R3 then ran release 1.0's ``make signoff`` on
the same build and gave ``SIGNOFF PASS muslin: 31 passed`` with every recorded
figure equal to S5's and R1's own-check figures. Release 1.1 was rebuilt byte
for byte and signed off again from the release commits of 2.0 and 2.1
(``SIGNOFF PASS muslin_eco: 32 passed``, R5 and R6).

One item stands open in ``signoff/pending`` for each release:
sign-off's extraction reads no database fill, so its timing of the filled
layout leaves the fill out. The own check ``fill_coupling`` stands in for it,
with setup +0.139 ns and hold +0.078 ns on L18 (run F3).

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Patches of revision 0x02 (RTL, testbench, netlist benches, own checks)
     - ``eco/``, applied by ``make eco-src``
   * - ECO stage and its function table
     - ``flow/eco_find.py``, ``flow/eco_functions.tcl``, ``flow/eco_plan.tcl``,
       ``flow/eco_route.tcl``, ``mk/eco.mk``
   * - Hand-off views of release 1.1
     - built by ``make eco-handoff`` into ``build/eco/handoff/``, the same
       views as release 1.0's (integration notes, Hand-off views)
   * - Spare-cell map with the spares used
     - ``doc/spare_cells_1.1.csv``, ``doc/spare_cells.rst`` (Release 1.1)
   * - Test notes of release 1.1
     - ``doc/test.rst`` (Release 1.1)
   * - Review of the release 1.1 plan
     - ``doc/design_review.rst`` (Release 1.1)

Nothing built is committed. ``make signoff-eco`` rebuilds release 1.0's layout
and release 1.1 from the committed files and signs release 1.1 off.

Targets
=======

Figures of S6 and of the own checks on L18, with release 1.0's for
comparison (``runs/s6_l18_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 30 21 21

   * - Target
     - Specification
     - Release 1.0
     - Release 1.1
   * - Clock
     - 120 MHz at slow, hold at slow and fast, every mode
     - setup +0.293 ns, hold +0.101 ns
     - setup +0.296 ns, hold +0.102 ns
   * - Timing with the fill's load
     - closed on the filled layout
     - +0.136 ns, +0.078 ns
     - +0.139 ns, +0.078 ns
   * - Point and sample rate
     - 120 cycles a point, 2 cycles a pair
     - 120 and 2.0 cycles
     - 120 and 2.0 cycles
   * - Cells
     - about 32,000 (limit 64,000)
     - 31,810 logic cells
     - 31,828, no cell added
   * - ``clk_core`` insertion
     - 3.5 ns or less
     - 2.349 ns
     - 2.351 ns
   * - Idle power
     - 15% or less of the 1 Mpt/s load
     - 10.2%
     - 10.2%
   * - Static IR drop
     - 1.6% at load, 2% at 1.25 times load
     - 0.063% and 0.17%
     - 0.063% and 0.17%
   * - Decap
     - half of the filler area
     - 82.3%
     - 82.3%
   * - Spare cells
     - within 150 um, about 2% of cell area
     - 134.1 um, 1.95%
     - 141.9 um, 1.90%
   * - Utilization
     - 53%
     - 53.7%
     - 53.7%
   * - Antennas, DRC, LVS
     - none, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - Scan
     - eight chains through every functional flop
     - 8 of 8 chains shift
     - 8 of 8 chains shift
   * - Memory BIST
     - passes, and flags a faulty SRAM
     - passes; stuck cells read ``BIST`` 0x00900002
     - the same, ``STATUS`` 0x210 after a run
   * - Coverage and mutants
     - 90% of lines and branches, mutant bars
     - 100% and 100%, 96.7% and 90%
     - 100% and 100%, 96.7% and 90%

Known limits
============

- The three new flops are spare flops outside the scan chains. They take
  functional data during shift and hold undefined values after test mode
  until the chip reset (test notes, Release 1.1).
- ``files.synth`` of release 1.1 is release 1.0's synthesized netlist with
  the ECO's functions as new cells. A new synthesis of the patched RTL left
  151 mixer registers undecided in sign-off's netlist proof, so it serves
  only as a comparison (``make eco-resynth``). The equivalence checker proves
  ``files.synth`` and the final netlist each equal to the patched RTL.
- The spares' reach rose from 134.1 um to 141.9 um for four kinds, and the
  spares left take 1.90% of the cell area against 1.95%.

Known weaknesses
================

These are release 1.1's own, written down plainly; none is hidden by a waiver.
Those of release 1.0 hold for release 1.1 as well (release 1.0 notes, Known
weaknesses).

- Release 1.1's ``files.synth`` is release 1.0's synthesized netlist with the
  ECO's 18 functions added as new cells (``flow/eco_netlist.py``), not a new
  synthesis of the patched RTL. A new synthesis (35,046 cells) built the
  correlator's multipliers otherwise, and sign-off's netlist proof left 151 of
  their registers undecided. The equivalence checker proves both the patched
  synthesized netlist and the ECO's final netlist equal to the patched RTL
  (``make eco-equiv``), and sign-off's ``rtl`` check compares the final
  netlist with the patched RTL (``runs/l18_eco.rst``).
- The ECO took 18 spares from five groups. The spares left reach every cell
  within 141.9 um for NAND2, NOR2, AOI21 and inverters, 137.3 um for MUX2 and
  134.1 um for flops (134.1 um for all kinds in release 1.0), and take 1.90%
  of the cell area (1.95%).
- The three new flops stand outside the scan chains and take functional data
  during shift, so ``STATUS[4]`` and ``IRQ_ENABLE[4]`` are undefined after
  test mode until the chip reset; this is reasoned in the test notes and not
  simulated.
- The testbench sees ``STATUS[4]`` only through reads and ``irq``: it places a
  clear in the very cycle of the set and sees the bit stay, but a clear lost
  on its way to the core in that cycle would pass as well. The set cycle is
  judged against ``irq``'s rise, not against the bit.
- The reference model gives revision 0x01 only. Its scenario checks read
  ``STATUS[3:0]``, and the testbench checks the new bits against the interface
  specification.
- Release 1.1's ECO was timed at placement with estimated wires and after
  routing with extracted wires, without crosstalk, as release 1.0.
