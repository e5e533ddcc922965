R5: release run of 2.0 on a clean rebuild
==========================================

R5 is the release run of Muslin-PRP 2.0, Muslin-PRP4. A fresh clone of the
release commit 9217c4a with an empty build folder, beside the project's own
checkout so that sign-off's lock check compares the locked limits as it does
for the project, ran
``make signoff-muslin4`` in an empty environment (only ``PATH``, ``HOME``,
``TERM``, ``TMPDIR``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set), at
the flow's pinned eight threads and four for fill, GDS and the own checks. It
patched the copy of the four-tone RTL, synthesized it, built L23 from the
floorplan to the filled GDS with seal ring, wrote the hand-off views, and ran
the whole sign-off of ``signoff/muslin4.toml`` with the release bars, the own
checks with the chip's expectations and the hand-off comparison::

   SIGNOFF PASS muslin4: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 250 s
   PASS  slack        60 of 60 items passed, 261 s
   PASS  gatesim      22 of 22 items passed, 550 s
   PASS  lvs          27 of 27 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 1098 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       26 of 26 items passed, 590 s
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_point_cycles=120 bench_sample_cycles=2 synth_cells=38055 die_area_um2=5.7888e+06 core_area_um2=2.6402e+06 cell_area_um2=7.6857e+05 wire_length_um=2.3579e+06 power_mw=21.08 period_ns=8.333 setup_slack_ns=0.42698 hold_slack_ns=0.098006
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
   exit 0 after 2650 s

The release bars compare every recorded figure with the rows ``muslin4`` of
``runs/signoff.csv``, which S9 wrote, and every one came out equal (record,
22 of 22 items). The goals check passed the die goal of the locked limits
(``die_area_um2`` at most 5,788,836), and the own checks and the hand-off
comparison give S9's figures to the last digit. The whole run took 44
minutes.

A first release run of the same commit (R5a, exit 0 after 2,970 s) stood in a
folder without the shared lock beside it, so its lock check was not
applicable (``SIGNOFF PASS muslin4: 30 passed; not applicable: lock, frozen,
rebuilt, levels``), with every other check, the record, the own checks and the
hand-off comparison as above and its netlists, DEFs and GDS equal to S9's in
the same way. R5 was therefore made again beside the project.

Rebuilt files against S9's
--------------------------

The synthesized, placed and final netlists and DEFs of the clean build equal
those of S9's build byte for byte (sha256, first 12 digits)::

   02cc3104f35b  build/muslin4/flow/synth/muslin_chip.v
   b14c7b741c4c  build/muslin4/flow/8_placed.def
   f9a9fcbd8472  build/muslin4/flow/final/muslin_chip.v
   56a29ae4e19a  build/muslin4/flow/final/muslin_chip.def
   15402dbd8c5e  build/muslin4/flow/final/muslin_chip_filled.def
   f9a9fcbd8472  build/muslin4/handoff/muslin_chip.v
   abbb17fd98ec  build/muslin4/handoff/muslin_chip_pg.v
   663d8908bc41  build/muslin4/handoff/muslin_chip.lef

The two final GDS files were compared by layer with ``flow/gds_xor.py``::

   gds_xor: 57 layers compared, 0 changed, 179 s

The build to the hand-off views took about ten minutes.

Releases 1.0 and 1.1 from the release commit
--------------------------------------------

A second fresh clone of 9217c4a beside the project, in the same empty
environment, ran the build part of ``make signoff-eco`` and release 1.0's
hand-off views, as R4 and R4b did, in 648 seconds (at a lower priority beside
R5's build)::

   release 1.0s final, filled and GDS files are unchanged by the 1.1 build

Synthesized and final netlists, final DEFs and filled DEFs, each equal to the
file of the same name in R1's and R2's builds::

   be0829e8768c  build/flow/synth/muslin_chip.v           R1, R2
   d4dfa76381d0  build/flow/final/muslin_chip.v           R1, R2
   dfad264e9e2f  build/flow/final/muslin_chip.def         R1, R2
   58da1ab632a9  build/flow/final/muslin_chip_filled.def  R1, R2
   8a2cc3537601  build/eco/synth/muslin_chip.v            R2
   d698c5cc64de  build/eco/final/muslin_chip.v            R2
   111f5588edcf  build/eco/final/muslin_chip.def          R2
   b5763fc4012b  build/eco/final/muslin_chip_filled.def   R2

Each GDS was compared by layer against a GDS built from a fresh clone of 2b0064d,
release 1.1's release commit, whose build also gave all eight hashes above::

   gds_xor: 57 layers compared, 0 changed, 216 s        release 1.0
   gds_xor: 57 layers compared, 0 changed, 216 s        release 1.1

Then, on the same build, one after the other, release 1.1's ``make signoff-eco``
and release 1.0's ``make signoff``::

   make signoff-eco
   release 1.0's final, filled and GDS files are unchanged by the 1.1 build
   SIGNOFF PASS muslin_eco: 32 passed; not applicable: rebuilt, levels
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 166 s
   PASS  faults       26 of 26 items passed, 776 s
   PASS  record       22 of 22 items passed, 0 s
   CHECK insertion PASS 2.351ns 3.5ns
   CHECK fill_coupling PASS setup+0.139ns/hold+0.078ns slack>=0ns
   equiv: PASS, build/eco/synth/muslin_chip.v equals the RTL
   equiv: PASS, build/eco/final/muslin_chip.v equals the RTL
   gds_xor: 57 layers compared, 13 changed, 232 s
   exit 0 after 3161 s

   make signoff
   SIGNOFF PASS muslin: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       19 of 19 items passed, 917 s
   PASS  record       22 of 22 items passed, 0 s
   CHECK insertion PASS 2.349ns 3.5ns
   CHECK fill_coupling PASS setup+0.136ns/hold+0.078ns slack>=0ns
   CHECK spares PASS 134.1um/1.95% 150um/1.5-3.0%
   handoff-compare slow_1p08V_125C: PASS, ... worst view minus flat +0.0123 ns
   handoff-compare typ_1p20V_25C: PASS, ... worst view minus flat +0.0122 ns
   handoff-compare fast_1p32V_m40C: PASS, ... worst view minus flat +0.0047 ns
   exit 0 after 3533 s

Every own check of either release and each hand-off comparison passed with the
figures of R2 and R3, and each release bar compared its 20 recorded figures with
S5's and S6's rows of ``runs/signoff.csv`` and found them equal. The 13 layers
that differ between the two GDS are those of ``l18_eco.rst``. Both runs went
one after the other, after R5's whole sign-off run had ended.

The fill rows of releases 1.0 and 1.1 were tried again on the same files
(R5a's rebuild of both releases, whose eight hashes are those above): the
filled DEFs (1,282,961 and 1,282,685 fill shapes) and the unfilled DEFs of
L17 and L18 extract to the same parasitics after the date line, so both
``tool:`` rows of ``signoff/pending`` stand.

Not covered
-----------

- The one open item of the chip, ``fill_coupling_muslin4`` in
  ``signoff/pending``, is a row of the own checks and matches no sign-off
  check, so the release bars leave it as it stands. The own check
  ``fill_coupling`` passed in R5 as above.
