Fill coupling
=============

The metal fill of the chip is drawn by ``flow/fill_chip.py`` into the GDS and
copied into the filled database (``muslin_chip_filled.odb`` and ``.def``) as
database fill, 1,282,505 squares on Metal1 to TopMetal2. It is not connected to
any net. Sign-off reads the filled DEF and extracts it with the kit's OpenRCX
rules, and the timing of run S4 rests on that extraction. This record finds
whether that extraction sees the fill, and bounds the fill's effect on timing
and IR drop. The figures are an estimate, not an extraction of floating fill.

Extraction of the fill
----------------------

The extraction step of run S4 reads the database made from the filled DEF and
runs ``extract_parasitics`` on it. Its log counts the signal wiring alone::

   [INFO RCX-0442] 100% of 325929 wires extracted
   [INFO RCX-0045] Extract 40110 nets, 264467 rsegs, 264467 caps, 341728 ccs

The same extraction was repeated on the unfilled and the filled DEF of L15
(``build/fill_runs/r0_probe``). The database of the filled DEF holds all
1,282,505 fill shapes, and yet both parasitics files are equal byte for byte
after the date line, and equal to the typical-corner parasitics of run S4.
The slow and fast files of S4 differ from it only in ``*C_UNIT`` (1.12 and
0.88 PF). When the same fill shapes are made wires of a grounded net instead,
the extractor reads 1,608,434 wires in place of 325,929 and the capacitance of
the 40,029 extracted nets rises from 283.8 pF to 309.5 pF. Extraction thus
reads no database fill at all, whether floating or not, and the sign-off
command's timing of the filled layout is the timing without fill.

Derivation
----------

The added capacitance per um of a signal wire is found for each layer by a
finite-difference solution of the wire's cross-section (``scripts/fill_field.py``,
20 nm grid, 50 nm on the top metals). The stack is the kit's typical
interconnect description (relative permittivity 4.1, Metal2 to Metal5 0.49 um
thick, 0.54 um of oxide between them, Metal1 0.42 um, TopMetal1 2.0 um and
TopMetal2 3.0 um). The wire has its layer's minimum width, and the substrate is
grounded. Three cases are each compared with the wire alone: fill squares of
the layer's size on both sides at the fill script's clearance (0.45 um, 3.05 um
on the top metals), a fill plane on the layer above, and a fill plane on the
layer below (front-end GatPoly fill under Metal1). Fill is taken as grounded,
which bounds a floating square from above, since a floating square adds its
coupling to the wire in series with its own capacitance to the rest. The cases
are added, which overstates a wire that has fill on several sides.

Each case is weighted by the share of the routed signal wires that the fill
shapes actually face or cover (KLayout, on ``fill_metal.gds`` and
``fill_feol.gds`` against the wires of the DEF at their minimum width). A wire
side counts as facing fill where a square of its layer lies within 2 um, and
counts then as if the square stood at the clearance. A face counts as covered
where a square of the layer above or below overlaps it. The top metals carry
no signal wire, and their shares are given by density.

.. list-table:: Added capacitance per um of a minimum-width signal wire (fF/um)
   :header-rows: 1

   * - Layer
     - Wire alone
     - Fill beside
     - Share
     - Fill above
     - Share
     - Fill below
     - Share
     - Added
   * - Metal1
     - 0.0735
     - 0.0708
     - 0.005
     - 0.0429
     - 0.121
     - 0.0326
     - 0.267
     - 0.0142
   * - Metal2
     - 0.0637
     - 0.0911
     - 0.143
     - 0.0500
     - 0.108
     - 0.0488
     - 0.001
     - 0.0185
   * - Metal3
     - 0.0544
     - 0.1018
     - 0.143
     - 0.0607
     - 0.163
     - 0.0550
     - 0.088
     - 0.0293
   * - Metal4
     - 0.0478
     - 0.1083
     - 0.203
     - 0.0649
     - 0.275
     - 0.0631
     - 0.136
     - 0.0484
   * - Metal5
     - 0.0426
     - 0.1117
     - 0.364
     - 0.0529
     - 0.197
     - 0.0651
     - 0.140
     - 0.0601
   * - TopMetal1
     - 0.0734
     - 0.0580
     - 0.621
     - 0.0539
     - 0.147
     - 0.1194
     - 0.243
     - 0.0730
   * - TopMetal2
     - 0.0580
     - 0.0985
     - 0.621
     -
     -
     - 0.0638
     - 0.222
     - 0.0754

Each net's routed length on each layer times the layer's figure is added to
the net's ground capacitance, spread over its ground capacitances in their
proportion. The routed wiring is 28,606 um on Metal1, 559,547 on Metal2,
678,999 on Metal3, 566,379 on Metal4 and 218,230 on Metal5, which adds 0.4,
10.4, 19.9, 27.4 and 13.1 pF, 71.2 pF in all at nominal (25% of the 283.8 pF
extracted). The extraction with the fill as grounded wires adds 25.7 pF (9%).
Because the derived figure spreads each layer's average share over every wire,
630 of the 40,029 nets get less from it than from the grounded extraction (at
most 18 fF less), so both are timed.

Timing
------

``make check-fill_coupling`` (``scripts/fill_coupling.py``,
``scripts/fill_timing.tcl``) extracts the filled DEF with the kit's rules,
writes each corner's copy at sign-off's capacitance scale (1.12 at slow, 0.88 at
fast), with and without the derived load, and extracts again with the fill as
grounded wires. It then times func, shift and bist at slow and fast in one
OpenROAD session each, with the mode's SDC, propagated clocks and
``set_timing_derate -early 0.95 -late 1.05``. Setup is the worst slack of all
maximum-delay checks and hold that of all minimum-delay checks. Without fill
the sessions give exactly the figures of run S4, so the differences come from
the fill's load alone. The run on L15 (``build/checks/fill_coupling.log``)
ended in::

   fill_coupling: 40029 nets loaded with 71.184 pF at nominal
   fill_coupling: worst slack in ns, setup then hold, without fill, derived, grounded
   fill_coupling: func   slow  setup   0.691   0.564   0.657  hold   0.328   0.227   0.276
   fill_coupling: func   fast  setup   2.705   2.650   2.676  hold   0.104   0.065   0.083
   fill_coupling: shift  slow  setup   0.591   0.464   0.517  hold   0.328   0.227   0.276
   fill_coupling: shift  fast  setup   3.086   3.092   3.080  hold   0.104   0.065   0.083
   fill_coupling: bist   slow  setup   0.691   0.564   0.657  hold   0.328   0.227   0.276
   fill_coupling: bist   fast  setup   2.705   2.650   2.676  hold   0.104   0.065   0.083
   CHECK fill_coupling PASS setup+0.464ns/hold+0.065ns slack>=0ns

.. list-table:: Worst slack (ns) without fill and with the fill's load
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, no fill
     - Setup, derived
     - Setup, grounded
     - Hold, no fill
     - Hold, derived
     - Hold, grounded
   * - func
     - slow
     - +0.691
     - +0.564
     - +0.657
     - +0.328
     - +0.227
     - +0.276
   * - func
     - fast
     - +2.705
     - +2.650
     - +2.676
     - +0.104
     - +0.065
     - +0.083
   * - shift
     - slow
     - +0.591
     - +0.464
     - +0.517
     - +0.328
     - +0.227
     - +0.276
   * - shift
     - fast
     - +3.086
     - +3.092
     - +3.080
     - +0.104
     - +0.065
     - +0.083
   * - bist
     - slow
     - +0.691
     - +0.564
     - +0.657
     - +0.328
     - +0.227
     - +0.276
   * - bist
     - fast
     - +2.705
     - +2.650
     - +2.676
     - +0.104
     - +0.065
     - +0.083

The fill costs at most 0.127 ns of setup slack (shift at slow) and 0.039 ns of
hold slack (every mode at fast) on the derived load, and 0.074 and 0.021 ns on
the grounded extraction. The worst hold paths are direct flop-to-flop paths
into scan inputs (``SCD``), and they lose because the fill's load on the clock
wires widens the skew between launch and capture (0.149 ns without fill, 0.171
ns grounded on the same path), not because data paths speed up. Every case keeps positive
slack, and the electrical violators that the sessions list (the output pads'
10 pF board load and the buffer SRAMs' output capacitance, whose limit the
platform's view gives as a string) are the same with and without fill.

A first estimate, before the shares were measured, gave every wire the fill's
density share: fill beside 67% to 80% of each side's length and the
neighbouring layers' fill over 15% to 31% of its faces
(``build/fill_runs/r1_density_bound``). That put 0.075 to 0.099 fF/um on every
um of wire, 189.8 pF in all, and func and bist at slow failed setup by 0.357 ns
(front_tone[1] to the normalizer's x_start[18] of channel 1), with shift at
+0.091 and hold at +0.020. The fill shapes show that bound to be far off, since
a square fits beside a wire only where the routing leaves the square and twice
the 0.45 um clearance free, and Metal3, the most used layer, faces fill along
14% of its wire sides.

IR drop
-------

The fill is connected to no net, so it carries no static current and adds no
path to the supply grid, and the static drop changes only through the
switching power of the added capacitance. S4 gives 9.92 mW of switching power
in 21.93 mW at the typical corner. Even if all of it rose by the derived 25%,
the power would rise by 11%, and the drops in proportion: 0.061% to 0.068% in
sign-off against its 1.6%, and 0.17% to 0.19% at 1.25 times load against the
specification's 2%. No IR run was made with the fill's load.

L17 (F2)
--------

The same check on the final layout L17 (``make own-checks`` on the database of
commit 884b7c9, ``build/checks/fill_coupling.log``) derived 70.2 pF of fill
load on 39,781 nets and passed with less margin than on L15, since the worst
setup paths of L17 carry hold delay cells and more wire::

   fill_coupling: func   slow  setup   0.434   0.174   0.374  hold   0.329   0.266   0.305
   fill_coupling: func   fast  setup   2.520   2.495   2.510  hold   0.101   0.078   0.092
   fill_coupling: shift  slow  setup   0.293   0.136   0.274  hold   0.329   0.266   0.305
   fill_coupling: shift  fast  setup   3.013   2.995   3.012  hold   0.101   0.078   0.092
   fill_coupling: bist   slow  setup   0.434   0.174   0.374  hold   0.329   0.266   0.305
   fill_coupling: bist   fast  setup   2.520   2.495   2.510  hold   0.101   0.078   0.092
   CHECK fill_coupling PASS setup+0.136ns/hold+0.078ns slack>=0ns

The columns are the slack without fill, with the derived load and with the
fill extracted as grounded wires.

Not covered
-----------

- Crosstalk through floating squares that lie between two signal wires. Sign-off times
  without crosstalk as well, and the grounded load stands in for it.
- Fill farther than 2 um from a wire's side, and diagonal neighbours.
- The wider wires of the clock trunk's non-default rule, which are taken at minimum width.
- The Activ fill under Metal1, and the typical corner, which sign-off times and this check does not.

Fault
-----

The fault ``fill_beside_wires`` (``tests/faults/fill_beside_wires.patch``)
keeps the squares of Metal2 to Metal5 0.05 um from the wires instead of 0.45
um. The fill beside a wire then adds 0.66 to 0.68 fF/um, the derived load
grows to 283.1 pF, and the check fails. The faults check of sign-off, run on
a copy of the configuration that holds this fault alone
(``build/fill_runs/r3_fault``), passed it in 702 s. The clean copy passed the
check, and the patched copy ended in::

   fill_coupling: bist   slow  setup   0.691  -1.421   0.657  hold   0.328  -0.300   0.276
   CHECK fill_coupling FAIL setup-1.421ns/hold-0.300ns slack>=0ns
