Muslin-PRP4: both clock edges inside the insertion limit
======================================================

On L20 the project's own insertion check read 2.548 ns, because it times only
the edge at which each register takes its clock. The flow's report of the ECO
stage showed the pad's falling edge at the rising-edge registers 3.420 ns after
the pad at slow, 0.08 ns inside the 3.5 ns limit of the Muslin-PRP hand-off
sheet (section Targets).

Cause
-----

The falling edge is late because of the input pad. Paths from each pad edge to
the latest register of L20 at slow, with the late derate, on the flow's
extraction (``12_eco.spef``)::

   stage                                    rise (ns)   fall (ns)
   board driver to the pad                  0.568       0.469
   u_pad_clk_core pad to p2c                0.125       0.991
   clock_trunk_head (sg13g2_buf_8)          0.189       0.226
   clock_trunk_tail (sg13g2_buf_16)         0.201       0.199
   six balancing buffers (sg13g2_buf_2)     0.643       0.665
   u_gate_bist (sg13g2_slgcp_1)             0.318       0.262
   tree below the gate, three buffers       0.624       0.607
   at u_core.u_mem_bist.element[0]/CLK      2.668       3.420

The pad's fall arc is 0.87 ns longer than its rise arc (kit Liberty, 0.79 ns
input transition), and the board driver gives back 0.1 ns. Every cell after the
pad times both edges within 0.05 ns of each other. The tree cannot change the
pad's arc, so the falling edge can only gain by a shorter tree. Note that the
transition at the pad pin is 0.79 ns falling and 1.03 ns rising, beyond the
0.6 ns that the constraints' comment and the specification assume for the
board driver.

The flow now adds the fill's load to the wire estimates. With it, the balancing
at the clock-tree stage sees the large trees about 0.28 ns later than the
extraction does, so the small trees are delayed too much. On the buffer trees
rebuilt from the same placement (L21) the register tree ended last, and the
falling edge reached 3.486 ns.

Fix
---

Two settings of Muslin-PRP4's own (``flow/settings_muslin4.tcl``), which
``flow/cts.tcl`` reads only where they are set:

- ``clock_tree_cells``: the trees are built of ``sg13g2_inv_2`` to
  ``sg13g2_inv_16`` in place of buffers. The correlator and engine trees came
  out 0.33 to 0.40 ns shorter at the clock-tree stage.
- ``clock_gates_at_registers``: each register-level gate of ``clk_core`` is
  moved to the middle of its registers before the trees are built (11 gates,
  the two SPI gates about 500 um). The ungated branch, which had become the longest tree, then
  reaches each gate and no longer waits for the long root segment behind it.

.. list-table:: ECO stage report at slow and fast, late derate included
   :header-rows: 1

   * - Run
     - Slow rise (ns)
     - Slow fall (ns)
     - Fast rise (ns)
     - Fast fall (ns)
     - Setup func, shift (ns)
     - Hold (ns)
   * - L20
     - 2.676
     - 3.420
     - 1.131
     - 1.444
     - +0.323, +0.246
     - +0.024
   * - L21, buffer trees
     - 2.705
     - 3.486
     - 1.146
     - 1.472
     - +0.404, +0.253
     - +0.025
   * - L22, inverter trees
     - 2.588
     - 3.350
     - 1.107
     - 1.421
     - +0.400, +0.190
     - +0.036
   * - L23, inverter trees and gates among their registers
     - 2.375
     - 3.131
     - 1.017
     - 1.338
     - +0.232, +0.369
     - +0.041

.. list-table:: Insertion-delay script, no derate, latest pin of each pad edge
   :header-rows: 1

   * - Run
     - Slow rise, fall (ns)
     - Typical rise, fall (ns)
     - Fast rise, fall (ns)
   * - L20
     - 2.548, 3.257
     - 1.622, 2.066
     - 1.077, 1.375
   * - L21
     - 2.576, 3.320
     - 1.639, 2.109
     - 1.092, 1.402
   * - L22
     - 2.465, 3.190
     - 1.576, 2.027
     - 1.055, 1.353
   * - L23
     - 2.262, 2.982
     - 1.450, 1.894
     - 0.969, 1.275

L21, L22 and L23 were built from the same committed files up to placement (the
fill's load in the estimates included), so they differ only in the clock tree.
L21 and L23 were each built twice, at four threads and at eight from the
commits that hold their settings (b7beea5 and c8caf54), with the same figures
to the last digit; L23 at eight threads is the layout of S9.
L23 is the committed setting. Its worst setup path in ``func`` is the port
path from the ``port_clk`` toggle flop to ``port_valid``, which starts at the
pad's falling edge and ends at the buffer gate's tree, so it loses what that
tree gains (+0.404 to +0.232 ns). The worst setup over the modes moved from
+0.253 to +0.232 ns.

Check
-----

The insertion-delay script of Muslin-PRP4 (patch ``muslin4/insertion.patch``)
times every register and memory clock pin of ``clk_core`` (5,697 pins on L20)
as the end of a path from the pad, once from each pad edge, at slow, typical
and fast. It fails on a pin over 3.5 ns, a register clock pin without a clock
or without a path, a report line it cannot read, and a latest path that
disagrees with the timer's clock latency report. Release 1.x's script is
unchanged.

The fault ``clock_trunk_weak`` makes the trunk head an ``sg13g2_buf_1`` and the
tail an ``sg13g2_buf_4`` in a copy of L23's final DEF. The new script fails::

   insertion: slow pad rise edge  3.065 ns at u_core.u_reg_bank.tbl_addr[1]$_DFFE_PN0P_/CLK, 5697 pins
   insertion: slow pad fall edge  3.595 ns at u_core.u_reg_bank.tbl_addr[1]$_DFFE_PN0P_/CLK, 5697 pins
   insertion: 1046 pin edges over 3.5 ns
   CHECK insertion FAIL 3.595ns 3.5ns

Release 1.x's script passes the same copy, since it times only the rising edge
there::

   CHECK insertion PASS 3.065ns 3.5ns

On L23's own layout the new script passes::

   insertion: slow pad fall edge  2.982 ns at u_core.u_reg_bank.tbl_addr[1]$_DFFE_PN0P_/CLK, 5697 pins
   CHECK insertion PASS 2.982ns 3.5ns

Not covered
-----------

- Sign-off of L23 is S9, and releases 1.0 and 1.1 were rebuilt after the
  change in R4b (``runs/r4b_releases.rst``).
- The script reads the flow's nominal extraction without fill. On L20 the
  falling edge read 3.310 ns with the slow corner's RC scale and 3.549 ns with
  the fill's derived load added (the fill coupling script's parasitics), over
  the limit. L23 was not timed that way.
- The small trees still end later than the large ones on the extraction
  (balancing on estimates that carry the fill's load).
