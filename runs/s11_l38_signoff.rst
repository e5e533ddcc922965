S11: whole sign-off of the power revision's closed layout L38
=============================================================

L38 is the closed layout of Muslin-PRP4's power revision (level ``muslin4_lp``):
the RTL patch of 0e6b0ca with 21 register-level clock gates, on Muslin-PRP4's
outline, pad ring and floorplan, with the ungated branch taken from the clock
trunk ahead of its tail buffer (26ac161). It was built in the level's folder by
``make muslin4_lp-handoff`` and equals the scratch build of the same commit byte
for byte (final DEF 059b199af3d9, final netlist 6f4205d829b1). S11 is the whole
run of ``signoff/muslin4_lp.toml`` on it with ``--record`` (``make
signoff-muslin4_lp-record`` at commit 26ac161, whose later commits up to 8a96a98 change only records, notes and CI steps), in every mode::

   PASS  faults       29 of 29 items passed, 1477 s
   SIGNOFF PASS muslin4_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: ... synth_cells=32888 die_area_um2=5.7888e+06 core_area_um2=2.6402e+06
     cell_area_um2=7.4673e+05 wire_length_um=2.2786e+06 power_mw=43.618 period_ns=8.333
     setup_slack_ns=0.87421 hold_slack_ns=0.1118 timed_endpoints=54804 exceptions=19
     excepted_endpoints=12814 max_delays_ns=103.33 multicycles=6 core_power_mw=31.709

.. figure:: m4lp_l38_layout.png
   :width: 600px

   L38's GDS with seal ring, fill hidden (``build/muslin4_lp/gds/muslin_chip.png``
   of ``make muslin4_lp-gds``, halved by ``flow/picture_scale.py``).

.. figure:: m4lp_l38_congestion.png
   :width: 600px

   Global-route use per gcell and layer on L38 (``flow/congestion_map.tcl`` on
   ``10_grouted.odb``, drawn by ``flow/congestion_png.py``). No gcell is over
   100%; Metal2 is full beside the tables' pin edges, as on L23.

S10, the first whole run on L27 with ``--record`` (commit c77f384), passed
every check up to LVS and was stopped in DRC when the machine ran out of
memory under the candidate layouts that ran beside it. L27 then failed the
level's insertion check on the filled extraction (3.558 ns), and L38 replaced
it, so S10 was not repeated.

Power
-----

Sign-off's power check in the workload's window (375.2 to 446.2 us, typical
corner, mode ``func``), split by ``make muslin4_lp-power-split`` against B1::

   power_mw 43.62, pad_power_mw 11.87, macro_power_mw 0.04, standard cells 31.71 mW
   registers 17.10, clock tree and gates 7.58, other logic 7.03 (L23: 25.55, 9.84, 8.16)
   correlator 12.90 (L23 18.04), phase engine 11.26 (17.93), tone generator 3.27 (3.14)

The goal ``core_power_mw`` is 31.709 mW against at most 32.7, 27.2% under
L23's 43.55 mW. The idle share by the own check's method is 12.8% of the
level's own load (L23: 9.5%).

Own checks and hand-off comparison
----------------------------------

The own checks ran with the level's expectations on S11's files, from a copy
of the level's source made by ``make muslin4_lp-src`` (the same patches), so
that sign-off's fault check could patch its own copy meanwhile::

   CHECK scan PASS 8/8 8/8
   CHECK xreset PASS 0 0
   CHECK insertion PASS 3.398ns 3.5ns
   CHECK idle_power PASS 12.8% 15%
   CHECK ir_125 PASS 0.18% 2%
   CHECK decap PASS 83.5% 50%
   CHECK spares PASS 146.6um/2.22% 150um/1.5-3.0%/9x9
   CHECK utilization PASS 53.4% 49-57%
   CHECK bist_netlist PASS 0 0
   CHECK fill_coupling PASS setup+0.885ns/hold+0.100ns slack>=0ns

The insertion check's table (nominal, scaled, filled, ns)::

   insertion: slow   rise     2.269   2.367   2.629
   insertion: slow   fall     2.987   3.087   3.398
   insertion: typ    rise     1.475   1.545   1.696
   insertion: typ    fall     1.917   1.992   2.160
   insertion: fast   rise     0.991   1.058   1.157
   insertion: fast   fall     1.290   1.365   1.456

``make muslin4_lp-handoff-compare-views``::

   handoff-compare slow_1p08V_125C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0124 ns
   handoff-compare typ_1p20V_25C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0088 ns
   handoff-compare fast_1p32V_m40C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0044 ns

``make muslin4_lp-equiv`` proved the placed netlist equal to the level's RTL::

   equiv: PASS, build/muslin4_lp/flow/8_placed.v equals the RTL

Worst paths
-----------

The least slack over sign-off's reported paths of each mode
(``build/signoff/muslin4_lp/timing/MODE/CORNER``)::

   func   slow  setup  +0.919  u_core.g_buffer_sram[0].u_sram.u_macro -> u_core.g_buffer_sram[0].u_sram.rdata[32]
   func   fast  hold   +0.112  u_core.u_tone_gen.g_mixer[1].g_channel[0].cos_q[11] -> u_core.u_correlator.g_channel[1].g_mixer[0].g_tone[1].g_used.sum_q[29]
   shift  slow  setup  +0.874  port_ready -> u_core.u_port_tx.hold[55]
   shift  fast  hold   +0.112  as func
   bist   slow  setup  +0.919  as func

The half-cycle path from the ``port_clk`` flop into ``port_valid``, the worst
``func`` path of L23, no longer binds, so finding W5's change was not taken in.

Against L23
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - S9 (L23)
     - S11 (L38)
   * - worst setup slack at slow (ns)
     - +0.427 (``func``), +0.523 (``shift``)
     - +0.919 (``func``), +0.874 (``shift``)
   * - worst hold slack at fast (ns)
     - +0.098
     - +0.112
   * - worst ``func`` setup path
     - ``port_clk`` flop to ``port_valid``
     - buffer bank 0 to its read register
   * - standard cells in the window (mW)
     - 43.55 (B1)
     - 31.709
   * - ``power_mw`` in the window (mW)
     - 55.46 (B1)
     - 43.618
   * - static IR drop (sign-off)
     - 0.072% at the whole run's power
     - 0.155% at the windowed power
   * - cells at synthesis (sign-off)
     - 38,055
     - 32,888
   * - cell area (um2)
     - 768,573
     - 746,734
   * - wire length (um)
     - 2,357,910
     - 2,278,562
   * - insertion, falling pad edge at slow, nominal / filled (ns)
     - 2.982 / 3.256
     - 2.987 / 3.398
   * - fill coupling, setup / hold (ns)
     - +0.361 / +0.100
     - +0.885 / +0.100
   * - mutants, overall / control
     - 29 of 30, 17 of 20
     - 28 of 30, 18 of 20

Not checked
-----------

- Sign-off's extraction reads no database fill (``signoff/pending``, row
  ``fill_coupling_muslin4_lp``, tried again on L38); the fill coupling check
  and the level's insertion check time the fill's load instead.
- The own idle-power and IR checks compute power by their own method, from the
  bench's activity on the netlist; only sign-off's figure is held against the
  power goal.
- The release bars were not applied: S11 is the closure's record run, not a
  release run.
