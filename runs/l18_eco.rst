L18: the revision 0x02 ECO on L17
=================================

L18 is release 1.1: revision 0x02 of the register bank (``STATUS[4]``
``BIST_DONE``, ``IRQ_ENABLE[4]`` and ``ID`` 0x4D500203) built from spare cells
on the routed database of L17, release 1.0's final layout, with every base
layer kept. The stage runs in three steps, each with its own log under
``build/eco/flow``:

1. ``flow/eco_find.py`` finds the nets of L17 that the change joins. Registers
   are found by name. The address decodes (0x00, 0x10, 0x11) and the write
   strobes of ``STATUS`` and ``IRQ_ENABLE`` have generated names, so each is
   found as the one net whose cone over the seven address bits and the write
   strobe gives that function in all 256 cases.
2. ``flow/eco_plan.tcl`` chooses a spare for each function of
   ``flow/eco_functions.tcl``, writes the plan as plain commands
   (``build/eco/flow/eco_plan.tcl``), applies it and times the result at
   placement, with wires estimated from placement, setup at slow and hold at
   fast in every mode.
3. ``flow/eco_route.tcl`` applies the plan again inside an incremental global
   route, destroys the wires of every touched net, routes with the detailed
   router on Metal1 to Metal5, writes the final database, DEF and netlist and
   times them on the extracted wires.

The figures below come from the build of commit f14ff2c, which the whole
sign-off run S6 read.

Gates
-----

The change takes 18 cells: three flops, two MUX2, three AOI21, two NAND2,
three NOR2 and five inverters. The plan's budget had one NAND2 more, one NOR2
fewer and one inverter fewer. Bit 4 of the read data keeps its old value
through an AOI21 and two NAND2, and the revision bits take an inverter and a
NOR2 each, since the decode of ``ID`` is taken at its true level.

.. list-table::
   :header-rows: 1
   :widths: 26 10 22 42

   * - Function
     - Kind
     - Spare
     - Joins
   * - ``bist_done_q`` (last value of ``BIST.DONE``)
     - flop
     - ``spare_6_1_flop_a``
     - ``u_core.u_mem_bist.done``, reset ``net4546``
   * - ``BIST.DONE`` inverted
     - inv
     - ``spare_6_1_inv_a``
     - ``u_core.u_mem_bist.done``
   * - rise of ``BIST.DONE``
     - nor2
     - ``spare_6_1_nor2``
     -
   * - clear of bit 4, inverted (tie-high when bit 4 of the write data is 0)
     - mux2
     - ``spare_5_2_mux2``
     - write strobe of ``STATUS`` (inverted), write data bit 4
   * - next ``STATUS[4]``, inverted and true
     - aoi21, inv
     - ``spare_5_2_aoi21``, ``spare_4_3_inv_b``
     -
   * - ``STATUS[4]``
     - flop
     - ``spare_4_2_flop_a``
     - reset ``net8012``
   * - next ``IRQ_ENABLE[4]``
     - mux2
     - ``spare_4_3_mux2``
     - write strobe of ``IRQ_ENABLE`` (inverted), write data bit 4
   * - ``IRQ_ENABLE[4]``
     - flop
     - ``spare_4_3_flop_a``
     - reset ``net4524``
   * - next ``irq``, inverted and true
     - aoi21, inv
     - ``spare_4_3_aoi21``, ``spare_4_2_inv_b``
     - old next value of ``irq``; feeds the ``irq`` flop and the enable of the
       ``STATUS`` gate
   * - read data bit 4
     - aoi21, nand2, nand2
     - ``spare_4_1_aoi21``, ``spare_4_3_nand2``, ``spare_4_1_nand2``
     - decodes of 0x10 and 0x11, old bit 4; feeds ``read_data[4]``
   * - read data bit 8
     - inv, nor2
     - ``spare_4_1_inv_b``, ``spare_4_1_nor2``
     - decode of 0x00, old bit 8; feeds ``read_data[8]``
   * - read data bit 9
     - nor2, inv
     - ``spare_5_2_nor2``, ``spare_4_1_inv_a``
     - decode of 0x00, old bit 9; feeds ``read_data[9]``

The cells come from five groups: 4_1 (five cells), 4_2 (two), 4_3 (five),
5_2 (three) and 6_1 (three). Their flops keep their clock leaves and their
scan input and scan enable on the tie-low; D and ``RESET_B`` are reconnected.
18 nets are new, and 41 nets lost their wires and were routed again.

Spare choice and the spares' reach
----------------------------------

A first plan (commit 341dc62) took for each function the nearest free spare
to the centre of the pins it joins. It used groups 4_2, 4_1, 4_0, 5_0 and
6_1, and took the only NAND2, NOR2, MUX2 and AOI21 of group 4_2, which is the
one group near the register bank. The spare-cell check of release 1.1 counts
the reach of each kind over the groups that still hold it, and on a trial
database with the same use of 4_2 it read 198 um for those kinds, and 269.8 um
where groups 4_2, 4_3 and 5_3 were all used, against the specification's
150 um. The plan therefore takes the nearest spare whose use keeps every cell
within 150 um of a group that still holds a cell of its kind, measured as the
check measures it (commit b2e2f2f). The ECO's cells lie up to 269 um from the
centre of the pins they join (the AOI21 of ``STATUS[4]``'s next value), where
the nearest choice had them within 141 um. The spare-cell check on L18 reads
141.9 um for NAND2, NOR2, AOI21 and the inverters, 137.3 um for MUX2 and
134.1 um for the flops, against 134.1 um on L17.

Reset fanout
------------

The first route took the reset of all three flops from the ``RESET_B`` net of
the ``irq`` register, ``net4531``, which then drove 11 loads. Sign-off's
electrical check failed on it in every mode and corner (run
``build/so_timing`` on commit 341dc62)::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer4531/X 11 (at most 8)

Each flop now takes the nearest net of the core reset's buffer tree (69 nets
below ``_00731_``, the output of the core reset synchronizer) that has room
for one more load (commit 3d91d3f)::

   eco: spare_4_3_flop_a       reset from net4524, driver 15.4 um away, 8 loads
   eco: spare_4_2_flop_a       reset from net8012, driver 18.9 um away, 4 loads
   eco: spare_6_1_flop_a       reset from net4546, driver 17.4 um away, 5 loads

Timing
------

At placement, with wires estimated from placement, the whole chip reads the
same worst slacks before and after the change, since no new path is among the
worst. Setup WNS is -0.041 ns in ``func`` and -0.087 ns in ``shift`` there,
the estimate's pessimism on release 1.0's own paths, which read +0.293 ns in
S5. The new cells' paths have at least +2.043 ns of setup at slow
(``spare_4_3_inv_b``, next ``STATUS[4]``) and +0.249 ns of hold at fast
(``spare_4_3_flop_a``, ``IRQ_ENABLE[4]`` from the write data), in every mode,
so no hold repair was needed and none could have been made with a new cell.

After detailed routing and extraction the stage reads:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Scene
     - Setup WNS L17
     - Setup WNS L18
     - Hold WNS L17
     - Hold WNS L18
   * - func slow
     - +0.285
     - +0.287
     - +0.296
     - +0.296
   * - func fast
     - +2.420
     - +2.421
     - +0.034
     - +0.085
   * - shift slow
     - +0.255
     - +0.257
     - +0.296
     - +0.296
   * - shift fast
     - +2.896
     - +2.897
     - +0.034
     - +0.085

The figures are the flow's own, in ns; L17's hold at fast includes the flow's
0.15 ns hold margin at the SRAM clock pins, which the ECO stage does not add.
Through the new cells the routed paths keep +2.62 ns of setup at slow and
+0.25 ns of hold at fast (``build/eco/flow/reports/routed_max.rpt`` and
``routed_min.rpt``). The detailed router left no marker and no antenna in its
first call.

Equivalence reference
---------------------

Sign-off's ``equiv`` proves the final netlist against ``files.synth``. With a
new synthesis of the patched RTL there (35,046 cells against 33,769 of release
1.0), it left 151 of 5,276 registers' next states undecided, all in the
correlator's mixers, whose multipliers the new synthesis had built otherwise
(run ``build/so_logic`` on commit 341dc62, 674 s)::

   error registers: 151 of 5276 registers' next states are undecided: u_core.u_correlator.g_channel[0].g_mixer[0].u_mixer.cos_high[10], ...

``files.synth`` of release 1.1 is therefore release 1.0's synthesized netlist
with the same 18 functions added as new cells on the nets that
``flow/eco_find.py`` finds in it (``flow/eco_netlist.py``, from the same
function table as the ECO stage). ``equiv`` then passed in 27 s. The
equivalence checker proves that netlist and the ECO's final netlist each equal
to the patched RTL (``make eco-equiv``), and sign-off's ``rtl`` check compares
the final netlist with the patched RTL directly. A function table with the
decode of 0x11 in place of 0x10 at read-data bit 4 gave a netlist that the
checker did not prove (exit 2, no relation found between the registers).

Release 1.0 unchanged
---------------------

``make signoff-eco-record`` hashed release 1.0's final, filled and GDS files,
its fill and seal ring and its stamps before and after building release 1.1
(``build/eco/release_before.sha256`` and ``release_after.sha256``), and the 25
hashes were equal, among them::

   dfad264e9e2fd6c5...  build/flow/final/muslin_chip.def
   58da1ab632a91953...  build/flow/final/muslin_chip_filled.def
   9bf328519d5a4a2b...  build/flow/final/muslin_chip.gds

Mask layers that change
-----------------------

``make eco-xor`` compares the GDS of L17 and L18 layer by layer in tiles. Of 57
layers, 13 differ, all metal and via layers up to Metal5 and Via4 and the
metal fill of Metal2 to Metal5. Activ, GatPoly, Cont, Metal1's fill,
TopMetal1, TopMetal2, their vias and fill, the seal ring and the pads are
equal::

   layer          XOR um2   area before um2  area after um2
   Metal1.drawing    3.652     1704953.675     1704953.468
   Metal2.drawing  228.147      880976.993      881059.469
   Metal2.filler   263.146     1365083.000     1365055.000
   Via1.drawing      2.781       38620.439       38621.306
   Via2.drawing      9.933       40016.354       40018.917
   Metal3.drawing  362.572     1821718.915     1821761.840
   Metal3.filler  1130.657      602709.093      602765.912
   Via3.drawing      3.754       30741.723       30744.250
   Metal4.drawing  732.201     1825600.543     1826182.303
   Metal4.filler  1490.421      623923.062      623432.000
   Via4.drawing      2.058       26307.271       26309.184
   Metal5.drawing  348.409     1606061.064     1606393.229
   Metal5.filler  2092.410      903853.350      903255.580
   CHECK gds_xor PASS ... Metal1-Metal5,Via1-Via4

The fault ``gds_shape_added`` draws a 10 um square on Activ in L18's GDS, and
the comparison then fails.

.. image:: l18_changes.png

The picture (``make eco-picture``) shows the drawn
wires that differ, coloured by layer over L18's TopMetal1 grid, in the 630 x
519 um region that holds them: the register bank's groups at the left, the
rise of ``BIST.DONE`` at the right beside the BIST controller, and the long
wires to groups 5_2 and 4_3 that the spares' reach asked for.

Own checks with release 1.0's expectations
------------------------------------------

Run on the first ECO database (commit 341dc62) before the patches of the
checks were applied, release 1.0's own checks failed where revision 0x02
differs::

   xreset: ID 0x4d500203, expected 0x4D5001nn
   CHECK xreset FAIL 0 0
   idle_power: idle run on .../build/eco/final/muslin_chip.v: FAIL ID read 0x4d500203 at 2985342, expected 0x4D5001nn
   CHECK idle_power FAIL - 15%
   CHECK bist_netlist FAIL - 0
   spares: 35 missing cells or inputs not tied
   CHECK spares FAIL 134.1um/1.95% 150um/1.5-3.0%

With the patches of ``eco/`` every own check passed on L18 (``make
eco-own-checks``, 13 minutes)::

   CHECK scan PASS 8/8 8/8
   CHECK xreset PASS 0 0
   CHECK insertion PASS 2.351ns 3.5ns
   CHECK idle_power PASS 10.2% 15%
   CHECK ir_125 PASS 0.17% 2%
   CHECK decap PASS 82.3% 50%
   CHECK spares PASS 141.9um/1.90% 150um/1.5-3.0%
   CHECK utilization PASS 53.7% 49-57%
   CHECK bist_netlist PASS 0 0
   CHECK fill_coupling PASS setup+0.139ns/hold+0.078ns slack>=0ns

The spare-cell check counts the spares left by kind::

   spares: 18 cells used, left by kind: nand2 62/64, nor2 61/64, inv 123/128, mux2 62/64, aoi21 61/64, flop 125/128
   spares: 64 groups, 12788 um2 left, 1.90% of 673260 um2 of standard cells

The fill coupling figures of L18 (run F3) are those of the own check above,
with 70.2 pF of derived fill load on 39,799 nets.

Not covered
-----------

- The ECO's cells are timed at placement only through the paths that the
  estimate finds; crosstalk is not timed, as for release 1.0.
- The three new flops' state after test mode is not simulated; the test notes
  give it by reasoning.
