Idle power
==========

The specification limits standard-cell power while idle (ADC running, no
point in progress) to 15% of the power at the 1 Mpt/s workload. The project's
own check (``scripts/check_idle_power.py``, ``make own-checks``) takes the
activity of the testbench's ``idle`` and ``workload`` runs on the netlist and
computes power at the typical corner, SRAMs and pads left out. It was first
run on a trial clock-tree database of the RTL as it then stood, with
parasitics estimated from the placement (``build/power/base``)::

   idle_power: idle from 30.7 to 90.5 us, standard cells 5.92 mW (sequential 1.89, combinational 1.38, clock 2.65); SRAMs 0.00 mW and pads 9.58 mW left out; activity on 100.0% of pins
   idle_power: workload from 235.8 to 306.8 us, standard cells 30.37 mW (sequential 14.40, combinational 6.03, clock 9.93); SRAMs 0.03 mW and pads 11.80 mW left out; activity on 100.0% of pins
   CHECK idle_power FAIL 19.5% 15%

Two causes were found. The tone tables followed the phase accumulators,
which step on every sample pair, while the correlator's gate was closed, and
so toggled for nothing (1.09 mW). On the ungated branch, 345 flops and the 216
flops of the FIFO words were clocked every cycle, although they belong to
register groups that change only on some cycles.

Commit cb1e3b8 put the register groups that change only sometimes behind
``clock_gate`` wrappers whose enables are their former load conditions: the
phase accumulators of each slot, the framing and held flags, the FIFO read
side, the SPI core side, the status bits, the ``VALID`` bits, and one gate per
FIFO word. The table index is held while the correlator's gate is closed. The
ungated branch keeps 33 functional flops. The same check on a trial
clock-tree database of the new RTL (``build/power/v1F``) read::

   idle_power: idle from 30.7 to 90.5 us, standard cells 3.53 mW (sequential 1.00, combinational 0.24, clock 2.27); SRAMs 0.00 mW and pads 9.57 mW left out; activity on 100.0% of pins
   CHECK idle_power PASS 11.9% 15%

On the final database of L12 the check uses the flow's extraction of the routed
layout (``build/checks/idle_power.log``)::

   idle_power: idle from 30.7 to 90.5 us, standard cells 3.10 mW (sequential 0.98, combinational 0.20, clock 1.95); SRAMs 0.00 mW and pads 10.50 mW left out; activity on 100.0% of pins
   idle_power: workload from 235.8 to 306.8 us, standard cells 29.27 mW (sequential 13.60, combinational 5.95, clock 9.75); SRAMs 0.03 mW and pads 12.90 mW left out; activity on 100.0% of pins
   CHECK idle_power PASS 10.6% 15%

.. list-table:: Standard-cell power at the typical corner (mW)
   :header-rows: 1

   * - Database
     - Idle
     - Idle clock
     - Idle sequential
     - Workload
     - Idle share
   * - trial tree, before (``build/power/base``)
     - 5.92
     - 2.65
     - 1.89
     - 30.37
     - 19.5%
   * - trial tree, after (``build/power/v1F``)
     - 3.53
     - 2.27
     - 1.00
     - 29.67
     - 11.9%
   * - final, L12, routed extraction
     - 3.10
     - 1.95
     - 0.98
     - 29.27
     - 10.6%

The gates cost the clock tree two layout runs (``l6_l7_clock_gates.rst``).
The trial figures rest on placement parasitics and trees that were never
routed, and only the final figure rests on the routed layout. Pads (10.5 mW
idle) and SRAMs are outside the target and were not reduced. Sign-off's own
power group on the final layout belongs to the whole sign-off run S1, which
was still running when this record was written.
