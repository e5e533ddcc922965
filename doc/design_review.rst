=============
Design review
=============

The plan was reviewed against the Muslin-PRP hand-off sheet before design
work, by working concrete cases through it and recomputing its budgets.
Findings 1 to 11 come from that review and findings 12 to 16 from a second
review of the same kind. Finding 17 came from the idle-power script on trial
clock-tree databases. Every finding is fixed in the design as built, and
each fix is part of the specification. A finding is serious where the design
would give wrong results, hang or miss a target without the fix, and moderate
where a check or a layout rule would fail. The last column names the testbench
run or the check that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Port data loaded at the ``clk_core`` rising edge of the cycle in which
       ``port_clk`` rises reach the pins 4.17 ns before the next
       ``port_clk`` rise, against 7.5 ns of setup (about -3.6 ns). The pad's
       fall arc delays ``port_clk`` by another 0.55 ns.
     - serious
     - Fixed. The port registers load at the rising edge of the cycle in
       which ``port_clk`` falls, 4.17 ns after a rise and inside the window
       of 1.0 to 9.17 ns. The paths carry a two-cycle launch exception with
       its reason, and the ``port_ready`` budget is derived against the same
       edges.
     - ``func`` timing at slow and fast in the sign-off, and the launch-cycle
       assertion of the port monitor in every run
   * - 2
     - Root gates enabled by line state stop the engine and the buffer at the
       last dump of a line, so the last record waits for the next
       ``point_sync``, forever after the last line of a scan. The register
       and BIST gates stop too, so a table write or a BIST start in idle
       gets no clock and the SPI handshake hangs. Stopping FIFO writes from
       the core needed another crossing and let stale samples into the next
       line.
     - serious
     - Fixed. Each root gate opens for its own unit's pending work.
       ``IDLE`` requires an empty engine, buffer and
       serializer. The register and BIST gates open on request, and the FIFO
       never stops.
     - ``reference`` (the last record of a line leaves in the idle that
       follows, with ``IDLE`` and ``LINE_DONE`` set), ``idle``,
       ``spi_tables`` (register and table access while idle), ``bist``
       (BIST started while idle)
   * - 3
     - With the tone generator gated in idle, the phase accumulators stop
       while the modulation runs on. After an idle of N samples each tone is
       off by N steps (90 degrees of a 12.5 MHz tone after 4,001 samples), so
       a reference carried into the next line is wrong. A point straddling
       the fall of ``ref_flag``, or a clipped high-gain channel, could be
       stored as the reference.
     - serious
     - Fixed. The phase accumulators step for every pair read, in idle as in a
       line, behind clock gates that pass only their step edges. Only a point
       with ``ref_flag`` high throughout is a reference, a point that sees it
       change is flagged ``ref_changed`` and never stored, and a gain is stored
       only if its channel did not saturate. Reset and overrun clear the
       ``VALID`` bits, and a measurement without a valid reference has
       ``ref_ok`` clear.
     - ``reference`` (reference line, idle of random length, measurement
       line, then ``ref_flag`` falling inside point 3 and rising inside
       point 8), ``saturation`` (``REF_VALID`` holds the low gain only after
       a reference line with ``adc_hi`` clipped)
   * - 4
     - A synchronous-release synchronizer on the ``spi_sclk`` reset spends
       the first two edges of the first frame after reset, so command and
       data are decoded two bits late and the write lands at a wrong
       address with wrong data.
     - serious
     - Fixed. The frame logic is reset asynchronously while ``spi_cs_n`` is
       high or ``rst_n`` is low and leaves reset when ``spi_cs_n`` falls. A
       frame under way when the chip reset ends is ignored. The minimum
       ``spi_cs_n`` to ``spi_sclk`` time is 25 ns.
     - ``resets`` (first frame after a chip reset in mid-traffic and after a
       data-path reset, a frame across the end of a chip reset ignored)
   * - 5
     - The grid ignored layer directions. Metal5 is horizontal like the
       Metal1 rails and meets only the rail beneath a strap. The turned
       SRAMs have east-west Metal4 supply pins that no Metal5 strap crosses.
       A north-south trunk on Metal5 runs against the layer.
     - serious
     - Fixed. Rails reach TopMetal1 through via stacks, Metal5 straps lie
       only over the two flat buffer SRAMs, TopMetal1 stripes cross every
       turned SRAM at least twice per net with via stacks, and the trunk's
       north-south leg uses Metal4.
     - unconnected-supply check in CI at the floorplan, grid and IR checks
       of the sign-off
   * - 6
     - The range-walk neighbours wrap. Amplitude bin 31 reads amplitude
       point 0 of the next temperature row, and temperature bin 15 wraps the
       9-bit address to the coldest row.
     - serious
     - Fixed. A table is a grid of 32 by 16 points with 31 by 15 intervals,
       each axis gives an interval index and a fraction, and values beyond
       the last point are clamped.
     - ``spi_tables`` (``range_walk_top`` and ``range_walk_interval``, the
       top amplitude and temperature intervals against the model), and the
       model's clamp test
   * - 7
     - The buffer SRAMs placed from x 816 ran 10.5 um past a 1,590 um core,
       and some east signal pad faces an SRAM in any pad order. The die
       size was overstated at 2,150 um.
     - moderate
     - Fixed. The flow places the buffer SRAMs 80 um inside the east core
       edge at any core size, with supply and slow pads at the east ends and
       the port pads in the middle. The die, 2,304 um at three tones with
       the bond-pad band and the seal ring, was derived from the first
       synthesis and is frozen with the outline.
     - floorplan check in CI (legal macros, pin sides), utilization check
   * - 8
     - At five tones the engine needs about 103 cycles per point against the
       100-cycle interval, a low-gain column of five SRAMs does not fit
       between the buffer SRAMs, and ``mem_bist`` covered only ten SRAMs.
     - moderate
     - Fixed for the chip. The engine copies the dump at the point end and
       overlaps CORDIC with the previous point's correction (90 cycles at
       five tones), and ``mem_bist`` is sized by ``NUM_TONES``. The chip is
       built at three tones, so only columns of three SRAMs are laid out, and
       the five-tone placement is not built. Muslin-PRP4 is laid out with
       columns of four (section Muslin-PRP4).
     - tone-count test at ``NUM_TONES`` 4 and 5 (records 100 cycles apart),
       ``stress`` at 3, flat synthesis at 3, 4 and 5
   * - 9
     - Spare scan flops with tied clocks fail the check that every flop is
       in a chain and may show as unclocked registers. Dropping the groups
       that fall in SRAMs leaves 44 groups, 1.3% of the cell area.
     - moderate
     - Fixed. Spare flops are clocked from ``clk_core`` leaves with their
       inputs tied and are left out of the chains by name. Groups that fall
       in an SRAM are moved, not dropped (64 groups, 2.0% at three tones).
     - spare-cell script, scan check, constrained check of the sign-off
   * - 10
     - The falling-edge ``port_clk`` flop sees the pad's fall arc (up to
       0.9 ns), so an ordinary leaf puts it at 3.8 to 4.0 ns of insertion
       against 3.5 ns.
     - moderate
     - Fixed. The toggle flop is tapped at most 1.5 ns below its branch
       point (3.2 ns in all), and the insertion budget is written for both
       edges.
     - insertion-delay script at every corner, both edges
   * - 11
     - The sample-rate figure needs a FIFO that never runs empty, so an ADC
       clock above 60 MHz, while the power workload may run no clock above
       its constrained rate. At exactly 1 Mpt/s the point rate reads 120.005
       cycles.
     - moderate
     - Fixed. ``point_cycles`` comes from the workload as the mean record
       interval rounded to a whole cycle, since records leave on port
       cycles. ``sample_cycles`` comes from a stress run with ``adc_clk``
       overdriven, and the specification gives the reason.
     - ``workload`` and ``stress`` (goals ``bench_point_cycles`` and
       ``bench_sample_cycles``)
   * - 12
     - The same full-scale echo integrated over 50 and over 4,096 samples
       gives magnitudes of about 1.05e8 and 8.6e9. A normalized 16-bit
       amplitude keeps no scale, and one scaled to fit 4,096 samples reads
       about 800 at 50 samples, so every point at 1 Mpt/s falls in amplitude
       interval 0. A model written from the same text agrees with the RTL,
       so a comparison alone passes.
     - serious
     - Fixed. The amplitude undoes the normalization shift and divides by
       the point length through ``POINT_RECIP``, so amp16 is about 32 times
       the echo amplitude at every length. The record and the table index
       use it.
     - the model's amplitude test (amp16 of a 1,000 LSB echo within 1% of
       32,000 at 50 and at 4,096 samples), then ``long_point`` (a
       4,096-sample point against the model) and ``workload`` (50-sample
       points)
   * - 13
     - A reference point still in the engine when the FIFO overruns is
       stored after the overrun has cleared the valid bits and is marked
       valid again. Its phase belongs to the relation before the lost sample
       (72 degrees for a 10 MHz tone, about 3 m of range), and every
       measurement until the next flyback subtracts it as valid. An overrun
       inside a reference point stores a mixture of two phases.
     - serious
     - Fixed. The first FIFO word after a drop carries ``gap``. Reading it
       clears every ``VALID`` bit and poisons the point being integrated and
       every point that has not passed its reference cycle, a point between
       its last sample and its dump included, and a poisoned point never
       stores a reference.
     - ``overrun`` (FIFO overrun in the last point of a reference line:
       ``REF_VALID`` cleared, ``FIFO_OVERRUN`` and ``irq`` set, the point
       flagged and not stored, the measurement line after it without
       ``ref_ok``), then one pair lost 1, 2, 3, 4, 26, 53 and 54 pairs after
       the last sample of a reference point, before its dump, inside its
       window, in its reference cycle and two cycles later, every record
       against the model)
   * - 14
     - The 48th edge of a table write flips the request toggle, and
       ``spi_cs_n`` may rise 25 ns later. If ``spi_cs_n`` resets the SPI
       domain, data and toggle are cleared while the core has not yet seen
       the request or the write waits for a busy engine (near 1 us). Cleared
       data are written, and the toggle's return looks like a second request.
     - serious
     - Fixed. Command and data go into a holding register at the 48th edge,
       with the request toggle. Both are reset by ``rst_n`` only and hold
       until the core acknowledges.
     - ``spi_tables`` (three writes to an entry of table 0 in
       ``range_walk_top``, each request meeting the engine's corner reads of
       table 0 for a point that weighs the entry, ``spi_cs_n`` rising 25 ns
       after each 48th edge and falling 25 ns before each first edge while
       records leave the port, every record against the model and the entry
       read back)
   * - 15
     - A line of 2,000 points at 1 Mpt/s meets ``port_ready`` held low for
       1.1 ms. After 1.024 ms the buffer is full and the next record has no
       defined outcome. Dropping it, overwriting the oldest record or
       stalling the engine (which then loses dumps) are all possible, and
       the controller cannot tell which points are missing.
     - serious
     - Fixed. The new record is dropped whole, stored records stay
       unchanged, ``BUFFER_OVERFLOW`` is set (sticky, with ``irq``) and
       ``point_index`` advances, so the gap shows in the stream. The buffer
       accepts 1,025 records before the first drop, 1,024 in the SRAMs and
       one in the serializer.
     - ``backpressure`` (``BUFFER_LEVEL`` 1,024, ``BUFFER_OVERFLOW`` and
       ``irq`` with ``port_ready`` low, then every record in order with one
       ``point_index`` gap)
   * - 16
     - The ``port_clk`` toggle flop under the buffer gate stops after every
       record (16 of 120 cycles at 1 Mpt/s). A receiver that moves a record
       on the next edge keeps the last record of a line until the next line,
       and a PLL locked to ``port_clk`` loses lock and the next bytes.
     - serious
     - Fixed. The toggle flop and the launch phase stand on the ungated
       branch, so ``port_clk`` runs whenever the chip is out of reset. The
       buffer and serializer stay gated.
     - ``idle`` (``port_clk`` rises counted through 3,000 samples without a
       point, no ``port_valid``), ``reference`` (last record out in idle)
   * - 17
     - With only the root gates, idle power was 19.5% of the workload power
       against the 15% target (idle-power script on a clock-tree database
       with placement parasitics). The sine and cosine tables followed the
       phase accumulators in idle, and 345 flops on the ungated branch and
       the 216 FIFO word flops were clocked every cycle.
     - serious
     - Fixed. Register groups on the ungated branch and every FIFO word stand
       behind register-level clock gates enabled by their load conditions,
       and the table index is held at 0 while the correlator gate is closed.
       The same flow then gave 11.9%.
     - idle-power script (``idle`` and ``workload`` runs on the final
       netlist), ``idle``

Testbench runs
==============

The testbench has eleven runs, selected by name. Each compares every record
with the reference model's records for its scenario, and at the end checks
that the chip is idle and reads ``REF_VALID``, ``BUFFER_LEVEL``, ``STATUS`` and
``irq`` against the model. A port monitor in every run asserts that the port
registers change only in launch cycles, that ``port_valid`` is low in every
reset and that no control output is unknown after reset. The tone-count test
is a separate testbench, built at ``NUM_TONES`` 4 and 5. Together the runs
reach 100% line and branch coverage of the RTL, with no exclusion.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``workload``
     - three lines of 24 points of 50 samples at 1 Mpt/s, the first a
       reference line. Prints ``FIGURE point_cycles`` and gives the activity
       for power.
   * - ``stress``
     - the same scenario with ``adc_clk`` overdriven so that the FIFO never
       runs empty and no sample is lost. Prints ``FIGURE sample_cycles``.
   * - ``idle``
     - ADC running with no ``point_sync``. ``port_clk`` keeps running,
       ``port_valid`` stays low and ``STATUS.IDLE`` is set. Gives the
       activity for idle power.
   * - ``long_point``
     - one point of 4,096 samples, then the ``length_writes`` case.
       ``LINE_POINTS`` and ``POINT_SAMPLES`` are written inside lines and
       between them, and each write takes effect only from the next line or
       point, also where the new value is below the count already reached.
       The case reads every sine-table entry and drives amp16 into its clamp.
   * - ``saturation``
     - each channel clipped in turn in reference and measurement lines,
       ``REF_VALID`` after a reference line with ``adc_hi`` clipped, and
       ``SYNC_IGNORED`` after a ``point_sync`` pulse inside a line.
   * - ``reference``
     - a reference line, an idle of random length and a measurement line,
       with the last record of the first line out in the idle, then a line
       in which ``ref_flag`` falls and rises inside points.
   * - ``spi_tables``
     - reset values, widths and the ``POINT_SAMPLES`` clamp of every
       register, read-only and unused addresses, frames of 47 and 52 edges,
       table access and entry wrap, a table number without a memory, table
       writes that meet the engine's reads of the same table with
       ``spi_cs_n`` at its minimum times in mid-traffic, and the top
       range-walk intervals.
   * - ``bist``
     - BIST started while idle, a second start and table accesses while it
       runs, ``PASS`` with no SRAM failing, then a run with a stuck cell in
       range-walk table 4 and in buffer bank 1 (``BIST`` 0x00900002,
       ``STATUS`` 0x200, ``irq`` low with every interrupt enabled), a clean
       run after the cells are freed, and a scenario on the tested memories.
   * - ``backpressure``
     - ``port_ready`` held low until the buffer overflows, then the drain.
   * - ``resets``
     - a chip reset and a data-path reset, each in the middle of a record,
       registers and the first frame after each, and a frame across the end
       of a chip reset. The run ends in test mode, where the reset bypass
       lets ``port_clk`` rise at the first falling ``clk_core`` edge after
       ``rst_n`` rises and keep running, and then checks registers after
       leaving test mode.
   * - ``overrun``
     - four lines of four 200-sample points with ``adc_clk`` overdriven in
       the last point of the second reference line, and the port receiver
       taking bytes at random. Then ``overrun_window``, with single pairs
       lost at set distances after reference points, on both sides of each
       end of the poisoning window. ``adc_clk`` is locked to two
       ``clk_core`` periods a pair in both, so that every record is compared
       exactly.
   * - tone-count test
     - one line of a reference point and three measurement points at
       ``NUM_TONES`` 4 and 5, records against the model and no two records
       more than 100 cycles apart.

Release 1.1
===========

Release 1.1 adds revision 0x02 of the register bank as a metal-only ECO on
the routed database of L17, which gives layout L18. Its plan was reviewed in
the same way, by working cases through the register bank, the BIST
controller, the spare-cell map, the own checks and the build steps, and
findings E1 to E5 came from that review. Each fix is part of the ECO.
Severity follows the rule above, and a finding that would leave release 1.1
without sign-off or break the build of release 1.0 also counts as serious.
The runs named are L18, the whole sign-off run S6 of L18 with the sign-off
configuration of release 1.1, and the release run R2, which builds release
1.1 from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The netlist benches and own checks hold the values of release 1.0.
       The BIST netlist bench and the four-state reset bench stop on an
       ``ID`` of 0x4D500203, and the BIST check expects ``STATUS`` 0x200
       where revision 0x02 reads 0x210 after a run. The spare-cell check
       fails on every reconnected spare input. With the used groups dropped
       whole, its reach would rise from 134.1 um (own checks on L17) to
       about the grid pitch of 190.9 um.
     - serious
     - Fixed. The expectations of release 1.1 stand in patches in ``eco/``
       that make applies to a copy: revision 0x02, ``STATUS`` 0x210 after a
       run and 0x200 after the clear, and a spare-cell check that counts the
       spares left by kind and measures the reach of each kind to the groups
       that still hold it.
     - own checks of release 1.1 on L18 in S6 and R2, each seen to fail
       once on the expectation of release 1.0
   * - E2
     - After ``IRQ_ENABLE`` = 0x10 and a BIST run, ``irq`` rises but
       ``STATUS`` reads 0x200 and ``IRQ_ENABLE`` reads 0. Nothing drives bit
       4 of the read data, and the write strobes cannot decode a read
       because they carry the write command. Equivalence with the patched
       RTL fails on the read data.
     - serious
     - Fixed. Bit 4 of the read data takes ``STATUS[4]`` behind the read
       decode of 0x10 and ``IRQ_ENABLE[4]`` behind that of 0x11. With these
       gates counted, the change takes cells from three spare groups at
       least.
     - ``bist`` run of the testbench of release 1.1 (both bits read back
       after a run), on the patched RTL and on the netlist of L18, and the
       equivalence of that netlist with the patched RTL in S6
   * - E3
     - The frozen check started from the unfilled database of release 1.0,
       while the layout that sign-off reads carries database fill on
       TopMetal1 and TopMetal2. The check therefore fails on layers outside
       the allowed list although nothing on them moved.
     - serious
     - Fixed. The start is the filled DEF of release 1.0, and its TopMetal1
       and TopMetal2 fill must come back unchanged.
     - frozen check of S6 and R2
   * - E4
     - The fill, seal-ring and GDS steps write fixed folders under
       ``build/`` that do not follow the final folder. A build of the ECO
       overwrites the fill and stamps of release 1.0, and the next build of
       release 1.0 fills around the ECO's wires and can short its own
       routes.
     - serious
     - Fixed. Every step of the ECO builds in folders of its own, so a
       build of release 1.1 leaves that of release 1.0 as it was.
     - hashes of the final DEF, filled DEF, netlist and GDS of release 1.0
       before and after a build of release 1.1 (S6, R2), and ``make
       signoff`` of release 1.0 after that build (R3)
   * - E5
     - No delay cell can be added, and the spare flops sit on long clock
       leaves that serve spares alone. A new short path, such as write data
       into a spare flop, can miss hold at the fast corner with nothing but
       spares or detours to mend it. The three new flops stand outside the
       chains and take functional data during shift, so ``STATUS[4]`` can
       read 1 after test mode until a chip reset.
     - moderate
     - Fixed. Hold is checked at the ECO's placement, before detailed
       routing, and the test notes of release 1.1 give the state of the
       flops after test mode.
     - timing of the ECO at the fast corner on the placement estimate and
       on L18 in S6, and the test notes (Release 1.1)

Muslin-PRP4
===========

Muslin-PRP4 is the four-tone chip, built from the design of release 1.1 at
``NUM_TONES`` 4 with an outline, floorplan and sign-off of its own. Its plan
was reviewed in the same way, by working cases through the outline, the
floorplan, the pad ring, the power grid, the case generator and the build
steps, and findings D1 to D5 came from that review. Severity follows the rule
above. A finding that would break the rebuild of release 1.0 or 1.1 also
counts as serious, and one that corrects a figure alone counts as minor.

The runs named are T6, the first synthesis of the four-tone RTL, L19, the
first layout of Muslin-PRP4 (floorplan, placement and global route, then the
first full pass through routing, the ECO stage, fill, seal ring and GDS), and
L20, the same flow with the table columns centred on the core. S7 and S8 are
the whole sign-off runs of L19 and L20 in every mode, and R4 the rebuild of
releases 1.0 and 1.1 from the main branch after Muslin-PRP4's changes. The
bench at four tones is recorded in ``runs/m4_bench.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Releases 1.0 and 1.1 were to be shown unchanged by rebuilding their
       GDS with the hashes of R1 and R2. The GDS writer stamps the date into
       the library and cell headers, and R1's own record shows its GDS
       differing from S5's in the dates of 328 header records alone, so the
       comparison fails with nothing changed.
     - serious
     - Fixed. The synthesized and final netlists, final DEFs and filled DEFs
       of both releases must equal those of R1 and R2 byte for byte. Each GDS
       is compared layer by layer with a GDS built from its release commit,
       and no layer may differ.
     - R4: all eight files equal to R1's and R2's, and 0 of 57 layers
       changed in each GDS (``runs/r4_releases.rst``)
   * - D2
     - One pitch along each row of a 2,402 um die puts ``adc_lo[11]``, the
       last of the 15 south pads, at die x 1,318.5, in the east half of the
       south edge. One pitch along the 10 north pads puts the ``clk_core``
       pad at core x 547, over the high-gain column (about 408 to 599).
       Release 1.0's north and south rows were never evenly spaced.
     - serious
     - Fixed. Each pad keeps its place along its row, scaled from release
       1.0's row of 1,664 um to the new one, at the same depth from the
       die's edge. On the 2,406 um die ``adc_lo[11]`` stands at die x 1,154,
       west of the middle at 1,203, and ``clk_core`` at core x 675, between
       the high-gain column (east edge 599.82) and the north bank (west end
       759.84). The floorplan check holds both rules.
     - floorplan check in CI with both rules, on the placed designs of L19 and
       L20, each rule seen to fail once on a fault (``south_row_one_pitch``,
       ``north_row_one_pitch``)
   * - D3
     - In the fallback floorplan, columns of three with the fourth pair flat
       between them, the flat tables have their supply pins as vertical
       Metal4 stripes, parallel to the TopMetal1 stripes. The grid script
       matches only turned tables and the 512x64 banks, so the flat tables
       get no supply, and CI's supply check and LVS fail.
     - serious, if the fallback is taken
     - Metal5 straps across a flat table's Metal4 pins, as on the banks. The
       fallback was not built, because global route of L19 and L20 ended
       without overflow in the channels, which stayed under 100% on every
       layer, so the columns of four stand.
     - global route and congestion map of L19 and L20
       (``runs/l19_l20_muslin4.rst``). Were the fallback built, the
       unconnected-supply check in CI and the grid and LVS checks of sign-off
   * - D4
     - The case generator probes the overrun window at fixed pair counts, up
       to 54, and asserts that exactly one lies beyond the poisoning window.
       At four tones the window is 124 cycles and every probe lies inside
       it, so the assertion stops the generator and no four-tone case set is
       written. The scenarios default to three tones.
     - moderate
     - Fixed. Every scenario takes the tone count, and the probes are taken
       from the poisoning window, so that losses 62 and 63 pairs after a
       point's last sample are probed at four tones.
     - the model's self-test at three and four tones, and the ``overrun`` run
       of the bench at four tones (``runs/m4_bench.rst``)
   * - D5
     - Three figures were wrong. Dump to record takes 126 cycles at four
       tones (18 x ``NUM_TONES`` + 48 + 2 x (``NUM_TONES`` - 1)), not 124.
       The spare grid gives 81 groups at about 180 um (2.3% of the cell
       area), not 74 at 190 um. The outline was to be fixed only after a
       routed pass, although it follows from the first synthesis.
     - minor
     - Fixed in the specification (chapter Muslin-PRP4). The outline is
       derived from T6 and held by the floorplan step from then on. The die
       area joins the locked limits at the chip's RTL freeze after its first
       full pass, because the larger core may still call for an RTL fix in
       the chip's own patch.
     - bench at four tones (``point_cycles`` 120), spare-cell script on L20
       (81 groups, 130.0 um, 2.19%), floorplan check in CI (the outline of T6)

Muslin-PRP4 closure
-------------------

The first full pass of Muslin-PRP4 (L20, S8) left weaknesses to placement and
to flow reports. Each row below is one of them, worked from its failing case
to a fix or to an open item, with the run that covers it. The runs named are
L21 to L23, the layouts of the closure (L23 is the closed layout), P1 to P3,
the floorplan trials at global route, L24, a probe with the table columns at
L19's place, R4b, the rebuild of releases 1.0 and 1.1 after the closure's
flow changes, and S9a and S9, the whole sign-off runs of L23.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The die area of Muslin-PRP4 was not a locked limit, so a larger
       outline would have passed sign-off, and no commit froze the chip's
       RTL.
     - moderate
     - Fixed. The locked limits hold a goal of ``die_area_um2`` at most
       5,788,836, the 2,406 um die of ``flow/outline_muslin4.tcl``. Commit
       6d56325 copies them in and is the chip's RTL freeze, named in the
       README. ``muslin4/rtl.patch`` has not changed since.
     - goals check of S9 (3 of 3, die area 5,788,836 um2)
   * - C2
     - No stage sized a driver against the metal fill's load. On L19 the
       fill coupling check failed by 0.469 ns on the enable of the point
       buffer's root clock gate; L20 passed by +0.118 ns only where the
       placer put that logic.
     - serious
     - Fixed at its cause, for every net. Muslin-PRP4's settings add the
       fill's derived load per layer (from the fill check's own figures on
       L20, derived in the specification) to the wire estimates of
       placement, clock-tree and global-route repair (b7beea5). Releases
       1.0 and 1.1 set no chip settings.
     - own check ``fill_coupling`` on L23 (+0.361 ns, +0.100 ns, S9's
       build) and on the probe L24 with L19's column place (+0.429 ns,
       +0.097 ns); ``runs/fill_load_muslin4.rst``; R4b
   * - C3
     - The insertion target names no edge, and the own check timed only
       each register's active edge (2.548 ns on L20). The pad's falling
       edge reached the rising-edge registers 3.420 ns after the pad at
       slow, seen only in a flow report.
     - serious
     - Fixed. The specification holds the limit for both pad transitions
       at every clock pin and corner; Muslin-PRP4's insertion check times
       both edges at all 5,697 ``clk_core`` pins at slow, typical and fast.
       The fall arrives late because of the pad's own fall arc (0.87 ns
       longer than its rise arc). Inverter trees and each register-level
       gate among its registers shortened the tree (c8caf54).
     - own check ``insertion`` on L23: 2.982 ns at slow (falling edge),
       flow report 3.131 ns with the late derate; fault
       ``clock_trunk_weak`` fails it at 3.595 ns in S9's fault check;
       ``runs/clk_edges_muslin4.rst``
   * - C4
     - The banks' read registers stand up to 182.4 um from their pins on
       L20 (65.8 um on release 1.0), because the 88 um channels at the
       low-gain column's ends leave one row between the halos.
     - minor
     - Open. A 30 um halo at the column's pinless outer ends brought the
       farthest to 109.9 um at global route, but lost 44 to 62 ps of setup
       and filled the end channels to 100% on Metal3, so it was not kept.
       On L23 the farthest stands 228.8 um away; the read paths keep
       +0.85 ns or more at slow, so the distance does not limit timing.
     - P1 to P3 (``runs/bank_registers_muslin4.rst``); floorplan check on
       L23's final DEF; README open items
   * - C5
     - The floorplan check took every register whose clock pin an inverter
       drives for a falling-edge register. With Muslin-PRP4's inverter
       trees, its chain-end rule failed on L23's final DEF, and with it the
       five floorplan faults of the fault check (S9a).
     - serious
     - Fixed in the check (f0facba): each scan register's edge is the
       polarity of its clock net traced from the clock pads. New fault
       ``falling_edge_mid_chain``. Release 1.0's and 1.1's final DEFs pass
       as before.
     - S9 (fault check, 26 faults); the check on release 1.0's and 1.1's
       final DEFs of a rebuild of 2b0064d
   * - C6
     - The closure changed the Makefile, ``flow/settings.tcl`` and
       ``flow/cts.tcl``, which releases 1.0 and 1.1 read.
     - serious
     - Every change is gated by the chip's settings, which the releases do
       not set.
     - R4b: netlists and DEFs equal to R1's and R2's byte for byte, 0 of
       57 GDS layers changed
   * - C7
     - The first pass's records gave no run for the fill probe, the clock
       edges or the bank trials, and the README named no closed layout.
     - minor
     - Each run that decided something has a record in ``runs/``, with
       L23's layout picture and congestion map; the README gives each
       chip's closed and open items with commits and runs.
     - ``runs/README.rst`` (P1 to P3, L21 to L24, R4b, S9a, S9)

Muslin-PRP4 power revision
--------------------------

The plan of the power revision (release 2.1, level ``muslin4_lp``) was reviewed against the
requirements, the plan and L23 before its first layout. Each row gives the failing case, the
fix that the revision carries and the run that covers it. The runs named are B1, the baseline
power split of L23, I1, the insertion check on L23's filled extraction, the layouts L25 to L39
of the revision (L38 is the closed layout), W5a to W5i, and S11, the whole sign-off run of L38.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Sign-off's power check had no window, so its 21.08 mW averaged the whole workload run,
       whose first 375 us set the registers up over SPI; a measure that acts only while a unit
       works would have needed a 45% cut at full load to move it by a quarter.
     - serious
     - The level's locked limits give the power check the workload's window of records; the
       goal is on standard-cell power in that window, 25% under L23's 43.55 mW (B1), and the
       idle share is measured against the level's own load.
     - B1 (``runs/power_baseline_muslin4.rst``); S11's power check and its goal; own check
       ``idle_power``
   * - W2
     - The insertion budget came from the nominal extraction without fill, and a gate below a
       root gate adds about 0.45 ns.
     - serious
     - No register has two gates in series: every new gate hangs from the ungated branch with
       its root gate's enable ANDed into its own. The level's insertion check times both pad
       edges on the filled extraction at each corner's RC scale. L27 failed it at 3.558 ns,
       because the registers behind the gates made the ungated branch a gate and its root
       buffer deeper; that branch now takes the clock from the trunk ahead of its tail buffer.
     - I1 on L23 (3.256 ns); L27 (3.558 ns, failed); L38 (3.398 ns); the check fails on a
       trunk of weaker buffers (``runs/insertion_filled_muslin4.rst``,
       ``runs/l25_l39_muslin4_lp.rst``)
   * - W3
     - A target on ``power_mw`` could be met by a weaker ``port_clk`` pad with no standard
       cell changed.
     - moderate
     - The goal is on ``power_mw - pad_power_mw - macro_power_mw``, and the pads keep
       Muslin-PRP4's cells.
     - S11's goals check; the pad ring and the floorplan check
   * - W4
     - Changing the shared synthesis script to infer gates would change release 2.0's netlist.
     - moderate
     - The gates are written in the level's RTL patch through the ``clock_gate`` wrapper; the
       synthesis script is unchanged.
     - the rebuild of releases 1.0, 1.1 and 2.0 byte for byte; S11's equivalence check and
       ``make muslin4_lp-equiv``
   * - W5
     - The worst ``func`` path of L23 carried four hold delay cells that serve ``port_ready``.
     - moderate
     - Shown possible: keeping the nets from the ``port_clk`` flop to ``port_valid`` out of the
       stage's repairs moves the delay ahead of the gate where the paths meet (+0.097 to +2.246
       ns at the clock-tree stage on L23). L38 does not carry it, since its worst ``func`` path
       lies elsewhere and the change had no routed and signed-off pass.
     - W5a to W5i (``runs/w5_port_ready_hold.rst``)
   * - W6
     - Only the locked testbench counts for the mutant bars, and an enable that only holds a
       gate open changes no record.
     - moderate
     - Each gate replaces its registers' load enable. The margin to the bars was recounted:
       28 of 30 and 18 of 20 (bars 26 and 14). The new survivor in the tone tables' reset has a
       test in the core bench, the other was shown equivalent, and the core bench checks that
       no new gate passes an edge while the chip is idle.
     - S11's mutant check; ``runs/m4lp_bench.rst``; faults ``tone_table_unreset`` and
       ``dump_gate_open``

Muslin-PRP5
===========

Muslin-PRP5 is the five-tone chip, built from the design of release 2.1 at
``NUM_TONES`` 5 with twelve SRAMs and an outline, floorplan and sign-off of its
own. Its plan was reviewed in the same way, by scaling the family's flow to a
core of about 1,775 um, and findings F1 to F3 came from that review. Severity
follows the rules above.

The runs named are L40, the first floorplan with the table columns at the
core's middle and release 2.1's clock structure, L41 and L42, the same
floorplan with the columns two rows north and clock candidates B and C, S12,
the whole sign-off run of L42, and R7 and R8, the rebuilds of releases 1.0 to
2.1 after the shared scripts' changes (``runs/m5_first_pass.rst``,
``runs/r7_r8_releases.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Release 2.1 keeps 0.102 ns of the 3.5 ns insertion limit on the filled
       extraction. Scaled to the larger die, the trunk and the gap between
       the flow's extraction and the filled one grow, and the family's
       structure reads about 3.51 ns before the longer reach and a fifth more
       clock pins are counted. Candidates could not be judged on the filled
       extraction at the clock-tree stage, where no filled layout exists.
     - serious
     - Fixed. The structure is derived anew with a budget by segment
       (specification, chapter Muslin-PRP5, Clock tree): register-level gates
       cloned per 300 um square of their registers, a tree of their own from
       the trunk, and a skew bound of 0.25 ns. ``make muslin5-clock-mark``
       holds a pass mark of 3.05 ns on the flow's extraction of the routed
       layout, and the level's insertion check on the filled extraction
       confirms each candidate.
     - L40 (3.688 ns at the clock-tree stage), L41 (3.160 ns against the mark,
       missed, and 3.544 ns filled, failed), L42 (3.050 ns at the mark and
       3.383 ns filled, passed); own check ``insertion`` in S12
   * - F2
     - The macro step stacked tables/2 per column at fixed places, the grid
       step connected a 512x16 only when turned, and the floorplan check
       required every table turned. Ten tables would have made columns of
       five that end 23.5 um from the north bank, and flat tables would have
       had no supply. These scripts also build releases 1.0 to 2.1.
     - moderate
     - Fixed. Tables per column, the flat tables' places with a Metal5 grid
       like the banks' and the spare pitch are chip settings whose defaults
       keep today's places; the floorplan check reads them with
       ``--settings``.
     - R7 and R8: every netlist and DEF of releases 1.0 to 2.1 equal by hash
       and no GDS layer changed; CI's supply and floorplan checks on the
       five-tone placement (216 VDD and 240 VSS vias over each flat table)
   * - F3
     - The north flat table must reach under the north bank's span, and a
       west edge below about 753 um puts it across the ``clk_core`` trunk's
       leg from the pad, while the floorplan check still passed.
     - moderate
     - Fixed. The floorplan check holds the north flat table's west edge at
       least 20 um east of the ``clk_core`` pad's core pin (752.8 to 829.1
       um, chosen 758.40), its top below the bank's halo and its halo clear
       of the columns.
     - floorplan check on L42, and the faults ``flat_table_across_trunk``
       and ``flat_table_under_bank``
