L1: the sign-off views and the bond pads
========================================

The early sign-off run on the placed DEF before L1 could not read it at all
(``build/early.log``)::

   PASS  lock         2 of 2 items passed, 0 s
   ERROR placement    0 of 1 items passed, 1 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).; see /var/cache/muslin-build/signoff/muslin.early/layout/export.log

The flow had been laid out on the kit's technology LEF, whose via rules the
DEF named, while sign-off reads the layout with the flow platform's views.
The sdc, constrained and exceptions groups failed on the same read. L1 made the
layout on the views that sign-off reads. ``flow/settings.tcl`` now takes the
platform's technology, cell, pad and bond-pad LEFs and its 512x64 bank from
``$FLOW_HOME``, and the kit's 512x16 table, which the platform lacks, from
``$PDK_ROOT``, at run time.

Three changes followed from the platform's views. Its pad LEF has no corner
site, so the floorplan makes one (``make_fake_io_site``). ``place_bondpad``
puts a ``bondpad_70x70`` against the outer edge of all 65 pads (offset 5 um and
-70 um) and makes the chip's ports, supplies included, on the bond pads, so the
separate placement of port terminals was dropped. A track-alignment command
that OpenROAD does not have was taken out of ``flow/floorplan.tcl``, since
``make_tracks`` already lays the tracks on the cells' grid. With the bond-pad
band the die was 2,168 um at three tones, and the core about 1,527 um square.

.. list-table:: Early sign-off on the placed DEF
   :header-rows: 1

   * - Group
     - Before L1 (kit views)
     - L1 (platform views)
   * - lock
     - 2 of 2
     - 2 of 2
   * - placement
     - error, DEF not read
     - not applicable (an early run judges only taps, and this kit needs none)
   * - sdc
     - error, DEF not read
     - 31 of 31
   * - constrained
     - error, DEF not read
     - 26 of 26
   * - exceptions
     - error, DEF not read
     - 3 of 3
   * - verdict
     - FAIL
     - PARTIAL (the other groups are not run early)

No SDC fault was reported, so the constraints stayed as they were. L1 itself
reached +0.552 ns of setup at slow with ideal clocks, a worst hold of -0.470 ns
before the clock tree, 644,909 um2 of standard cells and 52.3% utilization.

.. figure:: placed.png
   :width: 600px

   A placed chip on the platform's views, with a bond pad outside every pad
   cell. The picture was drawn by ``flow/picture.tcl`` (OpenROAD, from the
   placed DEF) of L14, the final floorplan with the seal-ring band.
   ``runs/placed.png`` is a third of its
   2,380 px width, made with ``flow/picture_scale.py`` under the Python that
   carries KLayout (``$PYTHON_EXE flow/picture_scale.py --png
   build/flow/placed.png --out runs/placed.png --size 800``).

The committed sign-off configuration still read no pad or bond-pad LEF in an
``--only`` run, which later layouts met as ODB-0092 on ``bondpad_70x70`` and
``sg13g2_Corner``. Until commit e027eca listed the platform's LEFs in
``signoff/muslin.toml``, those runs used a scratch configuration that did so.
Sign-off's antenna check cannot judge the inputs of ``bondpad_70x70`` and of
the output pads, for want of ``ANTENNAGATEAREA`` in their LEFs, and says so in
every run. Differences between the kit's and the platform's LEFs other than
the via rules were not listed.
