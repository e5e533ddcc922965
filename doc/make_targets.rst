============
Make targets
============

Every chip of Muslin-PRP builds from the one Makefile and the files of
``mk/``, one for each area and chip, and each later chip or release builds in
a folder of its own under ``build/``, so that building it leaves the released
chips' files as they were. ``make help`` lists every target of the Makefile
and ``mk/`` with the comment above it or above its group, so that a new
chip's targets show there as soon as its make file exists. The targets that
a user needs first are given in the README (Building), and the tools in the
tools' notes (``tools/README.rst``).

Test command
============

``make check`` is the test command that continuous integration runs on a
clean checkout (``.ci/run``): sign-off checks lock, design, bench, coverage and
mutants; the flow through placement with its constraint, supply and macro
checks in every mode; the equivalence of the placed netlist with the RTL; the
early sign-off on the placed DEF; the floorplan, pad ring, bonding table, SRAM
read path and scan check; the model's self-test; the core bench at 4 and 5
tones with its checks inside the core; the patches of release 1.1 applied to a
copy, and sign-off's lock, design, bench, coverage and mutants on the patched
RTL and testbench; for Muslin-PRP4 and for its power revision, each chip's
patched copy, sign-off's lock, design, bench, coverage and mutants on its RTL,
its flow through placement with the same checks in every mode, the
equivalence of its placed netlist with its RTL, the early sign-off on its
placed DEF and its floorplan check. The steps run four at a time
(``CI_JOBS``), each chip's in its own build folder.

Release 1.0
===========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make final``
     - synthesis, floorplan, placement, clock tree, routing and ECO to
       ``build/flow/final/``
   * - ``make gds``
     - fill, seal ring and the merged GDS
   * - ``make handoff``
     - GDS, LEF, netlist with and without supply pins, Liberty and SPEF for
       each corner (each written in a session of its own, extracted as sign-off
       extracts), and SDC for each mode, in ``build/handoff/``
   * - ``make handoff-compare``
     - port timing of each corner's Liberty view against flat timing of the
       netlist with SPEF and SDC; fails if a view is more than 0.05 ns easier
   * - ``make own-checks``
     - the targets that sign-off does not measure (scan shift, four-state
       reset, insertion delay, idle power, IR at 1.25 times load, decap, spare
       cells, utilization, BIST on the final netlist, timing with the fill's
       load)
   * - ``make bist-netlist``
     - memory BIST on the final netlist: a clean run, a run with stuck SRAM
       cells, and a clean run again
   * - ``make bonding-table``, ``make spare-map``
     - the bonding table of the integration notes from the pad ring table, and
       the spare-cell map ``doc/spare_cells.csv`` from the final layout
   * - ``make read-paths``
     - the worst path from each SRAM kind's data output to its read register
   * - ``make signoff``
     - everything from a clean checkout to GDS and the hand-off views, then the
       whole sign-off run with the release bars, the own checks and the
       hand-off comparison
   * - ``make signoff-record``
     - the whole sign-off run that renews ``runs/signoff.csv``

Release 1.1
===========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make signoff-eco``
     - release 1.1 from a clean checkout: release 1.0's layout and GDS, the
       patched copy, the ECO, its fill, GDS and hand-off views, with release
       1.0's files hashed before and after; then the whole sign-off run of
       ``signoff/muslin_eco.toml`` with the release bars, the own checks with
       release 1.1's expectations, the hand-off comparison, the equivalence of
       the patched netlists to the patched RTL, and the layer comparison of the
       two GDS
   * - ``make signoff-eco-record``
     - the same build and the whole sign-off run of release 1.1 that renews its
       rows of ``runs/signoff.csv``
   * - ``make eco-src``, ``make eco-route``, ``make eco-gds``, ``make eco-handoff``
     - the steps of release 1.1: the patched copy in ``build/eco/src``, the ECO
       stage into ``build/eco/flow`` and ``build/eco/final``, fill, seal ring
       and GDS into ``build/eco/gds`` and ``build/eco/final``, hand-off views
       into ``build/eco/handoff``
   * - ``make eco-own-checks``, ``make eco-check-NAME``
     - the own checks of release 1.1 (the patched scripts, run on the ECO's
       files)
   * - ``make eco-xor``, ``make eco-spare-map``, ``make eco-equiv``, ``make release-hashes``
     - the layer comparison of the two GDS, the spare-cell map
       ``doc/spare_cells_1.1.csv``, the equivalence proofs of release 1.1, and
       the hashes of release 1.0's built files

Every step of release 1.1 takes release 1.0's routed database as its start and
writes only under ``build/eco``, so that building it leaves release 1.0's
build as it was.

Muslin-PRP4, release 2.0
========================

Muslin-PRP4 builds under ``build/muslin4`` with targets of its own:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make muslin4-src``
     - the patched copy in ``build/muslin4/src``: release 1.1's patches, then
       those of ``muslin4/`` (``NUM_TONES`` 4 at the top, the testbench, the
       core bench and the own checks at four tones)
   * - ``make muslin4-synth``, ``make muslin4-place``, ``make muslin4-final``, ``make muslin4-gds``, ``make muslin4-handoff``
     - the project's flow stages on the four-tone RTL, with the chip's outline
       ``flow/outline_muslin4.tcl`` and its pad ring, scaled from release 1.0's
       along each row (``flow/pad_ring_scale.py``), into
       ``build/muslin4/flow``, ``build/muslin4/gds`` and
       ``build/muslin4/handoff``
   * - ``make muslin4-picture``
     - the picture of the placed chip
   * - ``make muslin4-check-floorplan``
     - the floorplan check with the chip's outline, ten SRAMs and bonding table
       (``M4_FLOORPLAN_DEF=...`` checks another DEF)
   * - ``make muslin4-equiv``, ``make muslin4-early``
     - the equivalence of the placed netlist with the four-tone RTL, and the
       early sign-off on the placed DEF
   * - ``make muslin4-own-checks``, ``make muslin4-check-NAME``
     - the own checks with the chip's expectations, run in the patched copy on
       the chip's files
   * - ``make muslin4-handoff-compare-views``, ``make muslin4-tones``
     - the hand-off comparison of the chip's views, and the core bench on the
       four-tone RTL
   * - ``make muslin4-cases``, ``make muslin4-bonding-table``, ``make muslin4-spare-map``
     - the four-tone test cases in ``tests/cases/muslin4``, the chip's bonding
       table in the integration notes, and its spare-cell map
       ``doc/spare_cells_muslin4.csv``
   * - ``make muslin4-pin-timing-table``, ``make muslin4-scan-chain-table``
     - the chip's timing at its pins (from its hand-off Liberty views and the
       hand-off comparison's flat timing at slow and fast) and its scan chains
       (from the stitch step), as tables of the integration notes
   * - ``make muslin4-synth-units``, ``make synth-units``
     - cells, flops and area by unit at four and at three tones
   * - ``make signoff-muslin4``
     - the chip from a clean checkout to GDS and hand-off views, then the whole
       sign-off run of ``signoff/muslin4.toml`` with the release bars, the own
       checks and the hand-off comparison
   * - ``make signoff-muslin4-record``
     - the same build and the whole sign-off run that renews the chip's rows of
       ``runs/signoff.csv``
   * - ``make muslin4-read-paths``
     - the worst path from each SRAM kind's data outputs on the chip's final
       layout

Muslin-PRP4 power revision, release 2.1
=======================================

Muslin-PRP4's power revision builds under ``build/muslin4_lp`` with the same
targets, named ``muslin4_lp-`` in place of ``muslin4-`` (``make
muslin4_lp-src``, ``muslin4_lp-place``, ``muslin4_lp-final``,
``muslin4_lp-gds``, ``muslin4_lp-handoff``, ``muslin4_lp-own-checks``,
``muslin4_lp-check-NAME``, ``muslin4_lp-tones``, ``muslin4_lp-equiv``,
``muslin4_lp-early``, ``muslin4_lp-check-floorplan``,
``muslin4_lp-handoff-compare-views``, ``muslin4_lp-read-paths``,
``muslin4_lp-spare-map``, ``muslin4_lp-scan-chain-table``,
``signoff-muslin4_lp``, ``signoff-muslin4_lp-record``), and these of its own:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make muslin4_lp-power-baseline``
     - sign-off's power check on release 2.0's build of L23 in the workload's
       window, and its split by unit and register group, into
       ``build/muslin4_lp/power_baseline``
   * - ``make muslin4_lp-power-split``
     - the split of the level's last sign-off power report against that
       baseline
   * - ``make muslin4_lp-l23-insertion``
     - the level's insertion check, on the filled extraction, run on release
       2.0's layout
   * - ``make muslin4_lp-board-check``
     - the revision's hand-off LEF, pad ring and DEF pins against release 2.0's
       build (``flow/board_compare.py``)
   * - ``make muslin4_lp-pin-timing-table``
     - the revision's timing at its pins with the change against release 2.0's
       views, as a table of the integration notes

Muslin-PRP5
===========

Muslin-PRP5, the five-tone chip in development toward release 3.0, builds
under ``build/muslin5`` with targets named ``muslin5-`` in ``mk/muslin5.mk``,
which ``make help`` lists.
