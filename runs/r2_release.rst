R2: release run of 1.1 on a clean rebuild
==========================================

R2 is the release run of Muslin-PRP 1.1. A fresh clone of commit 2b0064d with an
empty build folder ran ``make signoff-eco`` in an empty environment (only
``PATH``, ``HOME``, ``TERM``, ``TMPDIR``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set), at the flow's pinned 8 threads and 4 for fill, GDS and
the own checks. In 60 minutes it synthesized release 1.0's RTL, built L17 from
the floorplan to the filled GDS, hashed release 1.0's built files, applied the
patches to a copy, ran the ECO stage, filled L18, merged its GDS with the seal
ring, wrote its hand-off views, hashed release 1.0's files again, and ran the
whole sign-off of ``signoff/muslin_eco.toml`` with the release bars, the own
checks with release 1.1's expectations, the hand-off comparison, the
equivalence of the patched netlists with the patched RTL and the layer
comparison of the two GDS::

   release 1.0's final, filled and GDS files are unchanged by the 1.1 build
   SIGNOFF PASS muslin_eco: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       11 of 11 items passed, 272 s
   PASS  faults       26 of 26 items passed, 853 s
   PASS  record       22 of 22 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51
   CHECK scan PASS 8/8 8/8
   CHECK xreset PASS 0 0
   CHECK insertion PASS 2.351ns 3.5ns
   CHECK idle_power PASS 10.2% 15%
   CHECK ir_125 PASS 0.17% 2%
   CHECK decap PASS 82.3% 50%
   CHECK spares PASS 141.9um/1.90% 150um/1.5-3.0%
   CHECK utilization PASS 53.7% 49-57%
   CHECK bist_netlist PASS 0 0
   CHECK fill_coupling PASS setup+0.139ns/hold+0.078ns slack>=0ns
   handoff-compare slow_1p08V_125C: PASS, ... worst view minus flat +0.0124 ns
   handoff-compare typ_1p20V_25C: PASS, ... worst view minus flat +0.0122 ns
   handoff-compare fast_1p32V_m40C: PASS, ... worst view minus flat +0.0047 ns
   equiv: PASS, build/eco/synth/muslin_chip.v equals the RTL
   equiv: PASS, build/eco/final/muslin_chip.v equals the RTL
   gds_xor: 57 layers compared, 13 changed, 170 s
   CHECK gds_xor PASS Metal1.drawing,...,Metal5.filler Metal1-Metal5,Via1-Via4
   exit 0 after 3607 s

The release bars compare every recorded figure with the rows ``muslin_eco`` of
``runs/signoff.csv``, which S6 wrote: all 20 came out equal. The rebuilt L17
is that of R1 and S5 (final DEF, filled DEF and netlist equal byte for byte),
and the rebuilt L18 is that of S6 (final DEF, filled DEF and netlist equal
byte for byte). The 25 hashes of release 1.0's final, filled, GDS, fill and
stamp files were the same before and after the 1.1 build. The 13 layers that
differ and their areas are those of ``runs/l18_eco.rst``.

The one open item of each release, ``fill_coupling`` and ``fill_coupling_eco``
in ``signoff/pending``, is a row of the own checks and matches no sign-off
check, so the release bars leave it as it stands.

Against S5
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - S5 and R1 (L17)
     - R2 (L18)
     - Change
   * - worst setup slack, all modes, slow (ns)
     - +0.293
     - +0.296
     - +0.003
   * - worst hold slack, slow and fast (ns)
     - +0.101
     - +0.102
     - +0.000
   * - power on the workload, typical (mW)
     - 21.943
     - 21.943
     - +0.001
   * - static IR drop at load, VDD (sign-off)
     - 0.0632%
     - 0.0633%
     - +0.0001
   * - static IR drop at 1.25 times load (own check)
     - 0.17%
     - 0.17%
     - 0
   * - timing with the fill's load, setup and hold (ns)
     - +0.136, +0.078
     - +0.139, +0.078
     - +0.003, 0
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     -
   * - spare cells used, of 640
     - 0
     - 18
     - +18
   * - nets routed again
     -
     - 51
     -
   * - wire length (um)
     - 2,040,318
     - 2,045,432
     - +5,115 (+0.25%)
   * - spares' reach, share of cell area
     - 134.1 um, 1.95%
     - 141.9 um, 1.90%
     - +7.8 um, -0.05

Release 1.0 after the 1.1 build
-------------------------------

R3 ran release 1.0's ``make signoff`` on the same tree right after R2, in the
same empty environment, so on release 1.0's build as the 1.1 build left it.
Make found release 1.0's layout, fill and GDS up to date and built only its
hand-off views, which R2 had not needed. In 56 minutes the whole sign-off run
of ``signoff/muslin.toml`` with the release bars, release 1.0's own checks and
its hand-off comparison gave release 1.0's figures::

   SIGNOFF PASS muslin: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       19 of 19 items passed, 934 s
   PASS  record       22 of 22 items passed, 0 s
   CHECK insertion PASS 2.349ns 3.5ns
   CHECK spares PASS 134.1um/1.95% 150um/1.5-3.0%
   CHECK fill_coupling PASS setup+0.136ns/hold+0.078ns slack>=0ns
   handoff-compare slow_1p08V_125C: PASS, ... worst view minus flat +0.0123 ns
   exit 0 after 3359 s

Every recorded figure of release 1.0 came out equal to S5's record, and the
other seven own checks gave R1's figures, so building release 1.1 left
release 1.0 signed off as it was.
