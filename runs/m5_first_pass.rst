Muslin-PRP5: first synthesis, floorplan, clock structure and first full pass
=============================================================================

Muslin-PRP5 (level ``muslin5``) is release 2.1's design at ``NUM_TONES`` 5 with
twelve SRAMs. This record covers T7, its first synthesis, L40 to L43, its first
layouts, the clock-tree trials K17 to K36 and the column trials P4 to P6, the
whole sign-off runs S12 of L42 and S13 of L43, and B2, the power split of S12
against release 2.1. Every run used the flow's eight threads.

First synthesis (T7)
--------------------

``make muslin5-synth`` on the five-tone RTL at 0716c71::

   cells 39840
   registers 6825
   area 2337017.337
   worst slack -1.3796

The area holds the 65 pads (936,000 um2) and twelve SRAMs (753,298 um2), so
647,719 um2 of standard cells, 18.6% above release 2.1's 546,340 um2, and
39,763 standard cells, 21.1% above. Sign-off counts 39,810 cells
(``synth_cells``), half of the limit of 80,000 and 0.5% under the estimate of
40,000. The slack is synthesis's estimate with ideal clocks on the CORDIC
iteration path, as at four tones (-1.257 ns on T6); repair closes it in the
layout. ``make muslin5-synth-units`` counts the units against release 2.1's RTL
synthesized the same way (flat cells and area are those of the flat
synthesis)::

   Unit                     Cells 2.1  Cells 5t  Growth  Flops 2.1  Flops 5t  Area 2.1  Area 5t
   correlator                  11,614    16,152  +39.1%      1,797     2,325   183,273  247,594
   phase_engine                14,257    15,077   +5.8%      2,661     2,903   238,449  255,334
   tone_gen                     3,116     4,482  +43.8%        226       306    37,086   52,164
   reg_bank                     1,474     1,649  +11.9%        312       348    25,438   28,427
   sram_512x16 (read regs)        152       190  +25.0%        128       160     6,474    8,092
   mem_bist                       532       586  +10.2%         49        51     7,116    7,710
   other units                  1,967     1,972   +0.3%        732       732    47,241   47,281
   total                       33,112    40,108  +21.1%      5,905     6,825   545,077  646,602

The outline was derived from T7 at 53% with release 2.1's post-layout factor
of 1.3668 (specification, chapter Muslin-PRP5, Outline): a 2,542 um die and a
core of 1,758.72 x 1,761.48 um at (391.20, 389.34).

Floorplan (L40)
---------------

L40 laid out the planned floorplan with the columns centred on the core
(``column_centre_y`` 879.00) and release 2.1's clock structure (candidate A).
The floorplan check passed every rule on the placed DEF, the two flat tables
included. Placed timing at slow was +0.907 ns in ``func`` and ``bist`` and
+0.582 ns in ``shift``. Global route ended with one gcell edge over by one
track with free tracks left, the tightest gcell 97% full at die (1,426, 1,296)
in the east band (``m5_l40_congestion.png``): Metal2 is full along the
low-gain column's pin edge, as on Muslin-PRP4, and the channels around the
flat tables stay below 100% on every layer. The floorplan was kept.

The clock-tree stage read 3.688 ns for the pad's falling edge at slow, 0.234
ns over release 2.1's 3.454 ns. ``flow/clock_segments.tcl`` traced the latest
pin through the correlator's dump gate, whose 746 registers spread over
1,386 x 1,622 um, and five levels behind it. Detailed routing then left two
Metal2 spacing markers after six calls, between ``A_ADDR[5]`` and
``A_BIST_ADDR[5]`` of high-gain tables 1 and 2 at the column's pin edge, and
the flow stopped::

   route: detailed routing call 6, 2 markers, 0 antenna nets
   violation type: Metal Spacing  srcs: net:net3722 net:net10236  on Layer Metal2
   violation type: Metal Spacing  srcs: net:net3724 net:net10237  on Layer Metal2

Column trials (P4 to P6)
------------------------

The same flow with the columns one row north (P4, 881.36), two rows south (P5,
873.80) and two rows north (P6, 885.14), through detailed routing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Column centre
     - Router
     - Insertion at the tree stage, routed (ns)
   * - P4
     - 881.36
     - one marker left after four calls; stopped
     - 3.655, not routed
   * - P5
     - 873.80
     - clean after the first call
     - 3.585, 3.270
   * - P6
     - 885.14
     - clean after the third call
     - 3.472, 3.203

P6's place was kept for L41 to L43; the router ended clean on it in every
later layout.

Clock structure (K17 to K36, L41, L42)
--------------------------------------

Twenty runs of the clock-tree stage alone on the placements of L40 and P6 (K33 to K36)
tried three options of ``flow/cts.tcl`` (cloning gates per square of their
registers, a tree of the gates' own, the tree builder's skew bound) against
the pad's falling edge at slow. The stage's estimate moved by up to 0.18 ns
with the placement alone, so the best two were taken through routing and fill:

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates cloned per
     - Own tree
     - Skew bound (ns)
     - Tree stage (ns)
   * - K17
     - 450 um
     - no
     - 0.1
     - 4.108
   * - K18
     - 700 um
     - no
     - 0.1
     - 3.720
   * - K19
     - 450 um
     - no
     - 0.25
     - 3.562
   * - K20
     - -
     - no
     - 0.25
     - 3.589
   * - K21
     - 700 um
     - no
     - 0.25
     - 3.680
   * - K22
     - -
     - yes
     - 0.1
     - 3.822
   * - K23
     - 700 um
     - yes
     - 0.1
     - not finished
   * - K24
     - -
     - yes
     - 0.25
     - 3.574
   * - K25
     - 450 um
     - yes
     - 0.25
     - 3.500
   * - K26
     - 300 um
     - yes
     - 0.25
     - 3.470
   * - K27
     - 450 um
     - yes
     - 0.4
     - 3.529
   * - K28
     - 300 um
     - no
     - 0.25
     - 3.535
   * - K29
     - 200 um
     - yes
     - 0.25
     - 3.404
   * - K30
     - 200 um
     - no
     - 0.25
     - 3.543
   * - K31
     - 250 um
     - yes
     - 0.25
     - 3.506
   * - K32
     - 200 um
     - yes
     - 0.1
     - 3.573
   * - K33 (P6)
     - 200 um
     - yes
     - 1.0
     - 3.688
   * - K34 (P6)
     - 200 um
     - yes
     - 0.5
     - 3.581
   * - K35 (P6)
     - 200 um
     - no
     - 1.0
     - 3.721
   * - K36 (P6)
     - 300 um
     - yes
     - 1.0
     - 3.787

Loosening the skew bound past 0.25 ns let the root gates' trees, which the
stage then pads by their mean, become the slowest, and did not lower the
maximum.

.. list-table:: Candidates through routing and fill
   :header-rows: 1

   * - Layout
     - Candidate
     - Tree stage
     - Flow's report, routed
     - Flow's extraction, no derate (mark 3.05)
     - Filled extraction (limit 3.5)
   * - L41
     - B: clones per 200 um, own tree, skew 0.25
     - 3.629
     - 3.318
     - 3.160, missed
     - 3.544, failed (195 pin edges over)
   * - L42
     - C: clones per 300 um, own tree, skew 0.25
     - 3.472
     - 3.203
     - 3.050, passed
     - 3.383, passed

L42's latest pin, by segment (``make muslin5-clock-segments``, late derate
included)::

   u_pad_clk_core/p2c                       fall 1.459
   clock_gate_root/A (trunk, 998 um)             1.717
   u_gate_dump.u_cell_clone_2/CLK (gate tree)    2.573
   u_gate_dump.u_cell_clone_2/GCLK               2.773
   dump_q[106]/CLK (tree behind the gate)        3.203

``flow/insertion_mark.tcl`` reads 3.160 ns on L41 and fails (exit 1), and
3.050 ns on L42 and passes. The filled check reads the gap from the flow's
extraction to the filled one as 0.384 ns on L41 and 0.333 ns on L42, against
0.411 ns on release 2.1.

First full pass (S12 on L42, S13 on L43)
----------------------------------------

L42 went on from the clock tree through routing, the ECO stage, fill, seal
ring, GDS and hand-off views (``make muslin5-handoff`` at bb32a42). Eight scan
chains of 854 and 853 flops run through every functional flop and every
gate's test enable. The whole run ``signoff run signoff/muslin5.toml`` in
every mode gave::

   SIGNOFF FAIL muslin5 (not signed off): 28 passed; failed: electrical, faults, record; not applicable: frozen, rebuilt, levels

.. list-table:: Failing items of S12, by class and cause
   :header-rows: 1

   * - Check
     - Item
     - Cause
     - Fix
   * - electrical
     - fanout, every mode and corner: ``rebuffer8160/Y`` drives 10 pins, at most 8
     - the clock-tree stage's setup repair left an inverter with ten loads
       (nine BIST data pins of bank 1 and a buffer)
     - the ECO stage moves half the loads of a net over the chip's fanout limit
       behind a buffer (c928e23, fc21c78); L43
   * - faults
     - ``spare_group_moved``: the spare check passed with group 3_3 moved onto
       group 0_0
     - on the 10 x 10 grid every cell stays within 150 um of a group without
       3_3, and the check counted the grid's groups by name
     - the chip's spare check holds each group within a pitch of its grid
       point (764.1 um on the fault, at most 170.9 um on L42); fc21c78
   * - record
     - no row for ``muslin5`` in ``runs/signoff.csv``
     - the chip's first whole run
     - S13 ran with ``--record``

L43 is L42 with the ECO stage's fanout repair: one buffer, ``eco_fanout_0``,
and the same netlist and DEFs otherwise up to the ECO stage. S13, the whole
run with ``--record`` at fc21c78, gave::

   SIGNOFF PASS muslin5: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: bench_workload_from_ns=6.1069e+05 bench_workload_to_ns=6.8168e+05 bench_point_cycles=120
     bench_sample_cycles=2 bench_idle_from_ns=35881 bench_idle_to_ns=95720 synth_cells=39810
     die_area_um2=6.4618e+06 core_area_um2=3.098e+06 cell_area_um2=8.8157e+05 wire_length_um=2.5813e+06
     power_mw=51.946 period_ns=8.333 setup_slack_ns=0.5066 hold_slack_ns=0.090503 timed_endpoints=63437
     exceptions=19 excepted_endpoints=14556 max_delays_ns=103.33 multicycles=6 core_power_mw=40.054

Setup is +0.507 ns at slow in ``func``, ``shift`` and ``bist`` (from the
``port_clk`` flop, and ``port_ready``, to the transmitter's hold register),
hold +0.091 ns at fast. Static IR is 0.193% on VDD and 0.188% on VSS against
1.6%, no net breaks an antenna rule, DRC (863 rules with density) and LVS
(164,373 instances, 50,787 nets, 51 ports) are clean, the netlist is proved
equal to the synthesized one (6,828 registers, 1,488 macro inputs), coverage
is 100% of 1,334 lines and 674 branches, mutants 29 of 30 and 18 of 20, and
the 32 faults fail as each should. Sign-off's size check counts 38,333 cells,
buffers and ties aside, and judges them against 1.5 times the configuration's
``cells`` (120,000); the 39,810 of the synthesis are within the 80,000 that
the chip's limits name. The S12 and S13 figures are equal but for the cell
area and wire length of the added buffer.

The own checks with the chip's expectations, on L43 (``make
muslin5-own-checks``)::

   CHECK scan PASS 8/8 8/8
   CHECK xreset PASS 0 0
   CHECK insertion PASS 3.383ns 3.5ns
   CHECK idle_power PASS 14.7% 15%
   CHECK ir_125 PASS 0.21% 2%
   CHECK decap PASS 83.6% 50%
   CHECK spares PASS 126.8um/2.33% 150um/1.5-3.0%/10x10
   CHECK utilization PASS 52.8% 49-57%
   CHECK bist_netlist PASS 0 0
   CHECK fill_coupling PASS setup+0.482ns/hold+0.105ns slack>=0ns

The clock's pass mark (``make muslin5-clock-mark``) passes at 3.050 ns, the
floorplan check passes every rule on the placed and the final DEF (the
farthest bank read register 156.4 um from its pin, the spares' farthest cell
132.6 um), the placed netlist is proved equal to the RTL (``make
muslin5-equiv``), and the hand-off comparison passes at every corner (views
at most 0.013 ns easier than flat timing). Sign-off's extraction of L43's
filled DEF (1,699,360 fill shapes) and of its unfilled DEF give the same
parasitics line for line after the date, so the row
``fill_coupling_muslin5`` joins ``signoff/pending`` and the own check stands
in.

Power in the workload's window (B2)
-----------------------------------

``make muslin5-power-split`` split S12's power check (610.7 to 681.7 us of the
workload run at 1 Mpt/s, typical corner) against sign-off's power check of
release 2.1's layout L38, run in a checkout of its release commit (375.2 to
446.2 us)::

   Group                  L38     muslin5   difference
   registers              17.10   20.23     +3.14 (+18.3%)
   clock tree and gates    7.58   10.65     +3.06 (+40.4%)
   other logic             7.03    9.17     +2.14 (+30.5%)
   standard cells         31.71   40.05     +8.34 (+26.3%)
   pads                   11.87   11.84     -0.03 (-0.2%)
   SRAMs                   0.04    0.05     +0.01 (+23.8%)
   total                  43.62   51.95     +8.33 (+19.1%)

S13's power figures are S12's to the last digit (``power_mw`` 51.946,
``core_power_mw`` 40.054), since the one buffer of L43 serves the BIST path,
which the workload does not exercise.

By unit the correlator grew by 5.26 mW (+40.7%), the phase engine by 1.09 mW
(+9.7%), the tone generator by 0.99 mW (+30.3%) and the spare cells by 0.67
mW (100 groups against 81). The idle share is 14.7% of the chip's own load
(own check ``idle_power``), against 12.8% on release 2.1, inside the 15%
target by 0.3 points.

Open for closure
----------------

- ``fill_coupling_muslin5`` in ``signoff/pending`` (tool: sign-off's
  extraction reads no database fill); the own check stands in.
- The clock's margin: 3.050 ns against the pass mark of 3.05 ns on the flow's
  extraction and 0.117 ns to the 3.5 ns limit on the filled one, with the
  tree stage's estimate moving by up to 0.18 ns with the placement alone.
- The idle share, 14.7% against at most 15%, and the clock tree's share of
  the window's power, 10.65 mW (+40.4% over L38), from the clones and the
  gates' own tree.
- The banks' read registers up to 156.4 um from their pins.
- The outline joins the locked limits as a goal at the RTL freeze (die
  6,461,764 um2, 2,542 um square); the RTL is release 2.1's at five tones with
  no fix, and no freeze is declared yet.
- Not run: gate-level simulation of the final netlist beyond sign-off's
  ``gatesim`` and the own BIST and reset checks; the release bars, which
  need the limits' goal and a release run.

Pictures
--------

``m5_l40_placed.png`` and ``m5_l43_placed.png`` are the placed DEFs of L40
and L43 drawn by ``make muslin5-picture``; ``m5_l40_congestion.png`` and
``m5_l43_congestion.png`` the global-route use per gcell and layer of L40 and
L43 (``make muslin5-congestion``); ``m5_l43_layout.png`` the GDS of L43 with
seal ring, fill hidden (``make muslin5-gds``). Each was reduced by
``flow/picture_scale.py``.
