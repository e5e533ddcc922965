E1: sign-off's extraction and the fill on Muslin-PRP5, tried again
===================================================================

Run E1 rebuilt Muslin-PRP5's layout L43 to its hand-off views (``make
muslin5-handoff``) from commit 0e8477f on an empty build folder, and ran the
sign-off command on it with ``--only parasitics,crossings`` in a folder of its
own (sign-off 1.6d).

.. code-block:: text

   PASS  crossings    18 of 18 items passed, 18 s
   PASS  parasitics   3 of 3 items passed, 61 s
   SIGNOFF PARTIAL muslin5 (not signed off): 2 passed; not run: lock, design, ...

The filled DEF holds 1,699,360 fill shapes (``FILLS`` section), as L43's of
S13. Sign-off's own layout export and extraction scripts of the run, given the
unfilled final DEF in place of the filled one and run with the same rules and
cut resistances, give parasitics equal line for line, after the date line, to
sign-off's typical parasitics of the filled DEF (and, after the unit lines, to
its slow ones). Sign-off's extraction still reads no database fill, so the row
``fill_coupling_muslin5`` of ``signoff/pending`` stands and the own check
``fill_coupling`` stands in.

The crossing check passed with the rewritten reason of the ``rst_n`` waiver
into the SPI slave, which changed only its text. The other checks were not
run on this rebuild; the whole run S13 on L43 stands for them.
