Overrun poisoning window
========================

The reference model counted a dumped point as poisoned by a FIFO overrun for 50
sample pairs after its dump, while the engine poisons it up to its reference
cycle, 99 cycles after the dump at three tones. The test cases kept their overruns
away from that window, and the ``overrun_timing`` case accepted a poisoned or a
stored point alike. The specification now gives the engine's rule in cycles: a gap
word poisons every point whose last sample was read no more than
18 x ``NUM_TONES`` + 52 cycles earlier (106 at three tones, 53 pairs while the FIFO
does not run empty), the reference cycle included. The model takes the read cycle
of every pair where it is known, and ``model/fifo.py`` gives those cycles and the
lost pairs with ``adc_clk`` locked to two ``clk_core`` periods a pair.

The new ``overrun_window`` case loses one pair 1, 2, 3, 4, 26, 53 and 54 pairs after
the last sample of a reference point and compares every record exactly. On the RTL
of the freeze (38d2fb0) the ``overrun`` run failed at the first record of that case::

   BENCH FAIL overrun_window: record 0 received at 451994490 is 29a7003051a00000
   (... ref 1 ref_ok 1 ... overrun 0 line 0 point 0), expected 29a7003050300000
   (... ref 0 ref_ok 0 ... overrun 1 line 0 point 0)

A probe bound into the correlator and the engine of a local simulator build (not
part of the repository) showed the cause. A gap word read 2, 4 or 6 cycles after a
point's last sample gives its overrun pulse before the point's dump, 7 cycles after
the last sample. The pulse clears every ``VALID`` bit, but the engine takes the
point's flags only at the dump, so the point is not poisoned and stores its
reference from before the lost pair with ``VALID`` set::

   PROBE 54116 lastsample
   PROBE 54118 overrun
   PROBE 54123 dump gap_in_point=0
   PROBE 54222 refcycle poisoned=0 refpoint=1

The correlator now keeps such a pulse in ``late_gap`` while the last sample moves
down its control pipeline, and ``gap_in_point`` takes it, together with a pulse in
the dump cycle itself (commit ebeff60). The same probe on the fixed RTL gives the
outcomes below, which match the model in every record. The overrun pulse is counted
in cycles after the cycle in which the point's last sample was read.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Pairs after the last sample
     - Pulse (cycles)
     - Place
     - RTL of 38d2fb0
     - RTL of ebeff60 and model
   * - 1, 2, 3
     - 2, 4, 6
     - before the dump (7)
     - stored, ``VALID`` set
     - poisoned
   * - 4
     - 8
     - after the dump
     - poisoned
     - poisoned
   * - 26
     - 52
     - inside the window
     - poisoned
     - poisoned
   * - 53
     - 106
     - reference cycle
     - poisoned
     - poisoned
   * - 54
     - 108
     - after the reference cycle
     - stored, then cleared
     - stored, then cleared

With the fix, the exact ``overrun`` case and the table writes of ``spi_tables``
(commits 217852f and cced5ff), the sign-off groups bench, coverage and mutants
passed (``signoff run signoff/muslin.toml --only bench,coverage,mutants``, folder
``build/signoff_bcm``)::

   PASS  bench        16 of 16 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 736 s

That is all eleven runs, 100% of lines and branches, and mutants 96.7% overall and
85% in control logic with four survivors. The draw holds no mutant of the new
logic, so two were made by hand in local builds: ``late_gap`` held at 0 fails the
``overrun`` run at record 0 of ``overrun_window``, and ``gap_in_point`` without the
dump-cycle pulse fails it at record 4 (the pair lost 3 pairs after the point).

Not checked: the fixed RTL has not been synthesized, laid out or simulated as a
netlist, and the signed-off layout of run S4 still holds the frozen correlator.
Only even distances in cycles can be placed while pairs are read every second
cycle, so no case puts a pulse in the dump cycle itself (7 cycles), where the engine
takes it with the dump's flags as before.
