Register-bank faults found by the testbench
===========================================

The self-checking top-level testbench compares every record with the reference
model in eleven runs (workload, stress, idle, long_point, saturation,
reference, spi_tables, bist, backpressure, resets and overrun). Its first runs
on the RTL found two faults in ``rtl/reg_bank.sv``, both fixed in the commit
that added the testbench (c8e5464).

``UNWRAP_SHIFT`` was stored one nibble up. The register held the written bits
``[4*NUM_TONES-1:4]`` and gave them back shifted left by four, so the unwrap
of every record was wrong, and with it the range bits.
``POINT_SAMPLES`` clamped the whole 32-bit written word to its bounds instead
of bits 12:0, so a write with any upper bit set was taken as the maximum. The
fix, from the commit::

   -  logic [4*NUM_TONES-1:4]     unwrap_q;
   +  logic [4*NUM_TONES-5:0]     unwrap_q;
   -    if (reg_wdata > 32'(POINT_SAMPLES_MAX)) begin
   +    if (reg_wdata[12:0] > 13'(POINT_SAMPLES_MAX)) begin
   -  assign unwrap_shift  = {unwrap_q, 4'd0};
   +  assign unwrap_shift  = {4'd0, unwrap_q};

With the fix every run passed in Verilator, and so did the sign-off bench group
(``build/bench1.log``)::

   PASS  bench        16 of 16 items passed, 40 s
   figures: bench_workload_from_ns=2.3576e+05 bench_workload_to_ns=3.0675e+05 bench_point_cycles=120 bench_sample_cycles=2 bench_idle_from_ns=30665 bench_idle_to_ns=90500

.. list-table::
   :header-rows: 1

   * - Register
     - Before c8e5464
     - After
   * - ``UNWRAP_SHIFT``
     - bits ``[4*NUM_TONES-1:4]`` stored, read back and applied shifted by
       four
     - bits ``[4*NUM_TONES-5:0]``, as the interface specification gives them
       (s_1 in bits 3:0 and s_2 in bits 7:4 at three tones)
   * - ``POINT_SAMPLES``
     - clamp decided on the whole 32-bit word
     - clamp decided on bits 12:0
   * - Testbench runs
     - failing (records differ from the model)
     - 11 of 11 pass, sign-off bench 16 of 16 items

The failing runs' logs were not kept, so the number of differing records is
not known. The testbench starts the RTL from zero initial values. With random
initial values, Verilator does not apply an asynchronous reset that is already
asserted at time zero to flops whose clock is not running, such as the SPI
frame logic, and for some seeds the first ID read then fails. The netlist's
cell models do apply such a reset. The RTL bench therefore does not cover a
random start.
