============================
Muslin-PRP release 2.0 notes
============================

Release 2.0 is Muslin-PRP4, the four-tone chip of the Muslin-PRP design: the
phase-ranging processor at ``NUM_TONES`` 4 with revision 0x02 of the register
bank, ten SRAMs (eight range-walk tables and the two buffer banks) and the
same 65 pads as release 1.x, on a die of 2,406 um square with seal ring and
fill. It is a full-mask chip with its own synthesis, outline, floorplan,
timing closure and sign-off, built from the same sources as releases 1.0 and
1.1, which stay in production and rebuild from the same checkout as before.

The release is commit 9217c4a, tagged ``v2.0``, which the release run R5
built from a clean checkout (Sign-off below). Its layout is L23, whose whole
sign-off run S9 recorded the figures that R5 repeated.

Changes from release 1.1
========================

Pins, pad cells, pad order and edges, clocks, modes, port budgets, SPI
frames, the record and the targets of the specification are those of release
1.1. The register fields that follow the tone count are given in the
interface specification (Muslin-PRP4).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``NUM_TONES``
     - 3
     - 4, each of the two complex mixers of a channel serving two tones
   * - SRAMs
     - six range-walk tables, two buffer banks
     - eight range-walk tables, two buffer banks
   * - ``ID``
     - 0x4D500203
     - 0x4D500204
   * - Register fields
     - ``UNWRAP_SHIFT`` s_1 and s_2, ``TONE_FREQ`` 0 to 2, ``REF_VALID`` of
       three tones, ``BIST.FAIL`` [23:16], tables 0 to 5
     - s_3 in ``UNWRAP_SHIFT[11:8]``, ``TONE_FREQ[3]`` at 0x0B,
       ``REF_VALID`` of four tones, ``BIST.FAIL`` [25:16], tables 0 to 7
   * - Dump to record, overrun poisoning window
     - 106 cycles, 53 pairs
     - 126 cycles, 62 pairs
   * - How the layout is made
     - metal-only ECO on release 1.0's L17, the interrupt's three flops
       made from spares
     - new synthesis (T6) and layout, the interrupt's three flops synthesized
       with the register bank and in the scan chains
   * - Die and core
     - 2,304 um square, core 1,521.12 x 1,523.34 um at (391.20, 389.34)
     - 2,406 um square, core 1,624.32 x 1,625.40 um at (390.72, 389.34),
       derived from T6 at 53% utilization
   * - Pad ring
     - release 1.0's rows of 1,664 um
     - the same pads in the same order, each bond pad scaled along its row
       to 1,766 um, with ``adc_lo[11]`` west of the die's middle and the
       ``clk_core`` pad between the high-gain column and the north bank
   * - Floorplan
     - two columns of three tables
     - two columns of four tables centred on the core, banks along the north
       and south edges, 88 um channels between the low-gain column and the
       banks
   * - Clock trees
     - buffer trees, as release 1.0's
     - inverter trees, with each register-level clock gate of ``clk_core``
       among its registers, so that the pad's falling edge reaches every
       register within the insertion target
   * - Repair and the metal fill
     - repair on the platform's wire estimates
     - the fill's derived load added to the wire estimates of placement,
       clock-tree and global-route repair
   * - Spare groups
     - 64 on a 190.1 x 190.4 um grid, 18 spares used by the ECO
     - 81 on a 9 x 9 grid of 180.5 x 180.6 um, none used
   * - Scan chains
     - eight of 658 and 659 flops
     - eight of 738 and 739 flops

The specification derives the outline, pad ring, floorplan, fill load and
clock tree (chapter Muslin-PRP4), and the design review table gives the
findings D1 to D5 of the chip's plan and C1 to C7 of its closure with the runs
that cover them.

Sign-off
========

The chip is signed off on its own configuration, ``signoff/muslin4.toml``,
which includes its locked limits ``signoff/muslin4.limits.toml``: release
1.0's modes, corners, crossings and port budgets, and since the chip's RTL
freeze (commit 6d56325) a goal of at most 5,788,836 um2 of die area.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Run
     - Commit
     - Result
   * - S8
     - b88fab9
     - whole sign-off run with ``--record`` on L20, the first full pass:
       ``SIGNOFF PASS muslin4: 30 passed``. L20 was not kept: the closure
       changed its flow (fill load in the estimates, inverter clock trees).
   * - S9a
     - c181f6a
     - whole sign-off run of L23 with ``--record``: failed on the fault
       check, because the floorplan check took every register clocked by
       an inverter for a falling-edge one (fixed in f0facba).
   * - S9
     - f0facba
     - whole sign-off run of L23 with ``--record``: ``SIGNOFF PASS
       muslin4: 30 passed; not applicable: frozen, rebuilt, levels,
       record``, the die goal passing. The own checks and the hand-off
       comparison passed on the same files. Its figures are the rows
       ``muslin4`` of ``runs/signoff.csv`` (``runs/s9_l23_signoff.rst``).
   * - R4, R4b
     - 57056fd, 717e6a7
     - releases 1.0 and 1.1 rebuilt from checkouts with every flow and make
       change of the chip: synthesized and final netlists, final DEFs and
       filled DEFs equal to R1's and R2's byte for byte, and no GDS layer
       different from the GDS built from the release commits.
   * - R5
     - 9217c4a
     - the release run: the chip built from a clean checkout of the release
       commit with an empty build folder (``make signoff-muslin4``), the
       whole sign-off run with the release bars: ``SIGNOFF PASS muslin4: 31
       passed; not applicable: frozen, rebuilt, levels``, every recorded
       figure equal to S9's, the die goal passing; the own checks and the
       hand-off comparison passed with S9's figures; netlists and DEFs equal
       to S9's build byte for byte, no GDS layer different. Releases 1.0 and
       1.1 built from the same commit: netlists and DEFs equal to R1's and
       R2's, no GDS layer different, and each signed off again on that
       build with its own target: ``SIGNOFF PASS muslin_eco: 32 passed`` and
       ``SIGNOFF PASS muslin: 31 passed`` (``runs/r5_release.rst``).

L23 is the closed layout: the fill's derived load in the wire estimates of
placement, clock tree and global-route repair, trees of inverters with each
register-level clock gate among its registers, and the frozen outline (commit
c8caf54's flow). The closure's commits are the frozen outline and its die goal
(RTL freeze 6d56325), the fill's load in the flow's estimates (b7beea5), both
clock edges inside the insertion target (c8caf54) and the floorplan check's
edge rule for inverter trees (f0facba). The first whole run of L23, S9a, had
failed on the fault check, because the floorplan check took every register
that an inverter clocks for a falling-edge one; f0facba traces each register's
edge from the clock pads instead. The closure's runs are recorded in
``runs/fill_load_muslin4.rst`` (L21, L23, the probe L24),
``runs/clk_edges_muslin4.rst`` (L21 to L23),
``runs/bank_registers_muslin4.rst`` (P1 to P3) and ``runs/r4b_releases.rst``
(R4b), the first pass in ``runs/l19_l20_muslin4.rst`` and
``runs/s8_l20_signoff.rst``. The hand-off package is built by ``make
muslin4-handoff`` into ``build/muslin4/handoff`` (``runs/r5_release.rst``).

RTL freeze of Muslin-PRP4: commit 6d56325, which copies in the chip's locked
limits with the die goal of 5,788,836 um2 (the 2,406 um die of
``flow/outline_muslin4.tcl``). ``muslin4/rtl.patch`` has not changed since; a
later change needs a reason from a report, a review or a failing test.

Release 2.0 was rebuilt and signed off again from the release commit of 2.1
with the same figures (``SIGNOFF PASS muslin4: 31 passed`` with the release
bars, R6, ``runs/r6_release.rst``).

One item stands open in ``signoff/pending`` for the chip:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Key
     - Item
   * - ``fill_coupling_muslin4``
     - tool: sign-off's extraction reads no database fill (L23's filled DEF,
       with 1,422,106 fill shapes, extracts to the same parasitics as its
       unfilled DEF), so its timing of the filled layout leaves the fill out.
       The own check ``fill_coupling`` stands in, with setup +0.361 ns and
       hold +0.100 ns at slow and fast in every mode with the fill's derived
       load and with the fill as grounded wires on L23.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Patches of Muslin-PRP4 (tone count, testbench, core bench, own
       checks) and its design file
     - ``muslin4/``, applied after release 1.1's patches by
       ``make muslin4-src``
   * - Outline, pad ring and chip settings
     - ``flow/outline_muslin4.tcl``, ``flow/pad_ring_scale.py``,
       ``flow/settings_muslin4.tcl``, ``mk/muslin4.mk``
   * - Four-tone test cases
     - ``tests/cases/muslin4/``, written by ``make muslin4-cases``
   * - Hand-off views: filled GDS with seal ring, LEF, Liberty and SPEF at
       slow, typical and fast, netlist with and without supply pins, SDC of
       each mode
     - built by ``make muslin4-handoff`` into ``build/muslin4/handoff/``,
       described in the integration notes (Hand-off views)
   * - Bonding table, pin timing, scan chains, BIST words, spare cells
     - integration notes (Muslin-PRP4 bonding table, Muslin-PRP4 pin timing,
       Muslin-PRP4 scan chains, Memory BIST, Spare cells), the tables
       written by ``make muslin4-bonding-table``,
       ``make muslin4-pin-timing-table`` and ``make muslin4-scan-chain-table``
   * - Spare-cell map
     - ``doc/spare_cells_muslin4.csv``, written by ``make muslin4-spare-map``
   * - Memory BIST simulation on the final netlist
     - the own check ``bist_netlist`` (``make muslin4-check-bist_netlist``)
   * - Test notes
     - ``doc/test.rst`` (Muslin-PRP4)

Nothing built is committed. ``make signoff-muslin4`` rebuilds the chip from
the committed files and runs its sign-off, own checks and hand-off
comparison.

Targets
=======

Figures of S9 on L23 and of the own checks and the hand-off comparison on the
same files, with release 1.1's for comparison (``runs/s9_l23_signoff.rst``).
The release run R5 repeated every figure of the last column
(``runs/r5_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 28 24 24

   * - Target
     - Specification
     - Release 1.1 (L18)
     - Release 2.0 (L23)
   * - Clock
     - 120 MHz at slow, hold at slow and fast, every mode
     - setup +0.296 ns, hold +0.102 ns
     - setup +0.427 ns (``func``), +0.523 ns (``shift``), hold +0.098 ns
   * - Timing with the fill's load
     - closed on the filled layout
     - +0.139 ns, +0.078 ns
     - +0.361 ns, +0.100 ns
   * - Point and sample rate
     - 120 cycles a point, 2 cycles a pair
     - 120 and 2.0 cycles
     - 120 and 2.0 cycles at four tones
   * - Cells
     - about 32,000 (limit 64,000)
     - 31,828 logic cells
     - 38,055 at synthesis
   * - Die
     - at most 5,308,416 um2 on release 1.x and 5,788,836 um2 on release
       2.0
     - 2,304 x 2,304 um
     - 2,406 x 2,406 um, 5,788,836 um2 (goal passed)
   * - ``clk_core`` insertion
     - 3.5 ns or less, both pad edges on release 2.0
     - 2.351 ns (active edge)
     - 2.982 ns (falling pad edge; rising 2.262 ns)
   * - Idle power
     - 15% or less of the 1 Mpt/s load
     - 10.2%
     - 9.5%
   * - Static IR drop
     - 1.6% at load, 2% at 1.25 times load
     - 0.063% and 0.17%
     - 0.072% and 0.21%
   * - Decap
     - half of the filler area
     - 82.3%
     - 84.0%
   * - Spare cells
     - within 150 um, about 2% of cell area
     - 141.9 um, 1.90%
     - 131.7 um, 2.16%
   * - Utilization
     - 53%
     - 53.7%
     - 54.2%
   * - Antennas, DRC, LVS
     - none, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - Scan
     - eight chains through every functional flop
     - 8 of 8 chains shift
     - 8 of 8 chains of 738 and 739 flops shift
   * - Memory BIST
     - passes, and flags a faulty SRAM
     - passes; stuck cells read ``BIST`` 0x00900002
     - passes; stuck cells in table 7 and bank 1 read ``BIST`` 0x02800002
       on the final netlist
   * - Coverage and mutants
     - 90% of lines and branches, mutant bars
     - 100% and 100%, 96.7% and 90%
     - 100% and 100%, 96.7% and 85%
   * - Hand-off views
     - port timing of the Liberty views no easier than sign-off's by more
       than 0.05 ns
     - at most 0.012 ns easier
     - at most 0.011 ns easier

Sign-off's power figure of S9 and R5, ``power_mw`` 21.08 mW, is the average
over the whole workload run of the testbench, whose first 375 us set the
registers up over SPI with no line active. Its configuration gives the power
check no window. In the workload's window of records at 1 Mpt/s (375.2 to
446.2 us) the same check reads 55.46 mW on L23, of which 43.55 mW are
standard cells, 11.87 mW pads and 0.04 mW SRAMs (run B1,
``runs/power_baseline_muslin4.rst``). Release 2.0's configuration, record and
build stay as they were.

What was not checked
====================

- Timing with the metal fill in sign-off's own extraction, which reads no
  database fill (``signoff/pending``). The own check stands in. Crosstalk
  through floating fill is not analysed, and no IR run includes the fill.
- Capture mode and ATPG. No pattern other than the shift check exists, and
  capture is not a timed mode.
- Gate-level simulation at four tones beyond sign-off's own and the BIST
  netlist check. The core bench runs on RTL only.
- Faults in the SRAMs other than single stuck-at bits in two memories of a
  run.
- The package and bond wires: pin timing and IR figures end at the bond
  pads.
- The probe L24, which showed the fill's load handled with the table
  columns at L19's place, was not signed off, and its detailed-route stage
  needed the probe's own settings to go on past two router markers
  (``runs/fill_load_muslin4.rst``).

Known limitations
=================

The main limitations for a user of the chip are below. Every open item and
known weakness is written out under Known weaknesses.

- The read registers of the buffer banks could not all stand at their pins,
  because the 88 um channels between the low-gain column and the banks leave
  one row of cells between the halos. The farthest is 228.8 um from its pin
  on L23, and the read paths keep +0.846 ns (banks) and +0.968 ns (tables)
  at slow in the flow's timing. A narrower halo at the column ends brought
  the registers nearer but cost setup and routing room, and was not kept.
- The falling edge of the ``clk_core`` pad sets the insertion delay: 2.982 ns
  at slow at the latest register, 0.52 ns inside the 3.5 ns target. The
  pad's own fall arc takes about 1 ns of it.
- The output pads are loaded beyond their Liberty capacitance limits by the
  board's 10 pF, inside their delay tables, as in release 1.x.
- The hand-off Liberty views cannot carry the chip's bounds without clock
  latency, and report a ``clk_core`` least period of 10.22 ns at slow that is
  not a requirement of the chip.
- Four mutants change nothing at the pins at four tones. The core bench
  checks each inside the core.

Known weaknesses
================

These are Muslin-PRP4's own, written down plainly; none is hidden by a waiver.
Those of release 1.0 hold for release 2.0 as well (release 1.0 notes, Known
weaknesses).

- The banks' read registers could not all stand in front of their pins: the 88
  um channels between the low-gain column and the banks leave one row between
  the halos, and the farthest read register is 228.8 um from its bank pin on
  L23 (182.4 um on L20, 65.8 um on release 1.0). The read paths keep +0.846 ns
  (banks) and +0.968 ns (tables) at slow in the flow's timing of L23. One
  floorplan attempt, a 30 um halo at the low-gain column's pinless ends,
  brought the farthest to 109.9 um at global route but lost 44 to 62 ps of
  setup and filled the end channels to 100% on Metal3, so it was not kept
  (``runs/bank_registers_muslin4.rst``). This stays open; what limits it is
  the channel height that the frozen outline leaves.
- The fill's load is in the flow's estimates from L20's fill check. On L23 the
  own check keeps +0.361 ns of setup, and on the probe L24 with the columns
  where L19 missed by 0.469 ns it keeps +0.429 ns; the L19 endpoint keeps +1.4
  to +1.5 ns on both, still driven by the same small gates, which repair found
  inside their slack and slew limits. L24 is a probe, not a signed-off layout:
  its route stage left router markers beside the high-gain column that the
  probe's own settings let it go past (``runs/fill_load_muslin4.rst``). Why
  L19 lost 1.9 ns more on that endpoint was not traced, since L19 was not
  rebuilt.
- The falling edge of the ``clk_core`` pad sets the insertion delay: 2.982 ns
  at slow (3.131 ns in the flow's report with the late derate), 0.52 ns inside
  the target. About 1 ns of it is the pad's own fall arc, which no tree can
  shorten. The inverter trees and the moved gates cost the worst ``func``
  path, the half-cycle port path, about 0.17 ns in the flow's timing against
  buffer trees on the same placement, and sign-off still keeps +0.427 ns there
  (``runs/clk_edges_muslin4.rst``).
- Four mutant survivors change no pin at four tones (release 1.0's three and a
  dump register of the correlator); the core bench checks each inside the core
  and each is planted there as a fault (``runs/m4_bench.rst``). Gate-level
  simulation at four tones is sign-off's own (S9); the core bench runs on RTL
  only.
