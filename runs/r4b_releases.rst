R4b: releases 1.0 and 1.1 rebuilt after Muslin-PRP4's closure
=============================================================

Muslin-PRP4's closure changed files that releases 1.0 and 1.1 read: the
Makefile and ``flow/settings.tcl`` (settings of a later chip on top of the
flow's, the proc that adds the fill's load to the wire estimates, and six calls
of the router in place of four) and ``flow/cts.tcl`` (inverter trees and clock
gates moved among their registers, each only where the chip's settings ask for
it). Releases 1.0 and 1.1 set no chip settings. R4b repeats R4 on commit
717e6a7, which holds every one of these changes, to show that both releases
still build as released.

A fresh clone of 717e6a7 with an empty build folder ran, in an empty
environment (only ``PATH``, ``HOME``, ``TERM``, ``TMPDIR``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set) at the flow's pinned eight threads, the
build part of ``make signoff-eco`` and then release 1.0's hand-off views, as
R4 did. The build took 8 minutes 18 seconds::

   release 1.0s final, filled and GDS files are unchanged by the 1.1 build

Synthesized and final netlists, final DEFs and filled DEFs, each equal to the
file of the same name in R1's and R2's builds (sha256, first 12 digits)::

   be0829e8768c  build/flow/synth/muslin_chip.v           R1, R2
   d4dfa76381d0  build/flow/final/muslin_chip.v           R1, R2
   dfad264e9e2f  build/flow/final/muslin_chip.def         R1, R2
   58da1ab632a9  build/flow/final/muslin_chip_filled.def  R1, R2
   8a2cc3537601  build/eco/synth/muslin_chip.v            R2
   d698c5cc64de  build/eco/final/muslin_chip.v            R2
   111f5588edcf  build/eco/final/muslin_chip.def          R2
   b5763fc4012b  build/eco/final/muslin_chip_filled.def   R2

Each GDS was compared by layer with ``flow/gds_xor.py`` against the GDS of R1's
build (release 1.0) and of R2's build (release 1.1)::

   gds_xor: 57 layers compared, 0 changed, 130 s        release 1.0
   gds_xor: 57 layers compared, 0 changed, 132 s        release 1.1

Every stage of both releases ran again, since the hash of ``flow/settings.tcl``
is part of every stage's stamp, and wrote the same files. The router's loop
ended after its first call on release 1.0's layout and on release 1.1's ECO
(``route: detailed routing call 1, 0 markers, 0 antenna nets``), so the two
added calls were never reached. The sign-off runs were not part of R4b.
