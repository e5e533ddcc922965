R7 and R8: releases 1.0 to 2.1 rebuilt after Muslin-PRP5's changes
===================================================================

Muslin-PRP5 changed four scripts that also build the released chips: the
macro, grid, spare and floorplan-check scripts (cbbbaae), the clock-tree
stage (04efeca) and the ECO stage (c928e23). Each change is an option that
only ``flow/settings_muslin5.tcl`` sets, so the released chips' results must
stay as they were. R7 is a fresh clone of cbbbaae and R8 one of fc21c78, the
first commit that holds all three changes, each built in an empty
environment with ``make muslin4_lp-gds`` and ``make gds`` in one stream and
``make muslin4-gds`` and release 1.1's build (``make eco-src eco-synth
eco-gds``) in another, at the flow's eight threads.

The references are builds of the release commits on the same machine:
2b0064d for releases 1.0 and 1.1, 9217c4a for 2.0 and d1dc4a3 for 2.1, each
in a clone of its own with an empty build folder.

Netlists and DEFs
-----------------

In both R7 and R8 every file below equals the file of the same name in the
build of its release commit, and the recorded hash of R4c and R6 (sha256,
first 12 digits)::

   be0829e8768c  build/flow/synth/muslin_chip.v
   71553e6cf517  build/flow/8_placed.v
   7745bab9061f  build/flow/8_placed.def
   d4dfa76381d0  build/flow/final/muslin_chip.v
   dfad264e9e2f  build/flow/final/muslin_chip.def
   58da1ab632a9  build/flow/final/muslin_chip_filled.def
   8a2cc3537601  build/eco/synth/muslin_chip.v
   d698c5cc64de  build/eco/final/muslin_chip.v
   111f5588edcf  build/eco/final/muslin_chip.def
   b5763fc4012b  build/eco/final/muslin_chip_filled.def
   02cc3104f35b  build/muslin4/flow/synth/muslin_chip.v
   e060b5accb88  build/muslin4/flow/8_placed.v
   b14c7b741c4c  build/muslin4/flow/8_placed.def
   f9a9fcbd8472  build/muslin4/flow/final/muslin_chip.v
   56a29ae4e19a  build/muslin4/flow/final/muslin_chip.def
   15402dbd8c5e  build/muslin4/flow/final/muslin_chip_filled.def
   264d206fc3f5  build/muslin4_lp/flow/synth/muslin_chip.v
   15039c0d8f22  build/muslin4_lp/flow/8_placed.v
   2e0e41157a78  build/muslin4_lp/flow/8_placed.def
   6f4205d829b1  build/muslin4_lp/flow/final/muslin_chip.v
   059b199af3d9  build/muslin4_lp/flow/final/muslin_chip.def
   e558bb1aef1f  build/muslin4_lp/flow/final/muslin_chip_filled.def

GDS
---

Each final GDS was compared layer by layer with ``flow/gds_xor.py`` against
the GDS of its release commit's build:

.. list-table::
   :header-rows: 1

   * - Release
     - R7 (cbbbaae)
     - R8 (fc21c78)
   * - 1.0
     - 57 layers compared, 0 changed
     - 57 layers compared, 0 changed
   * - 1.1
     - 57 layers compared, 0 changed
     - 57 layers compared, 0 changed
   * - 2.0
     - 57 layers compared, 0 changed
     - 57 layers compared, 0 changed
   * - 2.1
     - 57 layers compared, 0 changed
     - 57 layers compared, 0 changed

Every file of the four releases is equal, so their earlier sign-offs (R6 for
all four) stand and they were not signed off again. The floorplan check's
report on releases 2.0's and 2.1's placed DEFs was also compared line by line
before and after cbbbaae, and is unchanged.

Not run
-------

- No release's sign-off target was run; by the rule above none needed to be.
- The hand-off views of the released chips were not rebuilt.
