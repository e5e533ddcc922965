Memory BIST with stuck cells
============================

Until run S4 the memory BIST was seen to pass and never to fail. The ``bist``
run and the BIST simulation of the final netlist read ``PASS`` with every
``FAIL`` bit clear, and no run made a memory fault, so a BIST that never
records a mismatch would have passed both. One mutant of S4 also survived:
the BIST enable dropped on the first cycle of the finish state, at the clock
edge right after the last read. The kit's datasheet allows no access at the
edge before and the edge after ``A_BIST_EN`` changes, but the kit's
behavioural model does not check it, and nothing changes at the pins.

A fault inside a memory cannot be made from the pins, and sign-off's design
check refuses a testbench that binds into the design (``bench/inside`` failed
on a first trial with a bind into the two SRAM macros). The SRAMs are therefore
simulated with a model of the project, ``tb/sram_models.sv``, given to
sign-off as the model of both macros. It holds the kit's behavioural array,
checks the datasheet's rule on ``A_BIST_EN`` at every BIST clock edge, and
holds one cell stuck in any macro whose instance name a bench writes into the
model's package. The stuck bit is written again at every falling clock edge,
so every read sees it.

Both benches now run BIST three times through SPI, each time until ``BUSY``
falls: a clean run, a run with bit 9 of word 300 of range-walk table 4 stuck
at 1 and bit 45 of word 77 of buffer bank 1 stuck at 0, and a clean run after
the cells are freed. The interface specification gives the expected values.
A start reads ``BIST`` 0x00000001, because it clears ``DONE``, ``PASS`` and
every ``FAIL`` bit. The run with stuck cells ends at 0x00900002, with
``DONE`` and the ``FAIL`` bits of SRAMs 4 and 7, and the clean runs at
0x00000006. BIST sets no ``STATUS`` bit, so ``STATUS`` reads 0x200
(``IDLE`` alone) during and after each run, and ``irq`` stays low with every
interrupt enabled.

The first gate-level run with the model failed the ``bist`` run from the
all-ones start of both netlists and from one random start of the final
netlist::

   fail final/test=bist,seed=1: fails from seed3, ones: BENCH FAIL muslin_tb.dut.u_u_core.g_buffer_sram[1].u_sram.u_macro.u_model: A_BIST_EN went to 0 at 7950636 with an access at the edge before the change

From those starts the BIST clock ran on random state before the chip reset
and then stopped, so the first change after the BIST start was compared with
a sample taken before the reset. Since commit 4c4d876 the model compares
only with samples taken after the bench armed the check, and the gate-level
group passes.

Results
-------

The runs below were made on the testbench and model of commit 4c4d876. The
RTL testbench ran in sign-off's bench, coverage and gate-level groups
(``build/signoff_bench``, ``build/signoff_gatesim``), the mutant group in
``build/signoff_mut``, and the netlist check with ``make bist-netlist`` on
the final netlist of layout L15 (commit 5c0af8b,
``build/flow/final/muslin_chip.v``), with the log in
``build/checks/bist_netlist/bist.log``.

.. list-table::
   :header-rows: 1

   * - Item
     - Run S4
     - Now
   * - ``bist`` run
     - clean run only
     - clean run, stuck cells (0x00900002), clean run after them
   * - BIST on the final netlist
     - clean run only
     - the same three runs
   * - BIST enable dropped on the first finish cycle (mutant 111)
     - survived
     - caught in the ``bist`` run
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - Bench, coverage, gate-level groups
     - pass (11 runs, 100% lines and branches, 22 of 22)
     - pass (11 runs, 100% lines and branches, 22 of 22)

The ``bist`` run on RTL::

   bist: BIST 0x00000006 busy at 5110 cycles after the start, done at 5450
   muslin_tb.dut.u_core.g_table_sram[4].u_sram.u_macro.u_model: word 300 bit 9 stuck at 1
   muslin_tb.dut.u_core.g_buffer_sram[1].u_sram.u_macro.u_model: word 77 bit 45 stuck at 0
   bist stuck cells: BIST 0x00900002 read 5426 cycles after the start
   bist after the stuck cells: BIST 0x00000006 read 5427 cycles after the start
   BENCH PASS

The same run with mutant 111::

   BENCH FAIL muslin_tb.dut.u_core.g_buffer_sram[1].u_sram.u_macro.u_model: A_BIST_EN went to 0 at 50679054 with an access at the edge before the change

The netlist check::

   bist: clean done after about 51.0 us, BIST 0x00000006, STATUS 0x00000200, irq 0 rose 0 times, A_BIST_EN changed 16 times
   bist: stuck cells done after about 51.0 us, BIST 0x00900002, STATUS 0x00000200, irq 0 rose 0 times, A_BIST_EN changed 16 times
   bist: after the stuck cells done after about 51.0 us, BIST 0x00000006, STATUS 0x00000200, irq 0 rose 0 times, A_BIST_EN changed 16 times
   bist_netlist: stuck cells: DONE 1, PASS 0, memories failing [4, 7], BIST 0x00900002 against 0x00900002
   CHECK bist_netlist PASS 0 0

The times are those of the polling reads, about 300 cycles and one frame
apart. The 11 runs of the testbench simulate in 4.3 s on RTL (4.9 s in S4),
well inside the 40 s that sign-off allows. The idle-power and IR checks,
which run the testbench on the final netlist, give the same figures with the
model (11.6% and 0.17%).

Two faults are registered for the ``bist`` run. Each was seen to fail it on
a patched copy with the model of commit 4c16eea: ``bist_enable_early`` (the
enable dropped next to the last read, caught by the model's rule, as mutant
111 is with the model of 4c4d876) and ``bist_fail_bits_lost`` (no mismatch
recorded, which passes every clean run and fails only the run with stuck
cells, reading 0x00000006 against 0x00900002). The netlist check still fails
on its fault ``bist_data_stuck``, which now reads 0x00040002 in the clean
runs and 0x00940002 with the stuck cells.

Not checked
-----------

The stuck cells are one stuck-at bit in one word of two SRAMs. Coupling,
transition and address-decoder faults, which March C- also finds, are not
made, nor is a fault in more than one word of a macro. The model finds the
faulty macros by the names ``g_table_sram[4]`` and ``g_buffer_sram[1]``,
which the RTL and both netlists share. The datasheet's rule is checked only at
edges of the BIST clock, which runs from the start of BIST until two cycles
after the enable falls, and only in the ``bist`` run and the netlist check,
which arm it. The own checks of scan shift and reset on the netlist still
use the kit's SRAM model. The ``faults`` group was not run, and its two new
entries were tried by hand on patched copies as described above.
