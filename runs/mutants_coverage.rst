Mutants and coverage
====================

Sign-off's mutant group draws faults from the RTL (a stuck condition, an
inverted signal, a register never reset) and runs the testbench against each.
Its first run, on the testbench as first committed (c8e5464), passed its
limits but left ten survivors (run ``mutants``, 176 s,
``build/signoff/mutants/report.json``)::

   all: pass, 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
   control: pass, 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

Commit 42c94c2 strengthened the testbench against them. BIST is now read at a
fixed time after its start, so an element that skips words ends too early.
``port_clk`` must not rise before the core leaves reset. Ten one-point
reference lines each end in an overrun one sample later than the last, so the
store is seen both before and after the reference cycle. A new case places
every unwrap step near its wrap, so that small phase errors in the low tones
change the range. The next run (``mutants2``) caught 27 of 30 and 17 of 20 and
left six survivors. The RTL had changed between the runs (the register-level
clock gates of the idle-power work), so the faults drawn were not the same
set, and the survivors cannot be paired one for one. The commit counts four of
the first ten as caught. The six that survived the stronger testbench change
nothing that can be seen at the pins:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no pin shows it
     - After the coverage case
   * - ``adc_clk`` inverted at its pad
     - With a 50% duty cycle the falling edge lies inside the data window, so
       the ADC domain moves by half a sample, within the one-sample start
       tolerance.
     - survives
   * - ``port_busy`` stuck at 1 in ``buf_busy``
     - It only holds the buffer's clock gate open, which costs power.
     - survives
   * - ``slot_next`` never reset
     - The two point banks are symmetric, so no output changes.
     - survives
   * - unwrap ``start`` inverted for ``work_shifts``
     - The register follows a bank entry that cannot change during the unwrap.
     - survives
   * - ``BIST_EN`` dropped on the first finish cycle
     - The SRAM model does not check the timing of ``BIST_EN``.
     - caught
   * - ``table_rdata_q`` never reset
     - Its gate is open in reset and it loads a register held at 0.
     - survives

Line and branch coverage of the RTL under the testbench then stood at 83% and
66%, against a limit of 90% for each. Commit 71fd594 added a case that writes
``POINT_SAMPLES`` and ``LINE_POINTS`` during lines and between them and checks
that each takes effect only from the next point or line, steps tone 0 by an
odd multiple so that every sine-table entry is read, and drives the amplitude
into its clamp. The resets run now ends with a test-mode phase that checks the
reset bypass and the free-running ``port_clk``. No line or branch was
excluded. The two coverage runs, C1 before the case and C2 after it, gave
these results (the lists of uncovered lines left out)::

   C1  lines: fail, 83.069 % (at least 90), 1099 of 1323 covered
   C1  branches: fail, 66.272 % (at least 90), 448 of 676 covered
   C2  lines: pass, 100 % (at least 90), 1323 of 1323 covered
   C2  branches: pass, 100 % (at least 90), 676 of 676 covered

The mutant run on the same testbench (``mutants_cov``) caught the ``BIST_EN``
survivor as well::

   all: pass, 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
   control: pass, 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench
     - Mutants caught, all
     - Mutants caught, control
     - Lines
     - Branches
   * - ``mutants``
     - c8e5464
     - 26 of 30
     - 14 of 20
     - not run
     - not run
   * - ``mutants2``
     - 42c94c2
     - 27 of 30
     - 17 of 20
     - not run
     - not run
   * - C1
     - 42c94c2, RTL 9edd99a
     - not run
     - not run
     - 83.1%
     - 66.3%
   * - C2
     - 71fd594
     - not run
     - not run
     - 100%
     - 100%
   * - ``mutants_cov``
     - 71fd594
     - 27 of 30
     - 18 of 20
     - not run
     - not run
   * - S4
     - 5c0af8b
     - 28 of 30
     - 17 of 20
     - 100%
     - 100%
   * - ``mutants_bist``
     - 4c4d876
     - 28 of 30
     - 18 of 20
     - not run
     - not run

Five survivors remained after ``mutants_cov`` and in the whole sign-off run
S4. The next section takes four of them up again. Two points in constant
functions, or in code that constants switch off, are not counted by
sign-off's coverage group. The coverage check runs in CI since commit 30c2536.

Survivors of S4
---------------

A mutant run on the testbench of S4 (``mutants_base``, commit b4ed0f9, 383 s)
repeats the five survivors, numbered as in its ``mutants/mutants.csv``::

   all: pass, 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
   control: pass, 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   survivor 6 (all): rtl/muslin_chip.sv:94: adc_clk inverted at pin pad of u_pad_adc_clk
   survivor 20 (all): rtl/point_buffer.sv:69: u_core.u_point_buffer.port_busy stuck at 1 in
     'record_valid || level != 11'd0 || port_busy', in the logic of u_core.u_point_buffer.buf_busy
   survivor 92 (control): rtl/phase_engine.sv:145: u_core.u_phase_engine.slot_next is never reset
   survivor 105 (control): rtl/phase_unwrap.sv:52: u_core.u_phase_engine.u_unwrap.start inverted
     as the condition of 'if (start) begin', in the logic of u_core.u_phase_engine.u_unwrap.work_shifts
   survivor 111 (control): rtl/mem_bist.sv:135: 'wait_count == 3'd4' stuck at 1 as the condition
     of 'bist_en <= 1'b0;', in the logic of u_core.u_mem_bist.bist_en

Survivor 111, the hold cycle of ``BIST_EN``, belongs to the ``bist`` run and
is not treated here.

The ADC source used to change each word 4 ns after a rising edge of
``adc_clk`` and hold it for the rest of the cycle, and it changed
``point_sync`` and ``ref_flag`` at the same moment. The falling edge then saw
the same word and the same flags as the next rising edge, so an inverted
``adc_clk`` (survivor 6) only moved the whole ADC domain by half a sample. The
source now drives each word only inside the window that the specification
gives the ADC, from 9.0 ns after a rising edge to 1.0 ns after the next, and X
in between. The flags change 9 ns before the edge that takes them, which is
more than the one core period that bounds their path to the synchronizers, so
they must travel with that edge's pair, and the record comparison checks that
every point starts on that sample. With the inverted clock the flags reach the
FIFO one sample late at 50 MHz, which moves every point boundary, and in the
stress run (``adc_clk`` at 16.66 ns) the falling edge lies in the unknown
window. Ten of the eleven runs now fail on it, all but ``idle``.

The new case ``unwrap_shift_writes`` writes ``UNWRAP_SHIFT`` 20 samples into
every point after the first, between the dump of the point before and that
point's unwrap, with seven values that include shifts of 0 and 15. Every
point must unwrap with the value taken at its own dump. A copy of the RTL that
feeds the unwrap from the register instead of the point's bank fails it at
record 0. Survivor 105 still passes it. That mutant loads ``work_shifts`` in
every cycle except the start, from the bank entry of the point in the
engine. The entry cannot change between the reference cycle and the start, because the next dump comes at least 100 cycles after the last one
and writes the other bank, so the register holds the right value whenever the
unwrap reads it.

Survivors 20, 92 and 105 change no pin:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What differs
     - Why no pin shows it
   * - 20, ``port_busy`` stuck at 1 in ``buf_busy``
     - ``clk_buf`` runs in idle
     - With ``buf_busy`` low the registers under the gate (buffer pointers,
       read flags, serializer) load the values they hold, and the SRAM read
       registers load a word that is read again before any use. It costs
       power only.
   * - 92, ``slot_next`` never reset
     - the bank pointer after a reset
     - Both point banks are cleared by the same reset and used alike, so a
       point kept in bank 1 instead of bank 0 gives the same record.
   * - 105, ``work_shifts`` loaded except at ``start``
     - ``work_shifts`` between unwraps
     - Nothing reads the register between unwraps, and at the start it holds
       the value that the unwrap needs, as above.

The mutant run simulates a flattened copy of the design in which no internal
name is left, and its benches may not reach inside ``dut``, so no assertion
there can see these registers (a bench line on ``dut.u_core.clk_buf`` does not
compile against that copy). The four-state core bench of the tones step now
checks them inside the core instead:

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
     - With the mutant as a patch
   * - edges of ``clk_corr``, ``clk_engine`` and ``clk_buf`` in 2 us of idle
       after the line
     - 0 for each gate, because the specification closes all three while
       the chip is idle
     - 240 edges of ``clk_buf``, one per cycle (``buffer_gate_open``)
   * - the engine's bank pointer after the chip reset
     - 0
     - unknown (``bank_pointer_unreset``)
   * - ``work_shifts`` changes only at a start
     - no change without a start
     - changes from 000 to 642 without a start (``unwrap_shift_load``)

Each patch is a fault in the sign-off configuration, with the tones step as
its command, and sign-off's faults check passed all 12 faults with them (run
``faults_core``, 87 s). These checks do not count in sign-off's mutant
figures, where the three stay survivors. The mutant run on the new testbench
(``mutants_window``, commit 707d26f, together with ``bench`` and
``coverage``, 817 s)::

   all: pass, 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
   control: pass, 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   lines: pass, 100 % (at least 90), 1322 of 1322 covered
   branches: pass, 100 % (at least 90), 674 of 674 covered

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench
     - Mutants caught, all
     - Mutants caught, control
     - Survivors
     - Lines, branches
   * - ``mutants_base``
     - b4ed0f9
     - 28 of 30
     - 17 of 20
     - 6, 20, 92, 105, 111
     - not run
   * - ``mutants_window``
     - 707d26f
     - 29 of 30
     - 17 of 20
     - 20, 92, 105, 111
     - 100%, 100%

The bench's figures did not move (``point_cycles`` 120, ``sample_cycles``
2.00, idle window 30,821 to 90,660 ns), and sign-off's gate-level runs of the
new testbench on the synthesized and final netlists of S4 passed 22 of 22
(run ``gatesim_window``, 461 s). The data pins now carry X outside the
window, which the netlist simulations of the own checks count as no toggle.
The idle-power check on the final netlist of L15 with the new testbench gave
11.4% (11.6% in S4), and the IR check at 1.25 times load 0.17% as before.
Sign-off's own power and IR checks were not rerun.

The BIST enable
---------------

In run S4 the ``BIST_EN`` mutant survived again (``'wait_count == 3'd4'``
stuck at 1, which drops the enable on the first finish cycle, at the edge
right after the last read). Since commit 4c16eea the SRAMs are simulated with
the project's model, which fails a run when ``A_BIST_EN`` changes with an
access at the clock edge before or after the change, as the kit's datasheet
forbids. The mutant group on the testbench and model of commit 4c4d876
(``mutants_bist``, 432 s, ``build/signoff_mut/report.json``) caught it in the
``bist`` run, with the same draw as S4::

   all: pass, 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
   control: pass, 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The model and the runs with stuck SRAM cells are described in
``bist_netlist.rst``.
