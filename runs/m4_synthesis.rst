First synthesis of Muslin-PRP4
==============================

The four-tone RTL (release 1.1's revision 0x02 RTL at ``NUM_TONES`` 4, in the
patched copy under ``build/muslin4/src``) was synthesized flat by
``make muslin4-synth``, the same synthesis step as release 1.0's at the slow
corner with registers kept. This is the netlist that the chip's flow goes on
from. Release 1.0's netlist was made again by ``make synth`` from an empty build
folder for the comparison. Its sha256 (be0829e8...e6) equals that of R2's build
before and after the count's scripts were added, so release 1.0's synthesis is
unchanged. The synthesis log of each::

   stage synth                          (release 1.0, three tones)
   cells 33769
   registers 5270
   area 2031349.898
   worst slack -1.2260

   stage synth                          (Muslin-PRP4, four tones)
   cells 38083
   registers 5905
   area 2186949.293
   worst slack -1.2574

The slack is the synthesis estimate with ideal clocks. Cells count pads and
SRAMs, and the area holds the 65 pads (936,000 um2) and the SRAMs (662,679 um2
at four tones, 572,061 um2 at three).

.. list-table:: Totals of the flat synthesis
   :header-rows: 1

   * - Netlist
     - Cells
     - Without pads and SRAMs
     - Flops
     - Standard-cell area (um2)
     - Against 32,000
     - Of 64,000
   * - Release 1.0, three tones, eight SRAMs
     - 33,769
     - 33,696
     - 5,270
     - 523,289
     - +5.5%
     - 52.8%
   * - Release 1.1's RTL at three tones
     - 35,072
     - 34,999
     - 5,273
     - 534,860
     - +9.6%
     - 54.8%
   * - Muslin-PRP4, four tones, ten SRAMs
     - 38,083
     - 38,008
     - 5,905
     - 588,270
     - +19.0%
     - 59.5%

Muslin-PRP4 is 19% above the estimate of 32,000 cells and stays well within
the ceiling of 64,000. Without pads and SRAMs the flat synthesis grew by 4,312
cells (12.8%) over release 1.0 and the standard-cell area by 12.4%, so the derivative plan's
working estimate of 586,000 um2 falls 0.4% short of the 588,270 um2 measured.
The trial synthesis at four tones that decided the tone count gave 37,772
cells, with the RTL of that time.

Count by unit
-------------

The flat netlist keeps unit names only on registers, clock gates and SRAMs. A
second synthesis of the same RTL therefore keeps each unit of ``muslin_core``
and the two SRAM wrappers as a module whose ports are those of the RTL, with
nothing moved across them, and reports the cells of each module. It serves the
count only, and the flow never reads it. ``flow/unit_cells.py`` reads it beside
the flat synthesis. It also shares the flat netlist's cells out among the
units, each register, clock gate and SRAM by its name and each logic cell with
the unit that most of its loads belong to. That attribution adds up to the flat
totals exactly, but it counts the logic in front of another unit's registers
with the reader. For example, the register bank's read multiplexer counts with
``spi_core_side`` and the buffer's write logic with its banks and the port. The
flops of every unit are the same in both views, which the script checks. Cells
and area leave out pads and SRAM macros, and a wrapper's row holds all of its
instances.

The commands are ``make synth-units`` (release 1.0, into
``build/flow/synth_units``), ``make muslin4-synth-units`` (Muslin-PRP4, into
``build/muslin4/flow/synth_units``, with the growth over release 1.0) and
``make eco-synth-units`` (release 1.1's RTL at three tones, into
``build/eco/units``), at commit 5bee696. Each synthesis takes about 7 s.

.. list-table:: Muslin-PRP4 by unit, four tones
   :header-rows: 1

   * - Unit
     - Flops
     - Cells, kept units
     - Area (um2), kept units
     - Cells, flat
     - Area (um2), flat
   * - ``adc_capture``
     - 288
     - 343
     - 14,831
     - 349
     - 14,903
   * - ``sample_fifo_read``
     - 44
     - 242
     - 4,229
     - 244
     - 4,312
   * - ``tone_gen``
     - 226
     - 3,079
     - 36,725
     - 3,144
     - 37,376
   * - ``correlator``
     - 1,797
     - 14,170
     - 208,538
     - 14,264
     - 206,392
   * - ``phase_engine``
     - 2,661
     - 16,890
     - 259,805
     - 16,831
     - 260,671
   * - ``sram_512x16`` (8)
     - 128
     - 152
     - 6,474
     - 138
     - 6,359
   * - ``point_buffer``
     - 25
     - 366
     - 4,174
     - 80
     - 1,765
   * - ``sram_512x64`` (2)
     - 128
     - 134
     - 6,321
     - 184
     - 6,775
   * - ``port_tx``
     - 68
     - 298
     - 5,287
     - 315
     - 5,606
   * - ``spi_slave``
     - 90
     - 354
     - 6,667
     - 359
     - 6,723
   * - ``spi_core_side``
     - 81
     - 91
     - 4,121
     - 474
     - 7,869
   * - ``reg_bank``
     - 312
     - 1,472
     - 25,438
     - 1,107
     - 22,147
   * - ``mem_bist``
     - 49
     - 532
     - 7,116
     - 486
     - 6,635
   * - ``clock_reset``
     - 8
     - 34
     - 793
     - 23
     - 653
   * - ``muslin_core``, own cells
     - 0
     - 81
     - 628
     - 0
     - 0
   * - ``muslin_chip``, own cells
     - 0
     - 0
     - 0
     - 10
     - 83
   * - Total
     - 5,905
     - 38,238
     - 591,146
     - 38,008
     - 588,270

At four tones the kept units hold 230 cells (0.6%) and 2,876 um2 (0.5%) more
than the flat synthesis. The phase engine and the correlator hold 81% of the
cells and 79% of the area.

.. list-table:: Growth by unit from release 1.0 (three tones) to Muslin-PRP4 (four tones)
   :header-rows: 1

   * - Unit
     - Flops
     - Cells, kept units
     - Growth
     - Area (um2), kept units
     - Cells, flat
     - Growth
   * - ``adc_capture``
     - 288 to 288
     - 343 to 343
     - 0
     - 14,831 to 14,831
     - 346 to 349
     - +0.9%
   * - ``sample_fifo_read``
     - 44 to 44
     - 242 to 242
     - 0
     - 4,229 to 4,229
     - 239 to 244
     - +2.1%
   * - ``tone_gen``
     - 194 to 226
     - 2,957 to 3,079
     - +4.1%
     - 34,133 to 36,725
     - 3,008 to 3,144
     - +4.5%
   * - ``correlator``
     - 1,509 to 1,797
     - 12,505 to 14,170
     - +13.3%
     - 180,279 to 208,538
     - 11,395 to 14,264
     - +25.2%
   * - ``phase_engine``
     - 2,419 to 2,661
     - 15,866 to 16,890
     - +6.5%
     - 241,028 to 259,805
     - 15,780 to 16,831
     - +6.7%
   * - ``sram_512x16`` (6 to 8)
     - 96 to 128
     - 114 to 152
     - +33.3%
     - 4,855 to 6,474
     - 103 to 138
     - +34.0%
   * - ``point_buffer``
     - 25 to 25
     - 366 to 366
     - 0
     - 4,174 to 4,174
     - 80 to 80
     - 0
   * - ``sram_512x64`` (2)
     - 128 to 128
     - 134 to 134
     - 0
     - 6,321 to 6,321
     - 202 to 184
     - -8.9%
   * - ``port_tx``
     - 68 to 68
     - 298 to 298
     - 0
     - 5,287 to 5,287
     - 318 to 315
     - -0.9%
   * - ``spi_slave``
     - 90 to 90
     - 354 to 354
     - 0
     - 6,667 to 6,667
     - 360 to 359
     - -0.3%
   * - ``spi_core_side``
     - 81 to 81
     - 91 to 91
     - 0
     - 4,121 to 4,121
     - 409 to 474
     - +15.9%
   * - ``reg_bank``
     - 273 to 312
     - 1,323 to 1,472
     - +11.3%
     - 22,454 to 25,438
     - 985 to 1,107
     - +12.4%
   * - ``mem_bist``
     - 47 to 49
     - 487 to 532
     - +9.2%
     - 6,590 to 7,116
     - 438 to 486
     - +11.0%
   * - ``clock_reset``
     - 8 to 8
     - 34 to 34
     - 0
     - 793 to 793
     - 23 to 23
     - 0
   * - ``muslin_core``, own cells
     - 0
     - 68 to 81
     - +19.1%
     - 508 to 628
     - 0
     -
   * - ``muslin_chip``, own cells
     - 0
     - 0
     -
     - 0
     - 10 to 10
     - 0
   * - Total
     - 5,270 to 5,905 (+12.0%)
     - 35,182 to 38,238
     - +8.7%
     - 536,269 to 591,146 (+10.2%)
     - 33,696 to 38,008
     - +12.8%

The growth lies in the correlator (1,665 of the 3,056 cells of the kept units)
and the phase engine (1,024). The new flops are those that the fourth tone
needs: 288 in the correlator (its two channels' I and Q accumulators and dump
registers), 242 in the engine, 32 in the tone generator's phase accumulator, 32
in the two new tables' read registers and two in the BIST. The register bank
adds 39 flops, 36 of them for the fourth tone and three for revision 0x02,
which release 1.1's RTL at three tones shows (276 flops against 273). Units
without a tone-wide path did not change.

Kept units against the flat synthesis
-------------------------------------

At release 1.0's three tones the kept units hold 1,486 cells (4.4%) and 12,980
um2 (2.5%) more than the flat synthesis, against 230 cells at four tones.
Nearly all of it lies in the correlator, which the flat attribution puts at
11,395 cells against 12,505 kept. The cause is not the kept borders. Release
1.1's RTL at three tones has the same correlator RTL, and its flat synthesis
built the correlator with 12,602 cells, while the kept count stayed at 12,505:

.. list-table:: Kept units against the flat synthesis
   :header-rows: 1

   * - Netlist
     - Correlator, kept
     - Correlator, flat
     - All units, kept
     - Flat
     - Difference
   * - Release 1.0, three tones
     - 12,505
     - 11,395
     - 35,182
     - 33,696
     - +1,486 (+4.4%)
   * - Release 1.1's RTL, three tones
     - 12,505
     - 12,602
     - 35,166
     - 34,999
     - +167 (+0.5%)
   * - Muslin-PRP4, four tones
     - 14,170
     - 14,264
     - 38,238
     - 38,008
     - +230 (+0.6%)

The flat synthesis of release 1.0 built the correlator's multipliers smaller
than its later runs did, as the new synthesis of release 1.1's RTL for the
ECO had already shown. The flat growth of 12.8% over release 1.0
therefore holds about 1,200 cells of that build. Against release 1.1's RTL at
three tones the flat synthesis grew by 3,009 cells (8.6%) and the kept units by
3,072 (8.7%), and the correlator by 1,662 and 1,665 cells. The kept units are
the steadier count by unit, and the flat totals are the chip's.

Against the plan
----------------

The specification's table of units (Data path and rates) gives the plan's
estimate for each unit, which the kept count at four tones compares with:

.. list-table::
   :header-rows: 1

   * - Units
     - Cells, kept units, four tones
     - Plan estimate
   * - ``adc_capture``, ``sample_fifo_read``
     - 585
     - 800
   * - ``tone_gen``
     - 3,079
     - 4,500
   * - ``correlator``
     - 14,170
     - 11,000
   * - ``phase_engine``
     - 16,890
     - 8,000
   * - ``point_buffer``, ``port_tx``
     - 664
     - 1,200
   * - ``spi_slave``, ``spi_core_side``, ``reg_bank``
     - 1,917
     - 3,500
   * - ``mem_bist``
     - 532
     - 1,500
   * - ``clock_reset``
     - 34
     - 300
   * - SRAM wrappers, ``muslin_core``
     - 367
     -
   * - Total
     - 38,238
     - 30,800 (32,000 for the chip)

The phase engine is more than twice its estimate and the correlator 29% above
it, while every other unit is below its own. These two units are 44% and 35%
of the standard-cell area.

What was not checked
--------------------

The synthesis with kept units was not proven equivalent to the RTL, and its
timing (an estimate of -2.030 ns at four tones) was not used. Only its
register count by unit was held to the flat netlist's. The flat attribution
is a convention and moves logic between neighbouring units, most visibly
between ``reg_bank`` and ``spi_core_side`` and between ``point_buffer`` and
its banks. The script was seen to fail on a flat log of the other chip
(``holds 5905 flops, build/flow/synth/synth.log reports 5270 registers``) and on a
report with one module's cell lines removed. The outline's derivation from
these figures and the run table (``runs/README.rst``) were not updated here.
