Bank read registers of Muslin-PRP4: a narrower halo at the column ends
=======================================================================

On L20 the read registers of the two buffer banks stand up to 182.4 um from
their bank pins, against 65.8 um on release 1.0 (``runs/l19_l20_muslin4.rst``).
The low-gain column lies within the banks' span, and the 40 um halos of a bank
and of the column's end table leave one row between them in each 88 um channel.
The place stage puts every read register just outside its SRAM's halo in front
of its pin. A bank's data outputs are 11.2 um apart and a read register
(``sg13g2_sdfrbpq_1``) is 16.8 um wide, so the registers in front of the column
cannot share one row. Detailed placement moves most of them sideways past the
column's halo, up to 80 um (``A_DOUT[32]`` of bank 0 from core x 1,185 to
1,265 um), and global-route repair moves some further.

The outer ends of each column carry no pins. The trial narrowed the halo there,
so that the channels at the low-gain column's ends have rows for the read
registers. Every figure was compared against a baseline with the same commit,
b7beea5, and L20's floorplan. That commit adds the fill load to the wire
estimates. Each run went from the floorplan through placement, clock tree and
global route at four threads, with ``make muslin4-place`` and the stage targets
for ``9_cts.odb`` and ``10_grouted.odb``. Detailed routing was not run.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Floorplan
     - Run table
   * - baseline
     - L20 (40 um halo on every side)
     - P1
   * - trial A
     - 10 um halo at the outer ends of both columns, by the same script
       change on both columns, nine rows in each end channel of the low-gain
       column (not committed)
     - P2
   * - trial B
     - 30 um halo at the outer ends of the low-gain column only
       (``low_gain_end_halo`` in the outline file, commit b2e6bb4), four rows
       in each end channel
     - P3

Trial A filled the freed rows with other cells, and both end channels reached
100% on Metal3 and Metal5. Its registers in front of the column stayed in the
channel, at most 42 um sideways. Trial B limits the change to the two channels
that face the banks and opens fewer rows. A baseline run at eight threads gave the
same ``5_place.odb`` as the one at four.

Results
-------

Distances follow the floorplan check's rule, from the pin's centre to the
register's centre along x plus y, for each bank on its own. Read-path slacks are
the worst setup slack through each bank's data outputs at the slow corner in
``func`` (``bist`` gives the same). They use placement estimates, with ideal
clocks on ``8_placed.odb`` and the built tree on ``10_grouted.odb``. Setup
slacks come from ``reports/timing.txt`` (placed) and the ``route: global:``
lines of ``logs/global_route.log``. Channel usage comes from
``flow/congestion_map.tcl`` on ``10_grouted.odb``, over the gcells between the
low-gain column's end tables and the banks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Baseline
     - Trial A
     - Trial B
   * - farthest read register, bank 0, placed (um)
     - 136.3 (``A_DOUT[32]``)
     - 86.7
     - 90.3
   * - farthest read register, bank 1, placed (um)
     - 123.6
     - 65.6
     - 66.9
   * - farthest read register, bank 0, global route (um)
     - 196.7 (``A_DOUT[31]``)
     - 87.1
     - 109.9
   * - farthest read register, bank 1, global route (um)
     - 129.3
     - 66.7
     - 69.7
   * - read path, bank 0 and bank 1, placed (ns)
     - +0.918, +0.926
     - +0.951, +0.964
     - +0.948, +0.963
   * - read path, bank 0 and bank 1, global route (ns)
     - +0.851, +0.902
     - +0.896, +0.906
     - +0.915, +0.903
   * - read path, tables, placed and global route (ns)
     - +1.138, +1.014
     - +1.140, +1.013
     - +1.134, +1.029
   * - placed setup, func, shift, bist (ns)
     - +0.918, +0.411, +0.918
     - +0.726, +0.636, +0.726
     - +0.735, +0.448, +0.735
   * - setup after the clock tree, func, shift (ns)
     - +0.341, +0.300
     - +0.132, +0.725
     - +0.297, +0.224
   * - global-route setup, func, shift, bist (ns)
     - +0.469, +0.446, +0.469
     - +0.419, +0.447, +0.419
     - +0.425, +0.384, +0.425
   * - global-route hold, fast (ns)
     - +0.061
     - +0.089
     - +0.074
   * - overflow of the first routes (tracks)
     - 6,907
     - 7,929
     - 8,025
   * - overflow after global routing
     - 0
     - 1 track on one edge, free tracks left
     - 1 track on one edge, free tracks left
   * - tightest gcell
     - 92%
     - 96%
     - 92%
   * - south end channel, Metal3 mean and most, Metal5 mean and most
     - 70%, 94%, 44%, 71%
     - 79%, 100%, 58%, 100%
     - 76%, 100%, 48%, 82%
   * - north end channel, Metal3 mean and most, Metal5 mean and most
     - 66%, 88%, 38%, 65%
     - 76%, 100%, 54%, 100%
     - 73%, 100%, 44%, 78%

Trial B's global route ended as follows::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (518.4, 835.2) (547.2, 864.0) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

The baseline cleared its overflow after four extra iterations with no such
edge left.

Outcome
-------

Both trials bring the bank registers much nearer their pins, but the read paths
gain little, at most +0.064 ns at global route on bank 0. The baseline's read
paths keep more than +0.85 ns, so wire length is not what limits them. Trial B
loses 44 ps of setup at global route in ``func`` and ``bist`` and 62 ps in
``shift``. Its first global route leaves one edge a track over, and the end
channels reach 100% on Metal3. The change was not kept, and L20's 40 um halos
stand. The floorplan check with trial B's end halo was seen to fail on trial A's
placed DEF, whose four end halos are narrower than the outline file allows.

The setup lost is on paths away from the channels. The worst ``func`` path of
both trials ends at ``u_cordic.y[21]`` of phase engine channel 0 (+0.726 and
+0.735 ns placed). The same endpoint reads +0.988 ns on the baseline's
placement. In the baseline, the worst placed ``func`` path is bank 0's read
path itself, at +0.918 ns. The loss comes from the global placement changing
over the whole core, and a run with other seeds or settings could land either
way. No such spread was measured.

Not checked
-----------

Detailed routing, the ECO stage and sign-off were not run on either trial. The
read-path slacks use placement estimates on every database, because
``10_grouted.odb`` holds no global routes. The baseline's placed slack of
+0.918 ns in ``func`` is its own placement with the fill load in the estimates.
L20's +0.442 ns was L20's placement timed with that load.
