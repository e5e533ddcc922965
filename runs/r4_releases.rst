R4: releases 1.0 and 1.1 rebuilt after Muslin-PRP4's changes
============================================================

Muslin-PRP4 shares the flow with the three-tone chip. The floorplan stage now
reads the die, the core box and the pad ring from a file of each chip, and the
macro stage the height of the table columns, so the Makefile and two stage
scripts changed. R4 shows that releases 1.0 and 1.1 still build as released.

A fresh clone of commit 57056fd with an empty build folder ran, in an empty
environment (only ``PATH``, ``HOME``, ``TERM``, ``TMPDIR``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set) at the flow's pinned eight threads, the
build part of ``make signoff-eco`` (release 1.0's GDS, the hashes of its built
files, the patched copy, the ECO, its fill, GDS and hand-off views, the hashes
again) and then release 1.0's hand-off views, which ``make signoff`` builds. It
took 20 minutes. The sign-off runs themselves were not repeated, since they
judge files that are equal byte for byte to those of R1 and R2.

Synthesized and final netlists, final DEFs and filled DEFs, each equal to the
file of the same name in R1's and R2's builds (sha256, first 12 digits)::

   be0829e8768c  build/flow/synth/muslin_chip.v        R1, R2
   d4dfa76381d0  build/flow/final/muslin_chip.v        R1, R2
   dfad264e9e2f  build/flow/final/muslin_chip.def      R1, R2
   58da1ab632a9  build/flow/final/muslin_chip_filled.def  R1, R2
   8a2cc3537601  build/eco/synth/muslin_chip.v         R2
   d698c5cc64de  build/eco/final/muslin_chip.v         R2
   111f5588edcf  build/eco/final/muslin_chip.def       R2
   b5763fc4012b  build/eco/final/muslin_chip_filled.def  R2

The 25 hashes of release 1.0's final, filled, GDS, fill and stamp files were the
same before and after the 1.1 build, as in R2. Against R2's list, the GDS files
differ by the date that the GDS writer stamps into them (review finding D1), and
the floorplan stage's stamp differs because its inputs now name the outline and
pad ring files.

Each GDS was compared by layer with ``flow/gds_xor.py`` against the GDS built
from the release commits, release 1.0's against R1's build (commit e593c56) and
release 1.1's against R2's (commit 2b0064d)::

   gds_xor: 57 layers compared, 0 changed, 174 s        release 1.0
   gds_xor: 57 layers compared, 0 changed, 178 s        release 1.1

The same build and comparison had been made twice before, with the same
result: at commit 0deb059, before the macro stage took the column height from
the outline file, and at 5126478, before the layout rules of the Makefile got
empty recipes. Commit 57056fd holds every change that Muslin-PRP4 made to the
flow, the Makefile and the make includes that release 1.0 and 1.1 read.

The fill coupling rows of ``signoff/pending`` were tried again on this build.
OpenROAD's extraction with sign-off's rules (``flow/handoff_extract.tcl``) of
the unfilled final DEF of each release gave the same typical parasitics, line
for line after the date, as the hand-off extraction of its filled DEF, so
sign-off's extraction still reads no database fill and both rows stand.
