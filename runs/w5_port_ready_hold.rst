Muslin-PRP4 power revision: port_ready's hold delay off the half-cycle path (W5a to W5i)
=========================================================================================

In ``port_tx`` every register loads on ``advance = launch_cycle && (!port_valid || port_ready)``,
and ``launch_cycle`` comes from the ``port_clk`` toggle flop on the falling edge of the ungated
``clk_core``. Each port register therefore has a half-cycle path from that flop, and on L23 the
one into ``port_valid`` is the worst ``func`` path. ``port_ready`` is timed against ``port_clk``
with a minimum input delay of 1.0 ns, and its hold at fast needs about 0.7 ns of delay cells. The
power revision plan (Muslin-PRP4 power revision, section "Clock tree, timing and test") and
finding W5 of its review ask for that delay on ``port_ready``'s own branch, where it costs the
half-cycle path nothing.

Cause
-----

Repair pads hold on a net near the failing endpoint that has setup slack to spare. At the
clock-tree stage of L23 that was the output of the gate where ``port_ready``'s branch meets the
flop's, so the four cells serve ``port_ready`` and delay the flop's path as well (W5e, the
clock-tree stage on L23's placed database, ``func`` at slow)::

   u_core.u_clock_reset.port_clk_q$_DFF_NN0_/Q   0.334    6.595 ^
   rebuffer1963/X (sg13g2_buf_2)                 0.531    7.126 ^
   _60617_/Y (sg13g2_nand3b_1)                   0.289    7.425 v
   hold11839 to hold11841 (sg13g2_dlygate4sd3_1) 1.945    9.370 v
   hold11842/X (sg13g2_dlygate4sd1_1)            0.262    9.633 v
   _64378_/X (sg13g2_a21o_1)                     0.196    9.829 v
   u_core.u_port_tx.port_valid$_DFFE_PN0P_/D     slack +0.097

Both repairs of a stage add hold delay, the setup repair as well as the hold repair, and both run
again at global routing. L27, a layout of the level, comes out of its clock-tree stage with
``port_ready``'s delay already at the pad (``hold9661`` to ``hold9663``, put in by the setup
repair), so its half-cycle path has +2.505 ns there. At global routing the repairs then put two
cells on ``port_valid``'s own input, and the path falls to +1.395 ns (W5a)::

   _53997_/Y (sg13g2_a21oi_1)                    0.196    7.431 ^
   hold11534/X (sg13g2_dlygate4sd3_1)            0.669    8.101 ^
   hold11561/X (sg13g2_dlygate4sd3_1)            0.606    8.708 ^
   u_core.u_port_tx.port_valid$_DFFE_PN0P_/D     slack +1.395

Fix
---

``port_ready_hold.tcl`` (for ``flow/``) marks the nets from the ``port_clk`` flop to
``port_valid`` as don't-touch before a stage's repairs and releases them after. It finds the
flop and the register by their names from the RTL, as ``flow/cts.tcl`` finds the flop, and the
nets as the drivers that lie both in the flop's fan-out and in the fan-in of ``port_valid``'s
data pin (four nets on L27, five on L23). It stops the stage if either cell is missing or no
such net is found. Repair then puts the same delay on the nets before the join, which only
``port_ready`` (and the ``port_valid`` feedback) drives. On L23 four cells of the same sizes
stand ahead of ``_60617_/A_N`` instead (W5i)::

   cts: 5 nets from the port_clk flop to port_valid kept from repair
   u_pad_port_ready/p2c        0.067    8.541 ^
   _32558_/Y (sg13g2_nor2b_1)  0.038    8.604 v
   hold11838 to hold11841      0.820    9.424 v
   _60617_/Y (sg13g2_nand3b_1) 0.060    9.484 v
   port_valid hold at fast     slack +0.150

Each stage calls it under the level's setting ``set port_ready_hold_branch 1`` (in
``flow/settings_muslin4_lp.tcl``), around both repair calls, because the setup repair pads hold
too. In ``flow/cts.tcl``::

   add_memory_hold_margin
   if {[info exists port_ready_hold_branch] && $port_ready_hold_branch} {
     source [file dirname [info script]]/port_ready_hold.tcl
     keep_half_cycle_nets cts
   }
   repair_timing -setup -setup_margin 0.05
   repair_timing -hold -hold_margin 0.05
   if {[info exists port_ready_hold_branch] && $port_ready_hold_branch} {
     release_half_cycle_nets
   }

and in ``flow/global_route.tcl`` the same two blocks around its two repair calls, after
``global_route -start_incremental``, with the label ``route``.

Runs
----

Every run is the clock-tree stage and then global routing, from the placed database of
L27 (W5a to W5d) or of L23 (W5e to W5i, the placed database of release 2.0's
rebuild), in a scratch folder ``build/w5`` with copies of the stage scripts that add the change
and a timing report after the database is saved. W5a equals L27's own ``9_cts.def`` and
``10_grouted.def`` byte for byte, and W5e equals L23's. W5d and W5i run the file above.
W5f, W5g, W5c and W5h are the changes tried first:

- W5f: a chain of delay cells after the ``port_ready`` pad, up to the hold margin at fast, at the
  clock-tree stage only. The chain serves every ``port_ready`` endpoint, so it spends the
  ``shift`` setup of ``port_ready`` into ``hold[11]`` on the needs of ``port_valid``, and at global
  routing the repair put four cells on ``port_valid``'s input again.
- W5b and W5g: delay cells inserted on ``port_ready``'s input of each joining gate
  (``_27354_/B`` on L27, ``_32560_/B`` and ``_60617_/A_N`` on L23) at both stages, up to 0.1 ns
  of hold at fast. Repair also pads ends that meet hold narrowly, and it still put two cells on
  ``port_valid``'s input at global routing.
- W5c and W5h: the nets kept during the hold repair only. On L27 one cell that the global
  stage's setup repair made (``hold11534``, numbered before the hold repair's cells) still ended
  on ``port_valid``'s input. With the nets kept through both repairs (W5d) the same cell stands
  before the join.

Slacks are in ns, from the stage's own timing at its end: the half-cycle path from the flop to
``port_valid`` at slow in ``func`` with the number of delay cells on it, the worst ``port_ready``
hold at fast over every endpoint and mode, ``port_ready``'s setup at slow in ``shift``, and the
worst ``func`` setup. Delay cells count every ``sg13g2_dlygate*`` cell, hold cells every instance
that the repairs named ``hold``, and cells the standard cells without fill and decap.

.. list-table:: Layout L27
   :header-rows: 1
   :widths: 6 10 14 10 10 10 10 10 10

   * - Run
     - Stage
     - Half-cycle path (cells)
     - ``port_ready`` hold
     - ``port_ready`` shift setup
     - ``func`` setup
     - Delay cells
     - Hold cells
     - Cells
   * - W5a
     - clock tree
     - +2.505 (0)
     - +0.177
     - +1.091
     - +0.773
     - 493
     - 1,237
     - 40,514
   * - W5a
     - global
     - +1.395 (2)
     - +0.365
     - +0.861
     - +0.870
     - 636
     - 2,357
     - 42,483
   * - W5b
     - global
     - +1.684 (2)
     - +0.276
     - +0.855
     - +0.871
     - 584
     - 2,421
     - 42,551
   * - W5c
     - global
     - +1.968 (1)
     - +0.287
     - +0.888
     - +0.871
     - 621
     - 2,384
     - 42,510
   * - W5d
     - clock tree
     - +2.505 (0)
     - +0.177
     - +1.091
     - +0.773
     - 493
     - 1,237
     - 40,514
   * - W5d
     - global
     - +2.624 (0)
     - +0.157
     - +0.898
     - +0.871
     - 595
     - 2,415
     - 42,542

W5b, W5c and W5d equal W5a at the clock-tree stage byte for byte, since L27's own stage already
places ``port_ready``'s delay at the pad. At global routing W5d keeps the half-cycle
path free and puts ``port_ready``'s extra delay ahead of the join (``hold11561`` among the pad's
cells and ``hold11534`` before ``_27354_/B``), with 0.208 ns less hold margin on ``port_ready``
and 0.037 ns more ``shift`` setup.

.. list-table:: L23's placed database
   :header-rows: 1
   :widths: 6 10 14 10 10 10 10 10 10

   * - Run
     - Stage
     - Half-cycle path (cells)
     - ``port_ready`` hold
     - ``port_ready`` shift setup
     - ``func`` setup
     - Delay cells
     - Hold cells
     - Cells
   * - W5e
     - clock tree
     - +0.097 (4)
     - +0.142
     - +0.063
     - +0.097
     - 424
     - 634
     - 45,205
   * - W5e
     - global
     - +0.225 (4)
     - +0.352
     - +0.443
     - +0.225
     - 515
     - 1,363
     - 46,945
   * - W5f
     - clock tree
     - +2.245 (0)
     - +0.123
     - +0.350
     - +0.369
     - 417
     - 619
     - 45,193
   * - W5f
     - global
     - +0.916 (4)
     - +0.236
     - +0.751
     - +0.786
     - 629
     - 1,608
     - 47,211
   * - W5g
     - global
     - +1.230 (2)
     - +0.257
     - +0.617
     - +0.786
     - 507
     - 1,785
     - 46,580
   * - W5h
     - global
     - +2.318 (0)
     - +0.107
     - +0.598
     - +0.577
     - 516
     - 1,367
     - 46,970
   * - W5i
     - clock tree
     - +2.246 (0)
     - +0.150
     - +0.072
     - +0.368
     - 424
     - 634
     - 45,205
   * - W5i
     - global
     - +2.320 (0)
     - +0.107
     - +0.595
     - +0.577
     - 516
     - 1,367
     - 46,970

On L23 the change moves the four cells and adds none at the clock-tree stage, and at global
routing it adds one delay cell, four hold cells and 25 standard cells in all. The half-cycle path gains 2.15 ns at the
clock-tree stage and 2.10 ns at global routing, and the worst ``func`` path is then elsewhere.
Every run meets hold at both corners in every mode at both stages (worst +0.050 ns at fast, the
repair's margin).

Not covered
-----------

- Detailed routing and the ECO stage were not run. The ECO stage repairs only where a scene
  misses, and it would need the same two blocks before it pads hold.
- No sign-off timing, and no timing on the extraction or the filled extraction, of any run.
- Only the nets into ``port_valid`` are kept. The flop's half-cycle paths into the other port
  registers can still be padded; on L27 at global routing the worst of them (W5a) and the
  effect of the change on them were not read.
- The runs use the clock-tree script that built L27. The script has changed since, and the two
  blocks were not run in its present form. L28, L29 and the closed layout L38 were not run.

Outcome
-------

The closed layout of the level, L38, does not carry the change. Its worst ``func`` path at slow
is not the half-cycle path, which on L27 kept +1.395 ns at global routing with two delay cells on
it, and taking the change in would have needed another pass of detailed routing, the ECO stage
and sign-off, which W5a to W5i did not cover. The procedure is given here so that a later layout
of the chip can take it into ``flow/`` with the two blocks above::

   # Repair pads hold on a net near the endpoint that has setup slack to spare. At port_valid these
   # are the nets that port_ready's paths share with the half-cycle paths from the port_clk flop,
   # which then carry the delay at the slow corner. The nets from the flop to port_valid are kept
   # from the stage's setup and hold repair, since both add hold delay, so that port_ready's delay
   # goes on its own side of the gates where the two meet. They are released after the repair.
   proc keep_half_cycle_nets {label} {
     set flop [get_cells u_core.u_clock_reset.port_clk_q*]
     set register [get_cells u_core.u_port_tx.port_valid*]
     if {[llength $flop] != 1 || [llength $register] != 1} {
       error "$label: [llength $flop] port_clk flops and [llength $register] port_valid registers found, 1 of each expected"
     }

     foreach pin [get_fanin -to [get_pins [get_full_name $register]/D]] {
       set to_data([get_full_name $pin]) 1
     }
     set nets {}
     foreach pin [get_fanout -from [get_pins -of_objects $flop -filter "direction==output"]] {
       if {[info exists to_data([get_full_name $pin])] && [get_property $pin direction] eq "output"} {
         lappend nets [get_full_name [get_nets -of_objects $pin]]
       }
     }
     if {![llength $nets]} {
       error "$label: no path from the port_clk flop to port_valid"
     }

     set ::half_cycle_nets [lsort -unique $nets]
     set_dont_touch $::half_cycle_nets
     puts "$label: [llength $::half_cycle_nets] nets from the port_clk flop to port_valid kept from repair"
   }

   proc release_half_cycle_nets {} {
     unset_dont_touch $::half_cycle_nets
   }
