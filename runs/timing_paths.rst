Worst paths of L15
==================

These are the worst setup and hold paths of L15 in the whole sign-off run S4
(the final layout L17 and its run S5 are in ``s5_l17_signoff.rst``),
with parasitics extracted by sign-off, a 5% derate and the constraints of each
mode. The reports are
``build/signoff/muslin/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``
for the corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (slow, typ and fast below). Each report lists the five
worst paths of every path group. The setup report also holds the maximum-delay
exceptions, and in func and BIST the recovery checks, while the hold report of
func and BIST also holds the removal checks. The BIST reports are identical to
the functional ones, byte for byte, at every corner, so BIST is not repeated
below. No path in any report violates, and the slack check of S4 passed::

   PASS  slack        60 of 60 items passed, 223 s

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Path
   * - func, bist
     - slow
     - setup
     - +0.691
     - buffer bank 0 ``A_DOUT[6]`` to its read register ``rdata[6]``
   * - func, bist
     - slow
     - hold
     - +0.328
     - ``u_correlator.run_ref_any`` to ``u_cordic.z[13]`` of channel 0 (SCD)
   * - func, bist
     - typ
     - setup
     - +2.032
     - falling-edge ``port_clk`` flop to ``u_port_tx.port_valid``
   * - func, bist
     - typ
     - hold
     - +0.187
     - ``u_correlator.run_ref_any`` to ``u_cordic.z[13]`` of channel 0 (SCD)
   * - func, bist
     - fast
     - setup
     - +2.705
     - falling-edge ``port_clk`` flop to ``u_port_tx.port_valid``
   * - func, bist
     - fast
     - hold
     - +0.104
     - ``u_port_tx.port_data[3]`` to ``u_unwrap.delta[5]`` (SCD)
   * - shift
     - slow
     - setup
     - +0.591
     - ``port_ready`` to ``u_port_tx.hold[30]``
   * - shift
     - slow
     - hold
     - +0.328
     - ``u_correlator.run_ref_any`` to ``u_cordic.z[13]`` of channel 0 (SCD)
   * - shift
     - typ
     - setup
     - +2.219
     - ``port_ready`` to ``u_port_tx.hold[50]``
   * - shift
     - typ
     - hold
     - +0.187
     - ``u_correlator.run_ref_any`` to ``u_cordic.z[13]`` of channel 0 (SCD)
   * - shift
     - fast
     - setup
     - +3.086
     - ``port_ready`` to ``u_port_tx.bytes_left[2]``
   * - shift
     - fast
     - hold
     - +0.104
     - ``u_port_tx.port_data[3]`` to ``u_unwrap.delta[5]`` (SCD)

Every worst hold ends at a scan-data (SCD) pin. The kit's Liberty puts no
condition on the hold check of SCD, so the scan links are timed in every mode.
The excerpts keep the launch and capture clock pins, the main delays and the
terms of the required time.

func, slow, setup
-----------------

The buffer bank's clock-to-output time, 6.82 ns with the derate and this load,
takes most of the period. The specification (Memories) leaves 1.34 ns for the
read register at the macro, and the path keeps 0.69 ns of it. Timing repair has
put a pair of inverters on the net between the macro and the register, which
takes 0.18 ns of that margin::

   Startpoint: u_core.g_buffer_sram[0].u_sram.u_macro
   Endpoint: u_core.g_buffer_sram[0].u_sram.rdata[6]$_DFF_P_
                       0.0510    0.0027    2.5917 ^ u_core.g_buffer_sram[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   27.0963    0.0990    6.8191    9.4108 ^ u_core.g_buffer_sram[0].u_sram.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   87.4649    0.0767    0.0801    9.4909 v rebuffer1732/Y (sg13g2_inv_8)
        2   69.7083    0.0751    0.1018    9.5927 ^ rebuffer1733/Y (sg13g2_inv_8)
                                           9.6084   data arrival time
                       0.0375    0.0034   10.5847 ^ u_core.g_buffer_sram[0].u_sram.rdata[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                -0.2500   10.3347   clock uncertainty
                                 0.3000   10.6347   clock reconvergence pessimism
                                -0.3351   10.2996   library setup time
                                           0.6912   slack (MET)

func, slow, hold
----------------

The correlator's flop drives the scan input of a CORDIC flop directly, and the
capture clock, which passes the engine's clock gate, arrives 0.39 ns after the
launch clock::

   Startpoint: u_core.u_correlator.run_ref_any$_DFF_PN0_
   Endpoint: u_core.u_phase_engine.g_channel[0].u_cordic.z[13]$_DFFE_PN0P_
                       0.0351    0.0028    2.1414 ^ u_core.u_correlator.run_ref_any$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        2   12.4382    0.0907    0.3297    2.4711 v u_core.u_correlator.run_ref_any$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                       0.0907    0.0008    2.4719 v u_core.u_phase_engine.g_channel[0].u_cordic.z[13]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                       0.0803    0.0029    2.5356 ^ u_core.u_phase_engine.g_channel[0].u_cordic.z[13]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    2.5856   clock uncertainty
                                -0.2060    2.3797   clock reconvergence pessimism
                                -0.2357    2.1440   library hold time
                                           0.3279   slack (MET)

func, fast, setup
-----------------

At fast the memory paths have room, and the worst check is the half-period
path from the falling-edge ``port_clk`` flop to the transmitter's valid flag.
Three delay cells of the hold repair on this path add 0.64 ns::

   Startpoint: u_core.u_clock_reset.port_clk_q$_DFF_NN0_
   Endpoint: u_core.u_port_tx.port_valid$_DFFE_PN0P_
                                 4.1665    4.1665   clock clk_core' (rise edge)
                       0.0275    0.0001    5.0216 ^ u_core.u_clock_reset.port_clk_q$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
        1    2.5349    0.0248    0.2745    5.6804 v hold9734/X (sg13g2_dlygate4sd3_1)
        1    1.9231    0.0236    0.2617    5.9421 v hold9735/X (sg13g2_dlygate4sd3_1)
        1    3.7194    0.0145    0.1021    6.0442 v hold9736/X (sg13g2_dlygate4sd1_1)
                                           6.2398   data arrival time
                       0.0164    0.0019    9.2749 ^ u_core.u_port_tx.port_valid$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500    9.0249   clock uncertainty
                                -0.1593    8.9447   library setup time
                                           2.7048   slack (MET)

func, fast, hold
----------------

A flop of the transmitter feeds the scan input of a flop in the phase unwrap
directly, with no cell between::

   Startpoint: u_core.u_port_tx.port_data[3]$_DFFE_PN0P_
   Endpoint: u_core.u_phase_engine.u_unwrap.delta[5]$_DFFE_PN0P_
                       0.0156    0.0023    0.9343 ^ u_core.u_port_tx.port_data[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        3   10.0862    0.0333    0.1330    1.0673 v u_core.u_port_tx.port_data[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                       0.0333    0.0005    1.0678 v u_core.u_phase_engine.u_unwrap.delta[5]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                       0.0522    0.0035    1.0833 ^ u_core.u_phase_engine.u_unwrap.delta[5]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.1333   clock uncertainty
                                -0.0791    1.0542   clock reconvergence pessimism
                                -0.0902    0.9640   library hold time
                                           0.1038   slack (MET)

shift, slow, setup
------------------

The tester drives ``port_ready`` 20 ns after the falling edge of ``scan_clk``,
so 5 ns remain before the next rising edge, to which the capture clock adds
its 2.25 ns insertion delay. The input pad takes 1.11 ns, and five delay cells
of the hold repair take 2.50 ns (the three behind the pad are shown)::

   Startpoint: port_ready (input port clocked by scan_clk)
   Endpoint: u_core.u_port_tx.hold[30]$_DFFE_PN0P_
                                20.0000   45.0000 v input external delay
        2  232.7840    0.5937    0.4686   45.4686 v port_ready (in)
        3   94.7402    0.3500    1.1103   46.5788 v u_pad_port_ready/p2c (sg13g2_IOPadIn)
        1    2.4056    0.0537    0.6757   47.5359 ^ hold9650/X (sg13g2_dlygate4sd3_1)
        1    1.8542    0.0507    0.5919   48.1278 ^ hold9651/X (sg13g2_dlygate4sd3_1)
        3    9.5501    0.0930    0.6348   48.7626 ^ hold9652/X (sg13g2_dlygate4sd3_1)
                                          51.0700   data arrival time
                       0.0436    0.0008   52.2499 ^ u_core.u_port_tx.hold[30]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   51.9999   clock uncertainty
                                -0.3388   51.6611   library setup time
                                           0.5910   slack (MET)

shift, slow, hold
-----------------

The same path as in func, timed on ``scan_clk``::

   Startpoint: u_core.u_correlator.run_ref_any$_DFF_PN0_
   Endpoint: u_core.u_phase_engine.g_channel[0].u_cordic.z[13]$_DFFE_PN0P_
                                           2.4720   data arrival time
                                -0.2357    2.1440   library hold time
                                           0.3280   slack (MET)

shift, fast, setup
------------------

The same input, through the same delay cells behind the pad, ending at another
flop of the transmitter::

   Startpoint: port_ready (input port clocked by scan_clk)
   Endpoint: u_core.u_port_tx.bytes_left[2]$_DFFE_PN0P_
                                20.0000   45.0000 v input external delay
        3   75.9894    0.1379    0.4474   45.6359 v u_pad_port_ready/p2c (sg13g2_IOPadIn)
                                          47.4785   data arrival time
                       0.0195    0.0012   50.9447 ^ u_core.u_port_tx.bytes_left[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.1305   50.5642   library setup time
                                           3.0857   slack (MET)

shift, fast, hold
-----------------

The same path as in func, timed on ``scan_clk``, with the same slack::

   Startpoint: u_core.u_port_tx.port_data[3]$_DFFE_PN0P_
   Endpoint: u_core.u_phase_engine.u_unwrap.delta[5]$_DFFE_PN0P_
                                           1.0678   data arrival time
                                -0.0902    0.9640   library hold time
                                           0.1038   slack (MET)

The typical corner is in the same reports and is not excerpted. Against S1 on
L12, the worst setup slack has fallen from +0.721 ns (func, at a buffer bank)
to +0.591 ns (shift, at ``port_ready``), and the worst hold slack has risen
from +0.098 ns to +0.104 ns.
