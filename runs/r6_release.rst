R6: release run of 2.1 on a clean rebuild
=========================================

R6 is the release run of Muslin-PRP 2.1, the power revision of Muslin-PRP4
(level ``muslin4_lp``). A fresh clone of the release commit d1dc4a3 (tag
``v2.1``) with an empty build folder, beside the project's own checkout so
that sign-off's lock check compares the locked limits as it does for the
project, ran ``make signoff-muslin4_lp`` in an empty environment (only
``PATH``, ``HOME``, ``TERM``, ``TMPDIR``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set), at the flow's pinned eight threads and four for fill, GDS
and the own checks. It patched the level's copy of the RTL, synthesized it,
built L38 from the floorplan to the filled GDS with seal ring, wrote the
hand-off views, and ran the whole sign-off of ``signoff/muslin4_lp.toml`` with
the release bars, the own checks with the level's expectations and the
hand-off comparison::

   SIGNOFF PASS muslin4_lp: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  lock         3 of 3 items passed, 1 s
   PASS  power        5 of 5 items passed, 1002 s
   PASS  lvs          27 of 27 items passed, 1859 s
   PASS  drc          3 of 3 items passed, 2215 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       29 of 29 items passed, 1378 s
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_workload_from_ns=3.7522e+05 bench_workload_to_ns=4.4623e+05 bench_point_cycles=120
     bench_sample_cycles=2 bench_idle_from_ns=33351 bench_idle_to_ns=93180 synth_cells=32888
     die_area_um2=5.7888e+06 core_area_um2=2.6402e+06 cell_area_um2=7.4673e+05 wire_length_um=2.2786e+06
     power_mw=43.618 period_ns=8.333 setup_slack_ns=0.87421 hold_slack_ns=0.1118 timed_endpoints=54804
     exceptions=19 excepted_endpoints=12814 max_delays_ns=103.33 multicycles=6 core_power_mw=31.709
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
   handoff-compare slow_1p08V_125C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0124 ns
   handoff-compare typ_1p20V_25C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0088 ns
   handoff-compare fast_1p32V_m40C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0044 ns
   exit 0

Every check of the configuration passed; the other 24 are in the run's log as
in S11. The release bars compared every recorded figure with the rows
``muslin4_lp`` of ``runs/signoff.csv``, which S11 wrote, and every one came
out equal (record, 23 of 23 items). The goals check passed the die goal
(``die_area_um2`` at most 5,788,836) and the power goal (``core_power_mw``
31.709 against at most 32.7). The own checks and the hand-off comparison give
S11's figures to the last digit. The whole target took 93 minutes, from the
patched copy to the last comparison.

Rebuilt files against S11's
---------------------------

The synthesized, placed and final netlists and DEFs of the clean build equal
those of S11's build in the project's folder byte for byte (sha256, first 12
digits)::

   264d206fc3f5  build/muslin4_lp/flow/synth/muslin_chip.v
   15039c0d8f22  build/muslin4_lp/flow/8_placed.v
   2e0e41157a78  build/muslin4_lp/flow/8_placed.def
   6f4205d829b1  build/muslin4_lp/flow/final/muslin_chip.v
   059b199af3d9  build/muslin4_lp/flow/final/muslin_chip.def
   e558bb1aef1f  build/muslin4_lp/flow/final/muslin_chip_filled.def
   6f4205d829b1  build/muslin4_lp/handoff/muslin_chip.v
   98c0b4e7b2fb  build/muslin4_lp/handoff/muslin_chip_pg.v
   663d8908bc41  build/muslin4_lp/handoff/muslin_chip.lef

The two final GDS files were compared by layer with ``flow/gds_xor.py``::

   gds_xor: 57 layers compared, 0 changed, 378 s
   CHECK gds_xor PASS none Metal1-Metal5,Via1-Via4

Hand-off package
----------------

``build/muslin4_lp/handoff`` of R6 holds the GDS with seal ring and fill (equal
to the final GDS), the LEF, the netlist with and without supply pins, Liberty
and SPEF at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
SDC of ``func``, ``shift`` and ``bist``, and the comparison tables under
``compare/``. Against S11's build: the LEF, both netlists, the three Liberty
views and the three SDC files are equal byte for byte, the three SPEF files
are equal after their date line, and the three comparison tables are equal.

The LEF is equal byte for byte to release 2.0's (663d8908bc41). ``make
muslin4_lp-board-check`` compared the revision's LEF, pad ring and DEF pins with
release 2.0's build of L23, on S11's files and on R6's::

   board: PASS, the same 51 LEF pins, 65 pads, 222 corner and filler cells, 51 DEF pins, die 2406 x 2406 um as the chip it replaces

and failed on a copy of the LEF with ``adc_clk``'s pin moved up by 10 um, and on
a copy of the final DEF with pad ``u_pad_adc_hi_1`` moved up by 10 um (exit 1
each)::

   board: LEF pin adc_clk: {... ('Metal5', (70.0, 781.0, 140.0, 851.0))]} against {... ('Metal5', (70.0, 771.0, 140.0, 841.0))]}
   board: FAIL, 1 differences; the chip has 51 LEF pins, 65 pads, 222 corner and filler cells, 51 DEF pins, die 2406 x 2406 um
   board: pad u_pad_adc_hi_1: ('sg13g2_IOPadIn', 140000, 1128000, 'FW') against ('sg13g2_IOPadIn', 140000, 1118000, 'FW')
   board: FAIL, 1 differences; the chip has 51 LEF pins, 65 pads, 222 corner and filler cells, 51 DEF pins, die 2406 x 2406 um

The pin-timing table of the integration notes (Muslin-PRP4 power revision pin
timing) was written by ``make muslin4_lp-pin-timing-table`` from S11's views
and comparison, which equal R6's, against release 2.0's views of L23.

Idle power of L23 (Q1)
----------------------

For the integration notes' idle row of release 2.0, the own check
``idle_power`` ran on L23's build in the project's folder (made at 3e2950e,
with R4c's hashes) before the release commit (``make
muslin4-check-idle_power``)::

   idle_power: idle from 33.3 to 93.2 us, standard cells 3.30 mW (sequential 1.10, combinational 0.13, clock 2.02); SRAMs 0.00 mW and pads 9.50 mW left out
   idle_power: workload from 375.2 to 446.2 us, standard cells 34.66 mW (sequential 16.50, combinational 8.10, clock 10.10); SRAMs 0.04 mW and pads 11.80 mW left out
   CHECK idle_power PASS 9.5% 15%

against R6's and S11's on L38::

   idle_power: idle from 33.3 to 93.2 us, standard cells 3.30 mW (sequential 1.11, combinational 0.12, clock 2.03); SRAMs 0.00 mW and pads 9.50 mW left out
   idle_power: workload from 375.2 to 446.2 us, standard cells 25.76 mW (sequential 11.10, combinational 6.99, clock 7.74); SRAMs 0.04 mW and pads 11.80 mW left out

Sign-off's extraction and the fill, tried again
-----------------------------------------------

OpenROAD's extraction with sign-off's rules and cut resistances, run on R6's
unfilled final DEF, gives parasitics equal line for line after the date line to
sign-off's typical parasitics of R6, which sign-off extracted from the filled
DEF with its 1,421,780 fill shapes (``FILLS`` section). Sign-off's extraction
still reads no database fill, so the row ``fill_coupling_muslin4_lp`` of
``signoff/pending`` stands.

Releases 1.0, 1.1 and 2.0 from the release commit
-------------------------------------------------

A second fresh clone of d1dc4a3 beside the project, in the same empty
environment, built release 1.0 to its hand-off views (``make gds handoff``),
release 1.1's patched copy, ECO and hand-off views (``make eco-src eco-synth
eco-handoff``) and release 2.0 to its hand-off views (``make
muslin4-handoff``), at a lower priority beside R6's build. Its synthesized,
placed and final netlists, final DEFs and filled DEFs equal the files of the
same name in R4c's and R5's builds (and so R1's, R2's and S9's) byte for
byte::

   be0829e8768c  build/flow/synth/muslin_chip.v
   d4dfa76381d0  build/flow/final/muslin_chip.v
   dfad264e9e2f  build/flow/final/muslin_chip.def
   58da1ab632a9  build/flow/final/muslin_chip_filled.def
   8a2cc3537601  build/eco/synth/muslin_chip.v
   d698c5cc64de  build/eco/final/muslin_chip.v
   111f5588edcf  build/eco/final/muslin_chip.def
   b5763fc4012b  build/eco/final/muslin_chip_filled.def
   02cc3104f35b  build/muslin4/flow/synth/muslin_chip.v
   b14c7b741c4c  build/muslin4/flow/8_placed.def
   f9a9fcbd8472  build/muslin4/flow/final/muslin_chip.v
   56a29ae4e19a  build/muslin4/flow/final/muslin_chip.def
   15402dbd8c5e  build/muslin4/flow/final/muslin_chip_filled.def
   f9a9fcbd8472  build/muslin4/handoff/muslin_chip.v
   abbb17fd98ec  build/muslin4/handoff/muslin_chip_pg.v
   663d8908bc41  build/muslin4/handoff/muslin_chip.lef

A third fresh clone, of 2b0064d, the commit that release 1.1's release run R2
built, made releases 1.0 and 1.1 in the same way (``make gds
handoff``, then ``make eco-src eco-synth eco-handoff``), and gave the same
eight hashes of releases 1.0 and 1.1. Each GDS of the release commit's build
was compared by layer with ``flow/gds_xor.py``: releases 1.0 and 1.1 against
that build of 2b0064d, release 2.0 against the build of L23 in the project's
folder (made at 3e2950e, with the hashes above)::

   gds_xor: 57 layers compared, 0 changed, 355 s        release 1.0
   gds_xor: 57 layers compared, 0 changed, 502 s        release 1.1
   gds_xor: 57 layers compared, 0 changed, 415 s        release 2.0

This closes the layer comparison of releases 1.0's and 1.1's GDS that R4c had
left open (``release_gds_layers_1x``).

Then, on the release commit's build, one after the other and after R6 had
ended, release 2.0's ``make signoff-muslin4``, release 1.1's ``make
signoff-eco`` and release 1.0's ``make signoff``, each its chip's whole
sign-off with the release bars, own checks and hand-off comparison::

   make signoff-muslin4
   SIGNOFF PASS muslin4: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1931 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       26 of 26 items passed, 1082 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=38055 die_area_um2=5.7888e+06 cell_area_um2=7.6857e+05 wire_length_um=2.3579e+06
     power_mw=21.08 period_ns=8.333 setup_slack_ns=0.42698 hold_slack_ns=0.098006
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
   handoff-compare slow_1p08V_125C: PASS, ... worst view minus flat +0.0113 ns
   handoff-compare typ_1p20V_25C: PASS, ... worst view minus flat +0.0089 ns
   handoff-compare fast_1p32V_m40C: PASS, ... worst view minus flat +0.0043 ns
   exit 0 after 3899 s

   make signoff-eco
   release 1.0's final, filled and GDS files are unchanged by the 1.1 build
   SIGNOFF PASS muslin_eco: 32 passed; not applicable: rebuilt, levels
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       11 of 11 items passed, 452 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       26 of 26 items passed, 1228 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=33761 die_area_um2=5.3084e+06 cell_area_um2=6.7326e+05 wire_length_um=2.0454e+06
     power_mw=21.943 period_ns=8.333 setup_slack_ns=0.29568 hold_slack_ns=0.10165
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
   gds_xor: 57 layers compared, 13 changed, 281 s
   exit 0 after 4443 s

   make signoff
   SIGNOFF PASS muslin: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       19 of 19 items passed, 1471 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=33743 die_area_um2=5.3084e+06 cell_area_um2=6.7326e+05 wire_length_um=2.0403e+06
     power_mw=21.943 period_ns=8.333 setup_slack_ns=0.29294 hold_slack_ns=0.10144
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
   handoff-compare slow_1p08V_125C: PASS, ... worst view minus flat +0.0123 ns
   handoff-compare typ_1p20V_25C: PASS, ... worst view minus flat +0.0122 ns
   handoff-compare fast_1p32V_m40C: PASS, ... worst view minus flat +0.0047 ns
   exit 0 after 4838 s

Each release bar compared its recorded figures with the chip's rows of
``runs/signoff.csv`` (S9's, S6's and S5's) and found them equal, and every
own check and hand-off comparison gave the figures of R5. The 13 layers that
differ between release 1.0's and 1.1's GDS are those of ``l18_eco.rst``.

The fill rows of releases 1.0, 1.1 and 2.0 were tried again on the same
builds: each unfilled final DEF (L17, L18, L23) extracts with sign-off's rules
to parasitics equal, line for line after the date line, to sign-off's typical
parasitics of the filled DEF of that run (1,282,961, 1,282,685 and 1,422,106
fill shapes), so the ``tool:`` rows ``fill_coupling``, ``fill_coupling_eco``
and ``fill_coupling_muslin4`` stand.

CI
--

CI (``.ci/run``) on a clean clone of d08c5fb, in an empty environment with an
empty home, passed in 1,736 s, run beside release 1.0's sign-off run; the
longest steps were ``m4lp-bench`` (1,557 s) and ``m4-bench`` (1,507 s). The
landing CI of the previous stop, on the same steps alone on the machine,
took 740 s.

Not covered
-----------

- The one open item of release 2.1, ``fill_coupling_muslin4_lp`` in
  ``signoff/pending``, is a row of the own checks and matches no sign-off
  check, so the release bars leave it as it stands. The own check
  ``fill_coupling`` and the level's filled insertion check passed in R6.
- Release 2.0's GDS was compared against the build of L23 in the project's
  folder, not against a fresh build of its release commit 9217c4a; that
  build's netlists and DEFs carry R5's hashes.
