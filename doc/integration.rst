=================
Integration notes
=================

Muslin-PRP is delivered as a complete chip, ``muslin_chip``, with its pad
ring, seal ring and fill. Two chips are made from the design: the three-tone
chip of releases 1.0 and 1.1, with eight SRAMs on a die of 2,304 um square,
and Muslin-PRP4, the four-tone chip of release 2.0, with ten SRAMs on a die of
2,406 um square. Release 2.1 is a power revision of Muslin-PRP4, a new
layout of the same chip that replaces release 2.0 on the same board (Muslin-PRP4
power revision). Both chips have the same 65 pads in the same order, the same
clocks, modes and resets, and the same budgets at the pins. These notes give
what a package, board or system integrator needs beyond the interface
specification. A section holds for both chips unless its title or its first
sentence names one of them, and every figure of a layout names the layout and
the run it comes from.

Supplies
========

The core runs from ``VDD`` and ``VSS`` at 1.2 V, and timing is checked at
1.08 V and 125 C (slow corner) and at 1.32 V and -40 C (fast corner). The I/O
pads run from ``IOVDD`` and ``IOVSS`` at 3.3 V, and the kit's pad library is
characterized from 3.0 to 3.6 V. The
core supply enters at five ``VDD`` and five ``VSS`` pads, a pair on each edge
and a second pair on the east half of the south edge. The I/O supply uses four
``IOVDD`` and four ``IOVSS`` pads, a pair on each edge. Every supply pad must
be bonded, because the power grid and its IR budget count on all of them.
The supply pads have the same numbers on both chips. Their bond pad
positions are in the bonding tables.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Rail
     - Pad cell
     - Pads (edge)
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 13 (west), 31 and 34 (south), 36 (east), 63 (north)
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - 14 (west), 32 and 35 (south), 37 (east), 61 (north)
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 16 (west), 30 (south), 54 (east), 57 (north)
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 17 (west), 33 (south), 55 (east), 56 (north)

Static IR drop
==============

Static IR drop may reach 2% of 1.2 V on each core rail at 1.25 times the
power of sustained operation at 1 Mpt/s (the specification, Power). Sign-off
computes the drop at the power of the testbench's workload run, at the
typical corner, from the cells' and SRAMs' current with every ``VDD`` and
``VSS`` pad as an ideal source, and holds it to 1.6%. The IR script of the
own checks computes the drop again from the same run and scales it to 1.25
times the load. Both figures end at the supply pads: the bond wires, the
package and the pads' own current are not in them. ``IOVDD`` and ``IOVSS``
feed only the pads and are not analysed.

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - Chip
     - Layout, run
     - At load (sign-off)
     - At 1.25 times load (own check)
   * - Release 1.0
     - L17, S5
     - ``VDD`` 0.063% (0.759 mV)
     - 0.17%
   * - Release 1.1
     - L18, S6
     - ``VDD`` 0.063%
     - 0.17%
   * - Muslin-PRP4
     - L23, S9
     - ``VDD`` 0.072% (0.864 mV), ``VSS`` 0.067% (0.801 mV)
     - 0.21% on each rail

The own check reads a larger drop at load than sign-off (on L20 1.97 mV on
each rail against 0.748 and 0.667 mV), and even so stays at a tenth of the
limit.

Pad ring
========

The ring holds 65 pads of the kit's I/O library, each 80 by 180 um, with
corner cells. A bond pad of 70 by 70 um stands against the outer edge of
every pad, in a 70 um band outside the pad cells, and the seal ring fills a
further 70 um band at the die's edge. The die is 2,304 um square on release
1.x and 2,406 um square on Muslin-PRP4, seal ring included, and the LEF view
and the GDS give the same outline. The order of the pads on each edge is
fixed (see Bonding table). The positions are frozen with the outline, in the
pad-ring table of the floorplan stage, and the floorplan check holds the placed
pads to the bonding table below. ``spi_miso`` has no output enable,
so the chip must be the only device on that line.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Clock
     - Source
     - Requirement
   * - ``clk_core``
     - board oscillator
     - 120 MHz. It must run whenever the chip is out of reset, since the
       register writes, the port and the reset release depend on it.
   * - ``adc_clk``
     - the ADC, forwarded with the samples
     - 50 MHz. It may stop, and the sample FIFO then runs empty. The ADC
       domain leaves reset only while it runs.
   * - ``spi_sclk``
     - the controller
     - at most 20 MHz, mode 0, low between frames
   * - ``port_clk``
     - output of the chip, ``clk_core`` / 2
     - 60 MHz, running whenever the chip is out of reset

The three input clocks need no relation to each other.

Reset sequence
==============

1. Apply both supplies with ``rst_n`` low, ``spi_cs_n`` high and ``clk_core``
   running.
2. Hold ``rst_n`` low for at least 100 ns. ``port_clk`` stays low.
3. Release ``rst_n``. The core leaves reset two ``clk_core`` edges later, and
   the ADC domain two ``adc_clk`` edges later. The receiver's byte count
   starts from 0, and ``port_clk`` starts.
4. Keep ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises before the
   first frame.

The range-walk tables are SRAMs, which the reset does not clear. They hold no
defined content after power-up and must be loaded before the first line.

Programming sequence
====================

1. Read ``ID`` and check the revision in bits 15:8 (0x4D500103 on release
   1.0, 0x4D500203 on release 1.1, 0x4D500204 on Muslin-PRP4) and
   ``NUM_TONES`` in bits 7:0.
2. Run the memory BIST if wanted. Write 1 to ``BIST``, read ``BIST`` until
   ``DONE`` is set (5,134 cycles, 43 us), and check ``PASS`` and the
   ``FAIL`` bits (see Memory BIST). BIST overwrites every table and the buffer, so it
   comes before the tables are loaded. On release 1.1 and Muslin-PRP4 the
   controller can write 0x10 to ``IRQ_ENABLE`` before the start and wait for
   ``irq`` instead of reading ``BIST``, then write 0x10 to ``STATUS`` to
   clear ``BIST_DONE``.
3. Load each range-walk table t = T g + k, with T = ``NUM_TONES`` and g = 0
   for high gain, so t = 0 to 5 on release 1.x and 0 to 7 on Muslin-PRP4.
   Write t x 512 to ``TABLE_ADDR`` and then 512 values to ``TABLE_DATA``,
   entry t_point x 32 + a_point in order, since the entry increments after
   each write. At 20 MHz six tables take at least 3,072 frames of 2.5 us,
   about 7.7 ms, and the eight of Muslin-PRP4 4,096 frames, about 10.2 ms.
   A table can be read back by writing ``TABLE_ADDR`` and
   reading ``TABLE_DATA`` until ``RDATA_VALID`` is set. Table accesses wait
   while the data path is in reset, so ``CONTROL`` stays 0 during loading.
4. Set ``TONE_FREQ[k]`` to round(f_k / 50 MHz x 2^32), the phase step per
   sample, and ``UNWRAP_SHIFT`` to s_k = log2(f_k / f_0) for every tone above
   tone 0. Tones of 781.25 kHz, 3.125 MHz and 12.5 MHz, for example, take
   0x04000000, 0x10000000 and 0x40000000 with ``UNWRAP_SHIFT`` = 0x42.
   Muslin-PRP4 has a fourth tone, with ``TONE_FREQ[3]`` at 0x0B and s_3 in
   ``UNWRAP_SHIFT[11:8]``.
5. Set ``POINT_SAMPLES`` (50 to 4,096), then ``POINT_RECIP`` to
   round(2^39 / (1023.5 x 1.646760258 x N)) with N the value that
   ``POINT_SAMPLES`` reads back, and ``LINE_POINTS``. Change them while no
   line is active, so that ``POINT_RECIP`` matches the length of every point.
6. Set ``TEMPERATURE`` from the scanner's sensor (one range-walk grid point
   every 256 codes) and keep it current during operation.
7. Write 1 and then 0 to ``CONTROL``, then write 0xF to ``STATUS`` to clear
   it (0x1F on release 1.1 and Muslin-PRP4) and set ``IRQ_ENABLE``.

The first point with ``ref_flag`` high throughout gives the references, and
``ref_ok`` in the records shows when every tone has one. Stored references
belong to the tone frequencies in force when they were taken. After any change
of ``TONE_FREQ``, write 1 and then 0 to ``CONTROL`` so that the old references
are cleared and the phase accumulators restart together.

Hand-off views
==============

``make handoff`` builds the views below in ``build/handoff/`` from the final
database of layout L17 without remaking it. ``make eco-handoff`` builds the
same views of release 1.1 (layout L18) in ``build/eco/handoff/`` by the same
steps. The two releases have the same pins, outline and abstract, and their
port timing agrees with flat timing within the same margins (runs R1 and
R2). ``make muslin4-handoff`` builds the same views of Muslin-PRP4 in
``build/muslin4/handoff/`` from its final layout, L23 in run S9, with the
chip's 2,406 um outline and the same pins. Every timing view and extraction
is written at one corner in a session of its own, with the cell, pad and SRAM
Liberty that sign-off reads: the flow platform's standard cells and the kit's
``sg13g2_io`` and SRAM views of that corner. The SRAMs are timed with the
kit's view of each corner, so no figure of these notes rests on a
typical-only or abstract SRAM model.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Content and how it is built
   * - GDS
     - ``muslin_chip.gds``
     - the final GDS: the filled layout merged with the kit's cells, SRAMs
       and pads, with the seal ring, 2,304 um square (2,406 um on
       Muslin-PRP4)
   * - LEF
     - ``muslin_chip.lef``
     - abstract of the final database: the die outline, the 47 signal
       pins on Metal5 and the four supplies on TopMetal2, each a 70 um square
       at its bond pad, and every metal layer blocked, Metal5 inside the ring
       of bond pads
   * - Netlist
     - ``muslin_chip.v``, ``muslin_chip_pg.v``
     - Verilog of the final database with pads, SRAMs, scan chains, spare
       cells, antenna diodes and pad fillers, without fill, decap or bond
       pads. The second file also connects every cell's supply pins.
   * - SPEF
     - ``muslin_chip_<corner>.spef``
     - OpenROAD's extraction of the filled layout with the kit's rules, as
       sign-off extracts it: capacitance times 1.12 at slow, 1.0 at typical
       and 0.88 at fast, resistance as extracted. Floating fill is not
       extracted, and the wires from each pad to its bond pad carry none.
   * - Liberty
     - ``muslin_chip_<corner>.lib``
     - timing model of ``muslin_chip`` in ``func``: the final database with
       the corner's SPEF, under the ``func`` constraints without the board
       drivers. It holds setup, hold, recovery and removal arcs of each input
       to its clock pins, early and late clock-to-output arcs by input slew
       and load, the clock pins' tree delays, pulse widths and least
       periods, and the pads' pin limits.
   * - SDC
     - ``muslin_chip_<mode>.sdc``
     - each mode's constraints (``func``, ``shift``, ``bist``) as read on the
       final database, clocks propagated, written as one file

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The netlist with the SPEF and the mode's SDC reproduces
sign-off's port timing exactly. ``make handoff-compare`` times each Liberty
view in a wrapper against that flat timing. In the hand-off comparison on L17
every view is within 0.05 ns of it or harder. The views are up to 0.012 ns
easier at the recovery and removal of the SPI frame logic from ``spi_cs_n``,
and 0.035 to 0.103 ns harder at the ports timed against ``port_clk``, because
a model cannot take back the common path of ``clk_core`` that the port
registers and ``port_clk`` share. The comparison and what it leaves out are
in the run records (Hand-off views, Comparison on L17). On Muslin-PRP4's L23
the views are at most 0.011 ns easier than the flat timing at slow, at
``spi_cs_n``, 0.009 ns at typical, at ``spi_mosi``, and 0.004 ns at fast, and
0.038 to 0.103 ns harder at the ports timed against ``port_clk`` (hand-off
comparison of S9's build).

A top that times the chip from its Liberty view must note three points.

* The views leave out path exceptions given with ``-through`` or ``-to``. The
  multicycle paths of ``port_data``, ``port_valid`` and ``port_ready`` name
  only ports and clocks, so the top applies them as the hand-off SDC gives
  them.
* ``rst_n``, ``point_sync`` and ``ref_flag`` are asynchronous, ``spi_cs_n`` is
  asynchronous to ``clk_core``, and ``irq`` is a level at the controller. The
  chip bounds these paths with ``-ignore_clock_latency``, and the bounds are
  signed off. A view folds the chip's clock latency into its arcs, so the same
  bounds on a view read up to 1.5 ns easier at the inputs and 2.0 ns harder at
  ``irq``. At the top these paths take no bound.
* The views' least period of ``clk_core`` is 10.20 ns at slow (7.86 at
  typical, 6.43 at fast) on L17 and 10.22 ns (7.81, 6.34) on Muslin-PRP4's
  L23, above the 8.333 ns period. It is twice the
  requirement of the half-cycle path from the falling-edge ``port_clk`` flop
  to the port registers, which the flat timing of L17 meets in its half
  period with +0.434 ns of slack at slow (run records, Hand-off views,
  Comparison on L17), and sign-off of L23 with +0.427 ns (S9). That path is
  the worst ``func`` path of both chips.
  The figure is not a requirement of the chip.

The hand-over also includes the bonding tables below, the spare-cell maps
(see Spare cells), and the memory BIST simulation on the final netlist
(``make bist-netlist``, and the own check ``bist_netlist`` of Muslin-PRP4).
The test procedures are in the test notes.

Output pads at the board's load
===============================

This section gives release 1.x's layout L17. Muslin-PRP4 has the same pad
cells at the same load, and its delays and margins at the pins are in the
section Muslin-PRP4 pin timing.

The controller board loads every output with 10 pF, which lies above the
maximum capacitance of each output pad's Liberty at every corner, and inside
the range of its delay tables. The delay tables of ``sg13g2_IOPadOut30mA``
reach 30 pF, those of ``sg13g2_IOPadOut16mA`` 15 pF, and those of
``sg13g2_IOPadOut4mA`` end at 10 pF, so the timing at 10 pF is read from the
tables and not extrapolated. Sign-off holds these pad pins to their tables'
range and does not judge their slew. The Liberty views carry the pads'
capacitance limits, so a top that reads them sees every output over its limit
at every corner.

.. list-table:: Maximum capacitance of the pad pin (pF)
   :header-rows: 1

   * - Cell
     - Outputs
     - Slow
     - Typical
     - Fast
   * - ``sg13g2_IOPadOut30mA``
     - ``port_data[7:0]``, ``port_valid``, ``port_clk``
     - 2.63
     - 4.53
     - 9.69
   * - ``sg13g2_IOPadOut16mA``
     - ``spi_miso``
     - 2.10
     - 4.21
     - 6.50
   * - ``sg13g2_IOPadOut4mA``
     - ``irq``
     - 0.66
     - 1.11
     - 1.69

The delay from the pad's core input to the pad and the transition at the pad
at 10 pF are given below, as the timer reads them from the kit's tables at the
input slew of each pad in the layout, before the 5% derate of timing (the
flat run of the hand-off comparison on L17, ``pads.tsv``). Transitions are
from 10% to 90%, as the pad library measures them. All but the rise of the 30 mA pads at fast exceed
the library's default limit of 1.2 ns.

.. list-table:: Pads at 10 pF (ns, rise / fall)
   :header-rows: 1

   * - Cell and outputs
     - Corner
     - Delay
     - Transition
   * - ``sg13g2_IOPadOut30mA``, ``port_data``, ``port_valid``
     - slow
     - 4.16 to 4.24 / 3.91 to 3.92
     - 2.44 / 2.54
   * -
     - typical
     - 2.56 to 2.61 / 2.19 to 2.20
     - 1.62 / 1.67
   * -
     - fast
     - 1.83 to 1.86 / 1.46
     - 1.18 / 1.22
   * - ``sg13g2_IOPadOut30mA``, ``port_clk``
     - slow
     - 4.29 / 3.93
     - 2.44 / 2.54
   * -
     - typical
     - 2.63 / 2.21
     - 1.62 / 1.67
   * -
     - fast
     - 1.87 / 1.47
     - 1.18 / 1.22
   * - ``sg13g2_IOPadOut16mA``, ``spi_miso``
     - slow
     - 4.50 / 4.08
     - 3.75 / 3.55
   * -
     - typical
     - 2.73 / 2.28
     - 2.45 / 2.26
   * -
     - fast
     - 1.90 / 1.51
     - 1.73 / 1.61
   * - ``sg13g2_IOPadOut4mA``, ``irq``
     - slow
     - 8.79 / 8.61
     - 14.17 / 13.33
   * -
     - typical
     - 5.49 / 5.21
     - 9.19 / 8.48
   * -
     - fast
     - 3.79 / 3.60
     - 6.43 / 6.01

With these loads the port timing holds at every corner, as the flat run of
the hand-off comparison on L17 gives it. That run reproduces sign-off's port
paths.
Because ``port_clk`` and the port data leave through the same cell at the
same load, most of the pad delay cancels at the receiver.

.. list-table:: Port timing at 10 pF, worst slack (ns)
   :header-rows: 1

   * - Outputs
     - Requirement
     - Slow
     - Typical
     - Fast
   * - ``port_data``, ``port_valid``, setup
     - 7.5 ns before a ``port_clk`` rise
     - +3.915
     - +4.207
     - +4.353
   * - ``port_data``, ``port_valid``, hold
     - 1.0 ns after a ``port_clk`` rise
     - +2.029
     - +2.280
     - +2.448
   * - ``spi_miso``, setup / hold
     - 20 ns before and 0 ns after a ``spi_sclk`` rise
     - +22.179 / +6.193
     - +25.116 / +3.582
     - +26.618 / +2.337
   * - ``irq``
     - at most 16.666 ns from its register
     - +6.056
     - +10.073
     - +12.174

The receiver must accept these transitions, which at slow reach 2.5 ns on the
port and 3.7 ns on ``spi_miso``. ``irq`` is a level and has no edge
requirement.

Pin timing
==========

Both chips are timed at their pins against the budgets that the interface
specification gives for each pin (Pins), in the ``func`` and ``bist`` modes,
with 0.25 ns of setup and 0.05 ns of hold uncertainty and 5% derate, early and
late, on every path. The constraints drive every input through a kit buffer,
which gives about 0.6 ns of transition at the pad, and load every output with
10 pF. ``rst_n``, ``point_sync`` and ``ref_flag`` are asynchronous and need
only the pulse widths given there. Sign-off passes every port path of both
chips at slow and fast (S5, S6 and S9). For release 1.x the margins of the
outputs are in Output pads at the board's load. Its inputs have no table
here, and their figures stand in its hand-off views.

Muslin-PRP4 pin timing
======================

The table gives, for each interface of Muslin-PRP4, what the chip needs at
its pins and the margin it keeps, at the slow and fast corners. For an input
the chip's figures are its setup and hold time at the pins to the named clock
edge at its pin. For an output they are the least and greatest delay from the
clock edge at the clock pin to the output pin at 10 pF. Both are the worst
over the interface's pins, read from the hand-off Liberty views at 0.6 ns of
transition on every input. The output delays are given as the views hold
them, and a timer adds the constraints' 5% derate to them. The margins are
the worst setup and hold slack of the interface's port paths against their
budget in the flat timing of the hand-off comparison, which repeats
sign-off's port paths from the netlist, the corner's SPEF and the ``func``
constraints. The pins are the chip's bond pads: no package or bond wire is
modelled, so the package's own delay and skew come on top of every figure at
the package pins.

``port_ready`` is captured by ``clk_core`` registers, and ``port_data``,
``port_valid`` and ``port_clk`` are launched from ``clk_core``, so the views
time them to ``clk_core`` at its pin, while their budgets refer to
``port_clk``. Their margins are taken against the budget. ``port_ready``
keeps the least margin, for setup at slow and for hold at fast, because its
window at the receiver follows the delay of the ``port_clk`` pad, which
changes by more than 2 ns between the corners. ``irq`` is bounded to two
``clk_core`` periods from its register and has no hold check.

The rows are written by ``make muslin4-pin-timing-table``
(``flow/pin_timing_table.py``) from the views and the comparison's flat timing
in ``build/muslin4/handoff``. The figures below are those of L23, from the
views and the hand-off comparison of S9's build.

.. csv-table:: Muslin-PRP4 at its pins (ns): setup / hold or least to greatest delay, and setup / hold slack
   :header: Pins, Reference at the pins, Chip at slow, Margin at slow, Chip at fast, Margin at fast
   :widths: 22, 16, 15, 17, 15, 15

   "``adc_hi``, ``adc_lo``", "``adc_clk`` rise", "2.01 / -0.07", "+8.683 / +0.866", "1.10 / 0.03", "+9.885 / +0.862"
   "``spi_mosi``", "``spi_sclk`` rise", "1.01 / 0.20", "+3.688 / +24.591", "0.63 / 0.11", "+4.359 / +24.780"
   "``spi_cs_n``", "``spi_sclk`` rise", "1.52 / -1.00", "+3.181 / +25.660", "0.86 / -0.62", "+4.124 / +25.232"
   "``port_ready``", "``clk_core`` rise", "4.18 / -1.89", "+1.679 / +5.254", "1.93 / -0.69", "+8.298 / +0.306"
   "``spi_miso``", "``spi_sclk`` rise", "6.35 to 6.85", "+21.994 / +6.398", "2.40 to 2.81", "+26.569 / +2.396"
   "``port_data``, ``port_valid``", "``clk_core`` rise", "6.13 to 6.79", "+3.784 / +2.179", "2.46 to 2.99", "+4.272 / +2.532"
   "``port_clk``", "``clk_core`` fall", "6.13 to 6.59", "forwarded clock", "2.64 to 3.08", "forwarded clock"
   "``irq``", "``clk_core`` rise", "11.62 to 11.86", "+5.980", "4.82 to 5.03", "+12.151"

Scan chains
===========

Both chips carry eight scan chains through every functional flop. In shift
mode (``test_mode`` and ``scan_en`` at 1, ``scan_clk`` of at most 20 MHz on
the ``clk_core`` pin) chain k enters on ``adc_hi[k]`` and leaves on
``port_data[k]``, k = 0 to 7. Spare flops are in no chain. The procedure, the
tester timing and the count of shift cycles are in the test notes (Modes,
Scan chains), together with release 1.x's chains, the 5,270 flops of L17 in
chains of 658 and 659. Release 1.1 adds no cell to them.

Muslin-PRP4 scan chains
=======================

Muslin-PRP4's 5,905 flops form the eight chains below on L23, as the stitch
step wrote them (``build/muslin4/flow/scan_chains.txt``). The three registers
of revision 0x02 are scan flops in the chains, not spares as in release 1.1.
The own scan check of S9's build shifted 134 pattern bits through every chain
in 873 cycles at 50 ns.

The rows are written by ``make muslin4-scan-chain-table``
(``flow/scan_chain_table.py``) from the stitch step's chain file. A flop on
the falling edge of ``clk_core`` shortens its chain by one shift cycle, and
the script stops on one that does not end its chain.

.. csv-table::
   :header: Chain, Scan in, Scan out, Flops, Shift cycles, Last flop
   :widths: 8, 16, 18, 10, 12, 36

   0, ``adc_hi[0]``, ``port_data[0]``, 739, 739, ""
   1, ``adc_hi[1]``, ``port_data[1]``, 738, 737, "the falling-edge ``port_clk`` flop"
   2, ``adc_hi[2]``, ``port_data[2]``, 738, 738, ""
   3, ``adc_hi[3]``, ``port_data[3]``, 738, 738, ""
   4, ``adc_hi[4]``, ``port_data[4]``, 738, 738, ""
   5, ``adc_hi[5]``, ``port_data[5]``, 738, 738, ""
   6, ``adc_hi[6]``, ``port_data[6]``, 738, 738, ""
   7, ``adc_hi[7]``, ``port_data[7]``, 738, 738, ""

Memory BIST
===========

Both chips test every SRAM at once with one pass of March C- through the
SRAMs' BIST ports, at 120 MHz in the ``bist`` mode, in 5,134 cycles (43 us,
interface specification, Registers). A run starts with a write of 1 to
``BIST`` (0x14), holds the data path in reset and overwrites the tables and
the buffer (Programming sequence, step 2). The fields of ``BIST`` are given in the interface specification
(Registers). A run in which every SRAM passes ends with ``BIST`` reading
0x00000006 (``DONE`` and ``PASS``). A failing SRAM i sets ``FAIL`` bit 16 + i
and clears ``PASS``, so that it reads 0x00000002 with that bit set, and the
bits of several failing SRAMs add up. On release 1.1 and Muslin-PRP4
``STATUS`` then reads 0x210 until 0x10 is written to it. Release 1.x's eight
SRAMs are listed in the test notes (Memory BIST). Muslin-PRP4's ten are below.

.. list-table:: SRAMs of Muslin-PRP4 and their ``BIST`` words
   :header-rows: 1
   :widths: 7 8 14 37 34

   * - SRAM
     - Bit
     - ``BIST`` when it fails alone
     - Instance
     - Content
   * - 0 to 3
     - 16 to 19
     - 0x00010002, 0x00020002, 0x00040002, 0x00080002
     - ``u_core.g_table_sram[i].u_sram.u_macro``,
       ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - range-walk table of the high gain, tones 0 to 3
   * - 4 to 7
     - 20 to 23
     - 0x00100002, 0x00200002, 0x00400002, 0x00800002
     - ``u_core.g_table_sram[i].u_sram.u_macro``,
       ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - range-walk table of the low gain, tones 0 to 3
   * - 8
     - 24
     - 0x01000002
     - ``u_core.g_buffer_sram[0].u_sram.u_macro``,
       ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - point buffer bank 0
   * - 9
     - 25
     - 0x02000002
     - ``u_core.g_buffer_sram[1].u_sram.u_macro``,
       ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - point buffer bank 1

The BIST simulation of L23's final netlist (the own check ``bist_netlist`` of
S9's build) read ``ID`` 0x4D500204 and ``BIST`` 0x00000006 after a clean run,
0x02800002 with stuck cells in table 7 and bank 1, and 0x00000006 again after
them, with ``STATUS`` 0x210 after each run and 0x200 after the clear. A
failing SRAM cannot be made from the pins of a good chip, so on the tester
every ``FAIL`` bit is expected clear.

Spare cells
===========

Both chips carry spare-cell groups for a metal-only fix, on a grid of at most
200 um so that every cell of the logic lies within 150 um of a group. A group
holds a NAND2, a NOR2, two inverters, a MUX2, an AOI21 and two scan flops with
a tie-low and a tie-high cell of its own. The cells, the columns of the maps
and the procedure of a fix are given in the spare-cell notes, and the
procedure holds for Muslin-PRP4 on its own routed database. Each map lists
every spare cell of a final layout and is generated from that layout, so it
is generated again whenever the layout is rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 26 24

   * - Chip
     - Map, generated by
     - Layout
     - Groups
     - Reach, share of cell area
   * - Release 1.0
     - ``doc/spare_cells.csv``, ``make spare-map``
     - L17
     - 64 on a 190.1 x 190.4 um grid
     - 134.1 um, 1.95% (own checks of S5's build)
   * - Release 1.1
     - ``doc/spare_cells_1.1.csv``, ``make eco-spare-map``
     - L18
     - 64, of which five gave 18 spares to the ECO
     - 141.9 um for the kinds left, 1.90% (own checks of S6's build)
   * - Muslin-PRP4
     - ``doc/spare_cells_muslin4.csv``, ``make muslin4-spare-map``
     - L23
     - 81 on a 9 x 9 grid of 180.5 x 180.6 um
     - 131.7 um, 2.16% (own checks of S9's build)

On L23, 54 groups reach the tie-low of some inputs through a repair buffer
(324 inputs in all), which the map names (``through rebufferN``). A fix that
uses such an input cuts the buffer's output, not the tie.

Open items
==========

The items below concern an integrator. The README lists the open items of
each release, the release notes give every known weakness in full (section
Known weaknesses), and ``signoff/pending`` holds each miss that sign-off cannot
judge, one line a key.

- Muslin-PRP4's figures here are those of L23, from its whole sign-off run S9
  and the own checks and hand-off comparison of the same build; the release
  run R5 rebuilt the same files and repeated them.
- Sign-off's extraction reads no database fill, on either chip
  (``fill_coupling``, ``fill_coupling_eco`` and ``fill_coupling_muslin4`` in
  ``signoff/pending``). The own check with the fill's derived load keeps
  setup +0.136 ns and hold +0.078 ns on L17, and +0.361 ns and +0.100 ns on
  L23. Muslin-PRP4's flow takes the fill's load into its wire estimates, and
  a probe layout with the table columns where L19 missed the check by
  0.469 ns keeps +0.429 ns and +0.097 ns. Crosstalk through floating fill is
  not analysed, and no IR run includes the fill.
- The insertion target holds for both edges of the ``clk_core`` pad. On
  Muslin-PRP4 the falling edge sets it, 2.982 ns after the pad at slow at the
  latest register (own check, no derate; 3.131 ns in the flow's report with
  the late derate). On release 1.x the own check times the active edge only,
  and the flow's report gives the falling edge 3.23 ns on L17.
- The board's 10 pF exceeds every output pad's Liberty capacitance limit
  (Output pads at the board's load), so the hand-off views flag every output.
- The hand-off views cannot carry the chip's bounds without clock latency,
  and their least period of ``clk_core`` is not a requirement of the chip
  (Hand-off views).
- No ATPG patterns are delivered, and capture mode is not timed on either
  chip. Only the shift of every chain is simulated.
- The BIST runs with stuck cells place single stuck-at bits in two SRAMs.
  Coupling, transition and decoder faults are not simulated.
- The IR figures leave out the pads' own current, the bond wires and the
  package (Static IR drop).
- Release 1.x's input timing at the pins is not tabulated (Pin timing).
- Release 2.1's figures are those of L38, from its whole sign-off run S11 and
  the own checks and hand-off comparison of the same build, repeated by the
  release run R6. Its timing with
  the fill rests on the own checks as on release 2.0
  (``fill_coupling_muslin4_lp`` in ``signoff/pending``): setup +0.885 ns and
  hold +0.100 ns with the fill's derived load, and the clock insertion on the
  filled extraction, 3.398 ns at slow (Muslin-PRP4 power revision).
- Release 2.1's idle figure comes from the own check's power computation, not
  from sign-off, which judges only the 1 Mpt/s window.

Muslin-PRP4 power revision
==========================

Release 2.1 is a power revision of Muslin-PRP4 that replaces release 2.0 on
the same board. It is a new layout, L38, of the same chip with 21
register-level clock gates (the specification, Muslin-PRP4 power revision),
on Muslin-PRP4's outline, pad ring, pad cells and floorplan. The sections
below give it wherever it differs from release 2.0, with the figures of L38
from its whole sign-off run S11 and the own checks and hand-off comparison of
the same build, which the release run R6 repeated on a clean rebuild of the
release commit d1dc4a3. Every other section of these notes that names Muslin-PRP4
holds for release 2.1 as written.

What stays the same
-------------------

The pins, the pad places and the bonding are those of release 2.0: the
Muslin-PRP4 bonding table holds for release 2.1, pad for pad. The register
map, ``ID`` (0x4D500204, the same on both, since the function does not
change), the reset and programming sequences, the clocks, modes and budgets
at the pins stay as they are, and a board or program made for release 2.0
needs no change. The scan chains keep their scan-in and scan-out pins, their
lengths (739 flops in chain 0 and 738 in the others), their shift cycles and
the procedure of the test notes. The order of the flops within each chain
follows the new placement (Muslin-PRP4 power revision scan chains), and the
falling-edge ``port_clk`` flop now ends chain 2, not chain 1, so chain 1
takes 738 shift cycles and chain 2 737, where release 2.0 has 737 and 738.
A tester that shifts every chain 739 cycles, as the test notes do, serves
both.

``make muslin4_lp-board-check`` (``flow/board_compare.py``) compares the
revision's hand-off LEF with release 2.0's (the macro's size and every pin's
direction, use, layer and shapes) and the pad ring of its final DEF with
release 2.0's (every pad, corner and I/O filler by name, cell, place and
orientation, and every DEF pin). On the builds of S11 and of release 2.0
(L23, the build of R4c's hashes), and again on R6's::

   board: PASS, the same 51 LEF pins, 65 pads, 222 corner and filler cells, 51 DEF pins, die 2406 x 2406 um as the chip it replaces

The two LEF files are equal byte for byte. The check fails on a LEF with one
pin moved by 10 um and on a DEF with one pad moved by 10 um (run records, R6).

Power
-----

Two figures describe the revision's power, each with its own method.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - Release 2.1 (L38)
     - Release 2.0 (L23)
   * - Standard cells at 1 Mpt/s, sign-off
     - 31.709 mW (S11)
     - 43.55 mW (B1)
   * - Pads and SRAMs at 1 Mpt/s, sign-off
     - 11.87 and 0.04 mW (S11)
     - 11.87 and 0.04 mW (B1)
   * - Standard cells at idle, own check
     - 3.30 mW, 12.8% of its 25.76 mW at 1 Mpt/s (own checks of S11's build)
     - 3.30 mW, 9.5% of its 34.66 mW at 1 Mpt/s (own check Q1 on L23's build of R4c's hashes)

*At 1 Mpt/s.* Sign-off's power check reads the testbench's workload run,
which streams points at the sustained 1 Mpt/s, over the window of records
from 375.2 to 446.2 us (``workload_from_ns`` and ``workload_to_ns``), at the
typical corner in mode ``func``, from the final netlist with the flow's
parasitics. The standard cells' figure is ``power_mw - pad_power_mw -
macro_power_mw``, held to at most 32.7 mW (the specification, Muslin-PRP4
power revision). Over the whole run, whose first 375 us set the registers up
over SPI, the same check averages 21.08 mW of total power on L23, which is
why the window is used. The split of S11's figure by kind and unit, against
L23 (``make muslin4_lp-power-split``)::

   registers 17.10, clock tree and gates 7.58, other logic 7.03 (L23: 25.55, 9.84, 8.16)
   correlator 12.90 (L23 18.04), phase engine 11.26 (17.93), tone generator 3.27 (3.14)

*At idle.* The own check ``idle_power`` simulates the idle run (registers
programmed, no line active, ``clk_core`` and ``adc_clk`` running) on the
final netlist and computes power with the flow's parasitics at the typical
corner, over 33.3 to 93.2 us of that run, against the same computation over
the workload window above. Its standard-cell figures come from that own
computation of the bench's activity, not from sign-off, so the two rows do
not add. Idle power stays as it was: the new gates close with their root
gates, so the idle share rises only because the load falls. The pads take 9.5 mW at idle, almost all of it ``port_clk`` driving
the board's 10 pF, which runs whenever the chip is out of reset.

Static IR drop
--------------

Sign-off computes the drop at the windowed power of the workload run, at
the typical corner, from every ``VDD`` and ``VSS`` pad as an ideal source: on
L38 it reads 0.155% of 1.2 V (S11), against 0.072% for L23 at the power of the
whole run. The own check ``ir_125`` scales the drop of the same window to
1.25 times the load: ``VDD`` 0.18% and ``VSS`` 0.17% (1.69 and 1.63 mV at the
load), against 0.21% on L23. The limit is 2% (Static IR drop).

Clock insertion
---------------

The level's insertion check times both edges of the ``clk_core`` pad to
every ``clk_core`` clock pin at slow, typical and fast, on sign-off's
extraction of the filled layout with the fill's derived load at each corner's
capacitance scale (nominal, scaled and filled columns, ns)::

   insertion: slow   rise     2.269   2.367   2.629
   insertion: slow   fall     2.987   3.087   3.398
   insertion: typ    rise     1.475   1.545   1.696
   insertion: typ    fall     1.917   1.992   2.160
   insertion: fast   rise     0.991   1.058   1.157
   insertion: fast   fall     1.290   1.365   1.456

The latest pin is reached 3.398 ns after the pad's falling edge at slow,
under the 3.5 ns target (L23: 3.256 ns on the same extraction, 2.982 ns
nominal). The rising edge, which clocks all but the ``port_clk`` flop, is
2.629 ns.

Spare cells
-----------

L38 carries the same 81 spare groups as L23 on a 9 x 9 grid of 180.5 x
180.6 um, with the same cells, in ``doc/spare_cells_muslin4_lp.csv`` (``make
muslin4_lp-spare-map``, 810 cells). Their places differ from L23's map, so a
fix of release 2.1 uses this map and the routed database of L38. Every cell
lies within 146.6 um of a spare of each kind, and the spares are 2.22% of the
standard-cell area (own checks of S11's build). No spare input on L38 reaches
its tie through a repair buffer.

Memory BIST
-----------

The ten SRAMs, their instances and the ``BIST`` words are those of
Muslin-PRP4 (Memory BIST). The BIST simulation of L38's final netlist (own
check ``bist_netlist`` of S11's build) read ``ID`` 0x4D500204 and ``BIST``
0x00000006 after a clean run, 0x02800002 with stuck cells in table 7 and bank
1, and 0x00000006 again after them, with ``STATUS`` 0x210 after each run and
0x200 after the clear, in about 48.4 us a run.

Hand-off views
--------------

``make muslin4_lp-handoff`` builds the views of the hand-off views section in
``build/muslin4_lp/handoff/``: GDS with seal ring and fill, LEF, the netlist
with and without supply pins, Liberty and SPEF at each of the three corners,
each written in a session of its own, and SDC for ``func``, ``shift`` and
``bist``. ``make muslin4_lp-handoff-compare-views`` compares each view's port
timing with flat timing: on S11's build the views are at most 0.0124 ns
easier at slow, 0.0088 ns at typical and 0.0044 ns at fast, within the
0.050 ns tolerance at every corner.

Muslin-PRP4 power revision pin timing
=====================================

The table gives, for each interface of release 2.1, what the chip needs at
its pins and the margin it keeps at the slow and fast corners, as the
Muslin-PRP4 pin timing table does for release 2.0, with the change of each
figure against release 2.0's views (release 2.1 minus release 2.0: setup /
hold for an input, least / greatest delay for an output). The margins are
against the same budgets, and every one is positive, so the part fits a
board made for release 2.0. The least margins stay those of ``port_ready``:
+1.785 ns for setup at slow (release 2.0 +1.679) and +0.271 ns for hold at
fast (+0.306). The ``port_clk`` pad's delay grows by 0.23 ns at slow with the
revision's clock tree, and the port outputs' delays fall by up to 0.10 ns,
so the receiver's window at ``port_clk`` moves by at most 0.33 ns at slow
and keeps the margins shown. The rows are written by ``make
muslin4_lp-pin-timing-table`` (``flow/pin_timing_table.py``) from the views
and the comparison's flat timing in ``build/muslin4_lp/handoff`` and release
2.0's views in ``build/muslin4/handoff``, of S11's build and of L23.

.. csv-table:: Release 2.1 at its pins (ns), with the change against release 2.0
   :header: Pins, Reference at the pins, Chip at slow, Change at slow, Margin at slow, Chip at fast, Change at fast, Margin at fast
   :widths: 16, 12, 12, 12, 14, 12, 12, 14

   "``adc_hi``, ``adc_lo``", "``adc_clk`` rise", "1.56 / 0.29", "-0.45 / +0.36", "+9.135 / +0.507", "0.86 / 0.13", "-0.24 / +0.10", "+10.128 / +0.761"
   "``spi_mosi``", "``spi_sclk`` rise", "0.88 / 0.37", "-0.13 / +0.16", "+3.821 / +24.430", "0.58 / 0.17", "-0.04 / +0.05", "+4.404 / +24.725"
   "``spi_cs_n``", "``spi_sclk`` rise", "1.53 / -0.77", "+0.01 / +0.22", "+3.169 / +25.436", "0.87 / -0.54", "+0.00 / +0.08", "+4.120 / +25.149"
   "``port_ready``", "``clk_core`` rise", "3.82 / -1.54", "-0.35 / +0.35", "+1.785 / +5.126", "1.75 / -0.59", "-0.18 / +0.10", "+8.407 / +0.271"
   "``spi_miso``", "``spi_sclk`` rise", "6.46 to 7.00", "+0.11 / +0.16", "+21.827 / +6.505", "2.43 to 2.85", "+0.03 / +0.04", "+26.529 / +2.423"
   "``port_data``, ``port_valid``", "``clk_core`` rise", "6.03 to 6.73", "-0.10 / -0.07", "+4.083 / +1.837", "2.38 to 2.92", "-0.08 / -0.07", "+4.413 / +2.381"
   "``port_clk``", "``clk_core`` fall", "6.36 to 6.83", "+0.23 / +0.23", "forwarded clock", "2.71 to 3.15", "+0.07 / +0.07", "forwarded clock"
   "``irq``", "``clk_core`` rise", "11.67 to 11.73", "+0.05 / -0.13", "+6.168", "4.85 to 5.00", "+0.03 / -0.04", "+12.207"

Muslin-PRP4 power revision scan chains
======================================

Release 2.1's 5,905 flops form the eight chains below on L38, as the stitch
step wrote them (``build/muslin4_lp/flow/scan_chains.txt``), with release
2.0's ports, lengths and shift cycles. The rows are written by ``make
muslin4_lp-scan-chain-table`` (``flow/scan_chain_table.py``).

.. csv-table::
   :header: Chain, Scan in, Scan out, Flops, Shift cycles, Last flop
   :widths: 8, 16, 18, 10, 12, 36

   0, ``adc_hi[0]``, ``port_data[0]``, 739, 739, ""
   1, ``adc_hi[1]``, ``port_data[1]``, 738, 738, ""
   2, ``adc_hi[2]``, ``port_data[2]``, 738, 737, "the falling-edge ``port_clk`` flop"
   3, ``adc_hi[3]``, ``port_data[3]``, 738, 738, ""
   4, ``adc_hi[4]``, ``port_data[4]``, 738, 738, ""
   5, ``adc_hi[5]``, ``port_data[5]``, 738, 738, ""
   6, ``adc_hi[6]``, ``port_data[6]``, 738, 738, ""
   7, ``adc_hi[7]``, ``port_data[7]``, 738, 738, ""

Bonding table
=============

Pads are numbered anticlockwise, starting at the north end of the west edge.
The ADC pins follow the receiver board's order around the south-west corner,
and ``port_clk`` stands between ``port_data[3]`` and ``port_data[4]``. The
bond pad position is the centre of the 70 by 70 um bond pad in die
coordinates, with the origin at the south-west corner of the 2,304 um die.
The positions were frozen at RTL freeze together with the outline.

The rows are written by ``make bonding-table`` from the pad ring table of the
floorplan step (``flow/pad_ring.csv``), which also places the pads. The
floorplan check compares every row with the placed pads and bond pads (cell,
signal, edge, number and position) and fails on any difference.

.. csv-table::
   :header: Pad, Edge, Instance, Signal, Cell, Bond pad x (um), Bond pad y (um)
   :widths: 6, 8, 26, 16, 22, 11, 11

   1, west, ``u_pad_adc_hi_11``, ``adc_hi[11]``, ``sg13g2_IOPadIn``, 105, 1942
   2, west, ``u_pad_adc_hi_10``, ``adc_hi[10]``, ``sg13g2_IOPadIn``, 105, 1859
   3, west, ``u_pad_adc_hi_9``, ``adc_hi[9]``, ``sg13g2_IOPadIn``, 105, 1776
   4, west, ``u_pad_adc_hi_8``, ``adc_hi[8]``, ``sg13g2_IOPadIn``, 105, 1693
   5, west, ``u_pad_adc_hi_7``, ``adc_hi[7]``, ``sg13g2_IOPadIn``, 105, 1610
   6, west, ``u_pad_adc_hi_6``, ``adc_hi[6]``, ``sg13g2_IOPadIn``, 105, 1526
   7, west, ``u_pad_adc_hi_5``, ``adc_hi[5]``, ``sg13g2_IOPadIn``, 105, 1443
   8, west, ``u_pad_adc_hi_4``, ``adc_hi[4]``, ``sg13g2_IOPadIn``, 105, 1360
   9, west, ``u_pad_adc_hi_3``, ``adc_hi[3]``, ``sg13g2_IOPadIn``, 105, 1277
   10, west, ``u_pad_adc_hi_2``, ``adc_hi[2]``, ``sg13g2_IOPadIn``, 105, 1194
   11, west, ``u_pad_adc_hi_1``, ``adc_hi[1]``, ``sg13g2_IOPadIn``, 105, 1110
   12, west, ``u_pad_adc_hi_0``, ``adc_hi[0]``, ``sg13g2_IOPadIn``, 105, 1027
   13, west, ``u_pad_vdd_w``, VDD, ``sg13g2_IOPadVdd``, 105, 944
   14, west, ``u_pad_vss_w``, VSS, ``sg13g2_IOPadVss``, 105, 861
   15, west, ``u_pad_adc_clk``, ``adc_clk``, ``sg13g2_IOPadIn``, 105, 778
   16, west, ``u_pad_iovdd_w``, IOVDD, ``sg13g2_IOPadIOVdd``, 105, 694
   17, west, ``u_pad_iovss_w``, IOVSS, ``sg13g2_IOPadIOVss``, 105, 611
   18, west, ``u_pad_adc_lo_0``, ``adc_lo[0]``, ``sg13g2_IOPadIn``, 105, 528
   19, west, ``u_pad_adc_lo_1``, ``adc_lo[1]``, ``sg13g2_IOPadIn``, 105, 445
   20, west, ``u_pad_adc_lo_2``, ``adc_lo[2]``, ``sg13g2_IOPadIn``, 105, 362
   21, south, ``u_pad_adc_lo_3``, ``adc_lo[3]``, ``sg13g2_IOPadIn``, 366, 105
   22, south, ``u_pad_adc_lo_4``, ``adc_lo[4]``, ``sg13g2_IOPadIn``, 459, 105
   23, south, ``u_pad_adc_lo_5``, ``adc_lo[5]``, ``sg13g2_IOPadIn``, 551, 105
   24, south, ``u_pad_adc_lo_6``, ``adc_lo[6]``, ``sg13g2_IOPadIn``, 644, 105
   25, south, ``u_pad_adc_lo_7``, ``adc_lo[7]``, ``sg13g2_IOPadIn``, 736, 105
   26, south, ``u_pad_adc_lo_8``, ``adc_lo[8]``, ``sg13g2_IOPadIn``, 828, 105
   27, south, ``u_pad_adc_lo_9``, ``adc_lo[9]``, ``sg13g2_IOPadIn``, 921, 105
   28, south, ``u_pad_adc_lo_10``, ``adc_lo[10]``, ``sg13g2_IOPadIn``, 1013, 105
   29, south, ``u_pad_adc_lo_11``, ``adc_lo[11]``, ``sg13g2_IOPadIn``, 1106, 105
   30, south, ``u_pad_iovdd_s``, IOVDD, ``sg13g2_IOPadIOVdd``, 1221, 105
   31, south, ``u_pad_vdd_s``, VDD, ``sg13g2_IOPadVdd``, 1360, 105
   32, south, ``u_pad_vss_s``, VSS, ``sg13g2_IOPadVss``, 1499, 105
   33, south, ``u_pad_iovss_s``, IOVSS, ``sg13g2_IOPadIOVss``, 1637, 105
   34, south, ``u_pad_vdd_s2``, VDD, ``sg13g2_IOPadVdd``, 1776, 105
   35, south, ``u_pad_vss_s2``, VSS, ``sg13g2_IOPadVss``, 1915, 105
   36, east, ``u_pad_vdd_e``, VDD, ``sg13g2_IOPadVdd``, 2199, 362
   37, east, ``u_pad_vss_e``, VSS, ``sg13g2_IOPadVss``, 2199, 445
   38, east, ``u_pad_spi_sclk``, ``spi_sclk``, ``sg13g2_IOPadIn``, 2199, 528
   39, east, ``u_pad_spi_cs_n``, ``spi_cs_n``, ``sg13g2_IOPadIn``, 2199, 611
   40, east, ``u_pad_spi_mosi``, ``spi_mosi``, ``sg13g2_IOPadIn``, 2199, 694
   41, east, ``u_pad_port_ready``, ``port_ready``, ``sg13g2_IOPadIn``, 2199, 778
   42, east, ``u_pad_port_valid``, ``port_valid``, ``sg13g2_IOPadOut30mA``, 2199, 861
   43, east, ``u_pad_port_data_0``, ``port_data[0]``, ``sg13g2_IOPadOut30mA``, 2199, 944
   44, east, ``u_pad_port_data_1``, ``port_data[1]``, ``sg13g2_IOPadOut30mA``, 2199, 1027
   45, east, ``u_pad_port_data_2``, ``port_data[2]``, ``sg13g2_IOPadOut30mA``, 2199, 1110
   46, east, ``u_pad_port_data_3``, ``port_data[3]``, ``sg13g2_IOPadOut30mA``, 2199, 1194
   47, east, ``u_pad_port_clk``, ``port_clk``, ``sg13g2_IOPadOut30mA``, 2199, 1277
   48, east, ``u_pad_port_data_4``, ``port_data[4]``, ``sg13g2_IOPadOut30mA``, 2199, 1360
   49, east, ``u_pad_port_data_5``, ``port_data[5]``, ``sg13g2_IOPadOut30mA``, 2199, 1443
   50, east, ``u_pad_port_data_6``, ``port_data[6]``, ``sg13g2_IOPadOut30mA``, 2199, 1526
   51, east, ``u_pad_port_data_7``, ``port_data[7]``, ``sg13g2_IOPadOut30mA``, 2199, 1610
   52, east, ``u_pad_spi_miso``, ``spi_miso``, ``sg13g2_IOPadOut16mA``, 2199, 1693
   53, east, ``u_pad_irq``, ``irq``, ``sg13g2_IOPadOut4mA``, 2199, 1776
   54, east, ``u_pad_iovdd_e``, IOVDD, ``sg13g2_IOPadIOVdd``, 2199, 1859
   55, east, ``u_pad_iovss_e``, IOVSS, ``sg13g2_IOPadIOVss``, 2199, 1942
   56, north, ``u_pad_iovss_n``, IOVSS, ``sg13g2_IOPadIOVss``, 1911, 2199
   57, north, ``u_pad_iovdd_n``, IOVDD, ``sg13g2_IOPadIOVdd``, 1764, 2199
   58, north, ``u_pad_ref_flag``, ``ref_flag``, ``sg13g2_IOPadIn``, 1617, 2199
   59, north, ``u_pad_point_sync``, ``point_sync``, ``sg13g2_IOPadIn``, 1470, 2199
   60, north, ``u_pad_rst_n``, ``rst_n``, ``sg13g2_IOPadIn``, 1323, 2199
   61, north, ``u_pad_vss_n``, VSS, ``sg13g2_IOPadVss``, 1176, 2199
   62, north, ``u_pad_clk_core``, ``clk_core``, ``sg13g2_IOPadIn``, 1023, 2199
   63, north, ``u_pad_vdd_n``, VDD, ``sg13g2_IOPadVdd``, 839, 2199
   64, north, ``u_pad_scan_en``, ``scan_en``, ``sg13g2_IOPadIn``, 631, 2199
   65, north, ``u_pad_test_mode``, ``test_mode``, ``sg13g2_IOPadIn``, 424, 2199

Muslin-PRP4 bonding table
=========================

Muslin-PRP4, the four-tone chip, has the same 65 pads as releases 1.0 and 1.1,
with the same cells, signals and numbers in the same order on each edge, on a
die of 2,406 um square, seal ring included. Supplies, clocks and bonding are
as described above.

Each pad keeps its place along its row. The centre of its bond pad is scaled
from release 1.0's row of 1,664 um between the corner cells to the chip's row
of 1,766 um, and every bond pad centre stays 105 um from the die's edge.
Release 1.0's rows are not evenly spaced, and one pitch along each row would
put ``adc_lo[11]`` in the east half of the south edge and the ``clk_core`` pad
over the high-gain range-walk SRAMs. The floorplan check therefore holds every
ADC pad (``adc_hi``, ``adc_lo`` and ``adc_clk``) to the west edge and the west
half of the south edge, and the core input of the ``clk_core`` pad to the gap
between the high-gain SRAM column and the north buffer SRAM. Both chips are
checked against these two rules.

The rows are written by ``make muslin4-bonding-table`` (``flow/bonding_table.py``)
from the chip's pad ring table, ``build/muslin4/pad_ring.csv``. Make scales
that table from release 1.0's with ``flow/pad_ring_scale.py``, and the
floorplan step places the pads from it. Numbers and bond pad positions are
given as in the bonding table above, with the origin at the south-west corner
of the 2,406 um die. ``make muslin4-check-floorplan`` compares every row with
the placed pads and bond pads.

.. csv-table::
   :header: Pad, Edge, Instance, Signal, Cell, Bond pad x (um), Bond pad y (um)
   :widths: 6, 8, 26, 16, 22, 11, 11

   1, west, ``u_pad_adc_hi_11``, ``adc_hi[11]``, ``sg13g2_IOPadIn``, 105, 2041
   2, west, ``u_pad_adc_hi_10``, ``adc_hi[10]``, ``sg13g2_IOPadIn``, 105, 1953
   3, west, ``u_pad_adc_hi_9``, ``adc_hi[9]``, ``sg13g2_IOPadIn``, 105, 1865
   4, west, ``u_pad_adc_hi_8``, ``adc_hi[8]``, ``sg13g2_IOPadIn``, 105, 1777
   5, west, ``u_pad_adc_hi_7``, ``adc_hi[7]``, ``sg13g2_IOPadIn``, 105, 1689
   6, west, ``u_pad_adc_hi_6``, ``adc_hi[6]``, ``sg13g2_IOPadIn``, 105, 1600
   7, west, ``u_pad_adc_hi_5``, ``adc_hi[5]``, ``sg13g2_IOPadIn``, 105, 1512
   8, west, ``u_pad_adc_hi_4``, ``adc_hi[4]``, ``sg13g2_IOPadIn``, 105, 1424
   9, west, ``u_pad_adc_hi_3``, ``adc_hi[3]``, ``sg13g2_IOPadIn``, 105, 1336
   10, west, ``u_pad_adc_hi_2``, ``adc_hi[2]``, ``sg13g2_IOPadIn``, 105, 1248
   11, west, ``u_pad_adc_hi_1``, ``adc_hi[1]``, ``sg13g2_IOPadIn``, 105, 1158
   12, west, ``u_pad_adc_hi_0``, ``adc_hi[0]``, ``sg13g2_IOPadIn``, 105, 1070
   13, west, ``u_pad_vdd_w``, VDD, ``sg13g2_IOPadVdd``, 105, 982
   14, west, ``u_pad_vss_w``, VSS, ``sg13g2_IOPadVss``, 105, 894
   15, west, ``u_pad_adc_clk``, ``adc_clk``, ``sg13g2_IOPadIn``, 105, 806
   16, west, ``u_pad_iovdd_w``, IOVDD, ``sg13g2_IOPadIOVdd``, 105, 717
   17, west, ``u_pad_iovss_w``, IOVSS, ``sg13g2_IOPadIOVss``, 105, 629
   18, west, ``u_pad_adc_lo_0``, ``adc_lo[0]``, ``sg13g2_IOPadIn``, 105, 541
   19, west, ``u_pad_adc_lo_1``, ``adc_lo[1]``, ``sg13g2_IOPadIn``, 105, 453
   20, west, ``u_pad_adc_lo_2``, ``adc_lo[2]``, ``sg13g2_IOPadIn``, 105, 365
   21, south, ``u_pad_adc_lo_3``, ``adc_lo[3]``, ``sg13g2_IOPadIn``, 369, 105
   22, south, ``u_pad_adc_lo_4``, ``adc_lo[4]``, ``sg13g2_IOPadIn``, 468, 105
   23, south, ``u_pad_adc_lo_5``, ``adc_lo[5]``, ``sg13g2_IOPadIn``, 565, 105
   24, south, ``u_pad_adc_lo_6``, ``adc_lo[6]``, ``sg13g2_IOPadIn``, 664, 105
   25, south, ``u_pad_adc_lo_7``, ``adc_lo[7]``, ``sg13g2_IOPadIn``, 762, 105
   26, south, ``u_pad_adc_lo_8``, ``adc_lo[8]``, ``sg13g2_IOPadIn``, 859, 105
   27, south, ``u_pad_adc_lo_9``, ``adc_lo[9]``, ``sg13g2_IOPadIn``, 958, 105
   28, south, ``u_pad_adc_lo_10``, ``adc_lo[10]``, ``sg13g2_IOPadIn``, 1055, 105
   29, south, ``u_pad_adc_lo_11``, ``adc_lo[11]``, ``sg13g2_IOPadIn``, 1154, 105
   30, south, ``u_pad_iovdd_s``, IOVDD, ``sg13g2_IOPadIOVdd``, 1276, 105
   31, south, ``u_pad_vdd_s``, VDD, ``sg13g2_IOPadVdd``, 1424, 105
   32, south, ``u_pad_vss_s``, VSS, ``sg13g2_IOPadVss``, 1571, 105
   33, south, ``u_pad_iovss_s``, IOVSS, ``sg13g2_IOPadIOVss``, 1718, 105
   34, south, ``u_pad_vdd_s2``, VDD, ``sg13g2_IOPadVdd``, 1865, 105
   35, south, ``u_pad_vss_s2``, VSS, ``sg13g2_IOPadVss``, 2013, 105
   36, east, ``u_pad_vdd_e``, VDD, ``sg13g2_IOPadVdd``, 2301, 365
   37, east, ``u_pad_vss_e``, VSS, ``sg13g2_IOPadVss``, 2301, 453
   38, east, ``u_pad_spi_sclk``, ``spi_sclk``, ``sg13g2_IOPadIn``, 2301, 541
   39, east, ``u_pad_spi_cs_n``, ``spi_cs_n``, ``sg13g2_IOPadIn``, 2301, 629
   40, east, ``u_pad_spi_mosi``, ``spi_mosi``, ``sg13g2_IOPadIn``, 2301, 717
   41, east, ``u_pad_port_ready``, ``port_ready``, ``sg13g2_IOPadIn``, 2301, 806
   42, east, ``u_pad_port_valid``, ``port_valid``, ``sg13g2_IOPadOut30mA``, 2301, 894
   43, east, ``u_pad_port_data_0``, ``port_data[0]``, ``sg13g2_IOPadOut30mA``, 2301, 982
   44, east, ``u_pad_port_data_1``, ``port_data[1]``, ``sg13g2_IOPadOut30mA``, 2301, 1070
   45, east, ``u_pad_port_data_2``, ``port_data[2]``, ``sg13g2_IOPadOut30mA``, 2301, 1158
   46, east, ``u_pad_port_data_3``, ``port_data[3]``, ``sg13g2_IOPadOut30mA``, 2301, 1248
   47, east, ``u_pad_port_clk``, ``port_clk``, ``sg13g2_IOPadOut30mA``, 2301, 1336
   48, east, ``u_pad_port_data_4``, ``port_data[4]``, ``sg13g2_IOPadOut30mA``, 2301, 1424
   49, east, ``u_pad_port_data_5``, ``port_data[5]``, ``sg13g2_IOPadOut30mA``, 2301, 1512
   50, east, ``u_pad_port_data_6``, ``port_data[6]``, ``sg13g2_IOPadOut30mA``, 2301, 1600
   51, east, ``u_pad_port_data_7``, ``port_data[7]``, ``sg13g2_IOPadOut30mA``, 2301, 1689
   52, east, ``u_pad_spi_miso``, ``spi_miso``, ``sg13g2_IOPadOut16mA``, 2301, 1777
   53, east, ``u_pad_irq``, ``irq``, ``sg13g2_IOPadOut4mA``, 2301, 1865
   54, east, ``u_pad_iovdd_e``, IOVDD, ``sg13g2_IOPadIOVdd``, 2301, 1953
   55, east, ``u_pad_iovss_e``, IOVSS, ``sg13g2_IOPadIOVss``, 2301, 2041
   56, north, ``u_pad_iovss_n``, IOVSS, ``sg13g2_IOPadIOVss``, 2009, 2301
   57, north, ``u_pad_iovdd_n``, IOVDD, ``sg13g2_IOPadIOVdd``, 1853, 2301
   58, north, ``u_pad_ref_flag``, ``ref_flag``, ``sg13g2_IOPadIn``, 1697, 2301
   59, north, ``u_pad_point_sync``, ``point_sync``, ``sg13g2_IOPadIn``, 1540, 2301
   60, north, ``u_pad_rst_n``, ``rst_n``, ``sg13g2_IOPadIn``, 1384, 2301
   61, north, ``u_pad_vss_n``, VSS, ``sg13g2_IOPadVss``, 1228, 2301
   62, north, ``u_pad_clk_core``, ``clk_core``, ``sg13g2_IOPadIn``, 1066, 2301
   63, north, ``u_pad_vdd_n``, VDD, ``sg13g2_IOPadVdd``, 871, 2301
   64, north, ``u_pad_scan_en``, ``scan_en``, ``sg13g2_IOPadIn``, 650, 2301
   65, north, ``u_pad_test_mode``, ``test_mode``, ``sg13g2_IOPadIn``, 430, 2301

Muslin-PRP5 bonding table
=========================

Muslin-PRP5, the five-tone chip, has the same 65 pads as the other chips of
the family, with the same cells, signals and numbers in the same order on each
edge, on a die of 2,542 um square, seal ring included. Each bond pad centre is
scaled from release 1.0's row of 1,664 um between the corner cells to the
chip's row of 1,902 um, a factor of 1.1430, and stays 105 um from the die's
edge. The floorplan check holds the ADC pads and the ``clk_core`` pad to the
same two rules as on Muslin-PRP4.

The rows are written by ``make muslin5-bonding-table`` from the chip's pad ring
table, ``build/muslin5/pad_ring.csv``, with the origin at the south-west corner
of the die. ``make muslin5-check-floorplan`` compares every row with the
placed pads and bond pads.

.. csv-table::
   :header: Pad, Edge, Instance, Signal, Cell, Bond pad x (um), Bond pad y (um)
   :widths: 6, 8, 26, 16, 22, 11, 11

   1, west, ``u_pad_adc_hi_11``, ``adc_hi[11]``, ``sg13g2_IOPadIn``, 105, 2174
   2, west, ``u_pad_adc_hi_10``, ``adc_hi[10]``, ``sg13g2_IOPadIn``, 105, 2079
   3, west, ``u_pad_adc_hi_9``, ``adc_hi[9]``, ``sg13g2_IOPadIn``, 105, 1984
   4, west, ``u_pad_adc_hi_8``, ``adc_hi[8]``, ``sg13g2_IOPadIn``, 105, 1889
   5, west, ``u_pad_adc_hi_7``, ``adc_hi[7]``, ``sg13g2_IOPadIn``, 105, 1795
   6, west, ``u_pad_adc_hi_6``, ``adc_hi[6]``, ``sg13g2_IOPadIn``, 105, 1698
   7, west, ``u_pad_adc_hi_5``, ``adc_hi[5]``, ``sg13g2_IOPadIn``, 105, 1604
   8, west, ``u_pad_adc_hi_4``, ``adc_hi[4]``, ``sg13g2_IOPadIn``, 105, 1509
   9, west, ``u_pad_adc_hi_3``, ``adc_hi[3]``, ``sg13g2_IOPadIn``, 105, 1414
   10, west, ``u_pad_adc_hi_2``, ``adc_hi[2]``, ``sg13g2_IOPadIn``, 105, 1319
   11, west, ``u_pad_adc_hi_1``, ``adc_hi[1]``, ``sg13g2_IOPadIn``, 105, 1223
   12, west, ``u_pad_adc_hi_0``, ``adc_hi[0]``, ``sg13g2_IOPadIn``, 105, 1128
   13, west, ``u_pad_vdd_w``, VDD, ``sg13g2_IOPadVdd``, 105, 1033
   14, west, ``u_pad_vss_w``, VSS, ``sg13g2_IOPadVss``, 105, 938
   15, west, ``u_pad_adc_clk``, ``adc_clk``, ``sg13g2_IOPadIn``, 105, 844
   16, west, ``u_pad_iovdd_w``, IOVDD, ``sg13g2_IOPadIOVdd``, 105, 747
   17, west, ``u_pad_iovss_w``, IOVSS, ``sg13g2_IOPadIOVss``, 105, 653
   18, west, ``u_pad_adc_lo_0``, ``adc_lo[0]``, ``sg13g2_IOPadIn``, 105, 558
   19, west, ``u_pad_adc_lo_1``, ``adc_lo[1]``, ``sg13g2_IOPadIn``, 105, 463
   20, west, ``u_pad_adc_lo_2``, ``adc_lo[2]``, ``sg13g2_IOPadIn``, 105, 368
   21, south, ``u_pad_adc_lo_3``, ``adc_lo[3]``, ``sg13g2_IOPadIn``, 373, 105
   22, south, ``u_pad_adc_lo_4``, ``adc_lo[4]``, ``sg13g2_IOPadIn``, 479, 105
   23, south, ``u_pad_adc_lo_5``, ``adc_lo[5]``, ``sg13g2_IOPadIn``, 584, 105
   24, south, ``u_pad_adc_lo_6``, ``adc_lo[6]``, ``sg13g2_IOPadIn``, 690, 105
   25, south, ``u_pad_adc_lo_7``, ``adc_lo[7]``, ``sg13g2_IOPadIn``, 796, 105
   26, south, ``u_pad_adc_lo_8``, ``adc_lo[8]``, ``sg13g2_IOPadIn``, 901, 105
   27, south, ``u_pad_adc_lo_9``, ``adc_lo[9]``, ``sg13g2_IOPadIn``, 1007, 105
   28, south, ``u_pad_adc_lo_10``, ``adc_lo[10]``, ``sg13g2_IOPadIn``, 1112, 105
   29, south, ``u_pad_adc_lo_11``, ``adc_lo[11]``, ``sg13g2_IOPadIn``, 1218, 105
   30, south, ``u_pad_iovdd_s``, IOVDD, ``sg13g2_IOPadIOVdd``, 1350, 105
   31, south, ``u_pad_vdd_s``, VDD, ``sg13g2_IOPadVdd``, 1509, 105
   32, south, ``u_pad_vss_s``, VSS, ``sg13g2_IOPadVss``, 1668, 105
   33, south, ``u_pad_iovss_s``, IOVSS, ``sg13g2_IOPadIOVss``, 1825, 105
   34, south, ``u_pad_vdd_s2``, VDD, ``sg13g2_IOPadVdd``, 1984, 105
   35, south, ``u_pad_vss_s2``, VSS, ``sg13g2_IOPadVss``, 2143, 105
   36, east, ``u_pad_vdd_e``, VDD, ``sg13g2_IOPadVdd``, 2437, 368
   37, east, ``u_pad_vss_e``, VSS, ``sg13g2_IOPadVss``, 2437, 463
   38, east, ``u_pad_spi_sclk``, ``spi_sclk``, ``sg13g2_IOPadIn``, 2437, 558
   39, east, ``u_pad_spi_cs_n``, ``spi_cs_n``, ``sg13g2_IOPadIn``, 2437, 653
   40, east, ``u_pad_spi_mosi``, ``spi_mosi``, ``sg13g2_IOPadIn``, 2437, 747
   41, east, ``u_pad_port_ready``, ``port_ready``, ``sg13g2_IOPadIn``, 2437, 844
   42, east, ``u_pad_port_valid``, ``port_valid``, ``sg13g2_IOPadOut30mA``, 2437, 938
   43, east, ``u_pad_port_data_0``, ``port_data[0]``, ``sg13g2_IOPadOut30mA``, 2437, 1033
   44, east, ``u_pad_port_data_1``, ``port_data[1]``, ``sg13g2_IOPadOut30mA``, 2437, 1128
   45, east, ``u_pad_port_data_2``, ``port_data[2]``, ``sg13g2_IOPadOut30mA``, 2437, 1223
   46, east, ``u_pad_port_data_3``, ``port_data[3]``, ``sg13g2_IOPadOut30mA``, 2437, 1319
   47, east, ``u_pad_port_clk``, ``port_clk``, ``sg13g2_IOPadOut30mA``, 2437, 1414
   48, east, ``u_pad_port_data_4``, ``port_data[4]``, ``sg13g2_IOPadOut30mA``, 2437, 1509
   49, east, ``u_pad_port_data_5``, ``port_data[5]``, ``sg13g2_IOPadOut30mA``, 2437, 1604
   50, east, ``u_pad_port_data_6``, ``port_data[6]``, ``sg13g2_IOPadOut30mA``, 2437, 1698
   51, east, ``u_pad_port_data_7``, ``port_data[7]``, ``sg13g2_IOPadOut30mA``, 2437, 1795
   52, east, ``u_pad_spi_miso``, ``spi_miso``, ``sg13g2_IOPadOut16mA``, 2437, 1889
   53, east, ``u_pad_irq``, ``irq``, ``sg13g2_IOPadOut4mA``, 2437, 1984
   54, east, ``u_pad_iovdd_e``, IOVDD, ``sg13g2_IOPadIOVdd``, 2437, 2079
   55, east, ``u_pad_iovss_e``, IOVSS, ``sg13g2_IOPadIOVss``, 2437, 2174
   56, north, ``u_pad_iovss_n``, IOVSS, ``sg13g2_IOPadIOVss``, 2139, 2437
   57, north, ``u_pad_iovdd_n``, IOVDD, ``sg13g2_IOPadIOVdd``, 1971, 2437
   58, north, ``u_pad_ref_flag``, ``ref_flag``, ``sg13g2_IOPadIn``, 1803, 2437
   59, north, ``u_pad_point_sync``, ``point_sync``, ``sg13g2_IOPadIn``, 1634, 2437
   60, north, ``u_pad_rst_n``, ``rst_n``, ``sg13g2_IOPadIn``, 1466, 2437
   61, north, ``u_pad_vss_n``, VSS, ``sg13g2_IOPadVss``, 1298, 2437
   62, north, ``u_pad_clk_core``, ``clk_core``, ``sg13g2_IOPadIn``, 1124, 2437
   63, north, ``u_pad_vdd_n``, VDD, ``sg13g2_IOPadVdd``, 913, 2437
   64, north, ``u_pad_scan_en``, ``scan_en``, ``sg13g2_IOPadIn``, 675, 2437
   65, north, ``u_pad_test_mode``, ``test_mode``, ``sg13g2_IOPadIn``, 439, 2437
