R4c: releases 1.0, 1.1 and 2.0 rebuilt after the power revision's changes
=========================================================================

The power revision added a level of its own and changed ``flow/cts.tcl``
(three options, each gated by a setting that only
``flow/settings_muslin4_lp.tcl`` makes), ``mk/`` and ``signoff/``, which the
released chips' builds copy. R4c is a fresh clone of 5456f81 beside the
project, built in an empty environment with ``make gds`` and the build part of
release 1.1's sign-off target (``make eco-src eco-synth eco-gds``) side by side
with ``make muslin4-gds``, at four threads each.

Synthesized, placed and final netlists, final DEFs and filled DEFs, each equal
to the file of the same name in R5's build of 9217c4a (and so to R1's, R2's
and S9's)::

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

Release 2.0's GDS was compared by layer with ``flow/gds_xor.py`` against the
GDS of release 2.0's build in the project's folder, made at 3e2950e from
release 2.0's files (its netlists and DEFs have the hashes above)::

   gds_xor: 57 layers compared, 0 changed, 265 s
   CHECK gds_xor PASS none Metal1-Metal5,Via1-Via4

Not run
-------

- The GDS of releases 1.0 and 1.1 were not compared by layer: no build of
  their release commit stood on the machine, and the hashes of their filled
  DEFs, from which the GDS is merged, are those of R1 and R2.
- No release's sign-off target was run again on this build; the whole runs
  of 1.0, 1.1 and 2.0 from the next release commit are part of release 2.1.
- CI on a clean clone of 8a96a98 passed in 15 min 15 s, with the level's steps
  beside the released chips' (``m4lp-bench`` 796 s, the longest).
