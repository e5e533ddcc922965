L2 and L3: the clock tree
=========================

L2 built trial trees on L1's placement. The stock tree over the whole of
``clk_core``, without a trunk of its own, passed through the root clock gates
and the test clock muxes and came out at 18 levels, 2.27 to 3.42 ns of
insertion and 1.15 ns of skew. The structure of the specification (Clock gates
and idle) was then built instead. A trunk runs from the north pad to the core
middle, and one tree is built behind each root gate, each test mux and the
ungated branch. The spacing of the tree buffers decided the latency, as the
trials at the slow corner show.

.. list-table::
   :header-rows: 1

   * - Buffer spacing
     - Insertion per tree (ns)
     - Tree buffers
     - Note
   * - stock tree, no trunk
     - 2.27 to 3.42
     - not recorded
     - 18 levels, 1.15 ns skew
   * - 150 um
     - 0.7 to 1.3
     - 1,306
     - the tree builder spent 0.5 ns of skew on timing in the engine tree
       until ``-max_skew`` bounded it
   * - 250 um
     - 3.06 for the engine tree
     - not recorded
     -
   * - 400 um
     - 0.75 to 1.41
     - not recorded
     -
   * - 600 um
     - 0.63 to 1.38
     - not recorded
     -
   * - 900 um
     - 0.63 to 1.23
     - 984
     - kept, with ``-max_slew 0.15`` and ``-max_skew 0.1``

Setup after the trial trees ranged from -0.29 to +0.46 ns. The 250 um result
was not looked into, because the wider spacings gave shorter trees.

L3 balanced the trees on their mean arrival at the slow corner, with chains of
``sg13g2_buf_2`` in front of the gates and of the ungated branch (19 buffers),
to 2.52 to 2.61 ns. Repair after the tree then met setup (+0.282 ns) and hold
(+0.051 ns at fast) in every mode, but the port paths showed ``clock network
delay 4.00`` for ``port_clk``. The constraints are read a second time after the
tree, with propagated clocks, and a second read adds to the first, so the
ideal-clock ``set_clock_latency -source 4.0`` of the first read stayed on every
port path. ``flow/cts.tcl`` now removes the source latency of every clock
(``unset_clock_latency -source``) before the second read.

The next sign-off run (layout_route1, on L4) read the clocks as propagated from
the pad, with no source latency left. Its report
(``build/signoff/layout_route1/report.json``) holds::

   port_skew/func/slow_1p08V_125C/clk_core: pass, 0.037413 ns (at most 0.5), u_core.u_point_buffer.read_pointer[10]$_DFFE_PP0P_/CLK at 2.386, mean 2.349; 0 of 80 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - L2 stock tree
     - L3
     - L4, sign-off layout_route1
   * - ``clk_core`` insertion at slow (ns)
     - 2.27 to 3.42
     - 2.52 to 2.61, mean per tree
     - 2.35, mean at the port registers
   * - ``port_clk`` source latency on port paths (ns)
     - not recorded
     - 4.00
     - none
   * - Worst setup (ns)
     - -0.29 to +0.46 over the trials
     - +0.282
     - +0.607
   * - Worst hold (ns)
     - not recorded
     - +0.051
     - +0.054

The final layout keeps this structure. ``build/flow/logs/cts.log`` of the
repeat of L12 reads::

   cts: 5 root gates and 19 register-level gates
   cts: 12 buffers balance the trees

No figure of L3's port paths after the fix was recorded, so the fix is seen
only in L4's sign-off run.
