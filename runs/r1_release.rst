R1: release run on a clean rebuild
==================================

R1 is the release run of Muslin-PRP 1.0. A fresh clone of commit e593c56 with
an empty build folder ran ``make signoff`` in an empty environment (only
``PATH``, ``HOME``, ``TERM``, ``TMPDIR``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set), at the flow's pinned 8 threads. It synthesized the RTL,
built the layout from the floorplan to the filled GDS with seal ring, wrote
the hand-off views, ran the whole sign-off with the release bars, the own
checks and the hand-off comparison, in 52 minutes::

   SIGNOFF PASS muslin: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       19 of 19 items passed, 753 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=33743 die_area_um2=5.3084e+06 core_area_um2=2.3172e+06
     cell_area_um2=6.7326e+05 wire_length_um=2.0403e+06 power_mw=21.943 period_ns=8.333
     setup_slack_ns=0.29294 hold_slack_ns=0.10144 ...

The release bars compare every recorded figure with ``runs/signoff.csv``,
which S5 wrote from the layout L17. All 20 recorded figures came out equal
to the record, setup +0.293 ns and hold +0.101 ns among them. The rebuilt
layout is L17 itself. The final DEF, the filled DEF and the final netlist are
byte for byte those of S5, and the merged GDS differs from S5's only in the
dates of its 328 library and cell header records; every other record is
equal. No input was missing from the checkout and no order was left open.

The project's one open item, ``fill_coupling`` in ``signoff/pending``, is a
row of its own checks and does not match a sign-off check, so the release
bars leave it as it stands. The own checks on the rebuilt database gave the
figures of S5's database::

   CHECK scan PASS 8/8 8/8
   CHECK xreset PASS 0 0
   CHECK insertion PASS 2.349ns 3.5ns
   CHECK idle_power PASS 10.2% 15%
   CHECK ir_125 PASS 0.17% 2%
   CHECK decap PASS 82.3% 50%
   CHECK spares PASS 134.1um/1.95% 150um/1.5-3.0%
   CHECK utilization PASS 53.7% 49-57%
   CHECK bist_netlist PASS 0 0
   CHECK fill_coupling PASS setup+0.136ns/hold+0.078ns slack>=0ns

and the hand-off views passed their comparison at every corner::

   handoff-compare slow_1p08V_125C: PASS, ... worst view minus flat +0.0123 ns
   handoff-compare typ_1p20V_25C: PASS, ... worst view minus flat +0.0122 ns
   handoff-compare fast_1p32V_m40C: PASS, ... worst view minus flat +0.0047 ns

A continuous-integration run of ``make check`` from a clean clone of commit
884b7c9, with an empty environment, passed in 6 minutes 41 seconds.
