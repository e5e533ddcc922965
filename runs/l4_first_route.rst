L4: the first routed database
=============================

L4 was the first run through global and detailed routing. Global routing used
15.6% of the resources with no overflow. A trial with Metal1 in the signal
range gave no relief (14.9%) and kept one overflow, so signals are routed on
Metal2 to Metal5 and Metal1 serves pin access only.

Three faults showed. The flow's own extraction counted the bond pads' pin
metal as wire of the port nets (1.62 pF) and read setup at -7.68 ns,
while sign-off's extraction puts no parasitics on those nets. The router left
86 markers, 84 of them on TopVia2 at three supply pads and 2 on Metal2 at
table pins. The supply strap that ``flow/pdn.tcl`` draws to each core supply
pad doubled the connection that pdngen had already made to those three pads.
Antenna diodes could not be placed inside the SRAM halos, so 17 nets kept
their antenna faults at SRAM pins.

The fixes were these. The flow now extracts with sign-off's rules after
taking the bond pads out of the session. ``flow/pdn.tcl`` leaves alone the pads
that pdngen has joined and keeps its strap vias clear of other top vias, and
the repeat of L12 reports it (``build/flow/logs/pdn.log``)::

   pdn: 10 core supply pads strapped to the ring, 2 of them by pdngen

Antenna faults left after detailed routing get bridges on an upper layer as
well as diodes, and the router is called again until no marker is left.

L4's timing on sign-off's extraction was already clean. Sign-off run
layout_route1 (corners, parasitics, slack, clocks and electrical) passed, with
the worst hold at a buffer bank's address pin at fast
(``build/signoff/layout_route1/report.json``)::

   hold/func/fast_1p32V_m40C: pass, 0.054316 ns (at least 0), u_core.u_point_buffer.write_pointer[1]$_DFFE_PP0P_/Q to u_core.g_buffer_sram[1].u_sram.u_macro/A_ADDR[1]

L5 ran the same flow with the fixes, on 34,657 cells at synthesis. The router's
first call left 2 Metal2 markers at the pins of the west table column, and the
second call, after the antenna bridges, left none. Sign-off run layout_route2
passed all five timing groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - L4
     - L5
   * - Global-route overflow
     - 0 (15.6% used)
     - 0
   * - Router markers left
     - 86 (84 TopVia2, 2 Metal2)
     - 0
   * - Nets with antenna faults left
     - 17, at SRAM pins
     - 0
   * - Flow setup, bond pads counted as wire (ns)
     - -7.68
     - not counted, +0.699
   * - Sign-off setup (ns)
     - +0.607 (layout_route1)
     - +0.696 (layout_route2)
   * - Sign-off hold (ns)
     - +0.054 (layout_route1)
     - +0.110 (layout_route2)
   * - Decap share of the filler area
     - not recorded
     - 81.6%

Neither L4 nor L5 went through sign-off's placement, grid, routing or antenna
groups, nor through DRC and LVS, so their router and antenna counts are the
flow's own. L4's router logs were overwritten by later runs and are not quoted.
