L8 to L10: port pins on TopMetal2 and their extraction
======================================================

L8 was the first layout with the register-level trees built first
(``l6_l7_clock_gates.rst``). The router needed one call and left no marker and
no antenna fault, and its timing passed in sign-off run layout_route3 (setup
+0.767 ns at a buffer bank's read register at slow, hold +0.084 ns at fast).
The physical groups of sign-off run layout_phys3 passed placement, macros,
grid and antennas but failed routing
(``build/signoff/layout_phys3/report.json``)::

   top_layer: fail, 47 nets above Metal5: adc_clk on TopMetal2 at 35.000 708.000 um, adc_hi[0] on TopMetal2 at 35.000 957.000 um, adc_hi[10] on TopMetal2 at 35.000 1789.000 um, adc_hi[11] on TopMetal2 at 35.000 1872.000 um, adc_hi[1] on TopMetal2 at 35.000 1040.000 um and 42 more

``place_bondpad`` had made each port on the bond pad's TopMetal2 shape, while
signals must stay on Metal5 and below (Muslin-PRP hand-off sheet, Floorplan).
Every signal port now keeps only its bond pad's Metal5 shape
(``flow/floorplan.tcl``). Supply ports keep TopMetal2.

L9 showed the next fault. The flow's extraction counted the 70 um square
Metal5 pin of each port as wire of its net again, so the ``clk_core`` pad
arrived 0.77 ns later and setup read -1.287 ns with a TNS of -79.9 ns. The ECO
stage then mended a fault that was not there and changed 119 cells. Before
each extraction the flow now takes the bond pads out of the session and
shrinks every signal port to a square micron on its pad's pin, after the
database has been saved (``extract_for_timing`` in ``flow/settings.tcl``). The
port nets then carry no wire, as in sign-off's extraction.

L10 ran the L9 netlist again with the fix. The flow read +0.702 ns setup and
+0.007 ns hold with the 0.1 ns margin at SRAM inputs (+0.072 ns without it),
and sign-off run layout_final passed placement, macros, grid, routing (798 s),
antennas, parasitics, electrical, corners, slack and clocks::

   top_layer: pass, 0 nets above Metal5

Its setup (+0.767 ns) and hold (+0.084 ns) were those of L8 to the
picosecond, because only the layer of the port pins had changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - L8
     - L9
     - L10
   * - Signal ports on
     - the bond pad's shapes, TopMetal2 included
     - Metal5 only
     - Metal5 only
   * - Flow extraction of the port pins
     - not recorded
     - 70 um square as wire
     - 1 um square, no wire
   * - Sign-off routing, ``top_layer``
     - fail, 47 nets
     - not run
     - pass
   * - Flow setup (ns)
     - +0.690
     - -1.287 (TNS -79.9)
     - +0.702
   * - Cells changed by the ECO stage
     - 0
     - 119
     - 0
   * - Sign-off setup and hold (ns)
     - +0.767 and +0.084
     - not run
     - +0.767 and +0.084

The same artefact came back in the project's own insertion check, which
extracted the final DEF by itself and counted each bond pad's square as wire
of its port net (``build/own_checks.log``)::

   insertion: slow pad fall edge  7.760 ns at u_core.u_clock_reset.port_clk_q$_DFF_NP0_/CLK
   CHECK insertion FAIL 7.760ns 3.5ns

Since commit e027eca the check reads the flow's final extraction, and it
passes (``build/checks/insertion.result``)::

   CHECK insertion PASS 2.409ns 3.5ns

L9 was not taken through sign-off. The shrunken port pins exist only in the
extraction session, and the saved database and DEF keep the bond pad's full
Metal5 shape.
