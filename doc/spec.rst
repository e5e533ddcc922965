=========================
Muslin-PRP specification
=========================

Muslin-PRP is the range processor of a phase-shift laser scanner. It takes the
high-gain and low-gain outputs of the scanner's dual-gain receiver, two 12-bit
ADC channels at 50 MS/s on one forwarded clock, and correlates every sample with
``NUM_TONES`` local tones (three in this chip, four or five allowed by the
parameter). At the end of each point it measures the phase and amplitude of
every tone in both channels, keeps the channel that did not saturate,
subtracts the phase of the internal reference path taken during mirror
flyback, removes the receiver's range walk and unwraps the tones into a 24-bit
range. Every point leaves as a
64-bit record through a buffer of 1,024 records and an 8-bit source-synchronous
port to the scanner's controller FPGA. A SPI slave holds the configuration,
loads the range-walk tables and starts the memory BIST.

The chip is a single flat level in IHP SG13G2, built from the kit's standard
cells, SRAMs and I/O pads, with a seal ring and fill. Its first synthesis
gave 34,608 cells, the 65 pads and eight SRAMs included. Requirements
are taken from the Muslin-PRP hand-off sheet. Pins, registers, the record
format and every collision between requests are specified in the Muslin-PRP
interface specification, which is part of this specification.

Release 1.0 carries revision 0x01 of the register bank. Release 1.1 is a
metal-only ECO of the same layout and carries revision 0x02, which adds an
interrupt at the end of a BIST run. Both are described here.

Muslin-PRP4 is a second chip made from the same design at ``NUM_TONES`` 4,
with ten SRAMs and revision 0x02 of the register bank, on a larger die. Its
pins, modes, clocks, budgets and targets are those of releases 1.0 and 1.1.
The chapter Muslin-PRP4 gives every figure in which it differs, and each
section below that gives a three-tone figure points to it. All other figures
of this specification are those of the three-tone chip, which stays in
production.

Release 2.1 is a power revision of Muslin-PRP4, a new layout with
register-level clock gates that keeps its function, registers, pins, pad ring
and outline. The chapter Muslin-PRP4 power revision describes it.

Names
=====

The sign-off limits and the testbench use the following names, which are fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Sign-off level
     - ``muslin`` (``muslin4`` for Muslin-PRP4)
   * - Top module, core module
     - ``muslin_chip`` (pads and core), ``muslin_core``
   * - Modes
     - ``func``, ``shift``, ``bist``
   * - Clocks
     - ``clk_core``, ``adc_clk``, ``spi_sclk``, ``port_clk`` (generated),
       ``scan_clk`` (shift mode only)
   * - Pin prefixes and single pins
     - ``adc_``, ``port_``, ``spi_``, and ``clk_core``, ``rst_n``,
       ``point_sync``, ``ref_flag``, ``test_mode``, ``scan_en``, ``irq``
   * - Sizing parameter
     - ``NUM_TONES`` (3 to 5, default 3, set to 4 in Muslin-PRP4), with
       ``NUM_MIXERS`` = (``NUM_TONES`` + 1) / 2 complex mixers per channel
   * - Throughput figures printed by the testbench
     - ``FIGURE point_cycles`` (workload run), ``FIGURE sample_cycles``
       (stress run)

Data path and rates
===================

The capture registers take both channels on the rising edge of ``adc_clk`` and
write each sample pair into an asynchronous FIFO. The core reads at most one
pair every two ``clk_core`` cycles, which is 60 MS/s against the ADC's 50 MS/s,
so the FIFO runs close to empty and never stops. A sample slot is two cycles
long, and each complex mixer serves one tone in each of them. A channel
therefore needs ``NUM_MIXERS`` complex mixers, which at three tones is two per
channel, or eight real multipliers fed by four sine and cosine buses.

A line begins at a rising edge of ``point_sync`` and holds ``LINE_POINTS``
points of ``POINT_SAMPLES`` samples (50 to 4,096). At the last sample of a point
the sums move to dump registers and the phase engine takes them over, while the
correlator goes on with the next point. The engine copies the dump into its own
input registers, vectors it with two iterative CORDIC units (one per channel,
one iteration per cycle, 18 iterations per vector) and, in parallel, corrects
and packs the previous point.

.. list-table:: Rates
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Derivation
     - Value
   * - Sample pairs read, FIFO never empty
     - one pair per two cycles of 8.333 ns
     - 2.0 cycles per pair
   * - Sample pairs at the ADC rate
     - 120 MHz / 50 MHz
     - 2.4 cycles per pair
   * - Point of 50 samples at the ADC rate
     - 50 x 2.4 cycles
     - 120 cycles (1 Mpt/s)
   * - Point of 50 samples, FIFO never empty
     - 50 x 2.0 cycles
     - 100 cycles
   * - Engine interval
     - ``NUM_TONES`` x 18 CORDIC cycles plus loading
     - 54, 72, 90 cycles plus loading at 3, 4, 5 tones, never above 100
   * - Last sample of a point read to its dump
     - correlator control pipeline
     - 7 cycles
   * - Dump to reference cycle
     - 18 x ``NUM_TONES`` + 45 cycles
     - 99 cycles at 3 tones
   * - Dump to record
     - reference cycle, unwrap, record register
     - 106 cycles at 3 tones
   * - Record on the port
     - 8 bytes, one per ``port_clk`` period of 2 cycles
     - 16 cycles
   * - Buffer fill while ``port_ready`` is low
     - 1,024 records in the SRAMs and one in the serializer, at 1 Mpt/s
     - 1.025 ms

The rates follow the Muslin-PRP hand-off sheet, section Function. The engine
must accept a new point every 100 cycles at every ``NUM_TONES`` from
3 to 5, because that is the point length when the FIFO never runs empty. The
workload run measures the point rate at the ADC rate and prints ``FIGURE
point_cycles`` as the mean record interval in 120 MHz cycles over at least 50
points, rounded to a whole cycle because records leave on port cycles (exactly
1 Mpt/s gives 120.005 cycles of 8.333 ns). The sample rate needs a FIFO that
never runs empty, which needs an ADC clock above 60 MHz. The workload run may
not do that, because it gives the activity for power and no clock may run
above its constrained rate there. The stress run therefore overdrives
``adc_clk`` and prints ``FIGURE sample_cycles`` as the mean number of core cycles
per pair consumed.

The latencies in the table are given at three tones. Muslin-PRP4's are
derived in its chapter (Rates at four tones).

.. list-table:: Units
   :header-rows: 1
   :widths: 20 12 38 16 14

   * - Module
     - Clock
     - Function
     - Cells, trial at 4 tones
     - Plan estimate
   * - ``adc_capture``
     - adc_clk
     - capture registers, flag synchronizers, FIFO write side
     - 852
     - 800
   * - ``sample_fifo_read``
     - clk_core
     - FIFO read side, overrun detection
     - 294
     - with capture
   * - ``tone_gen``, ``sine_table``
     - clk_core
     - phase accumulators, quarter-wave tables, per-channel output registers
     - 3,457
     - 4,500
   * - ``correlator``
     - clk_core
     - mixers, accumulators, dump registers, saturation flags, framing
     - 13,039
     - 11,000
   * - ``phase_engine``
     - clk_core
     - normalization, CORDIC, amplitude, range walk, gain, reference, unwrap,
       record
     - 17,138
     - 8,000
   * - ``point_buffer``, ``port_tx``
     - clk_core
     - record FIFO in two SRAMs, serializer, launch logic
     - 614 (318 and 296)
     - 1,200
   * - ``spi_slave``, ``spi_core_side``, ``reg_bank``
     - spi_sclk, clk_core
     - SPI frames, registers, table access, interrupt
     - 2,050 (358, 222 and 1,470)
     - 3,500
   * - ``mem_bist``
     - clk_core
     - March C- on every SRAM through its BIST port
     - 529
     - 1,500
   * - ``clock_reset``
     - all
     - root clock gates, test clock muxes, reset synchronizers, ``port_clk``
     - 46
     - 300
   * - wrappers
     - all
     - synchronizers, clock gates, clock muxes, SRAM output registers
     - 358
     -
   * - ``muslin_core``
     - clk_core
     - glue between the units, scan output multiplexers
     - 133
     -
   * - Total
     -
     -
     - 38,510
     - 30,800 (32,000 for the chip)

The measured counts come from a trial synthesis at ``NUM_TONES`` 4 that kept
the units apart (slow corner, registers kept). The chip itself is synthesized
flat, which gives 37,772 cells at four tones. The plan's estimates are kept for
comparison. The phase engine is about twice its estimate, mostly in registers.
Its copy of the dump alone is 2 x ``NUM_TONES`` x 2 x 36 flops (576 at four
tones), and the flags and configuration of each point are held in two banks,
because the next dump arrives before the record of the last one leaves.

``NUM_TONES`` is 3 in releases 1.0 and 1.1. The flat synthesis at the slow
corner gave the counts below, pads and SRAMs included. Three tones come
nearest the planned 32,000 cells, and every count stays within the
specification's 64,000. The RTL keeps the parameter, and the tone-count test
builds the core at four and five tones.
Muslin-PRP4 has a synthesis of its own at four tones, from the RTL of revision
0x02 (chapter Muslin-PRP4, Outline).

.. list-table:: Cells of the flat synthesis
   :header-rows: 1
   :widths: 30 35 35

   * - ``NUM_TONES``
     - Cells
     - SRAMs
   * - 3
     - 34,608
     - 8
   * - 4
     - 37,772
     - 10
   * - 5
     - 45,403
     - 12

Synchronizers, clock gates and clock muxes stand behind the wrappers
``sync_2ff``, ``clock_gate`` and ``clock_mux``, and the SRAMs behind
``sram_512x16`` and ``sram_512x64``. The accumulators and the phase
accumulators close their loop in one cycle (register, adder, register), and
neither synthesis nor the flow may retime them.

Data-path arithmetic
====================

This section defines the data path bit for bit. The reference model follows it,
and the testbench compares the RTL's records with the model's. ``>>>`` is an
arithmetic shift, ``>>`` a logical one, and ``mod 2^n`` keeps the low n bits.

Capture and sample FIFO
-----------------------

``adc_hi`` and ``adc_lo`` are 12-bit two's complement values, and the codes
12'h7FF and 12'h800 are full scale. Both are registered on the rising edge of
``adc_clk`` and then pass a second register stage, while ``point_sync`` and
``ref_flag`` pass through two-flop synchronizers clocked by ``adc_clk``. Both
paths are two registers deep, so a sample pair and the flag values at the pins
in the same ``adc_clk`` cycle share a FIFO word.

.. list-table:: FIFO word
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 26
     - ``gap``
     - first word written after one or more pairs were dropped
   * - 25
     - ``sync_edge``
     - ``point_sync`` was high with this sample and low with the one before,
       or that edge fell on a dropped pair
   * - 24
     - ``ref``
     - ``ref_flag`` with this sample
   * - 23:12
     - ``hi``
     - ``adc_hi``
   * - 11:0
     - ``lo``
     - ``adc_lo``

The flags are synchronized in the ADC domain and travel with the samples
because the FIFO's fill varies by a few words. A synchronizer in the core would
attach a flag change to whatever sample the FIFO happened to deliver, which
would move point boundaries and the reference test by a varying number of
samples.

The FIFO holds eight words, with Gray pointers crossing through two-flop
synchronizers in both directions. The write side writes every pair unless the
FIFO is full. A pair that finds it full is dropped, and the next word written
carries ``gap`` = 1. If a dropped pair carried the rising edge of
``point_sync``, ``sync_edge`` moves to that next word as well, so the line
still starts. The read side reads a word at most every second
``clk_core`` cycle, whenever the FIFO is not empty, inside and outside lines.
It stops only while the data path is in reset.

A word is seen as occupied by the write side from its write until the read
pointer has crossed back. That is up to three core cycles for the write
pointer to cross, up to two more until it is read, and up to three ``adc_clk``
cycles for the read pointer to return, about 100 ns or five samples. Eight
words therefore never fill while ``clk_core`` runs at its rate, and an overrun
means that the core fell behind (the stress run provokes it on purpose).

A dropped pair breaks the fixed phase between the local tones and the laser
modulation, because the phase accumulators step once per pair read. The
``gap`` mark tells the core exactly which sample follows the loss, so that the
references can be invalidated as described under Overrun below.

Tone generator
--------------

Each tone k has a 32-bit phase accumulator ``P[k]``, cleared by the data-path
reset. It advances by ``TONE_FREQ[k]`` once for every pair read, after that
pair's tone values have been formed. Pair n, counted from 0 after the data-path
reset, is therefore mixed at phase ``n * TONE_FREQ[k] mod 2^32``. A new
``TONE_FREQ`` value takes effect at the next step, and the accumulator continues
from where it was.

The accumulators step for every pair read, inside and outside lines, whether
or not the correlator gate is open. The laser modulation is derived from the
ADC's time base, so a tone keeps a fixed phase to its modulation only if its
accumulator steps for every sample. A stored reference then stays valid across
an idle period of any length. The accumulators of the even tones are clocked
through a register-level gate that opens in the first cycle of each sample
slot, and those of the odd tones through one that opens in the second, so each
accumulator sees only its step edges.

The sine value is taken from a quarter-wave table.

.. code-block:: text

   idx     = P[k][31:22]                     10 bits
   q       = idx[9:8],  a = idx[7:0]
   QTAB[a] = round(2047 * sin(2*pi*(a + 0.5) / 1024)),  a = 0 to 255
   sin     = QTAB[a]        when q = 0
             QTAB[255 - a]  when q = 1
             -QTAB[a]       when q = 2
             -QTAB[255 - a] when q = 3
   cos(idx) = sin((idx + 256) mod 1024)

``round`` rounds half to even. Both outputs are 12-bit signed. Complex mixer m
of each channel serves tone 2m in the first cycle of a sample slot and tone
2m + 1 in the second. At an odd ``NUM_TONES`` the last mixer serves one tone.
Each channel has its own copy of the sine and cosine output registers, placed
beside its mixers, so that no bus spans both channels' multipliers. While the
correlator gate is closed, the table index is held at 0, because the tables
would otherwise follow the stepping phase in idle with no register to take
their output.

Correlator and framing
----------------------

For channel c (0 for high gain, 1 for low gain) and tone k, over the samples
x of one point, the correlator forms

.. code-block:: text

   I[c][k] =   sum x_c[n] * cos_k[n]
   Q[c][k] = - sum x_c[n] * sin_k[n]

in 36-bit two's complement accumulators that wrap and never saturate. A sum of
4,096 products of at most 2,048 x 2,047 stays below 2^35, so no legal point
wraps. The products are 12 x 12 bits signed, with two pipeline stages.

A line starts at the first sample with ``sync_edge`` = 1 while no line is
active, and that sample is the first of point 0. The line holds
``LINE_POINTS`` points of ``POINT_SAMPLES`` consecutive samples and ends after
the last of them. The framing latches ``LINE_POINTS`` at the first sample of a
line and ``POINT_SAMPLES`` at the first sample of each point, and compares its
counters with the latched values. A write during a line therefore takes effect
from the next line or point (interface specification, Registers). A
``sync_edge`` on a sample that belongs to a line is ignored and sets
``STATUS.SYNC_IGNORED``. Samples outside a line are read and discarded.
The accumulators hold, while the phase accumulators still step.

.. list-table:: Flags of each point
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Set when
   * - ``sat_hi``, ``sat_lo``
     - a sample of that channel in the point was 12'h7FF or 12'h800
   * - ``ref_all``
     - ``ref`` = 1 on every sample of the point
   * - ``ref_any``
     - ``ref`` = 1 on at least one sample of the point
   * - ``line_start``
     - the point is point 0 of its line
   * - ``gap_in_point``
     - a word with ``gap`` = 1 was read inside the point, or after its last
       sample up to the cycle before its dump
   * - ``point_index``
     - 16 bits, the point's number within its line, from 0
   * - ``line_index``
     - 4 bits, the line's number since the data-path reset, from 0, modulo 16

At the last sample of a point the sums move to the dump registers in one cycle,
and the accumulators restart with the next product, so no sample is lost.
``dump_valid`` is a one-cycle pulse, and the dump registers hold their value
until the next dump, at least 100 cycles later. A word with ``gap`` = 1 gives a
one-cycle ``overrun`` pulse when it is read, inside or outside a line. The pulse
sets ``STATUS.FIFO_OVERRUN`` and reaches the engine.

Phase engine
------------

The engine processes every tone k of both gains g (0 high, 1 low) of each
point. The steps below are exact.

**Normalization.** The vector is shifted so that its larger component has at
most 16 significant bits, then scaled by 4.

.. code-block:: text

   L     = bit length of (|I| OR |Q|)      0 when both are 0, |x| as 37-bit unsigned
   shift = max(L - 16, 0)
   x0    = (I >>> shift) << 2
   y0    = (Q >>> shift) << 2              |x0|, |y0| <= 2^18, held in 22-bit signed

**Pre-rotation.** If x0 < 0, both x0 and y0 are negated and z0 = 2^19.
Otherwise z0 = 0. The angle z has 20 bits, one turn is 2^20, and it wraps.

**Vectoring.** Eighteen iterations, i = 0 to 17, use
``ATAN[i] = round(atan(2^-i) / (2*pi) * 2^20)``.

.. code-block:: text

   y >= 0:  x' = x + (y >>> i)   y' = y - (x >>> i)   z' = z + ATAN[i]
   y <  0:  x' = x - (y >>> i)   y' = y + (x >>> i)   z' = z - ATAN[i]

   ATAN = 131072 77376 40884 20753 10417 5213 2607 1304 652
          326 163 81 41 20 10 5 3 1

The results are ``phase16 = ((z + 8) >> 4) mod 2^16`` (one turn is 2^16) and
``mag`` = x, which is non-negative and fits 22 bits. ``mag`` carries the CORDIC
gain K = 1.646760258.

**Amplitude.** The amplitude restores the normalization shift and divides by
the point length through the register ``POINT_RECIP`` (24 bits unsigned).

.. code-block:: text

   amp16       = min(65535, (mag * POINT_RECIP) >> (36 - shift))
   POINT_RECIP = round(2^39 / (1023.5 * 1.646760258 * POINT_SAMPLES))

An echo of amplitude A (in ADC LSB) at a tone's frequency gives
``|I + jQ|`` of about 1023.5 A N over N samples, and ``mag`` is about
4 K ``|I + jQ|`` / 2^shift. With the register set as above, amp16 is then about
32 A for every point length from 50 to 4,096 samples, and a full-scale echo
(A = 2,047) reads 65,504, just below the clamp. The shift must be undone and the
length divided out, because the raw sum grows 82 times from 50 to 4,096 samples
and the normalized magnitude carries no scale at all. Either would place most
echoes in one amplitude interval of the range-walk grid. ``POINT_RECIP`` is
6,523,514 at 50 samples (its reset value) and 79,633 at 4,096.

**Range walk.** Each tone and gain has its own table of 32 amplitude points by
16 temperature points, which gives 31 by 15 intervals. The entry at address
t * 32 + a is a signed 16-bit phase (one turn is 2^16). Amplitude grid points
are 2,048 codes of amp16 apart, and temperature grid points 256 codes of the
12-bit ``TEMPERATURE`` register. A value beyond the last grid point is clamped to
it.

.. code-block:: text

   a_pt = amp16 >> 11                    0 to 31
   a_i  = min(a_pt, 30)
   fa   = 256 if a_pt >= 31 else amp16[10:3]
   t_pt = TEMPERATURE >> 8               0 to 15
   t_i  = min(t_pt, 14)
   ft   = 256 if t_pt >= 15 else TEMPERATURE[7:0]

   v00 = E(t_i, a_i)      v10 = E(t_i, a_i + 1)
   v01 = E(t_i + 1, a_i)  v11 = E(t_i + 1, a_i + 1)
   top  = v00 * (256 - fa) + v10 * fa
   bot  = v01 * (256 - fa) + v11 * fa
   walk = (top * (256 - ft) + bot * ft + 32768) >>> 16
   c[g][k] = (phase16[g][k] - walk) mod 2^16

Both gains of every tone are corrected, and the tables are read in parallel.
The interval index and the clamp keep every corner inside its own table, so
the top amplitude interval never reads the next temperature row and the top
temperature interval never wraps to the coldest row.

**Kept gain.** ``g_keep`` = 1 (low gain) if ``sat_hi`` is set, otherwise 0.

**Reference.** A point is a reference point if ``ref_all`` is set and the point
is not poisoned. For each gain g whose own channel did not saturate (``sat_hi``
for g = 0, ``sat_lo`` for g = 1) a reference point stores ``REF[g][k]`` =
``c[g][k]`` and sets ``VALID[g][k]``. A point with ``ref_any`` set and
``ref_all`` clear is flagged ``ref_changed``. It is a measurement point and is
never stored, since its phase mixes two optical paths.

.. code-block:: text

   measurement point:  m[k] = (c[g_keep][k] - (REF[g_keep][k] if VALID[g_keep][k] else 0)) mod 2^16
   reference point:    m[k] = c[g_keep][k]
   ref_ok = AND over k of VALID[g_keep][k], after this point's store

``VALID`` is taken at the point's reference cycle, so a poisoned point
subtracts no reference.

**Overrun.** The ``overrun`` pulse comes in the cycle in which a word with
``gap`` = 1 enters the core, and clears every ``VALID`` bit. It also poisons
every point that has not yet passed its reference cycle, the cycle in which the
engine stores references and fixes the record flags. These are the point being
integrated, a point whose last sample has been read but which has not been
dumped (both through ``gap_in_point``), and every dumped point up to and
including its reference cycle. The reference cycle comes 18 x ``NUM_TONES`` + 45
cycles after the dump, which is 18 x ``NUM_TONES`` + 52 cycles (106 at three
tones) after the point's last sample was read. A gap word read up to that many
cycles after a point's last sample therefore poisons the point, and one read
later does not, because the point has then stored its reference before the
pulse clears it. While the FIFO does not run empty, pairs are read every second
cycle and the window is 9 x ``NUM_TONES`` + 26 pairs (53 at three tones). A
poisoned point never stores a reference and has ``overrun`` set in its record.
The window of Muslin-PRP4 is given in its chapter (Rates at four tones).

A reference point still in the engine when samples are lost belongs to the
phase relation before the loss, and storing it would give every later
measurement a wrong reference flagged as valid. A ten-megahertz tone at 50 MS/s
turns 72 degrees per lost sample. A point that stored its reference before the
pulse is left as it is, because its samples and its record precede the loss and
the pulse clears the stored reference anyway. The data-path reset clears every
``VALID`` bit too.

**Unwrap.** Tones are ordered from k = 0, the lowest frequency, upward.
``UNWRAP_SHIFT`` holds s_k for k = 1 to ``NUM_TONES`` - 1, where tone k runs
at 2^s_k times the frequency of tone 0.

.. code-block:: text

   r = m[0] << 8                                 24 bits
   for k = 1 to NUM_TONES - 1:
       pred  = (r << s_k) mod 2^24
       delta = signed24((m[k] << 8) - pred)
       r     = (r + (delta >>> s_k)) mod 2^24
   range = r

**Record.** Each point gives one 64-bit record. It holds ``range``, bits 15:4 of
``amp16`` for tone 0 of the kept gain, ``g_keep``, ``sat_hi``, ``sat_lo``, the
reference-point flag, ``ref_ok``, ``ref_changed``, ``line_start``, the poisoned
flag, ``line_index`` and ``point_index``. The bit positions and the byte order
are given in the interface specification (Record format).

The engine never waits for the buffer. A record that meets a full buffer is
dropped whole, the stored records stay as they are, and ``point_index`` still
advances. Stalling the engine would let new sums overwrite the dump registers,
and overwriting the oldest record would replace records the controller has not
read, possibly the one being sent. Dropping keeps every stored record intact,
and the missing index shows the controller which point was lost.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 12 38 28 22

   * - Instances
     - Macro (wrapper)
     - Use
     - Access
   * - 2 x ``NUM_TONES`` (6, and 8 in Muslin-PRP4)
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist`` (``sram_512x16``), 236.8 x 191.34 um
     - range-walk table of one tone and gain, address t * 32 + a
     - engine reads, SPI reads and writes
   * - 2
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``sram_512x64``), 784.48 x 191.34 um
     - point buffer, 1,024 records, bank chosen by address bit 9
     - engine writes, serializer reads

``A_BM`` and ``A_BIST_BM`` are tied to ones and ``A_DLY`` to one. The kit's
Liberty gives a clock-to-output time at the slow corner of 6.25 ns for the
512x16 macro and 6.42 ns for the 512x64 macro. After 0.25 ns of uncertainty
and a 5% derate, 8.333 - 0.25 - 1.05 x 6.42 = 1.34 ns of the period remains
(1.52 ns for the 512x16), which is enough for a flop's setup and little more.
Every ``A_DOUT`` bit is therefore registered by a flop placed at the macro, with
no logic in between, in functional and BIST use alike. A read has a latency of
two cycles. The macro takes the address at the first edge, and the wrapper's
register takes the data at the second. Collisions on a table or on the buffer
are resolved as the interface specification states (Collisions).

Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 14 28 12 46

   * - Clock
     - Source
     - Period (ns)
     - Registers
   * - ``clk_core``
     - pad ``clk_core``
     - 8.333
     - all core logic
   * - ``adc_clk``
     - pad ``adc_clk``, through ``clock_mux``
     - 20
     - capture registers, flag synchronizers, FIFO write side
   * - ``spi_sclk``
     - pad ``spi_sclk``, through ``clock_mux``
     - 50
     - SPI shift register, bit counter, holding register
   * - ``port_clk``
     - toggle flop on the falling edge of the ungated ``clk_core``
     - 16.667
     - none inside, forwarded on pad ``port_clk``
   * - ``scan_clk``
     - pad ``clk_core`` in shift mode
     - 50
     - every scan flop

Every clock carries 0.25 ns of setup and 0.05 ns of hold uncertainty, and
every path a 5% derate, early and late. Setup is signed off at the slow corner
(1.08 V, 125 C) and hold at the slow and fast corners.

Clock gates and idle
--------------------

The ``clk_core`` tree runs from its pad on a trunk to the middle of the core,
where it splits into an ungated branch and five root clock gates
(``clock_gate``, ``sg13g2_slgcp_1``, test enable from ``test_mode``). Each gate
opens for its own unit's pending work, and every enable is formed on the
ungated branch so that a closed gate can open again. No enable carries a
reset. The asynchronous resets need no clock, and a reset term in an enable
would give the raw reset a path into every gate.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Branch
     - Registers
     - Enabled while
   * - ungated
     - ``port_clk`` toggle flop and launch phase, reset synchronizers, gate
       enables and busy flags, sample strobes, slot flags and dump pulses,
       SPI request synchronizers and handshake, table request, the
       register-level gates listed below, and in revision 0x02 the three
       registers of the BIST-end interrupt
     - always
   * - ``clk_corr``
     - tone output registers, sample registers at the mixers, mixers,
       accumulators, dump registers
     - a line is active, a sample is taken or still in the mixer pipeline
   * - ``clk_engine``
     - phase engine, table read registers
     - a dump waits, the engine is busy, a table access is pending, or BIST
       runs
   * - ``clk_buf``
     - point buffer, buffer read registers, serializer and port registers
     - a record arrives, the buffer holds a record, the serializer is busy, or
       BIST runs
   * - ``clk_reg``
     - configuration registers
     - a register write is being made
   * - ``clk_bist``
     - memory BIST and the SRAMs' BIST clocks
     - BIST is requested or running

Register groups on the ungated branch that load only on some cycles stand
behind register-level gates, built from the same wrapper with the same test
enable. Each enable is the
group's former load condition, so the registers behave as with a load enable.
In the ADC domain every FIFO word has a gate of its own that passes only the
edge that writes it. Synthesis may add further register-level gates below the
root gates.

.. list-table:: Register-level gates
   :header-rows: 1
   :widths: 44 56

   * - Registers
     - Enabled while
   * - phase accumulators of the even tones
     - first cycle of a sample slot
   * - phase accumulators of the odd tones
     - second cycle of a sample slot
   * - correlator framing (line state, counters, latched lengths, running
       point flags)
     - a sample is taken
   * - correlator held flags and indices
     - the last sample of a point is taken
   * - correlator control pipeline
     - a taken sample is in the pipeline
   * - FIFO read pointer and sample registers
     - a pair is read
   * - SPI command and write data, core side
     - a new request is seen
   * - SPI read data, core side
     - a read is performed
   * - ``STATUS[3:0]`` and ``irq``
     - a bit is set or cleared, or ``irq`` changes
   * - ``TABLE_DATA`` read value
     - ``TABLE_ADDR`` is written or a table read completes
   * - ``VALID`` bits
     - an overrun pulse or a reference cycle
   * - each FIFO word (``adc_clk``)
     - that word is written

Revision 0x02 adds three registers to the register bank: a copy of
``BIST.DONE`` one cycle late, ``STATUS[4]`` and ``IRQ_ENABLE[4]``. They are
spare flops reconnected by the ECO of release 1.1. Spare flops are clocked from
leaves of the ungated branch, so the three hold their value through their D
inputs and never stand behind the ``STATUS`` or register gates. ``STATUS[4]``
is set where ``BIST.DONE`` is 1 and its late copy is 0, and otherwise keeps its
value unless a ``STATUS`` write has bit 4 at 1, so a set wins over a clear.
``IRQ_ENABLE[4]`` takes bit 4 of the write data through a multiplexer on its
write strobe. The core domain's reset clears all three. Bit 4 of the read data
takes ``STATUS[4]`` behind the read decode of 0x10 and ``IRQ_ENABLE[4]``
behind that of 0x11. The two new bits enter the next value of ``irq``, and the
``STATUS`` gate opens whenever that value differs from ``irq``, so a change of
the new bits alone still reaches ``irq`` one cycle later.

The chip is idle when no line is active, no dump waits or is in the engine, the
buffer is empty and the serializer has sent its last byte. The correlator,
engine and buffer gates are then closed. The ADC domain and ``port_clk`` keep
running, and the FIFO read side and the phase accumulators are clocked once
for every pair read. The table index is held at 0, and the registers that feed
the multipliers stand below the correlator gate, so neither the tables nor the
multipliers see activity while the phase and the FIFO output change.

``port_clk`` is on the ungated branch and runs whenever the chip is out of
reset, including idle periods and the data-path reset. Under a gate it would
stop after each record (16 of 120 cycles at 1 Mpt/s). A receiver that moves a
completed record on the next edge would then hold the last record of a line
until the next line, and a receiver that locks a PLL to ``port_clk`` would lose
lock.

A gate enable leaves a flop at a leaf (at most 3.5 ns of insertion) and must
reach the root gate, which sees the clock about 1.2 ns after the pad (pad and
trunk). That leaves 8.333 - 0.25 - (3.5 - 1.2) = 5.8 ns for the enable logic
and the gate's setup, before derate.

Insertion delay
---------------

The ``clk_core`` insertion delay is limited to 3.5 ns from the pad
(Muslin-PRP hand-off sheet, section Targets). The budget is split as follows, for both edges.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Rising edge (ns)
     - Falling edge to ``port_clk`` flop (ns)
   * - Input pad (kit Liberty, slow)
     - 0.4 (rise arc 0.13 to 0.37)
     - 0.9 (fall arc 0.68 to 0.94)
   * - Trunk to the core middle
     - 0.8
     - 0.8
   * - Root gate
     - 0.3
     - none (ungated branch)
   * - Below the gate or branch point
     - 2.0
     - at most 1.5
   * - Total
     - 3.5
     - at most 3.2

The pad figures hold for input transitions up to 0.6 ns. The constraints'
board driver gives the pad 0.79 ns falling and 1.03 ns rising at slow, so the
pad's arcs come out about 0.1 ns longer than the table's. The toggle flop is
tapped high in the ungated branch because the pad's fall arc would put it at
3.8 to 4.0 ns on an ordinary leaf.

The limit holds for both transitions of the pad at every register and memory
clock pin, at every corner, and so also for the falling transition at the
rising-edge registers, which the pad's fall arc makes the later one. The
insertion-delay script of releases 1.0 and 1.1 times the edge at which each
register takes its clock, at every corner. The other transition is shown only
by the flow's report of the ECO stage (3.23 ns at slow on L17). Muslin-PRP4's
script times both transitions at every pin (chapter Muslin-PRP4, Clock tree).

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Crossing
     - Method
   * - Sample FIFO
     - Gray pointers through two-flop synchronizers in both directions
   * - ``point_sync``, ``ref_flag``
     - two-flop synchronizers clocked by ``adc_clk``, carried through the FIFO
   * - SPI read and write requests
     - request toggle into ``clk_core`` and acknowledge toggle back, each
       through two flops, with command, address and data held stable
   * - SPI read data
     - held stable in a core register from the acknowledge to the next
       request, taken by the frame logic at the 16th edge without a
       synchronizer
   * - ``spi_cs_n``
     - asynchronous reset of the frame logic, and a two-flop synchronizer
       into ``clk_core``
   * - Resets
     - ``reset_sync`` in the ``clk_core`` and ``adc_clk`` domains,
       asynchronous assertion and synchronous release
   * - ``irq``
     - registered level, asynchronous to the controller

Every crossing path is bounded by a maximum delay and has no hold check.

Interface timing
================

The budgets at the pins are listed in the interface specification (Pins). This
section derives the margins behind them.

ADC capture
-----------

The ADC data are valid from 9.0 ns after a rising edge of ``adc_clk`` at the
pins to 1.0 ns after the next one (Muslin-PRP hand-off sheet, section I/O), a window of 12 ns around each capture edge.
The data pass an input pad (0.13 to 0.37 ns rising, 0.68 to 0.94 ns falling at
the slow corner), while the clock passes the same pad cell, ``clock_mux`` and a
local tree. Setup has 20 - 9.0 - 0.94 - 0.25 = 9.8 ns left for wires, setup
time and clock skew. Hold is the binding side. The clock path may exceed the
data path by at most 1.0 - 0.05 = 0.95 ns less the flop's hold time, so the
path from the ``adc_clk`` pad through the mux and tree must stay within about
0.9 ns of the data pads' own delay. The capture registers and the FIFO write side therefore
stand in one fence at the south-west corner beside ``adc_clk``, with a tree of
one short level. Where hold still fails, delay cells on the data inputs take
the difference out of the setup side. The sign-off also holds the capture
registers within its port-skew limit of the mean clock arrival.

Output port
-----------

``port_clk`` and the port data leave through the same pad cell
(``IOPadOut30mA``) at the same 10 pF load. The port registers (``port_data``,
``port_valid``) load only at the launch edge, which is the ``clk_core`` rising
edge that starts the cycle in which ``port_clk`` falls. With ideal clocks and a
``clk_core`` rising edge at the pad taken as 0 ns, the edges are as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Time (ns)
     - ``clk_core`` edge
     - Effect
   * - 4.167
     - falling
     - ``port_clk`` rises (rise n)
   * - 8.333
     - rising
     - launch edge, the port registers load
   * - 12.500
     - falling
     - ``port_clk`` falls
   * - 16.667
     - rising
     - no launch
   * - 20.833
     - falling
     - ``port_clk`` rises (rise n + 1), the receiver takes the byte launched
       at 8.333
   * - 25.000
     - rising
     - next launch edge

The data thus change 4.17 ns after a ``port_clk`` rise. The receiver needs them
stable from 7.5 ns before a rise to 1.0 ns after it, so a change may fall from
1.0 to 9.17 ns after each rise. The margins at the slow corner are spent as
follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Hold side (ns)
     - Setup side (ns)
   * - Window edge to the nominal change
     - 3.17
     - 5.00
   * - Uncertainty
     - -0.05
     - -0.25
   * - Input pad fall arc for ``port_clk`` against rise arc for the data
     - -0.55
     - +0.55
   * - Data pad falling (3.9 ns) against ``port_clk`` pad rising (4.1 ns)
     - -0.20
     - 0
   * - Left for clock skew between the port registers and the toggle flop,
       and for derate
     - 2.37
     - 5.30

At the fast corner the pad arcs differ by 0.25 ns and the output pads by
0.37 ns, which leaves 2.50 and 5.00 ns. In the clock-tree budget the port
registers sit at leaves and the toggle flop high in the ungated branch, so the
registers trail the flop by up to 0.8 ns of tree delay. That is taken from the setup
side. The derate on the two paths, each about 8 ns long at the slow corner,
takes up to 0.8 ns more. Both sides keep over 1.5 ns. The sign-off's timing in
``func`` mode at the slow and fast corners reports the real slack.

Timing analysis treats every ``clk_core`` rising edge as a launch and pairs the
non-launch edge with a ``port_clk`` rise only 4.17 ns later. The paths to
``port_data`` and ``port_valid`` therefore carry a two-cycle launch exception
(setup 2 and hold 1, counted at the start clock). The exception holds because
the port registers load only in launch cycles, which a testbench assertion
checks in every run.

Port ready
----------

The receiver changes ``port_ready`` only after ``port_clk`` rising edges. The
value it holds between rise n and rise n + 1 decides whether the byte on the
pins is taken at rise n + 1. The chip uses that value combinationally at the
launch edge that follows rise n + 1 (25.0 ns in the table above), where it
loads the next byte if the current one was taken or ``port_valid`` was low.
``port_ready`` therefore has a budget relative to the ``port_clk`` rising edge
at the pin, mirroring the output port, of 7.5 ns maximum and 1.0 ns minimum
input delay.

In real time, ``port_clk`` at the pin trails the internal falling edge by the
toggle flop's clock path (at most 3.2 ns), its clock-to-output time and the
output pad (4.1 ns), about 7.6 ns at the slow corner. The launch edge reaches
the port registers up to 3.5 ns after the ``clk_core`` edge. The launch edge
that uses ``port_ready`` thus comes 20.83 + 3.5 - 7.6, about 16.7 ns, after
rise n at the pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Budget (ns)
   * - Setup at slow, from rise n to the launch edge
     - 16.7
   * - less input delay, pad fall arc, uncertainty
     - 7.5 + 0.94 + 0.25
   * - left for the enable logic, setup time, derate and hold repair
     - 8.0
   * - Hold at fast, from rise n + 1 to the launch edge (output pad 1.8 ns,
       the two flops within 0.3 ns)
     - about 2.5
   * - less minimum input delay and pad rise arc
     - 1.0 + 0.05
   * - delay that hold repair must add to ``port_ready``
     - about 1.5

The hold repair's delay cells cost about twice as much at the slow corner,
which the 8.0 ns of setup margin absorbs. In timing analysis the paths from
``port_ready`` carry a setup multicycle of 3 and a hold multicycle of 1 at the
end clock, because the value is used only at a launch edge, the third
``clk_core`` edge after the ``port_clk`` edge that launched it. Every register
that ``port_ready`` reaches loads only in launch cycles, which the same
testbench assertion checks. The sign-off's timing in ``func`` mode reports the
slack that is left.

SPI
---

SPI runs in mode 0 with ``spi_sclk`` idle low, at most 20 MHz. The controller
changes ``spi_mosi`` and ``spi_cs_n`` after falling edges of ``spi_sclk`` and
the chip samples them on rising edges. The chip launches ``spi_miso`` on rising
edges, one bit ahead, and the controller samples it on the next rising edge.
Each side has 20 ns of the 50 ns period outside the chip.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Path
     - Edges
     - Time for the chip
     - Spent on
   * - ``spi_mosi``, ``spi_cs_n``
     - controller's falling edge plus 0 to 20 ns, chip's next rising edge
     - 25 - 20 = 5 ns, plus the ``spi_sclk`` clock path
     - input pad (up to 0.94 ns), wire, setup, 0.25 ns uncertainty
   * - ``spi_miso``
     - chip's rising edge n, controller's rising edge n + 1 with 20 ns setup
     - 50 - 20 = 30 ns
     - clock pad and tree (about 1.5 ns), clock-to-output, ``IOPadOut16mA``
       at 10 pF (4.0 to 4.3 ns at slow)
   * - ``spi_miso`` hold
     - chip's rising edge n + 1, controller's hold of 0 ns
     - the whole path delay at fast
     - clock pad, tree, flop and output pad (the pad alone 1.5 ns)

A launch on the falling edge would give ``spi_miso`` 25 - 20 = 5 ns, less than
the output pad alone needs with the clock pad and tree ahead of it. The
rising-edge launch one bit ahead leaves about 24 ns.

The frame logic (shift register and bit counter) is reset asynchronously while
``spi_cs_n`` is high or ``rst_n`` is low, and leaves reset when ``spi_cs_n``
falls while ``spi_sclk`` is still low. It has no synchronous-release
synchronizer, because ``spi_sclk`` runs only inside frames and would spend the
first two edges of a frame on the release, so the first write after a reset
would be decoded two bits late at a wrong address. In test mode only ``rst_n``
resets the frame logic, so that the scan chains can shift through it. The release must meet the
flops' recovery time at the first rising edge. Its path is the input pad's fall
arc (up to 0.94 ns), the reset net of some fifty flops and the recovery time,
a few nanoseconds in all. The interface specification requires 25 ns from
``spi_cs_n`` falling to the first rising edge (half a period at 20 MHz), and
timing analysis checks the harder case of ``spi_cs_n`` 20 ns after a falling
edge, 5 ns before the rising edge.

At the 48th rising edge of a write the command and data are copied into a
holding register and a request toggle flips. The holding register and the
toggle are reset by ``rst_n`` alone, never by ``spi_cs_n``, and hold their
value until the core acknowledges. ``spi_cs_n`` may rise 25 ns after the last
edge, while the core needs up to three cycles to see the request and a table
access waits at most four cycles more for the engine (interface
specification, SPI and Collisions). A frame logic reset that reached the
holding register would clear the data, and the toggle's return would look like
a second request. A frame lasts at least 47 x 50 + 25 + 25 + 100 = 2,500 ns,
and a write completes within 14 cycles (117 ns) of its last edge: three to see
the request, three to take it into the register bank and raise the table
request, at most four of waiting, and four for the table port's access up to
its acknowledge, the SRAM being written at the second of them. The holding
register is therefore always free when the next write arrives. A table access
made while the data path is in reset is held in the register bank, not in the
holding register, and waits there until the data path leaves reset.

A read request crosses at the 8th edge. The core needs up to three cycles for
the synchronizer and one for the register read, about 35 ns, and the frame
logic takes the data at the 16th edge, 400 ns after the request.

Interrupt
---------

``irq`` is a registered level with no clock relation to the controller. It is
timed with a bound of two ``clk_core`` periods (16.7 ns) from its register to
the pin at 10 pF, which covers the ``IOPadOut4mA`` pad (8.6 ns at the slow
corner). Revision 0x02 changes the register's next value, not its path to the
pin.

Floorplan
=========

The outline of the chip is frozen. The floorplan step places the die, the core
and every pad at the fixed figures below, whatever netlist it is given, so that
neither a later synthesis nor an ECO can move them. The die area is held to at
most 5,308,416 um2 (2,304 um square) by the specification's limits.

The floorplan step derived these figures from every synthesis, starting with
the first at three tones, until they were frozen at RTL freeze from the
synthesis of the frozen RTL. The derivation takes the
standard-cell area of the synthesized netlist, adds a quarter for scan, the
clock tree and repair, adds the SRAMs and divides by 53% utilization
(Muslin-PRP hand-off sheet, section Floorplan). Utilization counts standard
cells and SRAMs over the core area, without fill and decap. At three tones the
chip has eight SRAMs: six range-walk tables, three in each column, and two
buffer banks.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Quantity
     - Derivation
     - Value
   * - Standard cells at synthesis
     - netlist of the frozen RTL at three tones
     - 523,204 um2
   * - Standard cells after scan, clock tree and repair
     - 1.25 x 523,204 um2
     - 654,005 um2
   * - SRAM area
     - 6 x 236.8 x 191.34 + 2 x 784.48 x 191.34 um2
     - 572,061 um2
   * - Core area at 53%
     - (654,005 + 572,061) / 0.53
     - 2.313 mm2
   * - Core
     - square root (1,521.0 um), rounded up to whole sites of 0.48 um (3,169)
       and rows of 3.78 um (403)
     - 1,521.12 x 1,523.34 um
   * - Die
     - 1,523.34 + 2 x (70 core ring + 180 pads + 70 bond pads + 70 seal
       ring), rounded up
     - 2,304 um square
   * - Core origin
     - centred on the die, rounded down to the site and row grid
     - (391.20, 389.34) um
   * - Pad row on each edge
     - 2,304 - 2 x (70 + 70 + 180) for the seal ring, bond pads and corner
       cells
     - 1,664 um

The seal ring lies on the die's edge, inside the outline of the database, so
the die of the database, the LEF view and the GDS are the same square. Every
pad stands at the position given for its bond pad in the integration notes
(Bonding table), which the floorplan step reads from its pad ring table. The
floorplan check holds the placed design to the die, the core box and each pad's
position, and the utilization check measures the built core.

Muslin-PRP4 has an outline of its own, derived in the same way from its first
synthesis and held in a file of its own, while release 1.x's outline stays as
given above (chapter Muslin-PRP4, Outline).

Pad ring
--------

The ring holds 47 signal pads and 18 supply pads, all 80 um wide, and a bond
pad of 70 by 70 um stands against the outer edge of every pad. Core supply
uses five ``VDD`` and five ``VSS`` pads (a pair on each edge and a second pair
on the east half of the south edge), and the I/O supply four ``IOVDD`` and four
``IOVSS`` pads (a pair on each edge).

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 12 12 22

   * - Edge
     - Signals
     - Signal pads
     - Supply pads
     - Total
     - Row used of 1,664 um
   * - West
     - ``adc_hi[11:0]``, ``adc_clk``, ``adc_lo[2:0]``
     - 16
     - 4
     - 20
     - 1,600
   * - South
     - ``adc_lo[11:3]``
     - 9
     - 6
     - 15
     - 1,200
   * - East
     - output port, SPI, ``irq``
     - 16
     - 4
     - 20
     - 1,600
   * - North
     - ``clk_core``, ``rst_n``, ``point_sync``, ``ref_flag``, ``test_mode``,
       ``scan_en``
     - 6
     - 4
     - 10
     - 800

The ADC pins follow the receiver board's order around the south-west corner.
The west half of the south edge (832 um) takes the nine ADC pins, and the east
half the six supply pads. On the east edge the supply pads and the slow pads
(SPI and ``irq``) stand at the two ends, facing the buffer SRAMs, and the
eleven port pads stand in the middle, facing the port logic, with ``port_clk``
between ``port_data[3]`` and ``port_data[4]``. The pad order is given in the
integration notes (Bonding table). Muslin-PRP4 keeps this order and moves each
pad along its row to its larger die (chapter Muslin-PRP4, Pad ring).

Placement
---------

Data flow from west to east. The flow scales the plan's positions, which were
set for a core of 1,590 um, to the frozen core. The coordinates below are
core coordinates in um with the origin at the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Block
     - Place
   * - Capture registers, FIFO write side
     - one fence at the south-west corner beside ``adc_clk``, sized from its
       cells (215.5 um square)
   * - Tone generator, correlator
     - west part (x below 384), high-gain mixers north of the low-gain
       mixers and the tone generator between them
   * - High-gain range-walk SRAMs
     - column of ``NUM_TONES``, turned 90 degrees (191.34 wide, 236.8 tall),
       x 383 to 574, y 370 to 1,163, 40 um apart, pins facing east
   * - Low-gain range-walk SRAMs
     - same column at x 957 to 1,148, pins facing west
   * - Phase engine
     - between the columns, x 574 to 957, with ``mem_bist`` below it
   * - Buffer SRAMs
     - flat along the south and north core edges, 80 um from the east edge
       at x 656 to 1,441 (y 0 to 191 and 1,331 to 1,522), pins facing inward
   * - Point buffer, port, SPI, registers
     - east band, x above 1,148, between the buffer SRAMs
   * - ``clk_core`` pad
     - north edge at core x 632, between the high-gain column and the
       north buffer SRAM

A column of three turned SRAMs is 3 x 236.8 + 2 x 40 = 790 um tall, centred near
the middle of the core's height. Every SRAM has a 40 um halo, and signals route on Metal2 to
Metal5. The SRAMs block Metal1 to Metal4, so the channels next to them carry
the wide buses.

.. list-table:: Channels
   :header-rows: 1
   :widths: 30 22 48

   * - Channel
     - Width
     - Use
   * - Gaps inside each column
     - 2 x 40 um
     - about 95 Metal3 tracks each (0.42 um pitch), plus Metal5
   * - Over each turned SRAM
     - 236.8 um
     - about 560 Metal5 tracks, less the grid's via stacks
   * - Above and below the high-gain column
     - 360 and 370 um
     - dump buses and control to the engine
   * - Between the high-gain column and the north buffer SRAM
     - 82 um
     - ``clk_core`` trunk, north-south leg on Metal4
   * - Between the low-gain column and the buffer SRAMs
     - 168 um (north), 179 um (south)
     - engine to buffer and registers
   * - Inside the east core edge, beside the buffer SRAMs
     - 80 um
     - about 166 tracks on each of Metal2 and Metal4 for the pads at the
       east ends

The dump bus from the correlator to the engine is 2 x ``NUM_TONES`` x 2 x 36
bits, 432 at three tones. The two gaps and Metal5 over the high-gain column
give about 1,870 horizontal tracks on their own, and the channels above and
below the column take the rest of the control and table wiring.

The three-tone chip and Muslin-PRP4 are laid out. The flow's macro step stacks
``NUM_TONES`` SRAMs in each column at any tone count, so Muslin-PRP4 has
columns of four, with its own places and channels (chapter Muslin-PRP4,
Floorplan). The flat placement of a fifth pair between the columns, which the
plan gave for five tones, is not built.

Power
=====

The grid is a core ring of TopMetal1 and TopMetal2 fed from the supply pads,
with TopMetal1 stripes running vertically and TopMetal2 stripes horizontally
across the core. The Metal1 rails are horizontal and reach TopMetal1 through via
stacks where they cross it, because Metal5 is horizontal as well and would meet
only the rail beneath it. The two flat buffer SRAMs take Metal5 straps across
their vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). On the
turned SRAMs those pins run east-west, so TopMetal1 stripes cross them and
reach them through via stacks. Every net must cross every turned SRAM at least
twice, so the stripes of each net are no more than 95 um apart (half the
SRAM's 191 um width). Muslin-PRP4 takes the same grid, stretched to its core
(chapter Muslin-PRP4, Power grid and spare cells).

Static IR drop may reach 2% per rail at 1.25 times the sustained 1 Mpt/s
power (Muslin-PRP hand-off sheet, section Targets). Static drop scales with current, so at the
workload's power, where the sign-off computes it, the limit is 2% / 1.25 =
1.6%. The chip is one flat level, so the whole limit belongs to it.

Decap cells are placed before detailed routing and must cover at least half of
the filler area left after routing. The correlator, engine and buffer gates
reopen together at a line start, and the decap supplies that current step.
The decap script measures the share after routing.

The standard-cell power in idle (ADC running, no point in progress) must stay
at or below 15% of the power at 1 Mpt/s (Muslin-PRP hand-off sheet, section
Targets). The root gates alone did not provide it. With them only, the
idle-power script gave 19.5% on trial clock-tree databases with placement
parasitics, because the tables followed the phase accumulators in idle and
the ungated branch and the FIFO words were clocked every cycle. With the
register-level gates and the table hold described under Clock gates and idle,
the same script gave 11.9% on the same flow. Both are trial figures. The
figure that counts is the one the script computes from the ``idle`` and
``workload`` runs on the final netlist.

Spare cells
===========

A spare group holds a NAND2, a NOR2, two inverters, a MUX2, an AOI21 and two
scan flops, with tie cells, about 205 um2 from the kit's cell sizes. Groups
sit on a square grid of at most 200 um pitch, so every point of the core is
within 200 / sqrt(2) = 141 um of a group, inside the 150 um limit. The placed
three-tone core takes 8 x 8 = 64 groups on a 190.9 um grid (every point within
135 um), 13,122 um2, about 2% of the placed standard cells.
A group that would fall in an SRAM or its halo is moved to the nearest legal
place, never dropped (18 groups at three tones). Inputs are tied. The spare flops are clocked from
``clk_core`` leaves with D, scan input and scan enable tied and reset inactive,
and are left out of the scan chains by name. The spare-cell script checks the
distance, the share and the ties on the routed design. Muslin-PRP4's grid is
given in its chapter (Power grid and spare cells). Antenna violations are
repaired after global routing, with diodes where needed, and by the router's
bridges where the SRAM halos leave no room for a diode. The ECO stage counts
antennas once more with the check that sign-off runs, which counts the gates
of the SRAMs' input pins on every layer, and gives each net that still breaks
a rule a diode beside the halo.

Release 1.1 builds revision 0x02 from spares on the routed database of release
1.0, with every base layer kept. Its three registers are spare flops, whose D
and reset are reconnected while scan input and scan enable stay tied low. The
gate budget of the change holds two MUX2 and three AOI21 among other cells,
and every group holds one of each, so the change takes cells from three groups
at least. The spare-cell check of release 1.1 counts the spares left by kind.
For each kind it measures the distance from every logic instance, used spares
included, to the nearest group that still holds one, and holds it to the
150 um limit.

Test
====

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk_core`` 8.333, ``adc_clk`` 20, ``spi_sclk`` 50, ``port_clk``
       16.667 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 0
   * - ``shift``
     - ``scan_clk`` 50 ns on pad ``clk_core``, ``port_clk`` 100 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``bist``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 1

Eight scan chains of balanced length cover every functional flop. In test mode
the ADC and SPI domains take ``clk_core`` through ``clock_mux``, the reset
synchronizers are bypassed through a kit multiplexer (an instance, so that
synthesis cannot fold the pin into the synchronized reset and give the raw
reset a path around the synchronizer), the data-path soft reset is masked and the clock
gates are forced open. Chain k starts on the capture flop of ``adc_hi[k]`` and
leaves through a two-input multiplexer in front of the ``port_data[k]`` pad,
which selects the chain while ``test_mode`` is 1 (k = 0 to 7). The falling-edge ``port_clk`` flop ends a chain, and no
chain ends on the first stage of a synchronizer. Flops are swapped for scan
flops after the floorplan and stitched by location after global placement.
The chain lengths follow from the flop count of synthesis and are reported by
the stitch step, 655 flops in each chain (5,240 in all) for the first
synthesis at three tones. In release 1.1 the three registers of the BIST-end
interrupt are spare flops and stay outside the chains. They take functional
data during shift and are undefined after test mode until the chip reset
(test notes, Release 1.1). Muslin-PRP4's chains and its three registers of
revision 0x02 are given in its chapter (Test).

Shift runs at 20 MHz. The tester changes inputs 0 to 20 ns after a falling
edge of ``scan_clk`` and strobes outputs 10 ns before the next rising edge.
The chain that ends on the falling-edge ``port_clk`` flop launches at the
falling edge, 25 ns before the rising edge, and its clock path, flop and
``IOPadOut30mA`` pad (4.4 ns at 10 pF) need more than the 5 ns that a 20 ns
strobe would leave. A shift simulation through every chain and a four-state
simulation, in which no control output is unknown after reset, cover the
structure.

The memory BIST runs one pass of March C- (ten operations on each of 512
words) at 120 MHz on all SRAMs at once through their BIST ports, in 5,134
cycles (43 us, counted as the interface specification gives under Registers).
Its two data backgrounds are the all-zero and all-one words. It is started and
read through the
``BIST`` register, which gives a pass or fail flag for each SRAM. The data path
is held in reset while BIST runs, and the contents of every table and of the
buffer are lost. The ``bist`` run checks it on RTL, and the BIST simulation is
repeated on the final netlist. Both hold one cell stuck in range-walk table 4
and one in buffer bank 1 for a second run, which must end with exactly those
two ``FAIL`` bits set and ``PASS`` clear, and then expect a clean run. In
revision 0x02 the rise of ``BIST.DONE`` at the end of every run also sets
``STATUS[4]``, which raises ``irq`` where ``IRQ_ENABLE[4]`` is 1. In
Muslin-PRP4 the same two stuck cells set other ``FAIL`` bits, because it
numbers ten SRAMs (chapter Muslin-PRP4, Test).

The SRAMs are simulated with the kit's behavioural array inside a model of the
project (``tb/sram_models.sv``), which places the stuck cells and fails the
simulation when ``A_BIST_EN`` changes with an access at the clock edge before
or after the change. The kit's datasheet forbids such an access, and the kit's
own model does not check it.

Verification
============

The testbench drives the chip's pins with the test cases of the reference
model and compares every record with the model's. Its runs are
listed in the design review (Testbench runs). In RTL simulation with random
initial values, Verilator does not apply an asynchronous reset that is already
asserted at time zero to flops whose clock does not run (the SPI frame logic
before the first frame), so the RTL testbench is run from zero initial values.
The netlist simulations' cell models apply such a reset. For the same reason
every run begins with a short reset pulse that lets the reset synchronizers
release, so that the chip reset after it gives each asynchronous reset a
falling edge.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Target
     - Value
     - Measured by
   * - Synthesized cells
     - 64,000 at most (32,000 planned, 34,608 at the first synthesis)
     - sign-off
   * - Point rate
     - at most 120 cycles per point at 1 Mpt/s
     - workload run, ``FIGURE point_cycles``
   * - Sample rate
     - at most 2.0 cycles per pair
     - stress run, ``FIGURE sample_cycles``
   * - Engine interval
     - at most 100 cycles at ``NUM_TONES`` 3 to 5
     - ``stress`` run at 3 tones, tone-count test at 4 and 5
   * - ``clk_core`` insertion delay
     - 3.5 ns or less, both edges, every corner
     - insertion-delay script
   * - Idle standard-cell power
     - 15% or less of the 1 Mpt/s power
     - idle-power script, ``idle`` and ``workload`` runs on the final netlist
   * - Static IR drop
     - 1.6% at load (2% at 1.25 times load)
     - sign-off
   * - Decap
     - at least half of the filler area after routing
     - decap script
   * - Spare cells
     - every instance within 150 um of a group, about 2% of cell area
     - spare-cell script
   * - Utilization
     - 53%
     - utilization script
   * - Antennas, DRC, LVS
     - no violation on the filled GDS with seal ring
     - sign-off

Muslin-PRP4 is held to the same targets (chapter Muslin-PRP4, Targets).

Muslin-PRP4
===========

Muslin-PRP4 is the four-tone chip that the Muslin-PRP hand-off sheet first
planned (section Function). It is made from the design of release 1.1 at
``NUM_TONES`` 4, so it carries revision 0x02 of the register bank and holds ten
SRAMs (eight range-walk tables and the two buffer banks). It is a full-mask chip
with its own outline, floorplan, timing closure and sign-off, planned as
release 2.0.

The pins, pad cells, pad order and edges, the clocks, modes and port budgets
and the targets of the chapters above all hold for Muslin-PRP4. So do the
data-path arithmetic, the record, the clock gates, the test structure and the
register map, apart from the register fields whose width follows the tone
count (interface specification, Muslin-PRP4). The throughput targets hold at
four tones as well.

.. list-table:: Muslin-PRP4 against release 1.1
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - Muslin-PRP4
   * - ``NUM_TONES``, complex mixers per channel
     - 3, two (the second serves one tone)
     - 4, two (each serves two tones)
   * - SRAMs
     - six range-walk tables, two buffer banks
     - eight range-walk tables, two buffer banks
   * - ``ID``
     - 0x4D500203
     - 0x4D500204
   * - Dump bus, correlator to engine
     - 432 bits
     - 576 bits
   * - Engine interval
     - 54 cycles plus loading
     - 72 cycles plus loading
   * - Dump to record
     - 106 cycles
     - 126 cycles
   * - Overrun poisoning window
     - 53 pairs
     - 62 pairs
   * - Standard cells at synthesis
     - 523,204 um2
     - 588,270 um2
   * - Die
     - 2,304 um square
     - 2,406 um square
   * - Core
     - 1,521.12 x 1,523.34 um at (391.20, 389.34)
     - 1,624.32 x 1,625.40 um at (390.72, 389.34)
   * - Pad row on each edge
     - 1,664 um
     - 1,766 um
   * - Range-walk columns
     - three tables each
     - four tables each
   * - Spare groups
     - 64 on a 190.1 x 190.4 um grid
     - 81 on a 180.5 x 180.6 um grid
   * - Scan chains
     - eight of 658 and 659 flops (L17)
     - eight of 738 and 739 flops (L20)

Build
-----

The RTL of Muslin-PRP4 is release 1.1's (the RTL of release 1.0 with release
1.1's RTL patch) with one further patch that sets ``NUM_TONES`` to 4 at the
top. Make applies the patches to a copy under ``build/muslin4/src``,
together with release 1.1's testbench and own checks, and builds the chip in
folders of its own under ``build/muslin4``. A timing or function fix that
Muslin-PRP4 needs goes into a patch of its own. The RTL of release 1.0 stays
frozen, so that releases 1.0 and 1.1 rebuild from the same checkout as their
release runs built them. The floorplan step reads the outline and the pad ring
table of each chip from files of its own. The sign-off level is ``muslin4``,
with its own configuration and locked limits.

Run R4 rebuilds releases 1.0 and 1.1 from a checkout that holds
Muslin-PRP4's changes. Their synthesized and final netlists, final DEFs and
filled DEFs are compared by hash with those of R1 and R2. The GDS writer stamps the date into every GDS,
so each GDS is compared layer by layer with a GDS built from the release
commit instead, and no layer may differ. In R4 all eight files equalled
R1's and R2's, and no layer of either GDS differed (``runs/r4_releases.rst``).

Rates at four tones
-------------------

Each of the two complex mixers of a channel serves two tones, one in each
cycle of a sample slot, so a sample pair still takes two cycles and no mixer
is added. The dump registers, the bus from the correlator to the engine and
the engine's copy of the dump grow with the tone count.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Derivation
     - Value at four tones
   * - Dump bus
     - 2 x ``NUM_TONES`` x 2 x 36 bits
     - 576 bits
   * - Engine interval
     - ``NUM_TONES`` x 18 CORDIC cycles plus loading
     - 72 cycles plus loading
   * - Dump to reference cycle
     - 18 x ``NUM_TONES`` + 45 cycles
     - 117 cycles
   * - Dump to record
     - 18 x ``NUM_TONES`` + 48 + 2 x (``NUM_TONES`` - 1) cycles
     - 126 cycles
   * - Last sample read to reference cycle
     - 18 x ``NUM_TONES`` + 52 cycles
     - 124 cycles
   * - Overrun poisoning window, pairs read every second cycle
     - 9 x ``NUM_TONES`` + 26 pairs
     - 62 pairs

The unwrap takes two cycles for each tone after the first. A record therefore
leaves 126 cycles after its dump, more than one point interval (120 cycles at
1 Mpt/s, 100 when the FIFO never runs empty), so two points are in the engine
at once, one being vectored and the other corrected. The two banks of flags
and configuration hold them as at three tones, because 126 cycles stays below
two intervals of 100. A gap word read 62 pairs after a point's last sample
poisons the point, and one read 63 pairs after it does not.

Outline
-------

The outline was derived from T6, the first synthesis of the four-tone RTL, by
release 1.0's rule (section Floorplan). T6 gave 38,083 cells, of which 65 are
pads and 10 SRAMs, so 38,008 standard cells with 5,905 registers. Its area is
2,186,949 um2, of which 936,000 um2 are pads, 662,679 um2 SRAMs and
588,270 um2 standard cells. The standard-cell area is 12.4% above release
1.0's 523,204 um2 at three tones.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Quantity
     - Derivation
     - Value
   * - Standard cells at synthesis
     - netlist of T6
     - 588,270 um2
   * - Standard cells after scan, clock tree and repair
     - 1.25 x 588,270 um2
     - 735,337 um2
   * - SRAM area
     - 8 x 236.8 x 191.34 + 2 x 784.48 x 191.34 um2
     - 662,679 um2
   * - Core area at 53%
     - (735,337 + 662,679) / 0.53
     - 2.638 mm2
   * - Core
     - square root (1,624.1 um), rounded up to whole sites of 0.48 um (3,384)
       and rows of 3.78 um (430)
     - 1,624.32 x 1,625.40 um
   * - Die
     - 1,625.40 + 2 x 390 for the core ring, pads, bond pads and seal ring,
       as in release 1.0, rounded up
     - 2,406 um square (5,788,836 um2)
   * - Core box
     - centred on the die, rounded down to the site and row grid
     - (390.72, 389.34) to (2,015.04, 2,014.74) um
   * - Pad row on each edge
     - 2,406 - 2 x (70 + 70 + 180) for the seal ring, bond pads and corner
       cells
     - 1,766 um

The floorplan step holds this outline whatever netlist it is given. It reads
it from ``flow/outline_muslin4.tcl``, while release 1.x's stays in
``flow/outline_muslin.tcl``. The die area joins Muslin-PRP4's locked limits as
a goal at the chip's RTL freeze, which follows its first full pass, because
the larger core may still call for an RTL fix in the chip's patch. The first
full pass, L19, held 46,653 standard cells of 768,202 um2 after routing, a
utilization of 54.2%, L20 holds 45,625 of 758,445 um2, 53.8% (53.7% in L17), and
L23, the layout of the release, 47,163 of 768,573 um2, 54.2%.

Pad ring
--------

Release 1.0's north and south pad rows are not evenly spaced. One pitch along
a longer row would put ``adc_lo[11]`` in the east half of the south edge and
the ``clk_core`` pad over the high-gain column (design review, finding D2).
Each pad therefore keeps its place along its row. Make writes Muslin-PRP4's
pad ring table from release 1.0's with ``flow/pad_ring_scale.py``, which
scales every bond pad's centre along its row from 1,664 um to 1,766 um, a
factor of 1.0613, and keeps its depth from the die's edge. Pads, pad cells and
their order are release 1.0's.

The floorplan check in CI holds two rules on the pad ring, and each is seen
to fail once on a fault. The ADC pins must stand in the west half of the
south edge, and the ``clk_core`` pad between the high-gain column and the
north buffer bank.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Pad
     - Rule
     - Release 1.x
     - Muslin-PRP4
   * - ``adc_lo[11]``, the last ADC pad of the south edge
     - west of the die's middle
     - die x 1,106, middle 1,152
     - die x 1,154, middle 1,203
   * - ``clk_core``
     - between the high-gain column's east edge and the north bank's west
       end
     - core x 632, between 574 and 656
     - core x 675, between 599.82 and 759.84

Floorplan
---------

The arrangement is release 1.x's, scaled to the larger core, with four tables
in each column. The places below are those of L20, in core coordinates in um
with the origin at the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Block
     - Place
   * - Capture registers, FIFO write side
     - one fence at the south-west corner beside ``adc_clk``, 219.2 um square
       (296 cells of 14,399 um2)
   * - Tone generator, correlator
     - west part (x below 408), high-gain mixers north of the low-gain
       mixers and the tone generator between them
   * - High-gain tables 0 to 3
     - column of four, turned (R90), x 408.48 to 599.82, y 279.72 to
       1,344.34, pins facing east
   * - Low-gain tables 4 to 7
     - the same rows, turned (R270), x 1,021.44 to 1,212.78, pins facing west
   * - Phase engine
     - between the columns, x 599.82 to 1,021.44, with ``mem_bist`` below it
   * - Buffer banks
     - flat, 80 um from the east edge at x 759.84 to 1,544.32, bank 0
       mirrored (MX) at y 0 to 191.34 and bank 1 (R0) at y 1,432.62 to
       1,623.96, pins facing inward
   * - Point buffer, port, SPI, registers
     - east band, x above 1,213, between the buffer banks
   * - ``clk_core`` pad and trunk
     - pad at core x 675 on the north edge, trunk from die (1,066.0, 2,006.7)
       to the middle of the core at die (1,202.9, 1,202.0), where the ungated
       branch and the five root gates begin

A column of four tables is 4 x 236.8 + 3 x 40 = 1,067 um tall and is centred
on the core's height, at the height that ``flow/outline_muslin4.tcl`` gives
(812.50 um). On the row grid the gaps between its tables are 39.1 um.

.. list-table:: Channels of Muslin-PRP4
   :header-rows: 1
   :widths: 30 22 48

   * - Channel
     - Width
     - Use
   * - Gaps inside each column
     - 3 x about 40 um
     - about 95 Metal3 tracks each, plus Metal5
   * - Over each turned table
     - 236.8 um
     - about 560 Metal5 tracks, less the grid's via stacks
   * - Above and below the high-gain column
     - 281.1 um (north), 279.7 um (south)
     - dump buses and control to the engine
   * - Between the high-gain column and the north bank
     - 160.0 um
     - ``clk_core`` trunk, north-south leg on Metal4
   * - Between the low-gain column's ends and the banks
     - 88.3 um (north), 88.4 um (south), macro to macro
     - engine to buffer and registers, routing and one row of cells (about
       210 Metal3 tracks each)
   * - Inside the east core edge, beside the banks
     - 80 um
     - the pads at the east ends

The 576-bit dump bus has about 2,500 horizontal tracks in the three gaps and
over the high-gain column (3 x 95 + 4 x 560), and the channels above and below
the column take the rest of the control and table wiring.

In a core of this size the low-gain column lies within the banks' span, so its
end tables face the banks across the two narrow channels. The 40 um halos of
the two macros leave 8.3 um of the north channel and 8.4 um of the south one
to cells, one row on the row grid, so both are routing channels with room for
some of the banks' read registers and no other placement area. Had global route
overflowed there, or the engine's cells not found room beside their tables,
the fallback was the arrangement that the plan gave for a fifth pair: columns
of three, and the fourth pair flat between the columns at the engine's ends
with pins facing the engine. A flat table has its supply pins as vertical
Metal4 stripes, so it would take Metal5 straps as the banks do (design review,
finding D3).

The choice was made on L19 at placement and global route. Placed timing
before the clock tree left setup slack of +0.897 ns in ``func`` and +0.452 ns
in ``shift``. The first iterations of global route overflowed 8,035 tracks on
2,738 gcell edges, and four further iterations cleared them, so global route
ended without overflow. The tightest gcell, 94% full, lies in the west band at
die (417.6, 835.2), away from the channels, and the congestion map shows every
channel under 100% on every layer. The columns of four therefore stand, and
the fallback was not built. L19 had centred the columns 5.7 um north of the
core's middle, which left the north channel 80.7 um and no row between the
halos, and L20 centres them as above. Global route of L20 also ended without
overflow beyond one track on one gcell edge with free tracks left, and the
router left no marker (``runs/l19_l20_muslin4.rst``). The probe L24, L23's flow
with the columns at L19's centre, left Metal2 spacing markers beside the
high-gain column's pin edge after six calls of the router
(``runs/fill_load_muslin4.rst``), a second reason to keep the centred columns.

The banks' read registers stand up to 182.4 um from their pins on L20 and
228.8 um on L23 (floorplan check on the final DEFs), against 65.8 um on
release 1.0, because the 88 um channels at the low-gain column's ends leave one
row between the halos. A 30 um halo at the column's pinless outer ends
brought the farthest to 109.9 um at global route but lost 44 to 62 ps of
setup and filled the end channels to 100% on Metal3, and was not kept
(``runs/bank_registers_muslin4.rst``). The read paths keep +0.85 ns or more at
slow either way, so wire length does not limit them.

Power grid and spare cells
--------------------------

Release 1.0's grid script runs unchanged and stretches to the larger core.
TopMetal1 and TopMetal2 stripes cross the core at a pitch of 60 um, TopMetal1
stripes at a pitch of 30 um lie over each turned table, and Metal5 straps
cross the two flat banks. Over a table the stripes of each net are thus at
most 60 um apart, within the 95 um that two crossings of every net need
(section Power). The unconnected-supply check in CI and sign-off's grid and
IR checks in S8 and S9 judge the grid.

The spare grid stays no coarser than 200 um. On Muslin-PRP4's core it gives
9 x 9 = 81 groups on a 180.5 x 180.6 um grid, which puts every point of the
core within 128 um of a grid point. L20 moved 38 groups out of the SRAMs and
their halos. The groups take 16,607 um2, 2.31% of the 718,056 um2 of standard
cells at the spare stage. On the routed design the spare-cell script measures
a reach of 130.0 um and a share of 2.19% on L20, and 131.7 um and 2.16% on
L23 (own checks).

Fill load in the flow
---------------------

Sign-off's extraction reads no database fill, so only the fill coupling
script times the chip with the fill's load (``signoff/pending``, row
``fill_coupling_muslin4``). On L19 that script failed by 0.469 ns on the
enable of the point buffer's root clock gate, which a ``nand3_1`` and a
``nor2b_1`` drive across the core, because no stage of the flow sized a
driver against the load that the fill adds. Muslin-PRP4's flow settings
(``flow/settings_muslin4.tcl``) therefore add the fill's load to the wire
estimates that repair reads in the placement, clock-tree and global-route
stages, for every net. The ECO stage repairs on the extraction of the routed
wires, as sign-off times them, and leaves the fill out.

Each layer's figure is the load that the fill coupling script derived for
L20's wires from the fill shapes (runs/fill_coupling.rst gives the method).
The layer-free estimate of placement takes the average over L20's 2,386,911 um
of routed signal wire, 80.622 pF in all, and the clock estimate the average
over Metal4 and Metal5, where the upper clock nets run (47.371 pF over
955,279 um).

.. list-table:: Fill load added to the flow's wire estimates
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Platform estimate (fF/um)
     - Fill load (fF/um)
     - With fill (fF/um)
   * - Metal1
     - 0.000
     - 0.0179
     - 0.018
   * - Metal2
     - 0.169
     - 0.0173
     - 0.186
   * - Metal3
     - 0.183
     - 0.0281
     - 0.211
   * - Metal4
     - 0.166
     - 0.0472
     - 0.214
   * - Metal5
     - 0.086
     - 0.0546
     - 0.140
   * - Signal, by length
     - 0.173
     - 0.0338
     - 0.207
   * - Clock, by length
     - 0.145
     - 0.0496
     - 0.194

With the load in the estimates, the fill coupling script keeps setup
+0.361 ns and hold +0.100 ns on L23, the layout of the release, and +0.429 ns
and +0.097 ns on the probe L24, whose table columns stand where L19's stood
(``runs/fill_load_muslin4.rst``). The fill costs each at most 0.09 ns of setup,
against 0.94 ns on L19.

Clock tree
----------

The ``clk_core`` insertion limit of 3.5 ns holds for both transitions of the
pad, at every register and memory clock pin and at the slow, typical and fast
corners. The pad's fall arc is about 0.87 ns longer than its rise arc at slow,
so the falling edge sets the limit at the rising-edge registers, and the trees
are therefore built of inverters, with each register-level gate among its
registers. The chip's insertion-delay script times every clock pin of
``clk_core`` from each pad edge at each corner, without derates, on the final
extraction, and fails on any pin edge over 3.5 ns, on a pin that gets no clock
or no path, and on a report line that it cannot read. On L23 the latest pin
edge is 2.982 ns at slow (falling pad edge; rising 2.262 ns), 1.894 ns at
typical and 1.275 ns at fast; the flow's report with the late derate reads
3.131 ns (``runs/clk_edges_muslin4.rst``). The pad's own fall arc, about 1 ns
at slow, and the die's size leave about 0.5 ns to the limit; a tree can only
shorten the rest.

Test
----

In L20 and L23 the 5,905 flops of T6 form eight chains, one of 739 flops and seven of
738. The three registers of revision 0x02 (the late copy of ``BIST.DONE``,
``STATUS[4]`` and ``IRQ_ENABLE[4]``) are synthesized with the rest of the
register bank, not made from spares as in release 1.1, so they are scan
flops in the chains like every functional flop.

The ``BIST`` register numbers ten SRAMs (interface specification,
Muslin-PRP4). The BIST simulation on the final netlist puts stuck cells in
range-walk table 7 (low gain, tone 3) and buffer bank 1, which set ``FAIL``
bits 7 and 9, so the run with them must end with ``BIST`` reading 0x02800002.
The ``bist`` run of the testbench takes the same cells first and then table 4
(low gain, tone 0) with bank 0, which must read 0x01100002. A run takes the same
5,134 cycles as at three tones, because all SRAMs are tested at once.

Targets
-------

Muslin-PRP4 is held to the targets of the chapter Targets by the same checks,
run on its own database with its own expectations. Its sign-off configuration
carries release 1.0's modes, corners, crossings and port budgets, and its
locked limits add the die goal. The figures below come from S9, the whole
sign-off run of L23 in every mode, from the own checks and the hand-off
comparison on the same files, and from the bench at four tones
(``runs/s9_l23_signoff.rst``, ``runs/m4_bench.rst``). The release run R5
repeated them from a clean checkout (``runs/r5_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Target
     - L23
     - Judged by
   * - Cells
     - 38,055 at synthesis
     - sign-off in S9
   * - Die
     - 2,406 um square, 5,788,836 um2, at the goal
     - goals check of sign-off in S9, floorplan check
   * - Point rate, sample rate
     - 120 cycles a point, 2.0 cycles a sample pair
     - workload and stress runs of the bench at four tones, in S9
   * - Timing in every mode
     - setup +0.427 ns (``func``) and +0.523 ns (``shift``) at slow, hold
       +0.098 ns at fast
     - sign-off in S9
   * - Timing with the fill's load
     - setup +0.361 ns, hold +0.100 ns
     - fill coupling script
   * - ``clk_core`` insertion delay, both pad edges
     - 2.982 ns at slow (falling edge), 1.894 ns at typical, 1.275 ns at fast
     - insertion-delay script
   * - Idle power, static IR drop
     - 9.5% of the workload's power; 0.072% at load, 0.21% at 1.25 times
       load
     - idle-power and IR scripts, sign-off in S9
   * - Decap
     - 84.0% of the filler area
     - decap script
   * - Spare cells
     - 81 groups on a 9 x 9 grid, every cell within 131.7 um, 2.16% of the
       cell area
     - spare-cell script
   * - Utilization
     - 54.2%
     - utilization script, sign-off in S9
   * - Antennas, DRC, LVS
     - none, clean, clean
     - sign-off in S9
   * - Floorplan and pad ring
     - as given above
     - floorplan check in CI and on the final DEF
   * - Hand-off views
     - at most 0.011 ns easier than flat timing
     - hand-off comparison
   * - Releases 1.0 and 1.1 unchanged
     - netlists and DEFs equal, no GDS layer changed
     - R4, R4b

Muslin-PRP4 power revision
==========================

The power revision is release 2.1 of Muslin-PRP4, sign-off level ``muslin4_lp``.
It is a new layout of the same chip for battery-powered scanners. Function,
registers, ``ID`` 0x4D500204, pins, pad ring, pad cells, outline, clocks,
modes, budgets and every target of the chapter Muslin-PRP4 stay as they are,
so that the part replaces release 2.0 on the same board. Its patches in
``muslin4_lp/`` are applied after Muslin-PRP4's, its settings are in
``flow/settings_muslin4_lp.tcl``, and its layout is made on Muslin-PRP4's
outline, pad ring and floorplan.

Power target
------------

The standard cells' power at the sustained 1 Mpt/s load is held to at most
32.7 mW, a quarter below L23's 43.55 mW. It is sign-off's power figure less
its pad and SRAM figures (``power_mw - pad_power_mw - macro_power_mw``) at the
typical corner, in mode ``func``, over the workload run's window of records,
375.2 to 446.2 us, which the testbench prints as ``workload_from_ns`` and
``workload_to_ns``. Over the whole run, whose first 375 us set the registers
up over SPI, the power check would average in a long stretch with no line
active. The pads keep their cells: ``port_clk`` toggles into the board's
10 pF without a pause and takes 9.5 mW of the 11.9 mW of pads.

Sign-off's per-instance power report of L23, split by unit and by register
group with ``scripts/power_split.py``, put 36.0 of the 43.55 mW in the
correlator and the phase engine, and 25.55 mW in registers, most of it at
the clock pins of about 4,400 load-enable flops that take every edge behind
an open root gate (run B1, ``runs/power_baseline_muslin4.rst``).

Register-level clock gates
--------------------------

The revision gates the correlator's and the engine's largest register groups
at register level, largest first, through the ``clock_gate`` wrapper
(``sg13g2_slgcp_1``) with ``test_mode`` on its test enable. Each gate
replaces its registers' load enable, so that a wrong enable changes the
records. No register has two gates in series. Each gate hangs from the
ungated branch ``clk_free``, and its enable is its root gate's enable ANDed
with its own load condition, formed in ``clock_reset`` beside the root
enables, so that a group takes exactly the edges that its root gate and its
load enable let through before. Each load condition comes from a register
on a branch that is open whenever the condition must change. The root gates
keep only the registers without a gate of their own.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 12

   * - Gate
     - Registers
     - Load condition
     - Registers
   * - ``u_correlator.u_gate_sample``
     - sample registers
     - ``take_stage[1]``
     - 24
   * - ``u_correlator.u_gate_partial``
     - mixers' partial products
     - ``take_stage[2] | take_stage[3]``
     - 288
   * - ``u_correlator.u_gate_product``
     - mixers' products
     - ``take_stage[3] | take_stage[4]``
     - 192
   * - ``u_correlator.u_gate_sum_first``
     - sums of each mixer's first tone
     - ``take_stage[4]``
     - 288
   * - ``u_correlator.u_gate_sum_second``
     - sums of each mixer's second tone
     - ``take_stage[5]``
     - 288
   * - ``u_correlator.u_gate_dump``
     - dump registers and point flags
     - ``last_stage[6]``
     - 602
   * - ``u_phase_engine.u_gate_input``
     - dump copy
     - ``dump_valid``
     - 576
   * - ``u_phase_engine.g_bank_gate[b]``
     - point bank ``b``, less its poison flag
     - ``dump_valid`` and ``slot_next == b``
     - 74 each
   * - ``u_phase_engine.g_corrected_gate[t]``
     - corrected phase of table ``t``, with tone 0's amplitude
     - ``walk_valid`` and ``walk_tone`` of the table's channel
     - 16, or 28 for tone 0
   * - ``u_phase_engine.u_gate_point``
     - record's point fields, ``measured`` and ``ref_ok``
     - ``reference_cycle``
     - 105
   * - ``u_phase_engine.u_gate_range``
     - record's range and ``REF_OK`` bit
     - ``unwrap_done``
     - 25
   * - ``u_reference_store.g_reference_gate[g]``
     - references of gain ``g``
     - a strobe of a reference point unsaturated in that gain
     - 64 each

The mixers had no load enable. Their two stages now take only the two edges
after a sample is loaded, one for each tone of the mixer, which holds their
operands and products between samples, and the sums take only those same
products. The 21 gates take 2,816 of the 5,905 registers. The root gate
``u_gate_corr`` keeps the 96 tone-table output registers, and
``u_gate_engine`` 1,654 registers, among them the SRAM read registers. The
other groups of the engine's channel chains (normalize, vector, scale and
range walk) were also gated on the candidate L29, which took 3.3 mW more off,
but the extra gates lengthened the ungated branch's tree to a falling-edge
insertion of 3.295 ns at slow before fill, about 3.57 ns with it, so they
stay on the engine's root gate (``runs/l25_l39_muslin4_lp.rst``).

Synthesis gives 32,916 cells, against 38,083 for Muslin-PRP4, because the
enable multiplexers of the gated registers are gone (sign-off counts 31,476
against 38,055).

Clock tree
----------

The gates stand among their registers, as Muslin-PRP4's register-level gates
do, and the ungated branch's tree reaches them. The registers behind them are
one gate and its root buffer deeper than those on the ungated branch, and
they make up most of that branch's sinks, so the tree builder brings every
other register of the branch, the spare flops among them, to the same late
arrival. On L27, with the branch behind the trunk's tail buffer as on L23,
its mean arrival at slow rose from 2.544 to 2.795 ns, and the latest
falling-edge arrival on the filled extraction at the slow RC scale reached
3.558 ns, over the limit. The revision's clock-tree settings
(``flow/settings_muslin4_lp.tcl``) therefore take the ungated branch from the
trunk ahead of the tail buffer, which the root gates' trees keep, so that the
branch skips one stage. The root gates' trees are balanced to 0.15 ns under
the slowest tree's mean arrival, not up to it, and padded with pairs of
``inv_2``, whose rise and fall delays match, since the pad's falling edge is
the one that nears the limit. On L38 the latest pin edge is 2.987 ns at slow
on the flow's extraction and 3.398 ns on the filled one (falling pad edge).
The trials that did not gain are recorded with the layouts
(``runs/l25_l39_muslin4_lp.rst``).

Test
----

Every gate opens in shift mode through its test enable, so the eight chains
keep Muslin-PRP4's lengths (739 flops in chain 0 and 738 in the others) and
each register is shifted at 20 MHz. The scan check holds the chains at those
lengths, and its shift simulation runs every chain through the gates with
``test_mode`` high. The core bench checks that every register behind a new
gate, and every tone-table output register, takes its reset value, and that
no new gate passes an edge while the chip is idle.

Targets
-------

The power revision is held to Muslin-PRP4's targets by the same checks, with
its own expectations, and to the power goal of its locked limits. The figures
come from S11, the whole sign-off run of L38, from the own checks and the
hand-off comparison on the same files, and from the baseline B1
(``runs/s11_l38_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - L38
     - Judged by
   * - Standard cells at 1 Mpt/s, at most 32.7 mW
     - 31.709 mW, 27.2% under L23's 43.55 mW
     - sign-off's power check and goal in S11
   * - Idle power, at most 15% of the level's own load
     - 12.8%
     - idle-power script
   * - Timing in every mode
     - setup +0.919 ns (``func``) and +0.874 ns (``shift``) at slow, hold
       +0.112 ns at fast
     - sign-off in S11
   * - ``clk_core`` insertion, both pad edges, at most 3.5 ns
     - 2.987 ns at slow on the flow's extraction, 3.398 ns on the filled
       extraction at the slow RC scale (falling edge)
     - insertion-delay script
   * - Timing with the fill's load
     - setup +0.885 ns, hold +0.100 ns
     - fill coupling script
   * - Static IR drop
     - 0.155% at the windowed load, 0.18% at 1.25 times load
     - sign-off in S11, IR script
   * - Cells, die, utilization
     - 32,888 at synthesis; 2,406 um square; 53.4%
     - sign-off in S11, utilization script
   * - Decap, spare cells
     - 83.5%; 81 groups, 146.6 um, 2.22%
     - decap and spare-cell scripts
   * - Scan, memory BIST
     - 8 of 8 chains of 739 and 738 flops; BIST as Muslin-PRP4
     - scan and BIST netlist scripts, bench
   * - Hand-off views
     - at most 0.012 ns easier than flat timing
     - hand-off comparison


Muslin-PRP5
===========

Muslin-PRP5 is a third chip made from the same design, at ``NUM_TONES`` 5,
which the Muslin-PRP hand-off sheet accepts (section Function). A fifth tone
gives long-range scanners a longer unambiguous range at the same fine step.
The chip is made from the design of release 2.1, so it carries revision 0x02
of the register bank and the power revision's register-level clock gates, and
it holds twelve SRAMs (ten range-walk tables and the two buffer banks). It is
a full-mask chip with its own outline, floorplan, timing closure and
sign-off, planned as release 3.0.

The pins, pad cells, pad order and edges, the clocks, modes and port budgets
and the targets of the chapters above all hold for Muslin-PRP5. So do the
data-path arithmetic, the record, the clock gates, the test structure and the
register map, apart from the register fields whose width follows the tone
count (interface specification, Muslin-PRP5). The throughput targets hold at
five tones as well. Every unit and register field is sized by
``NUM_TONES``, so no unit needed a change for the fifth tone.

.. list-table:: Muslin-PRP5 against release 2.1
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.1
     - Muslin-PRP5
   * - ``NUM_TONES``, complex mixers per channel
     - 4, two (each serves two tones)
     - 5, three (the third serves one tone)
   * - SRAMs
     - eight range-walk tables, two buffer banks
     - ten range-walk tables, two buffer banks
   * - ``ID``
     - 0x4D500204
     - 0x4D500205
   * - Dump bus, correlator to engine
     - 576 bits
     - 720 bits
   * - Engine interval
     - 72 cycles plus loading
     - 90 cycles plus loading
   * - Dump to record
     - 126 cycles
     - 146 cycles
   * - Overrun poisoning window
     - 62 pairs
     - 71 pairs
   * - Standard cells at synthesis
     - 546,340 um2
     - 647,719 um2
   * - Die
     - 2,406 um square
     - 2,542 um square
   * - Core
     - 1,624.32 x 1,625.40 um at (390.72, 389.34)
     - 1,758.72 x 1,761.48 um at (391.20, 389.34)
   * - Pad row on each edge
     - 1,766 um
     - 1,902 um
   * - Range-walk columns
     - four tables each
     - four tables each, and the fifth pair flat at the engine's north and
       south ends
   * - Spare groups
     - 81 on a 180.5 x 180.6 um grid
     - 100 on a 175.9 x 176.1 um grid

Build
-----

The RTL of Muslin-PRP5 is release 2.1's, that is the RTL of release 1.0 with
the patches of release 1.1, Muslin-PRP4 and the power revision, with one
further patch that sets ``NUM_TONES`` to 5 at the top. The ``ID`` follows,
because its low byte is the tone count. Make copies the RTL, the testbench
and the own checks to ``build/muslin5/src`` and applies there the patches of
release 1.1, Muslin-PRP4 and the power revision in that order, and then the
chip's own patches in ``muslin5/``. Every result of the chip's build lies
under ``build/muslin5``, so building it writes nothing into the folders of
another release. A timing or function fix that Muslin-PRP5 needs goes into a
patch in ``muslin5/`` and never into the RTL, the testbench or another
release's patches, because those build released chips. Releases 1.0 to 2.1
must therefore rebuild from a checkout that holds Muslin-PRP5's changes as
their release runs built them, with netlists and DEFs compared by hash and the
GDS layer by layer against a build of the release commit.

The testbench is Muslin-PRP4's with a patch of its own in ``muslin5/``, which
reads the five-tone cases that the reference model writes into
``tests/cases/muslin5``. The floorplan step reads the chip's outline from
``flow/outline_muslin5.tcl`` and its settings from
``flow/settings_muslin5.tcl``. The sign-off level is ``muslin5``, with the
configuration ``signoff/muslin5.toml``, which includes the locked limits
``signoff/muslin5.limits.toml``.

Rates at five tones
-------------------

The first two complex mixers of a channel serve two tones each, one in each
cycle of a sample slot, as at four tones. The third serves tone 4 alone, in
the first cycle of the slot, and tone 4 steps with the even tones. The read
side still reads a pair at most every second cycle, so a sample pair still
takes two cycles. The third mixer shares the clock gates of the other two, so
it also forms a product in the second cycle, which no accumulator takes, as
the second mixer did at three tones. The dump registers, the bus from the
correlator to the engine and the engine's copy of the dump grow with the tone
count.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Derivation
     - Value at five tones
   * - Dump bus
     - 2 x ``NUM_TONES`` x 2 x 36 bits
     - 720 bits
   * - Engine interval
     - ``NUM_TONES`` x 18 CORDIC cycles plus loading
     - 90 cycles plus loading
   * - Dump to reference cycle
     - 18 x ``NUM_TONES`` + 45 cycles
     - 135 cycles
   * - Dump to record
     - 18 x ``NUM_TONES`` + 48 + 2 x (``NUM_TONES`` - 1) cycles
     - 146 cycles
   * - Last sample read to reference cycle
     - 18 x ``NUM_TONES`` + 52 cycles
     - 142 cycles
   * - Overrun poisoning window, pairs read every second cycle
     - 9 x ``NUM_TONES`` + 26 pairs
     - 71 pairs

The first vector enters the CORDIC units 4 cycles after the dump, and the
last leaves them 95 cycles after it, 5 cycles before the next dump can arrive
when the FIFO never runs empty. The unwrap takes two cycles for each tone
after the first. A record therefore leaves 146 cycles after its dump, more
than one point interval (120 cycles at 1 Mpt/s, 100 when the FIFO never runs
empty), so two points are in the engine at once, one being vectored and the
other corrected. The two banks of flags and configuration hold them as at
three and four tones, because 146 cycles stays below two intervals of 100. A
gap word read 71 pairs after a point's last sample poisons the point, and one
read 72 pairs after it does not.

Outline
-------

The outline was derived from the first synthesis of the five-tone RTL, by
release 1.0's rule (section Floorplan), with the post-layout factor measured
on release 2.1. The synthesis gave 39,840 cells, of which 65 are pads and 12
SRAMs, so 39,763 standard cells with 6,825 registers. Its area is
2,337,017 um2, of which 936,000 um2 are pads, 753,298 um2 SRAMs and
647,719 um2 standard cells. The standard-cell area is 18.6% above release
2.1's 546,340 um2 at four tones (its synthesis gave 32,916 cells and
2,145,019 um2, of which 662,679 um2 are its ten SRAMs), against 22% in the
first estimate, and the cell count 21.1% above. ``make muslin5-synth-units``
counts both by unit: the correlator grew by 39%, the tone generator by 44%
and the phase engine by 6%.

Release 2.1's layout L38 held 746,734 um2 of standard cells after scan, clock
tree, repair and spares, 1.3668 times its synthesis, more than the 1.25 that
Muslin-PRP4's outline assumed. Muslin-PRP5's outline takes the measured
factor.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Quantity
     - Derivation
     - Value
   * - Standard cells at synthesis
     - flat synthesis of the five-tone RTL
     - 647,719 um2
   * - Post-layout factor
     - 746,734 / 546,340 um2, release 2.1's layout over its synthesis
     - 1.3668
   * - Standard cells after scan, clock tree and repair
     - 1.3668 x 647,719 um2
     - 885,299 um2
   * - SRAM area
     - 10 x 236.8 x 191.34 + 2 x 784.48 x 191.34 um2
     - 753,298 um2
   * - Core area at 53%
     - (885,299 + 753,298) / 0.53
     - 3.092 mm2
   * - Core
     - square root (1,758.3 um), rounded up to whole sites of 0.48 um
       (3,664) and rows of 3.78 um (466)
     - 1,758.72 x 1,761.48 um
   * - Die
     - 1,761.48 + 2 x 390 for the core ring, pads, bond pads and seal ring,
       rounded up
     - 2,542 um square (6,461,764 um2)
   * - Core box
     - centred on the die, rounded down to the site and row grid
     - (391.20, 389.34) to (2,149.92, 2,150.82) um
   * - Pad row on each edge
     - 2,542 - 2 x (70 + 70 + 180) for the seal ring, bond pads and corner
       cells
     - 1,902 um

The floorplan step holds this outline whatever netlist it is given, from
``flow/outline_muslin5.tcl``. The die area joins Muslin-PRP5's locked limits
as a goal at the chip's RTL freeze, which follows its first full pass.

Pad ring
--------

Each pad keeps its place along its row, as on Muslin-PRP4. Make writes the
chip's pad ring table from release 1.0's with ``flow/pad_ring_scale.py``,
which scales every bond pad's centre along its row from 1,664 um to 1,902 um,
a factor of 1.1430, and keeps its depth from the die's edge. The floorplan
check holds the same two rules on the ring, each seen to fail once on a fault
(``south_row_one_pitch`` and ``north_row_one_pitch``).

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Pad
     - Rule
     - Muslin-PRP4
     - Muslin-PRP5
   * - ``adc_lo[11]``, the last ADC pad of the south edge
     - west of the die's middle
     - die x 1,154, middle 1,203
     - die x 1,218, middle 1,271
   * - ``clk_core``
     - between the high-gain column's east edge and the north bank's west
       end
     - core x 675, between 599.82 and 759.84
     - core x 732.8, between 633.90 and 894.24

Floorplan
---------

Columns of five tables do not fit this core. A column of five is
5 x 236.8 + 4 x 40 = 1,344 um tall, which leaves 209 um at each end of a
1,761 um core, less than the 271 um that a bank needs with its two halos, and
the low-gain column lies within the banks' span. The columns therefore hold
four tables each, as on Muslin-PRP4, and the fifth pair (tables 4 and 9, tone
4 of each channel) lies flat between the columns at the engine's north and
south ends, with its pins facing the engine. The places below are in core
coordinates in um, with the origin at the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Block
     - Place
   * - Capture registers, FIFO write side
     - one fence at the south-west corner, 219.2 um square (296 cells)
   * - Tone generator, correlator
     - west part (x below 442), high-gain mixers north of the low-gain mixers
   * - High-gain tables 0 to 3
     - column of four, turned (R90), x 442.56 to 633.90, y 351.54 to
       1,419.94, pins facing east
   * - Low-gain tables 5 to 8
     - the same rows, turned (R270), x 1,105.92 to 1,297.26, pins facing west
   * - High-gain table 4
     - flat (R0) at the engine's north end, x 758.40 to 995.20, y 1,334.34
       to 1,525.68, pins facing south
   * - Low-gain table 9
     - flat, mirrored (MX) at the engine's south end, x 758.40 to 995.20,
       y 234.36 to 425.70, pins facing north
   * - Phase engine
     - between the columns, x 633.90 to 1,105.92, between the flat tables
   * - Buffer banks
     - flat, 80 um from the east edge at x 894.24 to 1,678.72, bank 0
       mirrored (MX) at y 0 to 191.34 and bank 1 (R0) at y 1,568.70 to
       1,760.04, pins facing inward
   * - Point buffer, port, SPI, registers
     - east band, x above 1,297, between the buffer banks
   * - ``clk_core`` pad and trunk
     - pad at core x 732.8 on the north edge, trunk from die (1,124.0,
       2,142.8) to the middle of the core at die (1,270.6, 1,270.1)

The columns stand at x = 400 and 1,000 um of the first plan's 1,590 um core,
scaled to 1,758.72 um. A column of four is 4 x 236.8 + 3 x 40 = 1,067.2 um
tall and stands two rows north of the core's middle (``column_centre_y``
885.14 in ``flow/outline_muslin5.tcl``). At the middle, the router left two
Metal2 spacing markers between ``A_ADDR[5]`` and ``A_BIST_ADDR[5]`` of two
high-gain tables after six calls, and the flow stopped. Two rows north and two
rows south of the middle it ended clean, and the north position is kept.

The north flat table shares the north band with the north bank and the
``clk_core`` trunk. Between the high-gain column's halo (x 673.90) and the
north bank's (x 854.24) lie only 180.3 um, less than the table's 236.8 um, so
the table reaches under the bank's span and its top is held on the bank's
halo (y 1,528.70). Its west edge must stand east of the trunk's north-south
leg from the pad at core x 732.8, which the tree stage routes on Metal4 down
to the core's middle, and its east edge with its halo west of the low-gain
column (x 1,105.92). That gives the window below for the west edge. The
table stands near the window's west end, so that the channels on its two
sides are nearly equal. The south flat table mirrors it over the south bank's
halo, at the same x.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Bound of the north flat table's west edge
     - Derivation
     - Core x (um)
   * - Lowest
     - trunk at 732.8, plus 20 um for the trunk's wire and the halo's edge
     - 752.8
   * - Highest
     - 1,105.92 - 40 - 236.8
     - 829.12
   * - Chosen
     - on the site grid near the lowest
     - 758.40

.. list-table:: Channels of Muslin-PRP5
   :header-rows: 1
   :widths: 34 22 44

   * - Channel
     - Width
     - Use
   * - Gaps inside each column
     - 39.1, 39.1 and 42.9 um
     - about 95 Metal3 tracks each, plus Metal5
   * - High-gain column to the north flat table
     - 124.5 um, 44.5 um placeable
     - ``clk_core`` trunk, engine to the north table
   * - North flat table to the low-gain column
     - 110.7 um, 30.7 um placeable
     - engine to the low-gain column
   * - Flat tables to the banks
     - 43.0 um north and south, macro to macro
     - routing only, inside the two halos
   * - Low-gain column's ends to the banks
     - 148.8 um (north), 160.2 um (south), macro to macro
     - engine to buffer and registers, with 69 and 80 um placeable for the
       banks' read registers
   * - Inside the east core edge, beside the banks
     - 80 um
     - the pads at the east ends

The engine keeps about 466,000 um2 between the columns after the two flat
tables. The floorplan check holds every place above: the eight turned tables
in their columns, each flat table's place and orientation, its pins facing the
engine, its halo clear of the columns and of the banks' halos, and the north
table's west edge at least 20 um east of the ``clk_core`` pad's core pin. Each
new rule fails on a fault that moves the north table 40 um west, across the
trunk, or 7.56 um north, into the bank's halo (``flat_table_across_trunk`` and
``flat_table_under_bank``).

The macro, grid and floorplan-check scripts are those of the other chips. The
tables per column, the flat tables' places and the spare grid's pitch are
settings of ``flow/settings_muslin5.tcl``, whose defaults keep the other
chips' places, and the grid step lays Metal5 straps at a pitch of 20 um across
a flat table's upright Metal4 supply pins, as across the banks. The released
chips rebuilt after these changes with every netlist and DEF equal by hash and
no GDS layer changed.

The choice was made at placement and global route. Placed timing before the
clock tree left setup slack at the slow corner of +0.907 ns in ``func`` and
``bist`` and +0.582 ns in ``shift`` on the first floorplan (L40), and
+0.755 ns and +0.493 ns with the columns two rows north (L41 to L43), with
scan flops, clock gates, the derates, the uncertainty and the fill's load in
the wire estimates. Global route of L40 ended without overflow beyond one
gcell edge over by one track, and that of L43 beyond two edges over by two
tracks, each with free tracks left. The tightest gcell, 97% full, lies in the east band at die
(1,397, 1,296), and the congestion map shows Metal2 full along the low-gain
column's pin edge, as on Muslin-PRP4, and every channel below 100% on the
other layers. The arrangement therefore stands, and no other was built.

Clock tree
----------

Almost every register of Muslin-PRP5 sits behind a register-level gate of the
power revision: 3,986 clock pins hang behind gates of the ungated branch and
237 on the branch itself. The gates of the correlator and the engine reach
registers up to 1,600 um apart (the correlator's dump gate, 746 registers over
1,386 x 1,622 um), so on this core the tree behind one of them set the
insertion. With release 2.1's structure unchanged (candidate A) the clock-tree
stage read 3.688 ns for the pad's falling edge at slow, against 3.454 ns on
release 2.1, and the path to the latest pin ran through the dump gate and five
levels behind it.

The structure for this core adds three measures, each a setting of
``flow/settings_muslin5.tcl`` that the other chips leave off:

- A register-level gate whose registers spread over more than 300 um is
  cloned, one clone for each 300 um square that holds 24 or more of its
  registers (smaller squares join the nearest). Each clone takes the gate's
  enable and test enable nets and stands in the middle of its registers.
  On L42 nine gates became 45, and 70 gates of ``clk_core`` hang from their own tree.
- The register-level gates take a tree of their own from the trunk, beside the
  ungated branch, so a gate's clock does not wait at the leaf level of the
  ungated tree.
- The tree builder may leave 0.25 ns of skew within a tree (0.1 ns before),
  which stops it padding every branch to the slowest.

The insertion budget for the pad's falling edge at slow, by segment, with the
flow's report on the routed layout of L42 (late derate of 1.05 included):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Segment
     - Budget (ns)
     - Measured on L42 (ns)
   * - Pad, pad pin to core pin
     - 1.46
     - 1.459
   * - Head buffer and trunk to the gates' root
     - 0.26
     - 0.258
   * - Root buffer and tree to a gate
     - 0.86
     - 0.856
   * - Register-level gate
     - 0.21
     - 0.200
   * - Tree behind the gate to the register
     - 0.43
     - 0.430
   * - Total, flow's report
     - 3.20
     - 3.203

The clock-tree stage's estimates read about 0.27 ns above the routed figure,
and the routed figure without the derate (the level's insertion check's
nominal column) 0.15 ns below it. Release 2.1's filled extraction read 0.411
ns above its flow's extraction (3.398 against 2.987 ns). Scaled by the longer
trunk and reach of this core, about 0.45 ns, that gives a pass mark of
3.05 ns on the flow's extraction of the routed layout, which ``make
muslin5-clock-mark`` (``flow/insertion_mark.tcl``) holds before the fill.
Each candidate is then confirmed by the level's insertion check on the filled
extraction at slow, both pad edges at every clock pin.

.. list-table:: Clock candidates on Muslin-PRP5
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Candidate
     - Clock-tree stage (ns)
     - Flow's extraction, no derate (ns)
     - Filled extraction (ns)
     - Outcome
   * - A: release 2.1's structure, columns at the core's middle (L40)
     - 3.688
     - not reached
     - not reached
     - router markers; not kept
   * - B: gates cloned per 200 um square, own tree, skew 0.25 ns (L41)
     - 3.629
     - 3.160 (mark missed)
     - 3.544
     - fails the limit by 0.044 ns
   * - C: gates cloned per 300 um square, own tree, skew 0.25 ns (L42)
     - 3.472
     - 3.050 (at the mark)
     - 3.383
     - passes with 0.117 ns, chosen

The estimates at the clock-tree stage moved by up to 0.18 ns with the
placement alone (the same settings read 3.472 to 3.655 ns with the columns one
row apart), so a candidate is judged on its routed and filled figures and
never on the stage's estimate.

Power grid and spare cells
--------------------------

Release 1.0's grid script stretches to the larger core, and the flat tables
take Metal5 straps as above. TopMetal1 and TopMetal2 stripes cross the core at
a pitch of 60 um, TopMetal1 stripes at a pitch of 30 um lie over each turned
table, and Metal5 straps at a pitch of 20 um cross the two flat tables and the
two banks. The floorplan check counts the supply vias over every SRAM (216
VDD and 240 VSS vias over each flat table), and CI's unconnected-supply check
and sign-off's grid and IR checks judge the grid.

The spare grid's pitch is at most 180 um on this core (``spare_max_pitch``),
which gives 10 x 10 = 100 groups on a 175.9 x 176.1 um grid. Release 2.1's
9 x 9 grid at 180 um reached its farthest cell at 146.6 um; on Muslin-PRP5 the
stage moved 42 groups out of the SRAMs and their halos, and the groups take
20,503 um2, 2.55% of the standard cells at the spare stage.
