Muslin-PRP4: the metal fill's load in the flow (L21, L23 and the probe L24)
===========================================================================

Sign-off's extraction reads no database fill (``signoff/pending``, row
``fill_coupling_muslin4``), so only the own check ``fill_coupling`` times the
chip with the fill's load (method in ``fill_coupling.rst``). On L19 that check
failed by 0.469 ns in ``func`` and ``bist`` at slow, on the enable of the point
buffer's root clock gate (``u_core.u_clock_reset.u_gate_buf``): a ``nand3_1``
and a ``nor2b_1`` on that path drive 0.181 pF and 0.105 pF across the core, and
the fill's derived load took their slew to 2.47 ns. L20 passed by +0.118 ns
only because the placer put that logic elsewhere (``l19_l20_muslin4.rst``).
No stage of the flow had sized a driver against the load that the fill adds.

Fix
---

Commit b7beea5 lets a chip add settings of its own on top of the flow's
(``CHIP_SETTINGS`` in the Makefile, empty for releases 1.0 and 1.1, read at the
end of ``flow/settings.tcl``). Muslin-PRP4's ``flow/settings_muslin4.tcl`` sets
``fill_wire_load``, the fill's derived load in fF/um on each routing layer and
for the layer-free signal and clock estimates. ``add_fill_wire_load`` adds each
figure to the platform's own wire capacitance whenever a stage sets its wire
estimates, so that repair in the placement, clock-tree and global-route stages
sizes every net's driver for the filled chip. The ECO stage repairs on the
extraction of the routed wires, as sign-off times them, and leaves the fill
out.

The per-layer figures are the ``added`` column of the fill check's own log on
L20; the signal figure is their average over L20's 2,386,911 um of routed
signal wire (80.622 pF), and the clock figure the average over Metal4 and
Metal5, where the upper clock nets run (47.371 pF over 955,279 um). The
specification gives the table (chapter Muslin-PRP4, Fill load in the flow).
The placed ``func`` slack of L20's placement at slow reads +0.442 ns with the
load in the estimates against +0.825 ns without it.

``add_fill_wire_load`` stops the stage unless every name in ``fill_wire_load``
was applied. It was seen to fail on a bad input: a settings line with a layer
``MetalX`` in place of Metal3 gave::

   fill load set for Metal2 clock signal of Metal2 MetalX clock signal in .../platforms/ihp-sg13g2/setRC.tcl

and the chip's own settings passed the same call.

Runs
----

Each run is Muslin-PRP4's flow from synthesis to the filled GDS, and each
figure is the own check ``fill_coupling`` on that layout's filled DEF and GDS
(``make muslin4-check-fill_coupling``). Slacks are worst over the modes, in ns:
without fill, with the fill's derived load, and with the fill extracted as
grounded wires.

.. list-table::
   :header-rows: 1
   :widths: 11 21 12 14 14 14 14

   * - Run
     - Flow
     - Column centre (core y, um)
     - ``func`` slow setup
     - ``shift`` slow setup
     - hold at fast
     - Check
   * - L19
     - no fill load (0deb059)
     - 817.30
     - +0.467, -0.469, +0.279
     -
     -
     - FAIL -0.469 / +0.089
   * - L20
     - no fill load (6c006f9)
     - 812.50
     - +0.460, +0.118, +0.392
     -
     -
     - PASS +0.118 / +0.063
   * - L21
     - fill load, buffer trees (b7beea5)
     - 812.50
     - +0.543, +0.538, +0.536
     - +0.369, +0.430, +0.392
     - +0.094, +0.085, +0.092
     - PASS +0.392 / +0.085
   * - L23
     - fill load, inverter trees (c8caf54, S9)
     - 812.50
     - +0.427, +0.374, +0.361
     - +0.523, +0.470, +0.523
     - +0.098, +0.107, +0.100
     - PASS +0.361 / +0.100
   * - L24, probe
     - as L23, columns at L19's centre
     - 817.30
     - +0.537, +0.450, +0.483
     - +0.390, +0.472, +0.429
     - +0.113, +0.097, +0.114
     - PASS +0.429 / +0.097

With the load in the estimates, the fill costs L23 at most 0.066 ns of setup
(``func`` at slow, grounded) and L24 at most 0.087 ns (``func`` at slow,
derived), against 0.936 ns on L19 and 0.342 ns on L20. The L23 figures are the
own checks of S9's build. The check put 80.567 pF on 46,610 nets of L23 at
nominal (1,422,106 fill shapes) and 81.080 pF on 46,594 nets of L24
(1,409,360 fill shapes).

L19's failing endpoint on the new layouts, in ``func`` at slow, on each
layout's parasitics of the check without fill and with the derived load (an
OpenROAD session with the ``func`` constraints and the check's 5% derates;
``report_checks -to u_core.u_clock_reset.u_gate_buf.u_cell/GATE``)::

   layout  load      nor2b_1 load, slew   nand3_1 load, slew   slack
   L23     none      0.061 pF, 0.787 ns   0.111 pF, 1.528 ns   +2.473
   L23     derived   0.080 pF, 1.034 ns   0.153 pF, 2.090 ns   +1.507
   L24     none      0.069 pF, 0.891 ns   0.088 pF, 1.249 ns   +2.452
   L24     derived   0.091 pF, 1.170 ns   0.122 pF, 1.698 ns   +1.401

The same two cells still drive the enable on both layouts. With the load in
its estimates, repair found the path inside its slack and the cells' slew
inside the library's 2.507 ns limit, so it had no cause to size them; the
fix acts on every net through the estimates, not on this path by name. Why L19
lost 1.9 ns more on the same endpoint than L24 at the same column position was
not traced: L19's database was not rebuilt, and the clock tree has changed
since (inverter trees, gates among their registers, ``clk_edges_muslin4.rst``).

The probe L24
-------------

L24 is not a sign-off layout. It was built outside the repository at commit
c181f6a with four threads, from a copy of ``flow/outline_muslin4.tcl`` whose
column centre is release 1.0's plan height scaled to the core, as the macro
stage placed L19's columns (799.5 x 1,625.40 / 1,590 = 817.30 um). The end
tables then stand 92.2 um from the south bank and 80.7 um from the north one,
as on L19. Global routing ended without overflow (tightest gcell 92%).
Detailed routing did not end clean: after six calls two Metal2 spacing markers
stayed at die x 991.10, just east of the high-gain column's pin edge, beside
tables 2 and 3 (y 1,072.4 and 1,628.1), and a seventh call, which the probe's
own settings added to route the four nets whose wires the sixth had removed,
left one. The probe's settings let the stage go on instead of stopping. The ECO
stage's two router calls then ended with no marker and no antenna on the
whole database. L24's ECO stage reads setup +0.388 ns (``func``) and +0.314 ns
(``shift``) and hold +0.054 ns, 47,169 cells, utilization 54.3%. Its own
checks: ``fill_coupling`` as above, ``insertion`` 2.966 ns, ``spares``
127.3 um and 2.16%, ``utilization`` 54.3%, ``decap`` 84.1%. No sign-off run was
made on it.

The committed outline (centre 812.50 um, one row between the halos at both
ends of the low-gain column) stands. The probe's router markers are a second
reason, after the read registers, not to move the columns back.

Not checked
-----------

- L19's database was not rebuilt, so the cause of its larger loss on the
  gate enable is not shown path by path.
- No sign-off run covers L24, and its detailed-route stage needed the probe's
  own settings to go on.
- The derived load in the settings is L20's. The same derivation gives
  0.0179, 0.0173, 0.0283, 0.0484 and 0.0566 fF/um on Metal1 to Metal5 for L23
  and 0.0191, 0.0174, 0.0281, 0.0467 and 0.0515 fF/um for L24, within
  0.0031 fF/um of the settings on every layer, 0.002 fF/um on L23.
