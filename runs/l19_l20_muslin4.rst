L19 and L20: the first layouts of Muslin-PRP4
=============================================

L19 is the first layout of Muslin-PRP4, made by ``make muslin4-final``,
``muslin4-gds`` and ``muslin4-handoff`` at commit 0deb059 from the first
four-tone synthesis T6 (``runs/m4_synthesis.rst``), with the outline derived
from it (die 2,406 um square, core box (390.72, 389.34) to (2,015.04,
2,014.74)) and every pad scaled along its row. The flow stages are release
1.0's, unchanged, at eight threads. L19 went from synthesis through placement,
clock tree, global and detailed routing, the ECO stage, fill, seal ring, GDS and
the hand-off views in about 25 minutes, and its whole sign-off run S7 followed.
L20 is the same flow at commit 6c006f9, with the table columns centred on the
core's height.

Floorplan and channels
----------------------

The macro stage placed the eight tables in two turned columns of four, high
gain at core x 408.48 to 599.82 (R90) and low gain at 1,021.44 to 1,212.78
(R270), and the banks flat at core x 759.84 to 1,544.32 along the south (MX)
and north (R0) edges. The low-gain column lies under the banks' span, so its end
tables face the banks across a channel that the plan puts at 86 um.

At global routing of L19 the first routes overflowed 8,035 tracks on 2,738
gcell edges, and four extra iterations cleared them. The tightest gcell lay at
die (417.6, 835.2) in the west band at 94%, and no channel was above 100% on
any layer::

   [INFO GRT-9038] Overflow of the first routes: 8035 tracks on 2738 gcell edges, 907 edges short of tracks.
   [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 1 edges short of tracks.
   Metal2          262114         51047           19.48%             0 /  0 /  0
   Metal3          524049         76421           14.58%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (417.6, 835.2) (446.4, 864.0) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.

Setup at placement (slow corner, scan flops, clock gates, 5% derates and
250 ps of uncertainty, ideal clocks) was +0.897 ns in ``func`` and ``bist`` and
+0.452 ns in ``shift``, about 11% and 5% of the period, so no long path needed
a fix in the chip's RTL patch. The columns of four were kept and the fallback
of the plan (columns of three, the fourth pair flat between them with Metal5
straps) was not built. Routing confirmed it: detailed routing ended with no
marker after its second call, and the ECO stage found every mode met.

The macro stage had centred L19's columns on release 1.0's plan height scaled
to the new core, 5.7 um north of the core's middle. The end tables then stood
92.2 um from the south bank and 80.7 um from the north one, and at the north end
the two 40 um halos left 0.7 um, no row, for the banks' read registers. The
floorplan check reported the farthest read register 197.8 um from its bank pin
(``A_DOUT[28]`` of ``g_buffer_sram[1]``), against 65.8 um on release 1.0.

L20 takes the column centre from each chip's outline file (release 1.0's at
766.0 um as before, Muslin-PRP4's at 812.50 um). On the row grid the end tables
now stand 88.4 um from the south bank and 88.3 um from the north one, one whole
row between the halos at each end. Global routing ended with one gcell edge one
track over its adjusted capacity, with free tracks, and the tightest gcell at
95%; detailed routing had no marker after its first call.

.. figure:: m4_congestion.png
   :width: 600px

   Global-route use per gcell and layer on L20 (``flow/congestion_map.tcl`` on
   ``10_grouted.odb``, drawn by ``flow/congestion_png.py``). The channels between
   the low-gain column and the banks carry the east band's buses on Metal3 and
   Metal5 at under 100%.

.. figure:: m4_placed.png
   :width: 600px

   L20 placed (``make muslin4-picture``): the two columns of four tables, the
   banks on the north and south edges, the capture fence at the south-west corner.

.. figure:: m4_layout.png
   :width: 600px

   L20's GDS with seal ring, fill hidden (``build/muslin4/gds/muslin_chip.png``,
   halved by ``flow/picture_scale.py``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - L19
     - L20
   * - setup at placement, func and shift (ns)
     - +0.897, +0.452
     - +0.825, +0.806
   * - overflow of the first routes (tracks)
     - 8,035
     - 7,737
   * - overflow after global routing
     - 0
     - 1 track on one edge, free tracks left
   * - router markers after detailed routing
     - 0 (second call)
     - 0 (first call)
   * - setup after the ECO stage, func and shift (ns)
     - +0.774, +0.705
     - +0.323, +0.246
   * - hold after the ECO stage, fast (ns)
     - +0.023
     - +0.024
   * - sign-off slack, setup and hold (ns)
     - +0.467, +0.107 (S7)
     - +0.329, +0.099 (slack, electrical and clocks only)
   * - standard cells, area, utilization
     - 46,653, 768,202 um2, 54.2%
     - 45,625, 758,445 um2, 53.8%
   * - insertion at slow, rise to rise (ns)
     - 2.097 to 2.670
     - 2.090 to 2.676
   * - decap share of the filler area
     - 83.9%
     - 83.6%
   * - farthest bank read register (um)
     - 197.8
     - 182.4
   * - worst read path, tables and banks (ns)
     - +1.058, +0.891
     - +1.066, +0.862
   * - own check fill_coupling, setup and hold (ns)
     - -0.469, +0.089
     - +0.118, +0.063

Centring the columns did not bring the banks' read registers to their pins.
The registers of the outputs that face the low-gain column's 272 um of halo
share one row there, and the legalizer moved the rest along the bank (this is
read from the placement picture and the check's distances, not traced register
by register). The read paths
keep +0.86 ns at slow, and the item is listed for closure with the layout.

The own check ``fill_coupling`` failed on L19 in ``func`` and ``bist`` at slow:
with the fill's derived load the path from the point buffer's read pointer to
the enable of the buffer's root clock gate fell to -0.469 ns (+0.467 ns without
the fill, +0.279 ns with the fill extracted as grounded wires). A ``nand3_1``
and a ``nor2b_1`` on that path drive 0.181 pF and 0.105 pF across the core to
the gate at the clock root, and the fill's load took their slew to 2.47 ns.
On L20 the same check passes with +0.118 ns of setup and +0.063 ns of hold. The
margin rests on where the placer puts that enable logic, and a closure run
should size these drivers against the fill's load rather than rely on it.

S7 on L19
---------

S7 is the whole sign-off run of ``signoff/muslin4.toml`` on L19, in every mode
and corner, at commit b662e90, in 46 minutes::

   SIGNOFF FAIL muslin4 (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, faults, record; not applicable: frozen, rebuilt, levels
   figures: synth_cells=38055 die_area_um2=5.7888e+06 core_area_um2=2.6402e+06 cell_area_um2=7.682e+05 wire_length_um=2.4028e+06 period_ns=8.333 setup_slack_ns=0.46723 hold_slack_ns=0.10703

Every physical and timing check passed: placement, structure, antenna,
equivalence, crossings, parasitics, electrical, corners, slack (60 of 60),
grid, macros, exceptions, clocks, constrained, sdc, rtl, routing, DRC and LVS
(27 of 27). The failures fall into three classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Cause
     - Fix
   * - testbench at three tones
     - bench (0 of 11), coverage, mutants, gatesim (0 of 22), power, ir, goals
     - every run stopped at ``workload is written for NUM_TONES 3, the chip has 4``: the
       testbench still read the three-tone cases, so no run reached a figure
     - the four-tone cases and testbench (``runs/m4_bench.rst``)
   * - floorplan faults
     - faults (5 of 5)
     - the floorplan check began to hold the columns to the outline file's centre while
       S7 ran, so its clean run failed on L19's tables (4.2 to 5.7 um off) before any fault
     - L20 and the check agree
   * - record
     - record
     - ``runs/signoff.csv`` had no row of ``muslin4``
     - a whole run with ``--record``

The own checks on L19 (``make muslin4-own-checks`` with the chip's
expectations, patches ``muslin4/checks_bench.patch`` and
``muslin4/checks_layout.patch``) gave::

   CHECK scan PASS 8/8 8/8
   CHECK xreset PASS 0 0
   CHECK insertion PASS 2.543ns 3.5ns
   CHECK idle_power FAIL - 15%
   CHECK ir_125 FAIL - 2%
   CHECK decap PASS 83.9% 50%
   CHECK spares PASS 126.5um/2.16% 150um/1.5-3.0%/9x9
   CHECK utilization PASS 54.2% 49-57%
   CHECK bist_netlist PASS 0 0
   CHECK fill_coupling FAIL setup-0.469ns/hold+0.089ns slack>=0ns

``idle_power`` and ``ir_125`` could not run, for the same cause as the bench:
their activity comes from the testbench's workload and idle runs, which stopped
on the three-tone cases. ``fill_coupling`` is described above.
