S1 to S4: whole sign-off runs
=============================

S1 was the first whole run of ``signoff run signoff/muslin.toml --record`` on
the filled database of L12 and its GDS with seal ring and fill. It took about
40 minutes, the kit's DRC deck being the longest check (2,186 s). Every check
passed but one::

    FAIL  crossings    17 of 18 items passed, 214 s
            fail reset/rst_n: rst_n reaches u_core.u_clock_reset.u_gate_bist.u_cell.GATE,
            which is no flip-flop, ... and 4531 more
    PASS  drc          3 of 3 items passed, 2186 s
    PASS  lvs          27 of 27 items passed, 1577 s
    SIGNOFF FAIL muslin (not signed off): 28 passed; failed: crossings

The raw reset was seen to reach every register and every clock-gate enable
around the reset synchronizers. Tracing the netlist back from the reset pin of
the ``port_clk`` flop showed why. Synthesis had rewritten the test-mode bypass
of each synchronizer (``test_mode ? rst_n : released``) as a NAND of
``rst_n AND released`` with the test-mode term, which is the same function
because ``released`` is low whenever ``rst_n`` is, but gives the raw reset a
path around the synchronizer that the case analysis of ``test_mode`` cannot
block. The bypass is now a kit multiplexer instance in ``reset_sync``, which
synthesis keeps (commit 0f5a671). The clock-gate enables also lost their
reset terms, which had held each gate open while its domain was in reset
(commit 38d2fb0); an asynchronous reset needs no clock, and the testbench now
gives the reset synchronizers a first short pulse so that an edge-driven
simulation sees each asynchronous reset fall.

On the placed netlist of the new RTL the crossing check alone passed::

    PASS  crossings    18 of 18 items passed, 17 s

L13 then ran the flow to the final database. One Metal2 short between two
nets (at 895.6, 1088.3) stayed through four calls of the router, which now
takes the wires of the nets in such a marker off and routes them again from
the third call (commit f40f0d6); the route closed in that call.

S2, the whole run of L13, was stopped after its first 24 checks had passed,
crossings among them (18 of 18), because the GDS merge had shown that the
seal ring lay 70 um outside the die of the database: the GDS was 2,304 um
square while the DEF and the LEF view said 2,164 um. L14 keeps a 70 um band
for the ring at the die's edge (commit f45e99c), so the three outlines agree,
and S3 is the whole run of L14. The nine deliberate faults of the own checks
were registered with sign-off (commit 7cee173); in a run of that check alone
each made its check fail::

    PASS  faults       9 of 9 items passed, 85 s

S3 failed antenna on two nets, and was stopped once its other checks up to
power had passed (21 of them)::

    FAIL  antenna      0 of 1 items passed, 54 s
            fail nets: 2 nets break an antenna rule: net2176 on Metal4 at
            u_core.g_table_sram[1].u_sram.u_macro/A_BIST_ADDR[2] (ratio 346.54, at most
            200.00), net8407 on Metal2 at u_core.g_table_sram[0].u_sram.u_macro/A_BIST_ADDR[3]
            (ratio 213.29, at most 200.00)

Both nets run from the BIST to a table SRAM's address pin. The router's own
antenna check had reported none, as it counts no gate on some layers of the
memories' input pins, so its repair left them, and the cut of Metal2 in the
halos (L12) had only moved the long run to Metal4. The ECO stage now counts
antennas with OpenROAD's check, the one sign-off runs, on a DEF of the routed
database, gives each net that breaks a rule a diode that the legalizer puts
beside the memory's halo, routes the net again, and counts once more (commit
5c0af8b). On L14 it placed four diodes for the two nets, the router closed
in one call, and sign-off's antenna check then passed with the slack
unchanged::

    eco: 2 nets break an antenna rule as sign-off counts it: net2176 net8407
    eco: 4 diodes for 2 nets
    PASS  slack        60 of 60 items passed, 80 s

The same run showed that a failing layout stage did not stop make, because
each recipe went on after the failure; the L13 marker had stopped the router
stage without stopping make. The recipes now exit on a failure. L15 was the
final layout until L16, and S4 its whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S4
   * - setup slack, worst mode and corner (ns)
     - +0.721
     - +0.591
   * - hold slack (ns)
     - +0.098
     - +0.104
   * - crossings
     - fail, 17 of 18
     - pass, 18 of 18
   * - DRC markers on the GDS
     - 0
     - 0
   * - LVS
     - pass
     - pass
   * - static IR drop at load (%)
     - 0.065
     - 0.061
   * - power of the workload (mW)
     - 22.10
     - 21.93
   * - logic cells at synthesis
     - 31,670
     - 31,911

S4 ended with this verdict::

    SIGNOFF PASS muslin: 30 passed; not applicable: frozen, rebuilt, levels, record


What neither run judges: glitch power (the activity has no cell delays), the
inside of the SRAMs and pads (black boxes to the decks), and the pads' own
current in the IR drop. The own checks of the targets that sign-off does not
measure ran on the same final database with ``make own-checks``.
