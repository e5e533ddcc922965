L17 and sign-off run S5
=======================

L17 is the final layout. It is the flow of L16 (frozen outline, SRAM read
nets kept from repair) on the RTL of commit ebeff60, in which the correlator
also poisons a point when a gap word is read between its last sample and its
dump (``overrun_window.rst``). The change adds one register and a few gates,
so synthesis, placement and every later stage ran again from the committed
files (commit 884b7c9, ``make final gds handoff`` at 8 threads). Sign-off run
S5 is the whole run of L17 with ``--record`` (``make signoff-record`` at
commit 884b7c9, 46 minutes), and its figures are those of
``runs/signoff.csv`` since commit e593c56::

   SIGNOFF PASS muslin: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  slack        60 of 60 items passed, 290 s
   PASS  drc          3 of 3 items passed, 1769 s
   PASS  lvs          27 of 27 items passed, 1317 s
   PASS  faults       19 of 19 items passed, 645 s
   size: 31810 cells (at most 96000), buffers and ties aside; 64000 planned
   drop/VDD: 0.06325 % (at most 1.6), 0.759 mV
   mutants all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
   mutants control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   lines: 100 % (at least 90), 1327 of 1327 covered
   branches: 100 % (at least 90), 676 of 676 covered

Setup slack fell from the +0.876 ns of L16 to +0.293 ns. The worst paths of
L17 are not the SRAM read paths but two port-transmitter paths whose input
side is held both ways. In shift mode ``port_ready`` may change anywhere from
0 to 20 ns after the falling scan-clock edge, so hold repair at the fast
corner puts eight delay cells on the path, and at the slow corner the same path
reaches ``u_port_tx.hold[11]`` 0.29 ns before its setup time::

   45.0000 v input external delay
   46.4929 v u_pad_port_ready/p2c (sg13g2_IOPadIn)
   47.1419 ^ hold8910/X (sg13g2_dlygate4sd2_1)
   ...
   48.6583 ^ hold8915/X (sg13g2_dlygate4sd2_1)
   51.2616 v u_core.u_port_tx.hold[11]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   51.5546   data required time

In the functional mode the worst path is the half-cycle path from the
falling-edge ``port_clk`` flop to ``u_port_tx.hold[33]``, with four hold
delay cells, +0.434 ns at slow (+0.801 ns on L15). Both paths come from the
placement of the run, not from the RTL change, and neither touches the SRAM
read nets. No path of any report violates.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (L15)
     - L16 (slack and electrical only)
     - S5 (L17)
   * - Setup slack, worst mode (slow)
     - +0.591 shift
     - +0.876 shift
     - +0.293 shift
   * - Setup slack, func (slow)
     - +0.691
     - +0.896
     - +0.434
   * - Hold slack (fast)
     - +0.104
     - +0.095
     - +0.101
   * - SRAM data outputs with a cell before the read register
     - 52 of 224
     - 0 of 224
     - 0 of 224
   * - Cells at synthesis (size check, buffers and ties aside)
     - 33,745 (31,911)
     - 33,745 (31,911)
     - 33,743 (31,810)
   * - Standard-cell area (um2)
     - 675,013
     - 674,982
     - 673,260
   * - Utilization
     - 53.8%
     - 53.8%
     - 53.7%
   * - Wire length (um)
     - 2,051,760
     -
     - 2,040,320
   * - Power, workload at typical (mW)
     - 21.93
     -
     - 21.94
   * - Static IR drop at load
     - 0.061%
     -
     - 0.063%
   * - Global-route overflow, router markers, antennas
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

Worst slack of each check in S5 (``build/signoff/muslin/timing/<mode>/<corner>/``).
The BIST mode's reports equal the functional ones.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func, bist
     - slow
     - +0.434
     - +0.329
   * - func, bist
     - typ
     - +1.769
     - +0.188
   * - func, bist
     - fast
     - +2.520
     - +0.101
   * - shift
     - slow
     - +0.293
     - +0.329
   * - shift
     - typ
     - +2.036
     - +0.188
   * - shift
     - fast
     - +3.013
     - +0.101

The worst hold path at every corner runs from ``u_reg_bank.point_recip_q[5]``
to ``u_mem_bist.fail[0]``.

The own checks on the same database (``make own-checks``) all passed::

   CHECK scan PASS 8/8 8/8
   CHECK xreset PASS 0 0
   CHECK insertion PASS 2.349ns 3.5ns
   CHECK idle_power PASS 10.2% 15%
   CHECK ir_125 PASS 0.17% 2%
   CHECK decap PASS 82.3% 50%
   CHECK spares PASS 134.1um/1.95% 150um/1.5-3.0%
   CHECK utilization PASS 53.7% 49-57%
   CHECK bist_netlist PASS 0 0
   CHECK fill_coupling PASS setup+0.136ns/hold+0.078ns slack>=0ns

With the fill's derived load the shift path above keeps +0.136 ns and the
functional one +0.174 ns at slow, less margin than on L15 (+0.464 ns), because
the paths with hold delay cells carry more wire. The estimate and its limits
are in ``fill_coupling.rst``. The spare-cell map of L17 shows 29 groups whose
tied flop inputs reach their tie cell through a repair buffer (2 on L16). A
metal-only fix that uses such a flop input must cut that buffer's output
instead of the tie.
