Muslin-PRP4 power revision: clk_core insertion on the filled extraction (I1)
==========================================================================

The insertion delay of ``clk_core`` is limited to 3.5 ns from the pad (the
Muslin-PRP hand-off sheet, section Targets). Release 2.0's own check times it
on the flow's extraction at nominal, without the metal fill. The power
revision plan (Muslin-PRP4 power revision, section "Clock tree, timing and
test", and finding W2 of its review) asks for both pad edges to be timed
on the filled extraction at the slow RC scale, because on L20 the RC scale and
the fill's load together added 0.29 ns. The level ``muslin4_lp`` therefore has
its own insertion check, patch ``muslin4_lp/insertion_filled.patch``, and I1 is
that check on L23's rebuild.

The check
---------

Every register and memory clock pin of ``clk_core`` (5,697 on L23) is timed as
the end of a path from the port, once from the pad's rising edge and once from
its falling edge, at slow, typical and fast, with the sign-off derates taken
off. The latest path of each corner and edge must agree with the timer's own
clock latency report. Three sets of parasitics are timed:

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Set
     - Parasitics
     - Made by
   * - nominal
     - the flow's extraction ``12_eco.spef`` at every corner, as release 2.0's check
     - the flow's final stage
   * - scaled
     - OpenROAD's extraction of the filled DEF with the kit's rules, capacitance
       times 1.12 at slow, 1.0 at typical and 0.88 at fast, resistance as extracted
     - ``scripts/fill_parasitics.py``, with the fill check's extraction step
   * - filled
     - the scaled set with the fill check's derived load added to every net
       (80.567 pF at nominal on L23's 46,610 nets), scaled with it
     - ``scripts/fill_parasitics.py``, with the fill check's derivation

The filled set binds. Its capacitance scale is sign-off's own for each
corner. Sign-off times slow with the maximum RC and fast with the minimum RC,
and for this kit both are the nominal extraction with only the capacitance
scaled (``fill_coupling.rst`` found sign-off's corner files to differ in
``*C_UNIT`` alone, and the hand-off extraction scales the same way). The
extraction of the filled DEF equals the hand-off's typical SPEF byte for byte
after the date line. It reads no database fill, so the load comes from the
fill check's derivation on the fill's GDS shapes, spread over each net's
ground capacitances as that check spreads it. The port nets, which sign-off's
extraction leaves out, keep the flow's figures in all three sets.

The check fails on a pin edge over 3.5 ns in any set, at any corner, and on any
input that it cannot use: a missing DEF, SPEF, fill log or fill GDS, an
extraction that fails, net names of the extraction that take less than 99.9%
of the derived load, a report line that it cannot read, a clock pin without a
path, or a latest path that disagrees with the latency report. The filled DEF
and the fill folder are passed as ``CHECK_FILLED_DEF`` and ``CHECK_FILL_DIR``.
``make muslin4_lp-l23-insertion`` runs it on release 2.0's files into
``build/muslin4_lp/l23_checks``. A run takes about 230 s, of which the
derivation of the fill's load takes three minutes and the timing of the three
sets twenty seconds.

Run I1 on L23
-------------

L23 was rebuilt from the committed files into ``build/muslin4``. Its final and
filled DEFs and its final netlist are those of S9 byte for byte
(``56a29ae4e19a``, ``15402dbd8c5e`` and ``f9a9fcbd8472``). The check ran with
``make muslin4_lp-l23-insertion``::

   insertion: fill load 80.567 pF at nominal on 46610 nets
   insertion: 5697 register and memory clock pins on clk_core
   insertion: filled  slow pad fall edge  3.256 ns at spare_5_2_flop_a/CLK, 5697 pins
   insertion: corner edge  nominal  scaled  filled (ns)
   insertion: slow   rise     2.262   2.317   2.519
   insertion: slow   fall     2.982   3.038   3.256
   CHECK insertion PASS 3.256ns 3.5ns

.. list-table:: Latest clock pin of each pad edge on L23 (ns)
   :header-rows: 1
   :widths: 10 8 9 9 9 55

   * - Corner
     - Edge
     - Nominal
     - Scaled
     - Filled
     - Latest pin, filled
   * - slow
     - rise
     - 2.262
     - 2.317
     - 2.519
     - ``u_core.u_mem_bist.address[4]$_DFFE_PN0P_/CLK``
   * - slow
     - fall
     - 2.982
     - 3.038
     - 3.256
     - ``spare_5_2_flop_a/CLK``
   * - typical
     - rise
     - 1.450
     - 1.492
     - 1.617
     - ``u_core.u_spi_core_side.read_data[3]$_DFF_PN0_/CLK``
   * - typical
     - fall
     - 1.894
     - 1.952
     - 2.081
     - ``spare_5_2_flop_a/CLK``
   * - fast
     - rise
     - 0.969
     - 1.031
     - 1.110
     - ``u_core.g_buffer_sram[0].u_sram.rdata[30]$_DFF_P_/CLK``
   * - fast
     - fall
     - 1.275
     - 1.339
     - 1.418
     - ``u_core.g_buffer_sram[0].u_sram.rdata[31]$_DFF_P_/CLK``

On the nominal set the latest pin is ``u_core.u_reg_bank.tbl_addr[1]$_DFFE_PN0P_/CLK``
at slow, as in release 2.0's check. L23 meets the limit on the filled
extraction at slow by 0.244 ns. The falling edge gains 0.056 ns from the
scaled extraction and 0.218 ns from the fill's load, 0.274 ns in all against
the 0.29 ns of L20. With the review's estimate of 0.45 ns for a gate below a
root gate, such a layout would reach about 3.7 ns filled, so the plan's rule of
no two gates in series stands, and every candidate layout has about 0.24 ns of
tree to spend.

An OpenROAD session on ``filled_slow.spef`` alone, with the port nets bare as
sign-off leaves them, gave the same 3.256 ns at ``spare_5_2_flop_a/CLK`` (and
3.190 ns at ``tbl_addr[1]``). The same session with the platform's cell and
512x64 Liberty files, which sign-off reads, in place of the kit's, gave
3.185 ns at that pin. The check keeps the kit's views, as release 2.0's check
does, which is 0.07 ns pessimistic.

Failing inputs
--------------

Each input was checked with the level's copy
(``make -C build/muslin4_lp/src check-insertion``) and release 2.0's files
except where named. The weak trunk is the fault ``tests/faults/clock_trunk_weak.py``,
applied to copies of both the final and the filled DEF. The second trunk fault
sets the trunk's head and tail to ``sg13g2_buf_4`` in both copies with ``sed``.
The missing file is a fill folder that holds ``fill.log`` and
``fill_metal.gds`` only.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Input
     - Release 2.0's check
     - Level's check, slow fall (nominal, scaled, filled)
   * - L23
     - PASS 2.982ns
     - PASS 3.256ns (2.982, 3.038, 3.256)
   * - weak trunk (``buf_1``, ``buf_4``)
     - FAIL 3.595ns
     - FAIL 4.079ns (3.595, 3.593, 4.079)
   * - trunk head and tail ``buf_4``
     - PASS 3.213ns
     - FAIL 3.544ns (3.213, 3.230, 3.544)
   * - no ``fill_feol.gds``
     - not read
     - FAIL, no figure

The second trunk fault is a layout that release 2.0's check passes and the
filled extraction does not::

   insertion: filled  slow pad fall edge  3.544 ns at spare_5_2_flop_a/CLK, 5697 pins
   insertion: 137 pin edges over 3.5 ns (filled)
   CHECK insertion FAIL 3.544ns 3.5ns

The missing fill file stops the check before any timing::

   insertion: no filled parasitics: missing .../nofeol/fill_feol.gds
   CHECK insertion FAIL - 3.5ns

Not covered
-----------

- The derived load bounds floating fill from above (grounded squares, cases
  added). The fill check's third case, the fill extracted as grounded wires,
  is not timed here. Crosstalk through floating fill is not analysed.
- The scale constants (1.12, 0.88) are the fill check's fixed numbers, not
  read from sign-off's configuration.
- I1 is the only layout timed. Candidate layouts of the level are timed by
  ``make muslin4_lp-check-insertion`` on their own files.
