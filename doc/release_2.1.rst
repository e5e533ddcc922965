============================
Muslin-PRP release 2.1 notes
============================

Release 2.1 is the power revision of Muslin-PRP4: the four-tone chip of
release 2.0 laid out again with 21 register-level clock gates, for
battery-powered scanners. It keeps release 2.0's function, register map,
``ID`` 0x4D500204, pins, pad ring, pad cells, bonding and 2,406 um die, so
that it replaces release 2.0 on the same board. It is signed off on its own
level, ``muslin4_lp``, and is built from Muslin-PRP4's copy of the sources
with the patches in ``muslin4_lp/`` into ``build/muslin4_lp``. Releases 1.0,
1.1 and 2.0 stay in production and rebuild from the same checkout as before.

The release is commit d1dc4a3, tagged ``v2.1``, which the release run R6
built from a clean checkout (Sign-off below). Its layout is L38, whose whole
sign-off run S11 recorded the figures that R6 repeated.

Changes from release 2.0
========================

Function, registers, pins, clocks, modes, budgets and every target of the
chapter Muslin-PRP4 of the specification stay as they are. What changes is
the clock gating of the two largest units, the clock tree that follows from
it, and the standard-cell power at the sustained 1 Mpt/s load, which the
level's locked limits hold to at most 32.7 mW in the workload's window of
records (the specification, Muslin-PRP4 power revision).

- **Register-level clock gates** (RTL patch ``muslin4_lp/rtl.patch``, the
  level's RTL freeze 0e6b0ca). 21 gates from the ungated branch replace the
  load enables of the correlator's samples, partial products, products, sums
  and dump registers, and of the phase engine's dump copy, point banks,
  corrected phases, record fields and references. Each is enabled by its
  root gate's enable ANDed with its group's load condition, formed in the
  clock and reset unit, so that a group takes exactly the edges that its root
  gate and its load enable let through before. The gates take 2,816 of the
  5,905 registers. Synthesis gives 32,916 cells against 38,083, since the
  gated registers lose their enable multiplexers.
- **Operand holding in the mixers.** The mixers' two stages, which had no
  load enable, now take only the two edges after a sample is loaded, which
  holds their operands and products between samples (correlator other logic
  -1.06 mW).
- **Clock tree** (``flow/settings_muslin4_lp.tcl``; options of
  ``flow/cts.tcl`` that only this level sets). The ungated branch is taken
  from the trunk ahead of the tail buffer, and the root gates' trees are
  balanced 0.15 ns under the slowest and padded with pairs of ``inv_2``, so
  that the falling pad edge reaches the latest register 3.398 ns after the
  pad at slow on the filled extraction, inside the 3.5 ns target.
- **Checks.** The level's insertion check times both pad edges on the filled
  extraction; the core bench checks that every register behind a new gate
  and every tone-table output takes its reset value and that no new gate
  passes an edge while idle; the scan check holds the chains at Muslin-PRP4's
  lengths. The sign-off configuration ``signoff/muslin4_lp.toml`` adds faults
  for each (``scan_chain_lengths``, ``tone_table_unreset``,
  ``dump_gate_open``).
- **Pads** keep release 2.0's cells. ``port_clk`` toggles into the board's
  10 pF without a pause and takes 9.5 of the 11.9 mW of pads.

The scan chains keep their pins and lengths; on L38 the falling-edge
``port_clk`` flop ends chain 2 rather than chain 1 (integration notes,
Muslin-PRP4 power revision scan chains).

Power split, before and after
-----------------------------

Sign-off's power check in the workload's window (375.2 to 446.2 us, typical
corner, mode ``func``), split by ``scripts/power_split.py`` from sign-off's
per-instance report: release 2.0's L23 in run B1
(``runs/power_baseline_muslin4.rst``) and L38 in S11
(``runs/s11_l38_signoff.rst``), in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 2.0 (L23, B1)
     - Release 2.1 (L38, S11)
     - Change
   * - Registers
     - 25.55
     - 17.10
     - -8.45 (-33.1%)
   * - Clock tree and gates
     - 9.84
     - 7.58
     - -2.26 (-22.9%)
   * - Other logic
     - 8.16
     - 7.03
     - -1.13 (-13.8%)
   * - **Standard cells** (goal at most 32.7)
     - **43.55**
     - **31.71**
     - **-11.84 (-27.2%)**
   * - Pads
     - 11.87
     - 11.87
     - 0
   * - SRAMs
     - 0.04
     - 0.04
     - 0
   * - Total in the window
     - 55.46
     - 43.62
     - -11.84 (-21.4%)
   * - Correlator
     - 18.04
     - 12.90
     - -5.14 (-28.5%)
   * - Phase engine
     - 17.93
     - 11.26
     - -6.67 (-37.2%)
   * - Tone generator
     - 3.14
     - 3.27
     - +0.13 (+4.2%)

At idle the standard cells take 3.30 mW on either layout by the own check's
method, so the idle share of the load rises from 9.5% to 12.8% only because
the load falls (integration notes, Muslin-PRP4 power revision, Power).

Closure
=======

Sign-off's per-instance power of L23 in the window (B1) put 36.0 of its
43.55 mW of standard cells in the correlator and the phase engine, most of it
at the clock pins of load-enable registers. The revision's RTL patch
(0e6b0ca) gives the 21 largest register groups of the two units
register-level clock gates from the ungated branch, each enabled by its root
gate's enable ANDed with the group's load condition in place of the
registers' load enable, and holds the mixers' operands between samples. The
registers behind the gates made the ungated branch one gate and its root
buffer deeper, so the clock tree takes that branch from the trunk ahead of its
tail buffer and balances the root gates' trees 0.15 ns under it (3baf9f8,
26ac161). L38 is the closed layout (``runs/l25_l39_muslin4_lp.rst``). Its
whole sign-off run S11, with ``--record`` at commit 26ac161, ended in
``SIGNOFF PASS muslin4_lp: 30 passed; not applicable: frozen, rebuilt,
levels, record``, and the own checks and the hand-off comparison passed on
the same files (``runs/s11_l38_signoff.rst``).

RTL freeze of the power revision: commit 0e6b0ca, whose
``muslin4_lp/rtl.patch`` L38 and S11 were built from, at the level's first
full pass. A later change needs a reason from a report, a review or a failing
test.

Sign-off
========

The chip is signed off on its own configuration, ``signoff/muslin4_lp.toml``,
which includes the level's locked limits ``signoff/muslin4_lp.limits.toml``:
Muslin-PRP4's limits and die goal, the power check's window of records at
1 Mpt/s, and the goal ``core_power_mw`` (``power_mw - pad_power_mw -
macro_power_mw``) of at most 32.7 mW.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Run
     - Commit
     - Result
   * - B1
     - 0caea4c
     - sign-off's power check in the window on release 2.0's L23: 55.46 mW,
       43.55 mW of standard cells, the baseline.
   * - S10
     - c77f384
     - whole run with ``--record`` on L27, stopped in DRC by lack of memory;
       L27 then failed the filled insertion check and was not kept.
   * - S11
     - 26ac161
     - whole sign-off run of L38 with ``--record``: ``SIGNOFF PASS
       muslin4_lp: 30 passed; not applicable: frozen, rebuilt, levels,
       record``, the die goal and the power goal passing. The own checks and
       the hand-off comparison passed on the same files. Its figures are the
       rows ``muslin4_lp`` of ``runs/signoff.csv``
       (``runs/s11_l38_signoff.rst``).
   * - R4c
     - 5456f81
     - releases 1.0, 1.1 and 2.0 rebuilt after the revision's changes: 13
       netlists and DEFs equal to R5's byte for byte, release 2.0's GDS
       unchanged in every layer (``runs/r4c_releases.rst``).
   * - R6
     - d1dc4a3
     - the release run: the chip built from a clean checkout of the release
       commit with an empty build folder in an empty environment (``make
       signoff-muslin4_lp``), the whole sign-off run with the release bars:
       ``SIGNOFF PASS muslin4_lp: 31 passed; not applicable: frozen,
       rebuilt, levels``, every recorded figure equal to S11's, the die goal
       and the power goal passing; the own checks and the hand-off comparison
       passed with S11's figures; netlists and DEFs equal to S11's build byte
       for byte, no GDS layer different, the hand-off views equal to S11's.
       Releases 1.0, 1.1 and 2.0 rebuilt from the same commit and signed off
       again with their own targets (``runs/r6_release.rst``).

Open items in ``signoff/pending`` that concern the release:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Key
     - Item
   * - ``fill_coupling_muslin4_lp``
     - tool: sign-off's extraction reads no database fill (L38's filled DEF,
       with 1,421,780 fill shapes, extracts to the same parasitics as its
       unfilled DEF), so its timing of the filled layout leaves the fill out.
       The own check ``fill_coupling`` stands in, with setup +0.885 ns and
       hold +0.100 ns at slow and fast in every mode with the fill's derived
       load and with the fill as grounded wires on L38, and the level's
       insertion check times ``clk_core`` on the filled extraction.

The row ``release_gds_layers_1x``, which R4c had left open (the layer
comparison of releases 1.0's and 1.1's GDS rebuilt after the revision's
changes), was closed by R6: both GDS of the release commit's build show no
changed layer against a build of release 1.1's release commit 2b0064d.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Patches of the revision (RTL, core bench, own checks, tone bench)
       and its design file
     - ``muslin4_lp/``, applied after release 1.1's and Muslin-PRP4's
       patches by ``make muslin4_lp-src``
   * - Clock-tree settings
     - ``flow/settings_muslin4_lp.tcl``, ``mk/muslin4_lp.mk``
   * - Hand-off views: filled GDS with seal ring, LEF, Liberty and SPEF at
       slow, typical and fast, netlist with and without supply pins, SDC of
       each mode, and the comparison of the views' port timing with flat
       timing
     - built by ``make muslin4_lp-handoff`` into
       ``build/muslin4_lp/handoff/``, compared by ``make
       muslin4_lp-handoff-compare-views``
   * - The fit on release 2.0's board: LEF, pad ring and pins against
       release 2.0's
     - ``make muslin4_lp-board-check`` (``flow/board_compare.py``)
   * - Power, static IR, insertion, spare cells, BIST words, pin timing
       against release 2.0, scan chains
     - integration notes (Muslin-PRP4 power revision, its pin timing and
       scan chains), the tables written by ``make
       muslin4_lp-pin-timing-table`` and ``make muslin4_lp-scan-chain-table``
   * - Spare-cell map
     - ``doc/spare_cells_muslin4_lp.csv``, written by ``make
       muslin4_lp-spare-map``
   * - Test notes
     - ``doc/test.rst`` (Muslin-PRP4, release 2.1)

Nothing built is committed. ``make signoff-muslin4_lp`` rebuilds the chip
from the committed files and runs its sign-off with the release bars, its own
checks and its hand-off comparison.

Targets
=======

Figures of S11 on L38 and of the own checks and the hand-off comparison on
the same files, with release 2.0's for comparison (``runs/s11_l38_signoff.rst``,
``runs/s9_l23_signoff.rst``). The release run R6 repeated every figure of the
last column (``runs/r6_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 28 24 24

   * - Target
     - Specification
     - Release 2.0 (L23)
     - Release 2.1 (L38)
   * - Standard-cell power at 1 Mpt/s
     - at most 32.7 mW in the window (level's goal)
     - 43.55 mW (B1)
     - 31.709 mW (goal passed)
   * - Clock
     - 120 MHz at slow, hold at slow and fast, every mode
     - setup +0.427 ns (``func``), +0.523 ns (``shift``), hold +0.098 ns
     - setup +0.919 ns (``func``), +0.874 ns (``shift``), hold +0.112 ns
   * - Timing with the fill's load
     - closed on the filled layout
     - +0.361 ns, +0.100 ns
     - +0.885 ns, +0.100 ns
   * - Cells
     - about 32,000 (limit 64,000)
     - 38,055 at synthesis
     - 32,888 at synthesis
   * - Die
     - at most 5,788,836 um2
     - 2,406 x 2,406 um (goal passed)
     - 2,406 x 2,406 um (goal passed)
   * - ``clk_core`` insertion
     - 3.5 ns or less, both pad edges
     - 2.982 ns nominal, 3.256 ns filled (I1)
     - 2.987 ns nominal, 3.398 ns filled (falling pad edge)
   * - Idle power
     - 15% or less of the 1 Mpt/s load
     - 9.5%
     - 12.8%
   * - Static IR drop
     - 1.6% at load, 2% at 1.25 times load
     - 0.072% (whole-run power) and 0.21%
     - 0.155% (windowed power) and 0.18%
   * - Decap
     - half of the filler area
     - 84.0%
     - 83.5%
   * - Spare cells
     - within 150 um, about 2% of cell area
     - 131.7 um, 2.16%
     - 146.6 um, 2.22%
   * - Utilization
     - 53%
     - 54.2%
     - 53.4%
   * - Antennas, DRC, LVS
     - none, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - Scan
     - eight chains through every functional flop
     - 8 of 8 chains of 738 and 739 flops shift
     - 8 of 8 chains of 738 and 739 flops shift
   * - Memory BIST
     - passes, and flags a faulty SRAM
     - stuck cells in table 7 and bank 1 read ``BIST`` 0x02800002 on the
       final netlist
     - the same
   * - Coverage and mutants
     - 90% of lines and branches, mutant bars
     - 100% and 100%, 29 of 30 and 17 of 20
     - 100% and 100%, 28 of 30 and 18 of 20 (bars 26 and 14)
   * - Hand-off views
     - port timing of the Liberty views no easier than flat timing by more
       than 0.05 ns
     - at most 0.011 ns easier
     - at most 0.0124 ns easier
   * - Fit on release 2.0's board
     - the same pins, pad places and budgets
     - (the reference)
     - the same LEF, pads and DEF pins; every pin-timing margin positive

What was not checked
====================

- Timing with the metal fill in sign-off's own extraction, which reads no
  database fill (``fill_coupling_muslin4_lp`` in ``signoff/pending``). The own
  fill-coupling check and the level's filled insertion check stand in.
  Crosstalk through floating fill is not analysed, and no IR run includes
  the fill.
- Idle power in sign-off: its power check judges only the workload's window.
  The idle figure is the own check's computation from the bench's activity.
- Capture mode and ATPG, as on release 2.0. Only the shift of every chain is
  simulated, now with every new gate open through its test enable.
- Gating the engine's channel chains (normalize, vector, scale and range
  walk): it took 3.3 mW more off on the trial layout L29 but broke the
  insertion target on the filled extraction, so it was not built into L38.
- The package and bond wires: pin timing and IR figures end at the bond
  pads.

Known limitations
=================

The main limitations for a user of the chip are below. Every open item and
known weakness is written out under Known weaknesses.

- The insertion keeps 0.102 ns to the 3.5 ns limit on the filled extraction
  at slow, against 0.244 ns on L23.
- The falling-edge ``port_clk`` flop ends chain 2 on L38 (chain 1 on L23), so
  a tester program that counts shift cycles per chain must use L38's table.
- The ``port_clk`` pad's delay is 0.23 ns longer at slow than on release 2.0,
  and the least hold margin at ``port_ready`` at fast falls from +0.306 to
  +0.271 ns against the same budget.
- The output pads are loaded beyond their Liberty capacitance limits by the
  board's 10 pF, inside their delay tables, as in release 2.0.
- Four mutants survive sign-off's chip-level mutant runs with the revision
  (19, 101, 25 and 112 of ``runs/m4lp_bench.rst``): the core bench catches
  19, 101 and 25, and 112 is equivalent by enumeration of its step counter;
  a proof by induction of 112 on the whole module did not finish in 10
  minutes.

Known weaknesses
================

These are the power revision's own, written down plainly; none is hidden by a
waiver. Those of release 2.0 (release 2.0 notes, Known weaknesses) and of
release 1.0 (release 1.0 notes, Known weaknesses) hold for release 2.1 as
well.

- On release 2.1's L38 the falling-edge ``port_clk`` flop ends scan chain 2,
  not chain 1 as on L23, and the ``port_clk`` pad's delay is 0.23 ns longer at
  slow; every pin-timing margin stays positive against the same budgets
  (integration notes, Muslin-PRP4 power revision pin timing).
- The power revision's insertion keeps 0.102 ns to the 3.5 ns limit on the
  filled extraction at slow (L38), against 0.244 ns on L23; every register on
  the ungated branch lies within 0.15 ns of the latest. Trials that did not
  gain are in ``runs/l25_l39_muslin4_lp.rst``.
- The engine's channel chains (normalize, vector, scale and range walk) keep
  their load enables on the engine's root gate. Gating them took 3.3 mW more
  off (L29) but put the insertion over the limit with the fill's load.
- Mutant survivor 112 (the radix-4 multiply's step counter) is equivalent by
  an enumeration of the control's states; sign-off's prover left it undecided
  (``runs/m4lp_bench.rst``). A revision gate held open only while its root
  gate is open, on registers whose input does not move at the extra edges, is
  seen by no check.
- ``port_ready``'s hold delay can stand ahead of the half-cycle path's join
  (W5a to W5i), but L38 does not carry the change, which had no routed and
  signed-off pass (``runs/w5_port_ready_hold.rst``).
- The 162 spare flops take every edge of the ungated branch and draw 1.6 mW in
  the window, about 5% of the revision's standard-cell power.
