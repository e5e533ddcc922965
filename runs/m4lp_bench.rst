Core bench and scan check of the power revision
===============================================

The power revision gates 21 register groups of the correlator and the phase
engine from the ungated branch, each gate taking its root gate's enable and
its group's load condition in place of the registers' load enable. The locked
testbench is Muslin-PRP4's, so the level's own checks of these gates are in
the core bench (``muslin4_lp/tones_bench.patch`` on ``tests/tones_tb.sv``,
``make muslin4_lp-tones``) and in the scan check
(``muslin4_lp/checks_scan.patch``, ``make muslin4_lp-check-scan``). Both ran
in a scratch copy of the level's source made by ``make muslin4_lp-src`` from
the committed patches.

Mutant survivors
----------------

Sign-off's mutant run on the level's RTL at 0e6b0ca (M1) passed both bars::

   all: pass, 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   control: pass, 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Survivor
     - Change
     - Answer
   * - 19
     - ``point_buffer.sv:69``, ``port_busy`` stuck at 1 in the buffer gate's
       enable
     - release 1.0's, caught by the core bench's idle check
   * - 101
     - ``phase_unwrap.sv:52``, ``start`` inverted in the unwrap shift
       register's load
     - release 1.0's, caught by the core bench's unwrap check
   * - 25
     - ``tone_gen.sv:107``, ``g_mixer[1].g_channel[0].cos_q`` never reset
     - new, caught by the core bench's reset check
   * - 112
     - ``amplitude_scale.sv:86``, ``step[2]`` inverted in ``step + 4'd1`` of
       ``g_channel[1].u_amplitude``
     - new, equivalent

The tone tables' output registers load at every edge of ``clk_corr``, and
the first product of a line is formed from them only after that gate has
opened, so a register without its reset changes no record. The core bench now
checks, after the chip reset and an idle window, that ``tone_cos`` and
``tone_sin`` are zero, together with every register behind a register-level
gate (samples, partial products, products, sums, dump registers and point
flags, the engine's dump copy, both point banks, the corrected phases and
tone 0 amplitudes, the record, the references and the measured phases).
With the mutant planted on ``g_mixer[1].g_channel[0]`` alone the bench
printed ``BENCH FAIL tone table cosines xxx000 after the chip reset``.

The step counter of the radix-4 multiply (11 digits) is read only by the
comparison ``step == 10`` that ends the multiply, and a multiply always starts
at step 0. With the mutant the next step is ``(step ^ 4) + 1``, so a multiply
steps through 0, 5, 2, 7, 4, 1, 6, 3, 8, 13 and 10. It reaches 10 in its
eleventh active cycle, as the count 0 to 10 does, and at no earlier cycle, so
``active``, ``scaling``, the product and every output keep their cycles. Only
the value left in ``step`` after the multiply differs (15 against 11), and
the next start clears it. An enumeration of the control's reachable states
(``step``, ``active``, ``scaling``) of both versions from reset, for either
value of ``start``, found 14 pairs, each with equal ``active`` and
``scaling``. The mutant is equivalent, and planted in both channels it also
passed the core bench.

Gated groups and idle
---------------------

Review finding W6 asks that a wrong gate enable be seen. An enable that holds
a gate open changes a record only where the registers' input moves at the
extra edges: with the record range gate's enable tied high, the bench
without its idle windows passed. The bench now counts the rising edges at the
output of each register-level gate, and a gate must pass no edge in two idle
windows of 2 us, one after the chip reset and one after the line, where the
root gates are checked too. Each gate must also pass at least one edge while
the line runs, so that a count on a net that never toggles cannot pass. At
four tones the line gave:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Gate
     - Registers
     - Edges in the line
   * - ``u_correlator.u_gate_sample``
     - samples
     - 200
   * - ``u_correlator.u_gate_partial``, ``u_gate_product``
     - mixers' partial products, products
     - 400 each
   * - ``u_correlator.u_gate_sum_first``, ``u_gate_sum_second``
     - sums of a mixer's first and second tone
     - 200 each
   * - ``u_correlator.u_gate_dump``
     - dump registers, point flags
     - 4
   * - ``u_phase_engine.u_gate_input``
     - dump copy
     - 4
   * - ``u_phase_engine.g_bank_gate[0..1]``
     - point banks
     - 2 each
   * - ``u_phase_engine.g_corrected_gate[0..7]``
     - corrected phases, tone 0 amplitudes
     - 4 each
   * - ``u_phase_engine.u_gate_point``, ``u_gate_range``
     - record fields, measured phases, range
     - 4 each
   * - ``u_reference_store.g_reference_gate[0..1]``
     - references
     - 1 each

The level's correlator has no ``clk_corr``, so the dump check of Muslin-PRP4's
core bench did not compile on the level's RTL (``clk_corr is not declared in
the scope that the path reaches``), and ``make muslin4_lp-tones`` failed on
the clean RTL. The check now samples on the correlator's free clock.

Faults
------

The clean RTL passed at four and five tones::

   NUM_TONES 4: idle for 2 us after the chip reset, gate edges 0 correlator, 0 engine, 0 buffer
   NUM_TONES 4: 4 records match, open start offsets 0010
   NUM_TONES 4: fewest register-level gate edges in the line 1 (reference 0)
   NUM_TONES 4: idle for 2 us after the line, gate edges 0 correlator, 0 engine, 0 buffer
   BENCH PASS

Each fault, applied to the level's copy as sign-off applies it, failed
``make muslin4_lp-tones``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Fault
     - Line
   * - ``tone_table_unreset``
     - ``BENCH FAIL tone table cosines xxxxxxxxxxxx after the chip reset``
   * - ``dump_gate_open``
     - ``BENCH FAIL a register-level clock gate passed edges while the chip
       was idle after the chip reset: dump (240)``
   * - ``buffer_gate_open``
     - ``BENCH FAIL a root clock gate passed edges while the chip was idle``
   * - ``bank_pointer_unreset``
     - ``BENCH FAIL engine bank pointer x after the chip reset``
   * - ``unwrap_shift_load``
     - ``BENCH FAIL unwrap shift register went from 000 to 642 at 226418112
       without a start``
   * - ``dump_follows_sums`` (``dump_follows_sums_lp.patch``)
     - ``BENCH FAIL correlator dump registers changed at 225584712 without a
       dump``

``bank_pointer_unreset.patch`` was written for Muslin-PRP4's bank registers
and applies to the level's ``phase_engine.sv`` with fuzz 2, 78 lines further
down, where it still removes the reset of ``slot_next``. The dump load
condition ORed with 1 in ``correlator.sv`` is cut by the root enable and
fails the dump check instead (``correlator dump registers changed``).

Scan chains
-----------

The plan keeps release 2.0's chains, and the scan check now fails when a
chain's length differs from 739 flops in chain 0 and 738 in chains 1 to 7.
On L23's netlist and chains it passed (``CHECK scan PASS 8/8 8/8``), and on
a copy of L23's chains with the first flop of chain 1 moved to chain 2
(``tests/faults/scan_chain_lengths.py``) it failed::

   scan: chain 1 holds 737 flops, 738 expected
   scan: chain 2 holds 739 flops, 738 expected
   scan: chain lengths 739, 737, 739, 738, 738, 738, 738, 738 differ from release 2.0's 739, 738, 738, 738, 738, 738, 738, 738
   CHECK scan FAIL - 8/8

L27 and the closed layout L38 passed it too, with every chain shifted through
the new gates.

Not checked
-----------

The faults stand in ``signoff/muslin4_lp.toml`` and run in the fault check of
S11, the whole sign-off run of the closed layout L38, whose mutant run is the
margin of record. A proof of survivor 112
on the whole module (a miter of both versions by induction) did not finish in
10 minutes, so the equivalence rests on the enumeration of the control. A gate
held open only while its root gate is open, on registers whose input does not
move at the extra edges (the range gate, for example), is seen by no check.
The core bench runs in four states, where a register without reset reads X,
and sign-off's mutant run starts it from a random value.
