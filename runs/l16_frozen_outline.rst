L16: frozen outline and direct SRAM read paths
==============================================

L16 rebuilt the layout of L15 from the floorplan on the same synthesized
netlist (the synthesis stamp matched and synthesis was not run again), with
the outline frozen and the SRAM read nets kept from repair.

Until L15 the floorplan step sized the core from the synthesized area. A new
netlist or an ECO would therefore have moved the die, the core and every pad,
while the specification's limits now hold the die to 5,308,416 um2 (2,304 um
square). The step now takes the die, the core box (1,521.12 x 1,523.34 um at
391.20, 389.34) and every pad from fixed figures, the pads from the pad ring
table ``flow/pad_ring.csv``. The first floorplan of L16 was bit for bit the
floorplan of L15. The bonding table of the integration notes is written from
the same table by ``make bonding-table``, and the floorplan check compares the
die, the core box, every pad and bond pad and every row of the bonding table
with the layout.

The signed-off layout broke the specification's rule that an SRAM's data
output is registered with no logic in between. Of the 224 data-output nets, 52
carried a buffer or an inverter pair. The cells were already in ``5_place``:
the timing-driven global placement repairs the design as it goes and keeps
what it inserts. It had placed the read registers by their loads, up to 806 um
from their pins, and bank 0's ``A_DOUT[6]`` was the worst setup path of the
functional mode::

   u_core.g_buffer_sram[0].u_sram.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist)  6.825  9.362
   rebuffer1732/Y (sg13g2_inv_8)                                                       0.095  9.457
   rebuffer1733/Y (sg13g2_inv_8)                                                       0.090  9.547
   u_core.g_buffer_sram[0].u_sram.rdata[6]$_DFF_P_/D (sg13g2_sdfrbpq_2)                        9.554
   0.685   slack (MET)

The place stage now flags every data-output net as dont-touch in the database
before global placement, so no repair of any later stage (placement, clock
tree, global route, ECO) can buffer it, and it sets each read register just
outside its SRAM's 40 um halo in front of the pin before legalization::

   place: 224 SRAM data outputs kept from repair, 224 read registers at their pins
   PASS  SRAM read paths: 224 data outputs straight to their read registers, the farthest 66.2 um away (u_core.g_buffer_sram[0].u_sram.u_macro/A_DOUT[35])

Setup improved rather than lost, because the register now sits at the pin and
the long wire moved behind its output. The worst path of each SRAM kind at the
slow corner (``make read-paths``, the flow's extraction)::

   read_paths: RM_IHPSG13_1P_512x16_c2_bm_bist   96 outputs, worst setup slack  1.081 ns at u_core.g_table_sram[5].u_sram.rdata[5]$_DFF_P_/D
   read_paths: RM_IHPSG13_1P_512x64_c2_bm_bist  128 outputs, worst setup slack  0.896 ns at u_core.g_buffer_sram[1].u_sram.rdata[55]$_DFF_P_/D

The bank path runs 6.789 ns from ``A_CLK`` to ``A_DOUT[55]`` and reaches the
D pin at a slew of 0.065 ns on 0.012 pF, against a setup time of 0.329 ns.
Sign-off run ``build/signoff_slack`` (``--only slack,electrical``) gave the
same figure, and passed electrical with no slew, capacitance or fanout fault::

   setup/func/slow_1p08V_125C 0.89567 ns, u_core.g_buffer_sram[1].u_sram.u_macro/A_DOUT[55] to u_core.g_buffer_sram[1].u_sram.rdata[55]$_DFF_P_/D
   setup/shift/slow_1p08V_125C 0.87555 ns, port_ready to u_core.u_port_tx.port_data[0]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.095325 ns, u_core.u_reg_bank.tbl_wdata[8]$_DFFE_PN0P_/Q to u_core.u_reg_bank.table_rdata_valid_q$_DFF_PN0_/SCD
   PASS  electrical   28 of 28 items passed, 59 s
   PASS  slack        60 of 60 items passed, 59 s

Hold at the fast corner lost 9 ps on a different scan-input path and stays
positive. ``make own-checks`` passed all nine checks on the new final
database, and ``make check-floorplan`` passed on both the placed and the final
DEF.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - L15 (run S4)
     - L16
   * - die, core
     - 2,304 um, 1,521.12 x 1,523.34 um
     - same, frozen
   * - setup slack, sign-off, worst mode (ns)
     - +0.591 (shift)
     - +0.876 (shift)
   * - setup slack, sign-off, func (ns)
     - +0.691
     - +0.896
   * - hold slack, sign-off (ns)
     - +0.104
     - +0.095
   * - 512x16 read path, worst setup (ns)
     - +0.863 (through a buffer)
     - +1.081
   * - 512x64 read path, worst setup (ns)
     - +0.685 (through two inverters)
     - +0.896
   * - data-output nets with a buffer or inverter
     - 52 of 224
     - 0 of 224
   * - farthest read register from its pin
     - 806 um
     - 66 um
   * - logic cells at synthesis
     - 31,911
     - 31,911 (synthesis reused)
   * - standard cells, flow (area)
     - 40,499 (675,013 um2)
     - 40,474 (674,982 um2)
   * - utilization
     - 53.8%
     - 53.8%

The ECO stage added or resized 182 cells for hold (routed hold at fast was
-0.026 ns with the flow's SRAM margin), and one antenna net got two diodes
(L15: 112 cells, two nets with four diodes). The spare map
(``doc/spare_cells.csv``) was generated from this layout. On two groups (0_0
and 0_1) the flops' tied inputs still reach their tie cell through a buffer
that repair put on the tie net. The own spare check notes these 12 inputs, and
the buffers are left as they are.

The first slack run of L16 was started before the fill had written the new
filled DEF and read the DEF of L15 (its figures equalled S4's). It was thrown
away and run again. The three new faults (``core_moved``, ``pads_swapped``,
``read_path_buffered``) passed the sign-off command's faults check in run
``build/signoff_faults``, from a copy of the configuration that held only
these three faults and was not kept::

   pads_swapped pass the command exited with 2 and printed 'FAIL  bonding table'
   read_path_buffered pass the command exited with 2 and printed 'FAIL  SRAM read paths'
   core_moved pass the command exited with 2 and printed 'FAIL  core box'

Not run: a whole sign-off (antennas, DRC, LVS, IR, the other faults and the
record), CI's equivalence and early checks, and the hand-off views.
