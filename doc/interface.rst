==================================
Muslin-PRP interface specification
==================================

Muslin-PRP is seen from outside through its pins, a SPI register slave and a
stream of 64-bit point records on an 8-bit source-synchronous port. This
document gives what a testbench or a board designer needs to drive and check
them. The arithmetic behind the record fields is defined in the Muslin-PRP
specification (Data-path arithmetic), and the derivations of the timing budgets
in its section Interface timing. Times are at the pins unless stated, and a
cycle is a ``clk_core`` cycle of 8.333 ns.

The document gives the three-tone chip of releases 1.0 and 1.1. Muslin-PRP4,
the four-tone chip, and Muslin-PRP5, the five-tone chip, have the same pins,
timing, frames, record and register map, with the register fields that follow
the tone count given in sections Muslin-PRP4 and Muslin-PRP5.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 6 13 11 28 28

   * - Pin
     - Dir
     - Pad cell
     - Edge
     - Function
     - Timing
   * - ``adc_hi[11:0]``
     - in
     - IOPadIn
     - west
     - high-gain sample, two's complement. ``adc_hi[7:0]`` are the scan
       inputs in shift mode
     - valid from 9.0 ns after an ``adc_clk`` rising edge to 1.0 ns after
       the next
   * - ``adc_lo[11:0]``
     - in
     - IOPadIn
     - west (2:0), south (11:3)
     - low-gain sample, two's complement
     - as ``adc_hi``
   * - ``adc_clk``
     - in
     - IOPadIn
     - west
     - ADC sample clock, 50 MHz
     - period at least 20 ns
   * - ``port_data[7:0]``
     - out
     - IOPadOut30mA
     - east
     - record byte. Scan outputs in shift mode
     - changes 1.0 to 9.17 ns after a ``port_clk`` rising edge (output
       delay 7.5 ns, hold 1.0 ns), 10 pF
   * - ``port_valid``
     - out
     - IOPadOut30mA
     - east
     - byte on ``port_data`` is valid
     - as ``port_data``
   * - ``port_clk``
     - out
     - IOPadOut30mA
     - east
     - forwarded clock, ``clk_core`` / 2 (60 MHz), rising on a falling edge
       of ``clk_core``. ``scan_clk`` / 2 in shift mode
     - 10 pF
   * - ``port_ready``
     - in
     - IOPadIn
     - east
     - receiver takes bytes
     - changes 1.0 to 7.5 ns after a ``port_clk`` rising edge
   * - ``spi_sclk``
     - in
     - IOPadIn
     - east
     - SPI clock, mode 0, low between frames
     - at most 20 MHz, each half period at least 25 ns
   * - ``spi_cs_n``
     - in
     - IOPadIn
     - east
     - frame select, active low
     - see SPI timing
   * - ``spi_mosi``
     - in
     - IOPadIn
     - east
     - command and write data, MSB first
     - changes 0 to 20 ns after a ``spi_sclk`` falling edge
   * - ``spi_miso``
     - out
     - IOPadOut16mA
     - east
     - read data, always driven
     - valid 20 ns before the ``spi_sclk`` rising edge after its launch,
       held 0 ns after it, 10 pF
   * - ``clk_core``
     - in
     - IOPadIn
     - north
     - core clock, 120 MHz. ``scan_clk`` (20 MHz) in shift mode
     - period at least 8.333 ns
   * - ``rst_n``
     - in
     - IOPadIn
     - north
     - chip reset, active low
     - asynchronous, low for at least 100 ns
   * - ``point_sync``
     - in
     - IOPadIn
     - north
     - a rising edge starts a line
     - asynchronous, each level held at least two ``adc_clk`` periods
       (40 ns at 50 MHz)
   * - ``ref_flag``
     - in
     - IOPadIn
     - north
     - high while the receiver sees the internal reference path
     - asynchronous, each level held at least 40 ns
   * - ``test_mode``
     - in
     - IOPadIn
     - north
     - 1 selects test clocks, bypasses reset synchronizers, opens clock
       gates and puts the scan outputs on ``port_data``
     - 0 in ``func`` and ``bist``, 1 in ``shift``, static
   * - ``scan_en``
     - in
     - IOPadIn
     - north
     - scan shift enable
     - 0 in ``func`` and ``bist``, 1 in ``shift``
   * - ``irq``
     - out
     - IOPadOut4mA
     - east
     - interrupt, active high level
     - asynchronous, at most 16.7 ns from its register, 10 pF

The values of ``point_sync`` and ``ref_flag`` at an ``adc_clk`` rising edge
travel with the sample pair captured at that edge. Both inputs are
asynchronous, so a change close to the edge may travel with the next pair
instead, and a testbench must allow either of two consecutive samples. In
shift mode the tester changes inputs 0 to 20 ns after a falling edge of
``scan_clk`` and strobes outputs 10 ns before the next rising edge. The 18
supply pads and the pad order are listed in the integration notes.

Output port
===========

A byte is transferred at a rising edge of ``port_clk`` at the pins where both
``port_valid`` and ``port_ready`` are 1. The rules below hold outside resets.

* ``port_clk`` runs without a pause, also while the chip is idle, during the
  data-path reset and during BIST. It is low only during the chip reset.
* ``port_data`` and ``port_valid`` change only at the chip's launch edges,
  inside the window given above.
* Once ``port_valid`` is 1, it stays 1 and ``port_data`` stays unchanged until
  the byte has been taken.
* ``port_valid`` does not depend on ``port_ready`` at the same edge. The
  receiver may hold ``port_ready`` low for any time and may change it only
  after ``port_clk`` rising edges. In a simulation without pad and clock-tree
  delays, ``port_ready`` changes after the launch edge that follows a
  ``port_clk`` rise and before the next rise.
* Records leave whole and in the order of their points, byte 0 first. With
  ``port_ready`` high the port carries one byte per ``port_clk`` period inside
  a record. A waiting record follows the last byte of the one before at the
  next launch edge, or one ``port_clk`` period later where the engine writes a
  record into the buffer as the waiting record is read (Collisions).

The port has no record marker. The receiver counts bytes from the first byte
after a reset. After a data-path reset (``CONTROL.DP_RESET`` or BIST) the next
byte is byte 0 of a record, and the receiver must discard a record that the
reset cut short.

Record format
=============

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - ``range``
     - unwrapped range, one turn of tone 0 is 2^24
   * - 39:28
     - ``amplitude``
     - bits 15:4 of amp16 of tone 0 of the kept gain (amp16 is about 32 times
       the echo amplitude in ADC LSB)
   * - 27
     - ``gain_low``
     - the low-gain channel was kept because the high-gain channel saturated
   * - 26
     - ``sat_hi``
     - the high-gain channel reached a full-scale code in the point
   * - 25
     - ``sat_lo``
     - the low-gain channel reached a full-scale code in the point
   * - 24
     - ``reference``
     - reference point (``ref_flag`` high on every sample and not poisoned)
   * - 23
     - ``ref_ok``
     - every tone of the kept gain has a valid reference after this point
   * - 22
     - ``ref_changed``
     - ``ref_flag`` changed inside the point, so the point was not stored
   * - 21
     - ``line_start``
     - first point of a line
   * - 20
     - ``overrun``
     - the point was poisoned by a FIFO overrun
   * - 19:16
     - ``line_index``
     - the line's number since the data-path reset, from 0, modulo 16
   * - 15:0
     - ``point_index``
     - point number within the line, from 0

Byte 0 is bits 63:56 and byte 7 is bits 7:0.

SPI
===

A frame is exactly 48 rising edges of ``spi_sclk`` while ``spi_cs_n`` is low,
MSB first.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rising edges
     - ``spi_mosi``
     - ``spi_miso``
   * - 1 to 8
     - command. Bit 7 is 1 for a write and 0 for a read, bits 6:0 the address
     - 0
   * - 9 to 16
     - turnaround, ignored
     - 0, except that read data bit 31 is driven from edge 16
   * - 17 to 48
     - write data bits 31 to 0, ignored in a read
     - read data bit 31 - i driven from edge 16 + i and sampled by the
       controller at edge 17 + i. 0 in a write

``spi_miso`` is 0 outside read data and between frames. Its pad has no enable,
so the chip must be the only device on its ``spi_miso`` line. A frame with
fewer than 48 edges makes no write, and edges after the 48th are ignored. A
write takes effect before the next frame can reach its 8th edge. A table
access waits at most four cycles more for the engine, and one made while the
data path is in reset waits until it leaves reset (Collisions). No register
has a read side effect.

.. list-table:: SPI timing
   :header-rows: 1
   :widths: 70 15 15

   * - Parameter
     - Min (ns)
     - Max (ns)
   * - ``spi_sclk`` period
     - 50
     -
   * - ``spi_sclk`` high time, low time
     - 25
     -
   * - ``spi_mosi``, ``spi_cs_n`` change after a ``spi_sclk`` falling edge
     - 0
     - 20
   * - ``spi_cs_n`` falling to the first ``spi_sclk`` rising edge
     - 25
     -
   * - 48th ``spi_sclk`` rising edge to ``spi_cs_n`` rising
     - 25
     -
   * - ``spi_cs_n`` high between frames
     - 100
     -
   * - ``spi_miso`` change after a ``spi_sclk`` rising edge
     - 0
     - 30
   * - ``rst_n`` rising to ``spi_cs_n`` falling for the first frame,
       ``spi_cs_n`` high meanwhile
     - 100
     -

Registers
=========

Registers are 32 bits wide. Unused bits read 0, and other addresses read 0 and
ignore writes.

The register bank exists in two revisions, which differ only in the
interrupt at the end of a BIST run. Revision 0x02 adds ``STATUS[4]``
(``BIST_DONE``) and its enable ``IRQ_ENABLE[4]``. In revision 0x01 both bits
are unused, so they read 0 and ignore writes. Everything else at the pins and
registers is the same in both. Software that must run on both reads the
revision field of ``ID`` first. Muslin-PRP4 and Muslin-PRP5 carry revision
0x02, and the tone field of their ``ID`` reads 4 and 5.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 20 20 20 40

   * - Release
     - Revision
     - ``ID``
     - Interrupt sources
   * - 1.0
     - 0x01
     - 0x4D500103
     - ``STATUS[3:0]``
   * - 1.1
     - 0x02
     - 0x4D500203
     - ``STATUS[4:0]``
   * - Muslin-PRP4
     - 0x02
     - 0x4D500204
     - ``STATUS[4:0]``
   * - Muslin-PRP5
     - 0x02
     - 0x4D500205
     - ``STATUS[4:0]``

.. list-table::
   :header-rows: 1
   :widths: 8 16 9 17 50

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D500103 (revision 0x01), 0x4D500203 (revision 0x02), 0x4D500204
       (Muslin-PRP4), 0x4D500205 (Muslin-PRP5)
     - [31:16] 0x4D50, [15:8] revision, [7:0] ``NUM_TONES`` (3, 4 in
       Muslin-PRP4 and 5 in Muslin-PRP5)
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``DP_RESET``, 1 holds the data path in reset
   * - 0x02
     - ``LINE_POINTS``
     - RW
     - 1,000
     - [15:0] points per line. It reads back as written, and 0 acts as 1
   * - 0x03
     - ``POINT_SAMPLES``
     - RW
     - 50
     - [12:0] samples per point. Bits [12:0] of a written value are clamped
       to 50 to 4,096 (0x2000 gives 50), and the register reads the clamped
       value
   * - 0x04
     - ``POINT_RECIP``
     - RW
     - 6,523,514
     - [23:0] round(2^39 / (1023.5 x 1.646760258 x ``POINT_SAMPLES``))
   * - 0x05
     - ``TEMPERATURE``
     - RW
     - 0
     - [11:0] range-walk temperature, one grid point every 256 codes
   * - 0x06
     - ``UNWRAP_SHIFT``
     - RW
     - 0
     - [3:0] s_1, [7:4] s_2, tone k at 2^s_k times the frequency of tone 0.
       Muslin-PRP4 adds s_3, and Muslin-PRP5 s_3 and s_4
   * - 0x08 to 0x0A
     - ``TONE_FREQ[k]``
     - RW
     - 0
     - [31:0] phase step of tone k per sample, at address 0x08 + k (0x0B is
       ``TONE_FREQ[3]`` in Muslin-PRP4 and Muslin-PRP5, 0x0C ``TONE_FREQ[4]`` in
       Muslin-PRP5)
   * - 0x10
     - ``STATUS``
     - W1C, RO
     - 0x200
     - sticky, write 1 to clear: [0] ``FIFO_OVERRUN``, [1]
       ``BUFFER_OVERFLOW``, [2] ``SYNC_IGNORED``, [3] ``LINE_DONE``, and in
       revision 0x02 [4] ``BIST_DONE``. Read-only: [8] ``LINE_ACTIVE``, 1
       from the first sample of a line until its last sample is read, [9]
       ``IDLE``
   * - 0x11
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0] enables for ``STATUS[3:0]``, and in revision 0x02 [4] enable
       for ``STATUS[4]``
   * - 0x12
     - ``BUFFER_LEVEL``
     - RO
     - 0
     - [10:0] records held in the buffer SRAMs, 0 to 1,024
   * - 0x13
     - ``REF_VALID``
     - RO
     - 0
     - [2:0] ``VALID`` of tones 0 to 2, high gain. [10:8] ``VALID`` of tones 0
       to 2, low gain (four tones in Muslin-PRP4, five in Muslin-PRP5)
   * - 0x14
     - ``BIST``
     - W, RO
     - 0
     - write [0] = 1 starts BIST. Read [0] ``BUSY``, [1] ``DONE``, [2]
       ``PASS``, [23:16] ``FAIL`` of SRAMs 0 to 7 (0 to 9 in Muslin-PRP4, 0 to
       11 in Muslin-PRP5)
   * - 0x18
     - ``TABLE_ADDR``
     - RW
     - 0
     - [8:0] entry, [12:9] table 0 to 5 (3 g + k, 0 to 7 in Muslin-PRP4, 0 to
       9 in Muslin-PRP5). A
       write also starts a read of that entry
   * - 0x19
     - ``TABLE_DATA``
     - RW
     - 0
     - write [15:0] to the entry in ``TABLE_ADDR``, after which the entry
       increments modulo 512. Read [15:0] the value of the last completed
       table read, [31] ``RDATA_VALID``
   * - 0x1F
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] no function

``irq`` is registered from the OR of the sticky bits of ``STATUS``
(``STATUS[3:0]`` in revision 0x01, ``STATUS[4:0]`` in revision 0x02), each
masked by its bit of ``IRQ_ENABLE``, and follows them one cycle later.
``LINE_DONE`` is set when the engine delivers the last record of a line to
the buffer, whether the buffer stores or drops it. ``IDLE`` is 1
when no line is active, no dump waits or is in the engine, the buffer is empty
and the serializer has sent its last byte. ``REF_VALID`` and ``BUFFER_LEVEL``
show the data path and read 0 while it is in reset.

SRAM i in the ``BIST`` register is the range-walk table of gain g and tone k
for i = 3 g + k (0 to 5), and the buffer banks 0 and 1 for i = 6 and 7
(Muslin-PRP4 numbers ten SRAMs and Muslin-PRP5 twelve, sections Muslin-PRP4
and Muslin-PRP5). A complete run takes 5,134 cycles (43 us), from the cycle in
which the core takes the start to the first cycle in which ``DONE`` reads 1. A
start clears ``DONE``, ``PASS`` and every ``FAIL`` bit and sets ``BUSY``. At
the end ``BUSY`` falls, ``DONE`` rises and ``PASS`` is 1 if no ``FAIL`` bit is
set. A start while ``BUSY`` is 1 is ignored.

In revision 0x02 every rise of ``BIST.DONE`` sets ``STATUS.BIST_DONE``, so the
bit is set at the end of every run, passed or failed. The bit is set at the
``clk_core`` edge that ends the cycle in which ``DONE`` rises, and with
``IRQ_ENABLE[4]`` at 1, ``irq`` rises one cycle after it. The bit stays set
until a ``STATUS`` write with bit 4 at 1 or the chip reset clears it. The
data-path reset (``CONTROL.DP_RESET``, or the one that BIST holds while it
runs) and a BIST start leave it unchanged, and so does a write with bit 4 at
0. The reset value of ``STATUS`` is 0x200 in both revisions. A read after a
run and before the clear returns 0x210 when the chip is idle and no other
sticky bit is set.

A table read is started by a write to ``TABLE_ADDR``, which clears
``TABLE_DATA`` and ``RDATA_VALID``. When the entry has been read, its value appears in
``TABLE_DATA[15:0]`` and ``RDATA_VALID`` is set. A write to ``TABLE_DATA``
does not change the read value. The entry field of ``TABLE_ADDR`` increments
when the core accepts the ``TABLE_DATA`` write, so the next frame already reads
the new entry.

Hardware takes register values at fixed points, and a write takes effect from
the next such point.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Taken
   * - ``LINE_POINTS``
     - at the first sample of each line, for that line
   * - ``POINT_SAMPLES``
     - at the first sample of each point, for that point
   * - ``POINT_RECIP``, ``TEMPERATURE``, ``UNWRAP_SHIFT``
     - when the engine copies a point's dump, for that point
   * - ``TONE_FREQ[k]``
     - at every step of the phase accumulator
   * - ``CONTROL.DP_RESET``, BIST busy
     - at the next launch edge of the port, when set and when cleared

A write that lands in the cycle in which the value is taken is seen from the
next line, point or step. A write of ``LINE_POINTS`` during a line takes effect
from the next line, and a write of ``POINT_SAMPLES`` during a point from the
next point, even where the new value is below the count already reached.
``POINT_RECIP`` is taken for each point at its dump, so a change of
``POINT_SAMPLES`` during a line can leave points around the change scaled for
the other length. The lengths are therefore best changed while no line is
active.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - SPI table write while the engine reads the tables
     - The write waits while the engine reads the four corners of one
       interpolation (at most four cycles), so that every interpolation uses
       one table content. A point whose reads of that table come before the
       write uses the old entry, and one whose reads come after it uses the
       new one. A point in the engine can therefore use the new entry of a
       table that it reads after the write lands.
   * - Table read (``TABLE_ADDR`` write) against an engine read
     - Waits in the same way, then sets ``RDATA_VALID``.
   * - ``TABLE_DATA`` read before the table read has completed
     - Returns ``RDATA_VALID`` = 0 and [15:0] = 0. Software reads again
       until ``RDATA_VALID`` is 1.
   * - Table number 6 or above (8 or above in Muslin-PRP4, 10 or above in
       Muslin-PRP5)
     - The register bank answers without a memory access. A ``TABLE_DATA``
       write is dropped, though the entry still increments. A read completes
       at once with 0 and sets ``RDATA_VALID``.
   * - Table write or read while the data path is in reset
       (``DP_RESET`` or BIST)
     - The access waits until the data path leaves reset and is then
       performed. One access can wait, and a later ``TABLE_ADDR`` or
       ``TABLE_DATA`` write replaces it, so tables are loaded with
       ``DP_RESET`` at 0 and after BIST has finished.
   * - Buffer write and read in one cycle
     - The write goes first, and the read follows in the next cycle. Whether
       the buffer is full is decided before that cycle's read. A record
       waiting for the serializer is read again after the write, so it can
       leave one ``port_clk`` period later.
   * - Record arrives at a full buffer (1,024 records in the SRAMs, for
       example because ``port_ready`` is low)
     - The serializer holds one more record, so 1,025 records are accepted
       before the first drop. The new record is dropped whole, and the stored
       records stay unchanged
       and leave later in order. ``BUFFER_OVERFLOW`` is set, and
       ``point_index`` still advances, so the gap shows in the stream. The
       engine never stalls.
   * - ``STATUS`` write 1 to clear against a hardware set of the same bit
       (``STATUS[4]`` against the rise of ``BIST.DONE`` in revision 0x02)
     - The set wins and the bit stays 1.
   * - BIST start while ``STATUS.BIST_DONE`` is set (revision 0x02)
     - The bit stays set through the run, and the end of the run sets it
       again. To tell the end of the new run from an earlier one, software
       clears the bit before the start.
   * - Register read against a hardware update
     - The read returns the value before or after the update. The order is
       free, because the SPI request is asynchronous to the core.
   * - FIFO full
     - The sample pair is dropped and the next word written carries
       ``gap``, and also ``sync_edge`` if a dropped pair carried the rising
       edge of ``point_sync``. Reading that word sets ``FIFO_OVERRUN``, clears every
       ``VALID`` bit and poisons every point that has not passed its
       reference cycle, as the Muslin-PRP specification gives under Phase
       engine. A poisoned point stores no reference and has ``overrun`` set.
   * - FIFO empty
     - The read side waits. The phase accumulators and the correlator step
       only on pairs read, so results are unaffected.
   * - FIFO write and read in one cycle
     - Both proceed.
   * - ``point_sync`` rising during a line
     - Ignored, and ``SYNC_IGNORED`` is set. An edge on the first sample
       after the line's last sample starts the next line with that sample.
   * - ``point_sync`` high when the ADC domain leaves reset
     - Counts as a rising edge, because the synchronizer leaves reset at 0.
   * - ``ref_flag`` changing inside a point
     - The point has ``ref_changed`` set and is a measurement point. It
       subtracts the stored reference if that is valid and is never stored.
   * - FIFO overrun while a reference point is in the engine
     - The point is poisoned. Its record has ``overrun`` set and
       ``reference`` clear, and nothing is stored.
   * - ``CONTROL.DP_RESET`` set in mid-traffic
     - The data path enters reset at the next launch edge, as described under
       Resets. A table access waiting for the engine waits on until the data
       path leaves reset.
   * - BIST started while a line runs
     - The data path is held in reset until BIST ends. The line, the
       buffered records and the references are lost, and BIST overwrites
       every table and the buffer. The tables must be loaded again.
   * - SPI frame during the chip reset
     - Ignored, and ``spi_miso`` stays 0.
   * - Chip reset ending in the middle of a frame
     - The core serves frames only once it has seen ``spi_cs_n`` high at a
       ``clk_core`` edge after the reset, so that frame makes no write and a
       read returns 0. A read whose data have not reached the frame logic by
       the 16th edge also returns 0.
   * - ``spi_cs_n`` rising before the 48th edge
     - No write is made. A write whose 48th edge has passed completes
       regardless of ``spi_cs_n``.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - Reset
     - Asserted by
     - Effect while asserted
     - Release
   * - Chip reset
     - ``rst_n`` low, asynchronous
     - Every flop of every domain, including the SPI holding register and
       request toggles, takes its reset value. ``port_clk`` and
       ``port_valid`` are low, ``irq`` is low, ``spi_miso`` is 0. SRAM
       contents are kept.
     - The core and ADC domains leave reset two edges of their own clock
       after ``rst_n`` rises, and the ADC domain waits for ``adc_clk``. The
       SPI slave serves the first frame that begins after the core has seen
       ``spi_cs_n`` high.
   * - Core domain
     - the chip reset only, through its synchronizer
     - As the chip reset for every ``clk_core`` flop.
     - two ``clk_core`` edges after ``rst_n`` rises
   * - ADC domain
     - the chip reset or the data-path reset
     - Capture registers, flag synchronizers and the FIFO write pointer are
       cleared. The FIFO takes no write.
     - two ``adc_clk`` edges after the request ends. The first word is
       written at the second edge after the release and holds the zero reset
       value of the second capture stage, and the next holds the pair captured
       at the first edge. The release can fall on either of two edges, and a
       testbench must accept either.
   * - SPI frame logic
     - ``spi_cs_n`` high or ``rst_n`` low, asynchronous. In test mode
       ``rst_n`` alone
     - The shift register and bit counter are cleared. The holding register,
       the toggles and a write in flight are not affected.
     - at the falling edge of ``spi_cs_n``
   * - Data path
     - ``CONTROL.DP_RESET`` = 1, or BIST running, taken at a launch edge
     - The capture logic, both sides of the FIFO, the phase accumulators,
       the correlator (the line ends), the engine (every ``VALID`` bit is
       cleared), the buffer (emptied) and the serializer are reset.
       ``port_valid`` falls at that launch edge, and ``port_clk`` keeps
       running. Registers, ``STATUS`` bits, table contents, SPI and BIST are
       not affected, and table accesses wait. ``line_index`` restarts at 0.
     - two ``clk_core`` edges after the first launch edge that finds
       ``DP_RESET`` cleared and BIST ended, with the ADC domain as above

The data-path reset is taken at launch edges, both when it starts and when it
ends, so that ``port_valid`` never changes inside the receiver's window. The chip
reset takes ``port_valid`` low at once, but ``port_clk`` is then held low and
gives the receiver no edge to sample.

No port accepts a transfer while the logic behind it is in reset.
``port_valid`` is low during the chip reset and the data-path reset, the FIFO
takes no write while the ADC domain is in reset, and the SPI slave ignores
frames during the chip reset and until ``spi_cs_n`` has been high after it.

In the first cycle after a reset ends, every interface works normally. The
FIFO can take the first sample, a ``point_sync`` edge on that sample starts a
line, the first launch edge can carry a byte once a record exists, and a SPI
frame that meets the timing above is served.

Muslin-PRP4
===========

Muslin-PRP4 is the chip at ``NUM_TONES`` 4 (Muslin-PRP specification,
chapter Muslin-PRP4). It carries revision 0x02 of the register bank, and its
pins, pad cells, edges and timing, its SPI frames, record format, resets and
collisions are those given above. The fields below follow the tone count and
differ from releases 1.0 and 1.1. Unused bits read 0 and ignore writes, as
above.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - Addr
     - Name
     - Releases 1.0 and 1.1, three tones
     - Muslin-PRP4, four tones
   * - 0x00
     - ``ID``
     - 0x4D500103 (revision 0x01) or 0x4D500203 (revision 0x02), [7:0] = 3
     - 0x4D500204, [7:0] = 4
   * - 0x06
     - ``UNWRAP_SHIFT``
     - [3:0] s_1, [7:4] s_2
     - [3:0] s_1, [7:4] s_2, [11:8] s_3
   * - 0x08 to 0x0B
     - ``TONE_FREQ[k]``
     - tones 0 to 2 at 0x08 to 0x0A, 0x0B unused
     - tones 0 to 3 at 0x08 to 0x0B
   * - 0x13
     - ``REF_VALID``
     - [2:0] tones 0 to 2 of the high gain, [10:8] of the low gain
     - [3:0] tones 0 to 3 of the high gain, [11:8] of the low gain
   * - 0x14
     - ``BIST``
     - [23:16] ``FAIL`` of SRAMs 0 to 7
     - [25:16] ``FAIL`` of SRAMs 0 to 9
   * - 0x18
     - ``TABLE_ADDR``
     - [12:9] table 0 to 5 (3 g + k)
     - [12:9] table 0 to 7 (4 g + k)

SRAM i in the ``BIST`` register is the range-walk table of gain g and tone k
for i = 4 g + k (0 to 7), and the buffer banks 0 and 1 for i = 8 and 9. A
table number of 8 or above has no memory and is answered as the Collisions
table gives for a table number without a memory. The unwrap takes s_3 for
tone 3 after tones 1 and 2. A BIST run takes the same 5,134 cycles as at three
tones, because all SRAMs are tested at once.

The time from a point's dump to its record and the overrun poisoning window
are longer than at three tones, as the Muslin-PRP specification gives in
chapter Muslin-PRP4 (Rates at four tones). They change when a record appears
and which points a FIFO overrun poisons, and not the rules of the port.

Muslin-PRP5
===========

Muslin-PRP5 is the chip at ``NUM_TONES`` 5 (Muslin-PRP specification,
chapter Muslin-PRP5), made from the design of release 2.1. It carries
revision 0x02 of the register bank, and its pins, pad cells, edges and timing,
its SPI frames, record format, resets and collisions are those given above.
The fields below follow the tone count. Every one of them is sized by
``NUM_TONES`` in the RTL and takes the fifth tone and the two further tables
without a change of address or of any other field. Unused bits read 0 and
ignore writes, as above.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - Addr
     - Name
     - Muslin-PRP4, four tones
     - Muslin-PRP5, five tones
   * - 0x00
     - ``ID``
     - 0x4D500204, [7:0] = 4
     - 0x4D500205, [7:0] = 5
   * - 0x06
     - ``UNWRAP_SHIFT``
     - [3:0] s_1, [7:4] s_2, [11:8] s_3
     - [3:0] s_1, [7:4] s_2, [11:8] s_3, [15:12] s_4
   * - 0x08 to 0x0C
     - ``TONE_FREQ[k]``
     - tones 0 to 3 at 0x08 to 0x0B, 0x0C unused
     - tones 0 to 4 at 0x08 to 0x0C
   * - 0x13
     - ``REF_VALID``
     - [3:0] tones 0 to 3 of the high gain, [11:8] of the low gain
     - [4:0] tones 0 to 4 of the high gain, [12:8] of the low gain
   * - 0x14
     - ``BIST``
     - [25:16] ``FAIL`` of SRAMs 0 to 9
     - [27:16] ``FAIL`` of SRAMs 0 to 11
   * - 0x18
     - ``TABLE_ADDR``
     - [12:9] table 0 to 7 (4 g + k)
     - [12:9] table 0 to 9 (5 g + k)

SRAM i in the ``BIST`` register is the range-walk table of gain g and tone k
for i = 5 g + k (0 to 9), and the buffer banks 0 and 1 for i = 10 and 11,
with its ``FAIL`` bit in ``BIST[16 + i]``. A BIST run takes the same 5,134
cycles as at three and four tones, because all SRAMs are tested at once.

.. list-table:: ``BIST.FAIL`` at five tones
   :header-rows: 1
   :widths: 20 40 40

   * - Bit
     - SRAM
     - Holds
   * - 16 to 20
     - 0 to 4
     - range-walk tables of tones 0 to 4, high gain
   * - 21 to 25
     - 5 to 9
     - range-walk tables of tones 0 to 4, low gain
   * - 26, 27
     - 10, 11
     - buffer banks 0 and 1

The table field of ``TABLE_ADDR`` keeps its four bits. A table number of 10
to 15 has no memory, reads back as written and is answered as the Collisions
table gives for a table number without a memory, so a ``TABLE_DATA`` write to
it changes no table. Addresses 0x0D to 0x0F are unused. The unwrap takes s_4
for tone 4 after tones 1 to 3.

The time from a point's dump to its record and the overrun poisoning window
are longer than at four tones, as the Muslin-PRP specification gives in
chapter Muslin-PRP5 (Rates at five tones). They change when a record appears
and which points a FIFO overrun poisons, and not the rules of the port.
