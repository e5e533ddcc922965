S9: whole sign-off of Muslin-PRP4's closed layout L23
=====================================================

L23 is Muslin-PRP4's closed layout: the flow of commit c8caf54 (the fill's load
in the wire estimates, inverter clock trees with each register-level gate among
its registers) on the frozen outline, at the flow's eight threads. It was built
again from the committed files into an empty build folder at commit c181f6a
(synthesis to hand-off views in 9 minutes 51 seconds) and wrote the same ECO
figures as the L23 of ``clk_edges_muslin4.rst``: setup +0.232 ns (``func``) and
+0.369 ns (``shift``), hold +0.041 ns, 47,163 standard cells of 768,573 um2,
utilization 54.2%. Global routing ended without overflow (tightest gcell 92%),
and the router's loop ended after its second call with no marker and no
antenna.

.. figure:: m4_l23_layout.png
   :width: 600px

   L23's GDS with seal ring, fill hidden (``build/muslin4/gds/muslin_chip.png``
   of ``make muslin4-gds``, halved by ``flow/picture_scale.py``).

.. figure:: m4_l23_congestion.png
   :width: 600px

   Global-route use per gcell and layer on L23 (``flow/congestion_map.tcl`` on
   ``10_grouted.odb``, drawn by ``flow/congestion_png.py``). No gcell is over
   100%; Metal2 is full beside the tables' pin edges and between the halos.

S9a: the first whole run
------------------------

The first whole run of ``signoff/muslin4.toml`` with ``--record`` on this build
(commit c181f6a, ``make signoff-muslin4-record``) passed every check but one::

   ERROR faults       20 of 25 items passed, 829 s
           error core_moved: the command fails without the fault: make[1]: *** [mk/muslin4.mk:91: muslin4-check-floorplan] Error 1
   SIGNOFF FAIL muslin4 (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The five faults of the floorplan check failed because the check failed on the
unfaulted final DEF::

   FAIL  scan chain ends: chain 2 has a falling-edge flop before a rising-edge one

The check took a register for a falling-edge one when an inverter drives its
clock pin, which held for buffer trees only. With inverter trees an inverter
drives every register's clock pin. Commit f0facba reads each scan register's
edge from the polarity of its clock net, traced from the clock pads through
the tree's buffers and inverters, the clock gates and the clock muxes, and
fails on a register that the trace reaches at no polarity or at both. L23's
final and placed DEFs then pass (``every chain reaches its port mux, 1
falling-edge flops last``), as do the final DEFs of releases 1.0 and 1.1 from
a rebuild of 2b0064d. A new fault, ``falling_edge_mid_chain``, clocks a
register in the middle of chain 3 from the inverted clock of the ``port_clk``
flop, and the check fails on it::

   FAIL  scan chain ends: chain 3 has a falling-edge flop before a rising-edge one

S9
--

S9 is the whole run again at commit f0facba on the same build, with
``--record`` (``make signoff-muslin4-record``)::

   SIGNOFF PASS muslin4: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  bench        16 of 16 items passed, 335 s
   PASS  slack        60 of 60 items passed, 497 s
   PASS  gatesim      22 of 22 items passed, 871 s
   PASS  lvs          27 of 27 items passed, 1763 s
   PASS  drc          3 of 3 items passed, 2334 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       26 of 26 items passed, 880 s
   figures: bench_point_cycles=120 bench_sample_cycles=2 synth_cells=38055 die_area_um2=5.7888e+06 core_area_um2=2.6402e+06 cell_area_um2=7.6857e+05 wire_length_um=2.3579e+06 power_mw=21.08 period_ns=8.333 setup_slack_ns=0.42698 hold_slack_ns=0.098006

It took 58 minutes. The goals check passed the die goal (``die_area_um2``
5.7888e+06, at most 5.7888e+06), and coverage and mutants gave 100% of lines
and branches, 96.7% of all mutants and 85% in control logic, as in S8.

Its 20 figures are the rows ``muslin4`` of ``runs/signoff.csv``. The faults
check ran 26 faults on copies of the project, among them ``clock_trunk_weak``
(the insertion check over 3.5 ns on the falling edge) and
``falling_edge_mid_chain``.

The own checks (``make muslin4-own-checks``) and the hand-off comparison
(``make muslin4-handoff-compare-views``) on the same files::

   CHECK scan PASS 8/8 8/8
   CHECK xreset PASS 0 0
   CHECK insertion PASS 2.982ns 3.5ns
   CHECK idle_power PASS 9.5% 15%
   CHECK ir_125 PASS 0.21% 2%
   CHECK decap PASS 84.0% 50%
   CHECK spares PASS 131.7um/2.16% 150um/1.5-3.0%/9x9
   CHECK utilization PASS 54.2% 49-57%
   CHECK bist_netlist PASS 0 0
   CHECK fill_coupling PASS setup+0.361ns/hold+0.100ns slack>=0ns
   handoff-compare slow_1p08V_125C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0113 ns
   handoff-compare typ_1p20V_25C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0089 ns
   handoff-compare fast_1p32V_m40C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0043 ns

Worst paths
-----------

The worst path of each mode at slow and fast, from sign-off's timing reports
of S9 (``build/signoff/muslin4/timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, the least slack over the reported paths)::

   mode   corner  check  slack (ns)  path (group)
   func   slow    setup  +0.427  u_clock_reset.port_clk_q -> u_port_tx.port_valid (clk_core)
   func   slow    hold   +0.394  u_correlator.run_gap -> u_correlator.hold_gap (clk_core)
   func   fast    setup  +2.566  u_clock_reset.port_clk_q -> u_port_tx.port_valid (clk_core)
   func   fast    hold   +0.098  u_adc_capture.u_sync_point.u_stage2 -> u_adc_capture.store[0][24] (adc_clk)
   shift  slow    setup  +0.523  port_ready -> u_port_tx.hold[11] (scan_clk)
   shift  slow    hold   +0.394  u_correlator.run_gap -> u_correlator.hold_gap (scan_clk)
   shift  fast    setup  +3.054  port_ready -> u_port_tx.hold[11] (scan_clk)
   shift  fast    hold   +0.098  u_adc_capture.u_sync_point.u_stage2 -> u_adc_capture.store[0][24] (scan_clk)
   bist   slow    setup  +0.427  as func
   bist   slow    hold   +0.394  as func
   bist   fast    setup  +2.566  as func
   bist   fast    hold   +0.098  as func

Every name lies under ``u_core``.

``bist`` times the same paths as ``func``. The worst ``func`` path is the
half-cycle path from the falling-edge ``port_clk`` flop to ``port_valid``, as
on L17 and L20. The worst ``shift`` setup path runs from ``port_ready``, whose
budget in shift mode leaves it the least margin. The worst hold path at fast
is the ADC capture's synchronizer into the capture store, in ``adc_clk``.

Against S8
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - S8 (L20)
     - S9 (L23)
   * - worst setup slack at slow (ns)
     - +0.329 (``shift``), +0.460 (``func``)
     - +0.427 (``func``), +0.523 (``shift``)
   * - worst hold slack, slow and fast (ns)
     - +0.099
     - +0.098
   * - power on the workload, typical (mW)
     - 21.565
     - 21.080
   * - static IR drop at load (sign-off)
     - 0.062% (``VDD``), 0.056% (``VSS``)
     - 0.072% (``VDD``, 0.864 mV), 0.067% (``VSS``)
   * - standard-cell area, utilization
     - 758,445 um2, 53.8%
     - 768,573 um2, 54.2%
   * - wire length (um)
     - 2,386,910
     - 2,357,910
   * - timed and excepted endpoints
     - 54,754 and 12,824
     - 54,749 and 12,798
   * - cells at synthesis, die area
     - 38,055, 5,788,836 um2 (not a limit)
     - 38,055, 5,788,836 um2 (goal passed)
   * - faults check
     - 24 of 24
     - 26 of 26 (``clock_trunk_weak``, ``falling_edge_mid_chain`` added)
   * - clk_core insertion at slow (own check)
     - 2.548 ns, active edge only
     - 2.982 ns, both pad edges (rising 2.262 ns)
   * - timing with the fill's load (own check)
     - +0.118 ns, +0.063 ns
     - +0.361 ns, +0.100 ns
   * - idle power, decap
     - 10.0%, 83.6%
     - 9.5%, 84.0%
   * - spares, IR at 1.25 times load
     - 130.0 um and 2.19%, 0.21%
     - 131.7 um and 2.16%, 0.21%
   * - hand-off views, most easier than flat (ns)
     - 0.029
     - 0.011
   * - farthest bank read register (floorplan check)
     - 182.4 um
     - 228.8 um
   * - coverage, mutants
     - 100%, 100%; 96.7%, 85%
     - 100%, 100%; 96.7%, 85%

Each power figure is that of the chip's own workload run on its layout.

Not covered
-----------

- Sign-off's extraction reads no database fill on L23 either (its filled DEF,
  with 1,422,106 fill shapes, and its unfilled DEF extract to the same
  parasitics, equal after the date line to S9's typical parasitics); the own
  check ``fill_coupling`` stands in (``signoff/pending``).
- The banks' read registers stand up to 228.8 um from their pins on L23
  (floorplan check on the final DEF; 182.4 um on L20). The read paths keep
  +0.846 ns at the banks and +0.968 ns at the tables at slow
  (``make muslin4-read-paths`` on the flow's extraction; +0.862 and
  +1.066 ns on L20), and the floorplan trial that brought the registers
  nearer was not kept (``bank_registers_muslin4.rst``).
- S9 is not the release run. It ran on the build in which L23 was made again;
  the release run R5 repeats it from a clean checkout.
