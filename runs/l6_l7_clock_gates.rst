L6 and L7: register-level clock gates without a tree
====================================================

L6 laid out the RTL that put the register groups of the ungated branch behind
clock gates for idle power (``idle_power.rst``). Synthesis gave 16
register-level gates on the ungated branch and 8 behind the ADC clock mux. The
clock tree was built only on the nets that ``flow/cts.tcl`` listed, the root
gates, test muxes and ungated branch, so the nets behind the new gates got no
tree at all. L6 was stopped after the clock-tree stage with these figures at
slow:

.. list-table::
   :header-rows: 1

   * - Figure
     - L6
   * - Fanout of an untreed gate output
     - up to 64
   * - Slew at registers behind it
     - 2.65 ns
   * - Mean arrival on the ungated branch
     - 3.55 ns
   * - Insertion, rising and falling pad edge
     - 3.75 ns and 4.44 ns

Both insertion figures were beyond the 3.5 ns that the specification allows
from the pad. Every clock gate's output net is now found by its cell
(``sg13g2_slgcp_1``) and gets a tree, and the balancing counts the registers
behind the register-level gates.

L7 built those trees. The ungated branch, now 173 registers and 19
register-level gates, had the registers behind the gates about 0.5 ns after
the rest, because each tree above a gate was balanced without the time below
it. Slow rise ran from 1.72 to 2.85 ns, and the falling pad edge reached the
rising-edge registers at 3.655 ns, still over the limit, although timing met
after routing (+0.535 ns setup and +0.020 ns hold in the flow).

L8 builds the trees behind the 19 register-level gates first, in a call of
their own, so that the trees above them are balanced on the time behind each
gate, and the balancing chains round to the nearer buffer step. The script
says so beside the call (``flow/cts.tcl``)::

   # IHP's Liberty allows a fanout of 8, on clocks too. The trees behind the register-level gates
   # come first, so that the trees above count the time behind each gate when they are balanced.

.. list-table:: Insertion from the pad at slow, late derate and board driver included
   :header-rows: 1

   * - Run
     - Rising pad edge (ns)
     - Falling pad edge, rising-edge registers (ns)
     - Balancing buffers
   * - L6
     - up to 3.75
     - up to 4.44
     - not recorded
   * - L7
     - 1.72 to 2.85
     - 3.655
     - not recorded
   * - L8
     - 2.08 to 2.60
     - 3.42
     - 18
   * - L12
     - 2.01 to 2.53
     - 2.64 to 3.29
     - 12

The L12 figures are those of the flow after the ECO stage, and the repeat of
L12 logs the same (``build/flow/logs/eco.log``)::

   eco: insertion slow rise -> rise 2.013 to 2.529 ns
   eco: insertion slow fall -> fall 2.644 to 3.293 ns

The project's own insertion check times only the edge at which each register
takes its clock, without the derate. On the final database it reads 2.409 ns
from the rising pad edge and 1.858 ns from the falling pad edge at the
``port_clk`` flop (``build/checks/insertion.log``). The falling pad edge at the
rising-edge registers, the figure that crossed the limit in L6 and L7, is
therefore held only by the flow's own report. L6 and L7 were not taken through
sign-off, so all their figures are the flow's own.
