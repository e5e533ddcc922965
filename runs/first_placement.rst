First placement and the shift-mode output strobe
================================================

P0 placed the complete RTL at four tones, before the tone count was chosen,
through floorplan, scan swap, placement, chain stitching and spare cells
(commit ad4950b). Timing was read at the slow corner with ideal clocks in every
mode. With the 70 um bond-pad band outside the pads the die came to 2,266 um at
four tones, against about 2,090 um estimated without that band. At three tones
it later came to 2,164 to 2,168 um.

Functional and BIST modes met setup by +0.374 ns, but shift mode missed by
-0.885 ns. The failing endpoint was the output port behind the falling-edge
``port_clk`` toggle flop, which ends a scan chain. The shift constraints of
P0 sampled tester outputs 20 ns before the next rising edge of the 50 ns
``scan_clk``. A chain end launched on the falling edge then has 5 ns for its
clock, its clock-to-output time and an output pad that takes about 4.4 ns at
the board's 10 pF, which is short by about 0.9 to 1.3 ns. The sign-off
configuration already expected shift outputs to be sampled 10 ns before the
edge.

The tester is now taken to sample outputs 10 ns before the next rising edge
(``set_output_delay -clock scan_clk -max 10.0`` in ``constraints/scan.sdc``,
commit 55ddaa0), with the reason written beside it. The ``port_clk`` flop
still ends a chain::

   stitch: chain 2, 659 flops, ends on u_core.u_clock_reset.port_clk_q$_DFF_NP0_

(``build/flow/logs/stitch.log``, from the repeat of L12). On the final layout
the same output path has ample slack in sign-off run layout_final3
(``build/signoff/layout_final3/report.json``)::

   output_setup/shift/slow_1p08V_125C: pass, 6.9008 ns (at least 0), u_core.u_clock_reset.port_clk_q$_DFF_NP0_/Q to port_data[2]

.. list-table::
   :header-rows: 1

   * - Shift output strobe
     - Run
     - Worst shift setup (ns)
     - Chain-end output path (ns)
   * - 20 ns before the rising edge
     - P0, placed, ideal clocks
     - -0.885
     - -0.885
   * - 10 ns before the rising edge
     - L12, sign-off layout_final3
     - +0.800
     - +6.901

P0's timing reports were overwritten by later runs, so no lines of them are
quoted here. P0 also showed two points in the constraints that were left as
they are. The flow's ``check_setup`` lists ``point_sync``, ``ref_flag`` and
``rst_n`` without an input delay and three unconstrained endpoints
(``port_clk`` and the first stages of the synchronizers of ``point_sync`` and
``ref_flag``), and it still does so on the final netlist
(``build/flow/reports/timing_func.log``). Those inputs are bounded by
``set_max_delay`` in ``constraints/common.sdc``, and sign-off's constrained
check passes 26 of 26 items in the early run. The difference between the two
checks was not looked into. The scan-data (SCD) setup and hold checks are
timed in the functional and BIST modes as well, because the kit's Liberty puts
no condition on them, and the worst hold of the final layout is such a check
(``timing_paths.rst``).
