L11 and L12: the Metal2 antenna at a table pin and the ECO hold repair
======================================================================

L11 laid out the RTL of commit 9edd99a, 33,861 cells with 5,269 registers and
19 register-level clock gates at synthesis. The tree took 12 balancing buffers
(slow rise 2.10 to 2.61 ns), global routing had no overflow, and the router's
first call left 1 marker and 55 nets with antenna faults, which got bridges at
the memory columns, before a second call finished clean. ``make final`` took
about five minutes. Sign-off run layout_final2 passed nine groups but failed
antennas (``build/signoff/layout_final2/report.json``)::

   nets: fail, 1 nets break an antenna rule: net2185 on Metal2 at u_core.g_table_sram[2].u_sram.u_macro/A_BIST_ADDR[3] (ratio 280.16, at most 200.00)

and in its antenna report::

     Pin:   u_core.g_table_sram\[2\].u_sram.u_macro/A_BIST_ADDR[3] (RM_IHPSG13_1P_512x16_c2_bm_bist)
       Layer: Metal2
         Partial area ratio:  280.16
         Required ratio:    0.00 (Gate area)
         Cumulative area ratio:  280.16
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net ran 278 um of Metal2 inside the halo of the west table column and
reached the pin through a short Metal1 dip. The table's LEF gives the pin's
gate area on Metal3 only (``ANTENNAGATEAREA 0.20085 LAYER Metal3``), so the
router's antenna check saw no gate at Metal2 and reported no fault, while
sign-off's check counts the gate there. The fix keeps long Metal2 away from the
memory pins, so that both checks agree. Global routing now cuts the Metal2
capacity by a further 0.9 over every SRAM's halo
(``set_global_routing_region_adjustment`` in ``flow/global_route.tcl``), and
long runs there take Metal4. The layout was not routed again with other seeds
to get past the fault by chance.

L12 ran with the halo cut. Global routing again had no overflow at 15.6% of the
resources, and the router's second call left no marker. The stage logs under
``build/flow/logs`` come from a repeat of L12 from the floorplan on the same
netlist, which wrote the same final DEF::

   route: detailed routing call 1, 1 markers, 51 antenna nets
   route: detailed routing call 2, 0 markers, 0 antenna nets
   route: decap 627655 um2 and fill 135675 um2, decap 82.2% of the filler area

With the 0.1 ns hold margin at SRAM inputs, the routed design missed hold at
fast by 10 ps, so the ECO stage had a real miss to repair
(``build/flow/logs/eco.log``)::

   eco: routed: func_fast   setup WNS   2.889 TNS     0.000 ns, hold WNS  -0.010 TNS   -0.021 ns
   eco: 300 cells new or resized, 0 nets routed again
   route: detailed routing call 1, 0 markers, 0 antenna nets
   eco: 40567 standard cells, 677254 um2, utilization 53.8%
   eco: func_fast   setup WNS   2.889 TNS     0.000 ns, hold WNS   0.062 TNS    0.000 ns

It inserted 300 hold buffers, made room by removing plain fill, kept the
standing cells locked and needed one router call. Sign-off's antenna group
alone passed on L12 (run layout_ant), and then every group of run
layout_final3 passed: placement, macros, grid, routing (0 router violations),
antennas, parasitics, electrical, corners, slack and clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - L11
     - L12
   * - Router call 1, markers and antenna nets
     - 1 and 55
     - 1 and 51
   * - Antenna nets in sign-off
     - 1 (layout_final2)
     - 0 (layout_ant, layout_final3)
   * - Flow hold after routing (ns)
     - +0.000
     - -0.010 with the SRAM margin, +0.062 after the ECO stage
   * - Flow setup (ns)
     - +0.624
     - +0.702
   * - Sign-off setup (ns)
     - +0.732 (layout_final2)
     - +0.721 (layout_final3)
   * - Sign-off hold (ns)
     - +0.085 (layout_final2)
     - +0.098 (layout_final3)
   * - Placed cells, cell area (um2)
     - 40,321, 675,173
     - 40,567, 677,254
   * - Utilization
     - 53.8%
     - 53.8%
   * - Wire length (m)
     - 2.06
     - 2.07
   * - Clock slew at typical (ps)
     - 90.8
     - 91.7

The worst paths of layout_final3 in every mode are in ``timing_paths.rst``.

.. figure:: congestion.png
   :width: 600px

   Global-route use per gcell (7.2 um) and layer over the core, from
   ``build/flow/10_grouted.odb`` of the repeat of L12. Grey marks SRAM area
   where the layer has no free track.

The map shows the share of each gcell's tracks that the global router holds as
taken. That share counts blockages, the router's capacity reserves (65% on
Metal2, 50% on Metal3 and 15% on Metal4 and Metal5, and the 0.9 cut on Metal2
over the SRAM halos) and the global routes together, so Metal2 starts at about
two thirds even where no wire runs. Outside the SRAMs the median gcell is at
87% on Metal2, 65% on Metal3, 53% on Metal4 and 35% on Metal5. Three gcells
hold one track more than their capacity, all at the edge of the east table
column's halo, although the global router reported no overflow. Their
lower-left corners lie at (1231.2, 1317.6) and (1260.0, 1519.2) um on Metal2
and at (1202.4, 1324.8) um on Metal4, in die coordinates. They are drawn in
magenta but are hard to see at this scale.

``flow/congestion_map.tcl``, run by the place-and-route tool (``$(PNR)`` of
``tools/tools.mk``) with ``CONGESTION_DB`` and ``CONGESTION_TXT`` set, reads
the capacity and use that global routing stores per gcell and layer and writes
them to ``build/runs/congestion.txt``. ``flow/congestion_png.py`` draws the PNG
from that text in plain Python (``python3 flow/congestion_png.py --map
build/runs/congestion.txt --out runs/congestion.png``). The Tcl script stops on
a database without a global-route grid, as it did on ``9_cts.odb``.

.. figure:: layout.png
   :width: 600px

   The final GDS of L14 with the seal ring on the die's edge, fill hidden. ``runs/layout.png`` is
   half of the 1,200 px picture that ``flow/gds_picture.py`` draws with KLayout
   (``build/gds/muslin_chip.png``), made with ``$PYTHON_EXE
   flow/picture_scale.py --png build/gds/muslin_chip.png --out
   runs/layout.png --size 600``.

DRC and LVS of the filled GDS of L12 passed in a run of those checks with
routing (46 minutes), and again in the whole sign-off run S1, which also took
IR drop, power, the netlist simulations and the checks of the RTL. The router's own antenna check still counts no gate at Metal2 on the
SRAM pins, so its agreement with sign-off rests on the halo cut, not on the
LEF. The three over-capacity gcells were not looked into, since the
detailed router left no marker there.
