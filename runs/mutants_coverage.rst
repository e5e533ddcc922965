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

The four remaining survivors are the known weaknesses of the testbench, and
this record is where they are listed. None of them can be caught at the pins
without a probe inside the design, which the testbench does not use. Two
points in constant functions, or in code that constants switch off, are not
counted by sign-off's coverage group. The coverage check runs in CI since
commit 30c2536.
