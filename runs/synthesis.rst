Synthesis trials and the tone count
===================================

The whole chip was synthesized flat at the slow corner with ``NUM_TONES`` at
3, 4 and 5 (runs T3, T4 and T5), because the Muslin-PRP hand-off sheet
(Function) accepts any tone count from 3 to 5 after trial synthesis and
estimates about 32,000 cells. The counts include pads and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - ``NUM_TONES``
     - Cells
     - SRAMs
     - Against 32,000
   * - T3
     - 3
     - 34,608
     - 8
     - +8%
   * - T4
     - 4
     - 37,772
     - 10
     - +18%
   * - T5
     - 5
     - 45,403
     - 12
     - +42%

T4 holds 35,254 logic cells without buffers and ties, 2,442 buffers and 5,872
flops. At three tones the logic without buffers comes to about 32,300 cells,
so three tones come nearest the estimate and every count stays within the
specification's ceiling of 64,000. ``NUM_TONES`` was set to 3 in commit
c4d725c, and the test cases were generated again at three tones. The chip then
holds six range-walk SRAMs and the two buffer banks.

A second trial at four tones kept the units apart to show where the cells
went. The phase engine came to 17,138 cells against an estimate of 8,000,
mostly in registers, and the correlator to 13,039 against 11,000. The
specification (Units) lists every unit with its count and estimate.

.. list-table:: Synthesis before and after the choice
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Register-level clock gates
   * - T4, RTL as first written
     - 37,772
     - 5,872
     - not recorded
   * - T3
     - 34,608
     - not recorded
     - not recorded
   * - RTL of commit 9edd99a (L11, L12)
     - 33,861
     - 5,269
     - 19

The trials' own timing estimates were not used for the choice. With wire
estimates from the technology LEF, T3 estimated -1.12 ns and T5 -1.21 ns, both
on a CORDIC iteration path of the phase engine. The placed three-tone design
met setup by +0.552 ns with ideal clocks (L1), and the routed one by +0.721 ns
(L12, sign-off run layout_final3). No layout was made at five tones, so the five-tone floorplan
of the specification is unchecked, and the tone-count test covers four and five
tones at RTL only.
