S8: whole sign-off of Muslin-PRP4's L20
=======================================

S8 is the whole sign-off run of ``signoff/muslin4.toml`` on layout L20, in
every mode and corner, with ``--record``, at commit b88fab9 (the four-tone
testbench, cases and own-check patches merged), on the build in which L20 was
made again from the committed files. It took 62 minutes, 18 of them in the
faults check. Its 20 recorded figures are the rows ``muslin4`` of
``runs/signoff.csv``::

   SIGNOFF PASS muslin4: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  bench        16 of 16 items passed
   PASS  gatesim      22 of 22 items passed, 811 s
   PASS  slack        60 of 60 items passed, 446 s
   PASS  lvs          27 of 27 items passed, 1974 s
   PASS  drc          3 of 3 items passed, 2623 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       24 of 24 items passed, 1093 s
   figures: bench_point_cycles=120 bench_sample_cycles=2 synth_cells=38055 die_area_um2=5.7888e+06 core_area_um2=2.6402e+06 cell_area_um2=7.5844e+05 wire_length_um=2.3869e+06 power_mw=21.565 period_ns=8.333 setup_slack_ns=0.32886 hold_slack_ns=0.099194

The three classes of failure of S7 are gone: the bench and everything that
rests on its runs (coverage, mutants, gate-level simulation, power, IR and the
throughput goals) pass on the four-tone cases, the floorplan check and L20
agree on the column height, and the record now holds ``muslin4``. The faults
check ran 24 faults on copies of the project: five of the floorplan check, the
two pad-ring rules among them, twelve of the own checks with the chip's
expectations, and seven of the testbench and the core bench.

The own checks on the same files (``make muslin4-own-checks``) and the
hand-off comparison (``make muslin4-handoff-compare-views``)::

   CHECK scan PASS 8/8 8/8
   CHECK xreset PASS 0 0
   CHECK insertion PASS 2.548ns 3.5ns
   CHECK idle_power PASS 10.0% 15%
   CHECK ir_125 PASS 0.21% 2%
   CHECK decap PASS 83.6% 50%
   CHECK spares PASS 130.0um/2.19% 150um/1.5-3.0%/9x9
   CHECK utilization PASS 53.8% 49-57%
   CHECK bist_netlist PASS 0 0
   CHECK fill_coupling PASS setup+0.118ns/hold+0.063ns slack>=0ns
   handoff-compare slow_1p08V_125C: PASS, ... worst view minus flat +0.0288 ns
   handoff-compare typ_1p20V_25C: PASS, ... worst view minus flat +0.0264 ns
   handoff-compare fast_1p32V_m40C: PASS, ... worst view minus flat +0.0098 ns

The first hand-off comparison failed at every corner, with views up to 1.3 ns
easier than flat timing. Make had kept the hand-off netlist, LEF and SDC of L19
when L20 was built over it, because the final database's rule had no recipe
and make kept its old date. The rules got empty recipes (commit 23677e3), the
views were written again, and the comparison passed. A clean build was never
affected.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - S6 (release 1.1, L18)
     - S8 (Muslin-PRP4, L20)
   * - worst setup slack, all modes, slow (ns)
     - +0.296
     - +0.329 (shift), +0.460 (func)
   * - worst hold slack, slow and fast (ns)
     - +0.102
     - +0.099
   * - power on the workload, typical (mW)
     - 21.943
     - 21.565
   * - static IR drop at load (sign-off)
     - 0.063%
     - 0.062%
   * - cells at synthesis, logic cells
     - 33,761, 31,828
     - 38,055, 36,110
   * - standard-cell area, utilization
     - 673,260 um2, 53.7%
     - 758,445 um2, 53.8%
   * - die area (um2)
     - 5,308,416
     - 5,788,836
   * - wire length (um)
     - 2,045,432
     - 2,386,910
   * - clk_core insertion at slow (own check)
     - 2.351 ns
     - 2.548 ns
   * - idle power, decap, spares
     - 10.2%, 82.3%, 141.9 um and 1.90%
     - 10.0%, 83.6%, 130.0 um and 2.19%
   * - coverage, mutants
     - 100%, 100%; 96.7%, 90%
     - 100%, 100%; 96.7%, 85%

Each power figure is that of its own chip's workload run, so the two are not
a like-for-like comparison of the same load.

Not covered
-----------

- S8 is not a release run: it ran on the build in which L20 was made, without
  the release bars, and the die area is not yet a locked limit.
- Sign-off's extraction reads no database fill on L20 either; the own check
  ``fill_coupling`` stands in (``signoff/pending``).
- The pad's falling edge reaches the rising-edge registers 3.420 ns after the
  pad at slow (flow report of the ECO stage), 0.08 ns inside the 3.5 ns target
  and 0.19 ns later than on L17. The own insertion check times only each
  register's active edge, as for release 1.0.
