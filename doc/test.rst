==========
Test notes
==========

Muslin-PRP is tested through eight scan chains, which the tester shifts on
the chip's functional pins, and through a memory BIST that runs March C- on
all eight SRAMs and is started and read over SPI. These notes give the tester
what it needs for both, on the final layout L17 of release 1.0. Release 1.1
and Muslin-PRP4, the four-tone chip, change only what their own sections
give. Pin names, registers and SPI frames are those of the interface
specification.

Reset
=====

Every test starts from the chip reset.

1. Apply both supplies with ``rst_n`` low, ``test_mode`` and ``scan_en`` low,
   ``spi_cs_n`` high, ``spi_sclk`` and ``adc_clk`` low, and ``clk_core``
   running.
2. Hold ``rst_n`` low for at least 100 ns. ``port_clk``, ``port_valid``,
   ``irq`` and ``spi_miso`` are low meanwhile.
3. Release ``rst_n``. The core leaves reset two ``clk_core`` edges later, and
   ``port_clk`` starts. The ADC domain leaves reset two ``adc_clk`` edges
   later, so it stays in reset while ``adc_clk`` is stopped, which does not
   affect BIST.
4. Keep ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises before the
   first SPI frame.

While ``test_mode`` is 1 the reset synchronizers are bypassed, so ``rst_n``
resets every flop at once and releases them as soon as it rises, and the SPI
frame logic follows ``rst_n`` alone.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Use
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - functional, BIST
     - 0
     - 0
     - every domain on its own clock, reset through the synchronizers
   * - scan shift
     - 1
     - 1
     - ``clk_core`` clocks every flop, including the ADC and SPI domains
       through their clock multiplexers, the clock gates are open, the chains
       shift, and ``port_data[7:0]`` carries the chains' outputs
   * - scan capture
     - 1
     - 0
     - the flops take their functional inputs on ``clk_core``. This state is
       not a signed-off mode and is not timed at any frequency.

``test_mode`` switches the clock multiplexers, which are plain kit
multiplexers. It must therefore change only while ``clk_core``, ``adc_clk``
and ``spi_sclk`` are all low, to avoid a short clock pulse in the ADC and SPI
domains. The order is:

1. Stop ``clk_core`` low, and hold ``adc_clk`` and ``spi_sclk`` low.
2. Set ``test_mode`` to 1, with ``rst_n`` high.
3. Set ``scan_en`` to 1.
4. Shift with ``clk_core`` as below.
5. To leave, stop ``clk_core`` low, set ``scan_en`` to 0, then ``test_mode``
   to 0, and apply the chip reset above, since the flops hold scan data.

Scan chains
===========

Chain k enters on ``adc_hi[k]`` and leaves on ``port_data[k]`` (k = 0 to 7),
through a multiplexer in front of the output pad that selects the chain while
``test_mode`` is 1. The chains below are the ones that the stitch step wrote
for L17 (``build/flow/scan_chains.txt`` of the final layout, from
``flow/stitch.tcl``). They hold 5,270 flops in all, every functional flop of
the netlist. Spare flops are not in any chain.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 14 14 26

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Shift cycles
     - Last flop
   * - 0
     - ``adc_hi[0]``
     - ``port_data[0]``
     - 659
     - 659
     -
   * - 1
     - ``adc_hi[1]``
     - ``port_data[1]``
     - 659
     - 658
     - the falling-edge ``port_clk`` flop
   * - 2
     - ``adc_hi[2]``
     - ``port_data[2]``
     - 659
     - 659
     -
   * - 3
     - ``adc_hi[3]``
     - ``port_data[3]``
     - 659
     - 659
     -
   * - 4
     - ``adc_hi[4]``
     - ``port_data[4]``
     - 659
     - 659
     -
   * - 5
     - ``adc_hi[5]``
     - ``port_data[5]``
     - 659
     - 659
     -
   * - 6
     - ``adc_hi[6]``
     - ``port_data[6]``
     - 658
     - 658
     -
   * - 7
     - ``adc_hi[7]``
     - ``port_data[7]``
     - 658
     - 658
     -

A bit applied before rising edge n of ``clk_core`` appears on the chain's
output before rising edge n + c, where c is the number of shift cycles in the
table. Chain 1 ends on the falling-edge flop that makes ``port_clk``, which
takes its bit at the falling edge, so that chain is one cycle shorter than its
flop count. During shift ``port_clk`` shows the same bit as ``port_data[1]``.

Shift runs at 20 MHz at most (``scan_clk``, a period of 50 ns on the
``clk_core`` pin, high and low for 25 ns each), as the ``shift`` constraints
set it.

.. list-table:: Tester timing in shift
   :header-rows: 1
   :widths: 60 40

   * - Pins
     - Timing
   * - ``adc_hi``, ``adc_lo``, ``spi_cs_n``, ``spi_mosi``, ``port_ready``
     - change 0 to 20 ns after a falling edge of ``clk_core``
   * - ``port_data``, ``port_valid``, ``spi_miso``, ``irq``
     - strobe from 10 ns before a rising edge of ``clk_core`` up to that edge
   * - ``rst_n``
     - high
   * - ``adc_clk``, ``spi_sclk``
     - low, unused

Only ``adc_hi[7:0]`` and ``port_data[7:0]`` carry chain data. Sign-off times
this mode at every corner. A timing session on L17 that reads the files and
constraints of sign-off gives a worst setup slack of +0.293 ns and a worst
output setup slack of +6.813 ns at slow, and a worst hold slack of +0.101 ns
at fast (run records, Hand-off views, Comparison on L17). The shift
simulation of the final netlist (``make check-scan``,
``build/checks/scan.log`` of the own checks on L17) passed 134 pattern bits
through all eight chains in 793 cycles at 50 ns.

Capture, and with it any ATPG pattern set, is not part of this hand-off. No
pattern other than the shift check was made, and the capture state is not
timed.

Memory BIST
===========

BIST runs one pass of March C- on all eight SRAMs at once, through their BIST
ports, on ``clk_core``. It is timed at 120 MHz (the ``bist`` mode) and takes
5,134 cycles, 43 us (interface specification, Registers). While it runs the
data path is held in reset, and it overwrites every range-walk table and the
point buffer, so the tables are loaded after it.

The ``BIST`` register is at address 0x14. A read frame sends the command
0x14 and a write frame 0x94, each with 8 turnaround cycles and 32 data bits,
at a ``spi_sclk`` of 20 MHz at most.

1. Apply the chip reset with ``test_mode`` and ``scan_en`` at 0 and
   ``clk_core`` at 120 MHz.
2. Read ``ID`` (0x00). It reads 0x4D500103 on release 1.0 and 0x4D500203 on
   release 1.1.
3. Read ``BIST``. It reads 0x00000000.
4. Write 0x00000001 to ``BIST`` to start.
5. Read ``BIST`` until bit 0 (``BUSY``) is 0. It reads 0x00000001 while the
   test runs.
6. The result reads 0x00000006 (``DONE`` and ``PASS``) when every SRAM
   passes. A failing SRAM i sets bit 16 + i and clears ``PASS``, so that for
   example 0x00010002 means that SRAM 0 failed.

.. list-table:: SRAM of each ``FAIL`` bit
   :header-rows: 1
   :widths: 12 12 36 40

   * - Bit
     - SRAM
     - Instance
     - Content
   * - 16 to 21
     - 0 to 5
     - ``u_core.g_table_sram[i].u_sram.u_macro``
     - range-walk table of gain g and tone k, i = 3 g + k
   * - 22, 23
     - 6, 7
     - ``u_core.g_buffer_sram[0]`` and ``[1]``, ``.u_sram.u_macro``
     - point buffer banks 0 and 1

The BIST simulation of the final netlist (``make bist-netlist``,
``build/checks/bist_netlist.log`` of the own checks on L17) read ``ID``
0x4D500103 and ``BIST`` 0x00000006 about 51 us after the start. With a stuck
bit forced into word 300 of table 4 and word 77 of buffer bank 1 in the
simulation model, the same procedure read ``BIST`` 0x00900002 (``DONE`` with
the ``FAIL`` bits of memories 4 and 7), and a clean run after it read
0x00000006 again. ``STATUS`` read 0x200 and ``irq`` stayed low in all three
runs. A failing SRAM cannot be made from the pins of a good chip, so on the
tester the ``FAIL`` bits are expected clear.

Release 1.1
===========

Release 1.1 is layout L18, a metal-only ECO on L17 that adds revision 0x02 of
the register bank, with an interrupt at the end of a BIST run (interface
specification, Registers). The ECO adds no cell, so the scan chains and
their lengths are those of L17 given above, and the shift check is unchanged.

The three registers of the new interrupt are the copy of ``BIST.DONE`` that
marks its rise, ``STATUS[4]`` and ``IRQ_ENABLE[4]``. They are spare flops and
stand outside the scan chains. Their scan enable and scan input stay tied low,
so during shift they go on taking functional data at every ``clk_core`` edge.
Their values after test mode are therefore undefined. ``STATUS[4]`` and
``IRQ_ENABLE[4]`` can read 1, and ``irq`` can rise where both do. The chip
reset clears all three, and leaving test mode already ends with the chip
reset (Modes, step 5), so the procedure stays as it is.

The BIST procedure is unchanged apart from the values read. ``ID`` reads
0x4D500203. After the run, passed or failed, ``STATUS`` reads 0x210
(``BIST_DONE`` and ``IDLE``) until 0x10 is written to ``STATUS``, after which
it reads 0x200. With 0x10 written to ``IRQ_ENABLE`` before the start, ``irq``
rises at the end of the run, and the tester can wait for it instead of
reading ``BIST`` until ``BUSY`` falls.

Muslin-PRP4
===========

Muslin-PRP4 is tested as release 1.1, with four tones and ten SRAMs. Its
register bank is revision 0x02 as built from the RTL, so the three registers
of the BIST-end interrupt are ordinary scan flops inside the chains and are
set by the chip reset like every other flop. The shift procedure, the tester
timing and the order of entering and leaving test mode are unchanged. The
chains are those that the stitch step writes for the chip's own layout, and
the integration notes list them (Muslin-PRP4 scan chains).

``ID`` reads 0x4D500204. BIST runs March C- on all ten SRAMs at once. Every
SRAM has 512 words, so a run takes 5,134 cycles, as at three tones. The
``BIST`` register gives ten ``FAIL`` bits, and the integration notes give the
SRAM of each bit and the word that each SRAM gives alone (Memory BIST).

After a run, passed or failed, ``STATUS`` reads 0x210 until 0x10 is written
to it, as in release 1.1. The testbench's ``bist`` run on the four-tone RTL
read 0x00000006 after a clean run, 0x02800002 with a stuck bit in word 300 of
table 7 (low gain, tone 3) and word 77 of buffer bank 1, 0x01100002 with the
same bits in table 4 and bank 0, and 0x00000006 again after them. ``irq`` rose
5,141 cycles after the start with ``IRQ_ENABLE[4]`` set (run records,
Testbench at four tones).

Release 2.1, the power revision of Muslin-PRP4, is tested as release 2.0.
Its 21 register-level clock gates open through their test enable in shift
mode, so every chain keeps its length. On its layout L38 the falling-edge
``port_clk`` flop ends chain 2, not chain 1, so chain 2 is the one a cycle
shorter than its flop count, and during shift ``port_clk`` shows the same
bit as ``port_data[2]``. The integration notes list the chains (Muslin-PRP4
power revision scan chains).

Muslin-PRP5
===========

Muslin-PRP5 is tested as Muslin-PRP4, with five tones and twelve SRAMs.
``ID`` reads 0x4D500205. BIST runs March C- on all twelve SRAMs at once, and
because every SRAM has 512 words a run takes 5,134 cycles, as at three
and four tones. SRAM i is the range-walk table of gain g and tone k for
i = 5 g + k (0 to 9), and the buffer banks 0 and 1 are SRAMs 10 and 11, so
the ``BIST`` register gives twelve ``FAIL`` bits in [27:16]. After a run,
passed or failed, ``STATUS`` reads 0x210 until 0x10 is written to it.

The chip's testbench is Muslin-PRP4's with the five-tone cases that the
reference model writes for it. Its ``bist`` run on the five-tone RTL read
0x00000006 after a clean run, 0x0A000002 with a stuck bit in word 300 of
table 9 (low gain, tone 4) and word 77 of buffer bank 1, 0x04100002 with the
same bits in table 4 (high gain, tone 4) and bank 0, and 0x00000006 again
after them. ``irq`` rose 5,141 cycles after the start with ``IRQ_ENABLE[4]``
set. The workload's records left every 120 cycles at 1 Mpt/s, and with the
ADC overdriven the engine took a point every 100 cycles (2.00 cycles a
sample). The FIFO overrun was placed 71 and 72 sample pairs after a reference
point's last sample, on both sides of the edge of the poisoning window
(142 cycles at five tones), and every record matched the model's (run
records, Testbench at five tones).

The eight scan chains of layout L42 hold 854 flops in chain 0 and 853 in
chains 1 to 7, all 6,825 functional flops, and the falling-edge ``port_clk``
flop ends chain 3. A tester that shifts every chain 854 cycles serves the
chip. The register-level gates and their clones open through their test
enable in shift, as on release 2.1.
