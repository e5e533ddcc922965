Hand-off views
==============

The hand-off views were rebuilt from the signed-off database of layout L15
(the final and filled databases that the whole sign-off run S4 passed) with
``make handoff``, and their port timing was compared with flat timing of the
netlist by ``make handoff-compare``. Both ran with ``-o`` on the final
database, netlist, filled database and GDS, so that nothing of the layout was
remade, and with ``THREADS=1 -j3``. The views and the comparison are in
``build/handoff/`` and ``build/handoff/compare/<corner>/`` (``compare.tsv``
holds every row, the ``.log`` files the timer's sessions).

Cause and fix
-------------

The views of commit b462d74 had three faults. Every corner's SPEF was the same
nominal extraction by the place-and-route tool, so the slow and fast SPEF
were not at maximum and minimum RC. The Liberty view was written right after
that extraction, which the timer does not see until the SPEF is read back, so
each view was timed without wires. The views took the kit's cell Liberty,
while sign-off reads the flow platform's. Only the netlist without supply
pins was delivered.

Each corner's SPEF now comes from OpenROAD, as in sign-off: the kit's
extraction rules on the filled DEF, and the capacitance scaled by 1.12 at
slow and 0.88 at fast, resistance as extracted. The typical SPEF equals
sign-off's parasitics of S4 line for line below the header, and every
capacitance of the slow and fast SPEF lies within 1e-5 of sign-off's, which
writes the same scaling as its capacitance unit. Each Liberty view reads its
corner's SPEF in a session of its own, with the cell, pad and SRAM views that
sign-off reads. The netlist comes with and without supply pins.

Method
------

For each corner, ``flow/handoff_compare.py`` times two designs in OpenROAD
(``flow/handoff_ports.tcl``) and takes the worst slack of each port for every
pair of launch and capture clocks:

* flat: the hand-off netlist with the corner's SPEF and the cell, pad and SRAM
  Liberty of the corner, read as sign-off reads them;
* view: a wrapper with one ``muslin_chip`` from the corner's Liberty view and
  the LEF view, with the ``sg13g2_buf_2`` board driver of the SDC.

Two sets of constraints are compared. Signed-off: the flat design under
``constraints/func.sdc`` and the wrapper under the lines of the hand-off
``func`` SDC that name only ports and clocks, path exceptions included. The
flat run reproduces sign-off's port figures of S4 exactly at every corner
(worst output setup slack 3.4848, 3.9758 and 4.2292 ns, worst output hold
slack 2.4436, 2.5017 and 2.3409 ns at slow, typical and fast). Unexcepted:
both designs under the hand-off ``func`` SDC without any path exception, with
``rst_n``, ``point_sync`` and ``ref_flag`` given an input delay of 0 to
``clk_core`` so that they are timed at all. This derives the port timing
without the exceptions that the views leave out, and shows whether the views
are easier than the chip itself.

Since both sides carry the same constraints, a difference of slacks is the
difference of the input's setup or hold requirement, or of the output's
clock-to-output time. The tolerance is 0.05 ns: a view slack more than
0.05 ns above the flat slack fails, and so does a port path that only one
side has. A lower view slack is pessimism and passes.

Results
-------

::

   handoff-compare slow_1p08V_125C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0420 ns (signed-off, max spi_cs_n from spi_sclk to spi_sclk)
   handoff-compare typ_1p20V_25C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0310 ns (signed-off, max spi_cs_n from spi_sclk to spi_sclk)
   handoff-compare fast_1p32V_m40C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0147 ns (unexcepted, max rst_n from clk_core to spi_sclk)

In the tables, slacks are the worst of the group, in ns, and the difference
is the view's slack less the flat slack, smallest and largest over the group.
Setup includes recovery and hold includes removal. The rows down to
``spi_miso`` use the signed-off constraints, and the rows below them the
unexcepted ones. For the ports above ``spi_miso`` the unexcepted differences
equal the signed-off ones.

.. list-table:: Slow corner (1.08 V, 125 C)
   :header-rows: 1

   * - Ports
     - Check
     - Flat
     - View
     - View - flat
   * - ``adc_hi``, ``adc_lo`` (24)
     - setup / hold
     - 8.782 / 0.826
     - 8.783 / 0.829
     - +0.000 to +0.001 / +0.003 to +0.004
   * - ``port_data[7:0]``
     - setup / hold
     - 3.485 / 2.724
     - 3.389 / 2.624
     - -0.097 to -0.090 / -0.101 to -0.100
   * - ``port_valid``
     - setup / hold
     - 3.797 / 2.444
     - 3.694 / 2.345
     - -0.103 / -0.098
   * - ``port_ready``
     - setup / hold
     - 1.819 / 5.262
     - 1.721 / 5.163
     - -0.099 / -0.099
   * - ``spi_mosi``
     - setup / hold
     - 3.688 / 24.519
     - 3.688 / 24.520
     - +0.000 / +0.001
   * - ``spi_cs_n`` to ``spi_sclk``
     - recovery / removal
     - 3.124 / 25.593
     - 3.166 / 25.613
     - +0.042 / +0.020
   * - ``spi_miso``
     - setup / hold
     - 22.276 / 6.119
     - 22.278 / 6.117
     - +0.003 / -0.002
   * - ``spi_cs_n`` to ``clk_core``
     - setup / hold
     - -12.648 / -1.134
     - -12.649 / -1.133
     - -0.001 / +0.001
   * - ``rst_n``
     - recovery to ``adc_clk``, ``clk_core``, ``spi_sclk``
     - -1.625, 6.912, -2.372
     - -1.591, 6.946, -2.330
     - +0.034, +0.034, +0.042
   * - ``point_sync``, ``ref_flag``
     - setup
     - -0.923, -0.956
     - -0.922, -0.955
     - +0.001, +0.000
   * - ``irq``
     - setup / hold
     - -4.571 / 10.989
     - -4.577 / 10.988
     - -0.007 / -0.001

.. list-table:: Typical corner (1.20 V, 25 C)
   :header-rows: 1

   * - Ports
     - Check
     - Flat
     - View
     - View - flat
   * - ``adc_hi``, ``adc_lo`` (24)
     - setup / hold
     - 9.535 / 0.863
     - 9.543 / 0.865
     - +0.008 to +0.009 / +0.002 to +0.003
   * - ``port_data[7:0]``
     - setup / hold
     - 3.976 / 2.670
     - 3.909 / 2.614
     - -0.070 to -0.064 / -0.057
   * - ``port_valid``
     - setup / hold
     - 4.158 / 2.502
     - 4.089 / 2.444
     - -0.069 / -0.058
   * - ``port_ready``
     - setup / hold
     - 6.130 / 2.009
     - 6.080 / 1.940
     - -0.050 / -0.069
   * - ``spi_mosi``
     - setup / hold
     - 4.117 / 24.654
     - 4.125 / 24.654
     - +0.008 / +0.000
   * - ``spi_cs_n`` to ``spi_sclk``
     - recovery / removal
     - 3.752 / 25.342
     - 3.783 / 25.349
     - +0.031 / +0.007
   * - ``spi_miso``
     - setup / hold
     - 25.150 / 3.562
     - 25.153 / 3.562
     - +0.002 / -0.000
   * - ``spi_cs_n`` to ``clk_core``
     - setup / hold
     - -12.477 / -0.754
     - -12.468 / -0.755
     - +0.009 / -0.000
   * - ``rst_n``
     - recovery to ``adc_clk``, ``clk_core``, ``spi_sclk``
     - -1.069, 7.391, -1.530
     - -1.053, 7.408, -1.508
     - +0.017, +0.017, +0.023
   * - ``point_sync``, ``ref_flag``
     - setup
     - -0.622, -0.642
     - -0.614, -0.634
     - +0.008, +0.008
   * - ``irq``
     - setup / hold
     - 0.154 / 6.708
     - 0.152 / 6.708
     - -0.002 / +0.000

.. list-table:: Fast corner (1.32 V, -40 C)
   :header-rows: 1

   * - Ports
     - Check
     - Flat
     - View
     - View - flat
   * - ``adc_hi``, ``adc_lo`` (24)
     - setup / hold
     - 9.947 / 0.910
     - 9.948 / 0.910
     - +0.000 to +0.001 / +0.000 to +0.001
   * - ``port_data[7:0]``
     - setup / hold
     - 4.229 / 2.675
     - 4.192 / 2.637
     - -0.038 to -0.035 / -0.038 to -0.037
   * - ``port_valid``
     - setup / hold
     - 4.339 / 2.577
     - 4.300 / 2.539
     - -0.039 / -0.038
   * - ``port_ready``
     - setup / hold
     - 8.349 / 0.351
     - 8.311 / 0.311
     - -0.038 / -0.039
   * - ``spi_mosi``
     - setup / hold
     - 4.366 / 24.737
     - 4.367 / 24.737
     - +0.000 / -0.001
   * - ``spi_cs_n`` to ``spi_sclk``
     - recovery / removal
     - 4.109 / 25.201
     - 4.124 / 25.207
     - +0.015 / +0.006
   * - ``spi_miso``
     - setup / hold
     - 26.620 / 2.341
     - 26.621 / 2.341
     - +0.001 / -0.000
   * - ``spi_cs_n`` to ``clk_core``
     - setup / hold
     - -12.367 / -0.534
     - -12.367 / -0.534
     - +0.000 / -0.000
   * - ``rst_n``
     - recovery to ``adc_clk``, ``clk_core``, ``spi_sclk``
     - -0.769, 7.662, -1.064
     - -0.756, 7.674, -1.050
     - +0.013, +0.012, +0.015
   * - ``point_sync``, ``ref_flag``
     - setup
     - -0.467, -0.478
     - -0.467, -0.478
     - +0.000, +0.000
   * - ``irq``
     - setup / hold
     - 2.672 / 4.580
     - 2.671 / 4.579
     - -0.001 / -0.001

The negative slacks of the unexcepted rows are those of paths that the mode
SDC bounds otherwise (two-cycle port paths, asynchronous inputs, the
``irq`` bound and the crossings), and stand only as a comparison.

The views are up to 0.042 ns easier than flat timing, at the recovery of the
SPI frame logic from ``spi_cs_n`` and ``rst_n``, and at ``adc_hi`` and
``adc_lo`` by at most 0.009 ns. The place-and-route tool, which writes the
views, reads those recovery paths exactly as the view does in its own flat
timing (3.1659 ns at slow against sign-off's 3.1239), so the difference lies
between the two timers, not in the model. The views are 0.035 to 0.103 ns
harder than flat timing at every port timed against ``port_clk``. Inside the
chip, the port registers' clock and the source of ``port_clk`` share the
``clk_core`` pad and trunk, whose early and late delays sign-off credits back;
a view folds that common path into separate arcs, so the credit is lost.

Fault
-----

``tests/faults/handoff_view_early.py`` moves the delay tables of
``port_data[6]`` in the slow view 0.2 ns earlier. The comparison then fails
(``build/handoff/compare/slow_1p08V_125C.log`` of that run)::

   handoff-compare slow_1p08V_125C: FAIL, 2 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.1138 ns (unexcepted, max port_data[6] from clk_core to port_clk)

The slow view was then built again, equal byte for byte to the one before,
and the comparison passed as above.

Not compared
------------

* Bounds with ``-ignore_clock_latency`` under the signed-off constraints: the
  bounds from ``rst_n``, ``point_sync`` and ``ref_flag``, the bound to ``irq``
  and the bound from ``spi_cs_n`` to ``clk_core`` (nine rows at each corner).
  A view folds the clock latency inside the chip into its setup and
  clock-to-output arcs, so it cannot carry such a bound. A first trial at slow
  with these bounds in the wrapper read the view 1.37 to 1.52 ns easier at the
  three inputs and 1.98 ns harder at ``irq``. These pins are asynchronous at
  the board, the bounds hold inside the chip and are signed off, and the
  unexcepted rows above compare the same paths as clocked paths.
* Hold and removal of ``rst_n``, ``point_sync`` and ``ref_flag``: the mode SDC
  cuts their hold from the pin, and the views have no hold arcs for them.
* The ``shift`` mode. The views are written in ``func``, whose case analysis
  holds ``test_mode`` and ``scan_en`` at 0. The ``bist`` mode has the port
  constraints of ``func`` and differs only at the SRAMs' BIST enable, and
  sign-off's ``bist`` reports of S4 equal the ``func`` ones byte for byte
  (Worst paths of the final layout), so it was not compared on its own.
* The views' own limits, which a slack does not show: every output carries
  its pad's ``max_capacitance`` (0.66 to 9.69 pF by cell and corner), which the
  board's 10 pF exceeds, and the library default of 1.2 ns of transition
  (integration notes, Output pads at the board's load). The views also give
  ``clk_core`` a ``minimum_period`` of 9.47 ns at slow (7.33 at typical, 6.06
  at fast), above its 8.333 ns period, although sign-off meets every
  ``clk_core`` path at 8.333 ns with +0.691 ns of slack at slow and the
  place-and-route tool's own least period of ``clk_core`` is 7.65 ns. Slow
  views written as trials (``build/scratch/mp/``)
  place it at the half-cycle path from the falling-edge ``port_clk`` flop to
  the port registers, doubled: without any path exception it stays 9.47 ns,
  without clock uncertainty it falls by 0.50 ns, twice the uncertainty, where
  the other clocks' least periods fall by 0.25 ns, and with ideal clocks it is
  7.61 ns, about twice that path's 3.54 ns and 0.25 ns of uncertainty.
  Sign-off times the path in its half period with +0.80 ns of slack at slow.
* The wires between each pad and its bond pad, which sign-off's extraction
  leaves without parasitics (47 nets); the views and the flat run leave them
  bare too.
* The LEF view was read by the wrapper's timing only, and the GDS, the
  netlists and the SDC were not checked beyond their build (the netlist
  without supply pins equals the flow's final netlist byte for byte). In the
  LEF the Metal5 obstruction (70 to 2,234 um on both axes) covers the 70 um
  Metal5 squares of the signal pins, so a tool that honours obstructions over
  pins cannot reach them there. The supply pins, on TopMetal2, lie under that
  layer's obstruction of the whole die in the same way.

Comparison on L17
-----------------

L17, the final layout, is the flow of L16 on the RTL with the correlator fix
(commit 884b7c9). Its views were built by ``make handoff`` from the final and
filled databases of L17 and compared by ``make handoff-compare-views``, which
reads the views as they stand and remakes nothing. Method, constraints and
tolerance are those above, and every corner passed::

   handoff-compare slow_1p08V_125C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0123 ns (signed-off, min spi_cs_n from spi_sclk to spi_sclk)
   handoff-compare typ_1p20V_25C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0122 ns (signed-off, max spi_cs_n from spi_sclk to spi_sclk)
   handoff-compare fast_1p32V_m40C: PASS, 0 of the rows fail or are unmatched, tolerance 0.050 ns, worst view minus flat +0.0047 ns (signed-off, min spi_cs_n from spi_sclk to spi_sclk)

.. list-table:: Worst view minus flat (ns)
   :header-rows: 1

   * - Corner
     - Rows compared
     - L15
     - L17
     - Tolerance
     - Result on L17
   * - slow
     - 157
     - +0.042
     - +0.012, removal of ``spi_cs_n`` to ``spi_sclk``
     - 0.050
     - pass
   * - typical
     - 157
     - +0.031
     - +0.012, recovery of ``spi_cs_n`` to ``spi_sclk``
     - 0.050
     - pass
   * - fast
     - 157
     - +0.015
     - +0.005, removal of ``spi_cs_n`` to ``spi_sclk``
     - 0.050
     - pass

The views are again 0.035 to 0.103 ns harder than flat timing at every port
timed against ``port_clk``, and at most 0.012 ns easier anywhere (0.009 ns at
``adc_hi`` and ``adc_lo``, typical). The unexcepted rows of the signed-off
ports have the same differences as the signed-off rows. Ten port paths at
each corner stand under bounds without clock latency and are not compared,
one more than on L15, because ``ref_flag`` now also has a path without launch
or capture clock, as ``point_sync`` had.

The flat run gives the port figures below (``flat_signed_off.tsv``, worst
slack in ns at slow, typical and fast). The ``irq`` figure is the slack of
its signed-off bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - L15
     - L17
   * - ``port_data``, ``port_valid``, setup
     - +3.485, +3.976, +4.229
     - +3.915, +4.207, +4.353
   * - ``port_data``, ``port_valid``, hold
     - +2.444, +2.502, +2.577
     - +2.029, +2.280, +2.448
   * - ``spi_miso``, setup
     - +22.276, +25.150, +26.620
     - +22.179, +25.116, +26.618
   * - ``spi_miso``, hold
     - +6.119, +3.562, +2.341
     - +6.193, +3.582, +2.337
   * - ``irq``, bound of 16.666 ns
     - +6.554, +10.352, +12.332
     - +6.056, +10.073, +12.174
   * - least period of ``clk_core`` in the views
     - 9.47, 7.33, 6.06
     - 10.20, 7.86, 6.43

The least period of ``clk_core`` rose by 0.735 ns at slow. A timing session
in OpenROAD read the same files as the flat run (netlist, corner SPEF, cell,
pad and SRAM Liberty) with ``constraints/func.sdc`` or
``constraints/shift.sdc`` and reported the worst paths with
``report_checks`` (``build/scratch/shift/``, the script was not kept). On the
views of L15 it gave exactly the figures of S4 at slow: setup +0.691 ns and
hold +0.328 ns in ``func``, setup +0.591 ns in ``shift``. On L17 the worst
``func`` path at slow is the half-cycle path from the falling-edge
``port_clk`` flop, now to ``u_port_tx.hold[33]`` through four delay cells of
the hold repair (1.76 ns)::

   Startpoint: u_core.u_clock_reset.port_clk_q$_DFF_NN0_
   Endpoint: u_core.u_port_tx.hold[33]$_DFFE_PN0P_
      0.0075    0.0597    0.3600    7.3774 v hold9551/X (sg13g2_dlygate4sd2_1)
      0.0042    0.0644    0.6407    8.0180 v hold9334/X (sg13g2_dlygate4sd3_1)
      0.0032    0.0408    0.4151    9.2345 v hold9476/X (sg13g2_dlygate4sd2_1)
      0.0052    0.0493    0.3403    9.5747 v hold9691/X (sg13g2_dlygate4sd2_1)
                                    0.4337   slack (MET)

On L15 the same path ended at ``u_port_tx.port_valid`` with +0.801 ns, so it
lost 0.367 ns, and the least period of the views, which doubles the path,
rose by twice that. In ``shift`` the session gives on L17 a worst setup slack
of +0.293 ns at slow (``port_ready`` to ``u_port_tx.hold[11]``, through eight
delay cells of the hold repair), against +0.591 ns on L15, a worst output
setup slack of +6.813 ns at slow (``port_data[1]``, whose chain now ends on
the falling-edge flop) and a worst hold slack of +0.101 ns at fast (to the
scan input of ``u_mem_bist.fail[0]``, +0.104 ns in S4).

Not repeated on L17: the fault of the comparison, the trial with the bounds
without clock latency in the wrapper, and the trial views of the least
period. The session timed ``func`` at slow only and ``shift`` at every
corner, and it did not time ``bist``. Sign-off's own figures of L17 (run S5) were not yet at hand, so the
session's figures have not been compared with them.
