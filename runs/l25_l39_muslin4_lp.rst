Muslin-PRP4 power revision: layouts L25 to L39
==============================================

The power revision (level ``muslin4_lp``) was laid out fifteen times on
Muslin-PRP4's outline, pad ring and floorplan. Each layout was judged by
sign-off's power check in the workload's window (375.2 to 446.2 us, typical
corner) against L23's 43.55 mW of standard cells (B1,
``runs/power_baseline_muslin4.rst``), and by the insertion of both pad edges
and the flow's timing at the clock-tree and ECO stages. L25 to L29 chose the
gates and the balancing of the trees; L27, their best, then failed the
insertion limit on the filled extraction, and L30 to L39 went after that. L38
is the closed layout.

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 13 17 22

   * - Run
     - RTL and clock tree
     - Standard cells in the window (mW)
     - Insertion, slow, falling pad edge, nominal (ns)
     - Flow after the ECO stage: setup func / shift, hold (ns)
     - Outcome
   * - L25
     - 21 gates (0e6b0ca); L23's tree settings, balanced up to the slowest
       tree with ``buf_2`` cells
     - 31.76 (-27.1%)
     - 3.249
     - +0.431 / +0.299, +0.029
     - power met; insertion about 3.52 ns with the fill's load, over the
       limit
   * - L26
     - 41 gates (the 21, and 20 more in the engine's channel chains); the
       register-level gates on a branch of their own from the root
     -
     - 3.663 at the clock-tree stage (L25: 3.616)
     -
     - stopped: one Metal2 marker between two nets stayed after six router
       calls
   * - L27
     - 21 gates; trees balanced 0.15 ns under the slowest, padded with pairs
       of ``inv_2`` (3baf9f8)
     - 31.76 (-27.1%)
     - 3.142
     - +0.899 / +0.698, +0.048
     - kept; then 3.558 ns on the filled extraction, over the limit
   * - L28
     - as L27, balanced 0.30 ns under the slowest
     - not run
     - 3.138
     - +0.806 / +0.634, +0.023
     - no gain: the latest pin is in a gated group; less hold margin
   * - L29
     - 41 gates, balanced 0.30 ns under the slowest
     - 28.45 (-34.7%)
     - 3.295 (flow report 3.460)
     - +0.800 / +0.846, +0.038
     - not kept: about 3.57 ns with the fill's load

The insertion column is release 2.0's nominal check on the flow's
extraction. With the fill's load and the slow RC scale, L23 read 0.274 ns more
(I1, ``runs/insertion_filled_muslin4.rst``), which is the increment used for
L25 and L29 above. L27's own figure on the filled extraction was 3.558 ns.

L25 met the power goal with the first patch, but its latest pin edge lay in
the tree of the root gate ``u_gate_corr``, which kept only the 96 tone-table
output registers. The registers behind the new gates made up most of the
ungated branch's sinks and raised its mean arrival from 2.544 ns (L23) to
2.795 ns at slow. Balancing the five root gates' trees up to that mean put up
to 0.7 ns of ``buf_2`` cells ahead of them, whose falling edge is slower than
their rising edge, so those trees ended 0.1 ns above the gated groups on the
falling edge::

   3.249 3.233 3.242    96 u_core.u_clock_reset.u_gate_corr.u_cell
   3.210 3.195 3.202   285 u_core.u_clock_reset.u_gate_reg.u_cell
   3.128 3.097 3.108    64 u_core.u_phase_engine.u_reference_store.g_reference_gate[0].u_gate.u_cell
   3.078 3.038 3.060   576 u_core.u_phase_engine.u_gate_input.u_cell

(latest, earliest and mean falling-edge arrival in ns, clock pins, and the last
gate above them, on L25's final extraction.)

L27 stops the balancing 0.15 ns under the slowest tree's mean and pads with
pairs of inverters. The root gates' trees then end below the gated groups,
and the latest pin is a reference register behind
``g_reference_gate[0]`` (3.142 ns). The skew left between root-gated and
gated registers is taken by timing repair, and the flow's setup slack rose
from +0.431 to +0.899 ns. A larger margin (L28) moved the latest pin by only
4 ps and left less hold margin.

The filled extraction
---------------------

L27's own checks, with the level's insertion check on the filled extraction
at the slow RC scale (I1's method, ``runs/insertion_filled_muslin4.rst``),
failed::

   insertion: slow   fall     3.142   3.241   3.558
   insertion: 83 pin edges over 3.5 ns (filled)
   CHECK insertion FAIL 3.558ns 3.5ns

The columns are nominal, scaled and filled. The fill added 0.317 ns to the
latest pin, against 0.218 ns on L23. Timed by the tree above each pin, every
register on the ungated branch lay between 3.39 and 3.56 ns, spare flops and
the few ungated registers latest, because the tree builder delays them to
the registers behind the gates; the root gates' trees ended 0.15 ns or more
under them. The fill's load slowed each of the dozen stages by about 0.03 ns,
so only a whole stage less on the ungated branch would do. The layouts below
ran the whole flow, the fill and the level's insertion check on L25's RTL
(21 gates) unless named.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 12 16 14

   * - Run
     - Change against L27
     - Flow report (ns)
     - Filled, slow fall (ns)
     - Setup func / shift (ns)
     - Outcome
   * - L30
     - trunk head and the ungated branch's root on ``buf_16``
     - 3.415
     -
     - +0.361 / +0.222
     - slower: the larger input loads the pad
   * - L31
     - as L30, slew aim 0.12 ns
     - 3.407
     -
     - +0.607 / +0.293
     - slower
   * - L32
     - non-default rule on the trees' root nets
     - 3.288
     - 3.539
     - +0.897 / +0.697
     - 0.019 ns gained
   * - L33
     - non-default rule on half the levels
     - 3.279
     - 3.553
     - +0.863 / +0.712
     - 0.005 ns gained
   * - L34
     - skew limit of 0.3 ns on the upper trees
     - 3.461
     - 3.615
     - +0.899 / +0.762
     - slower
   * - L35
     - 48 gates: one for each mixer, each tone's sums and dump, and each
       table's dump copy
     - 3.830 at the clock-tree stage
     -
     -
     - stopped: router markers left after six calls
   * - L36
     - buffers at most 300 um apart, rule on root nets
     - 3.587
     - 3.796
     - +0.794 / +0.496
     - slower
   * - L37
     - slew aim 0.10 ns, rule on root nets
     - 3.404
     - 3.559
     - +0.807 / +0.654
     - no gain
   * - L38
     - the ungated branch from the trunk ahead of the tail buffer (26ac161)
     - 3.136
     - 3.398
     - +0.894 / +0.768
     - kept: 2.987 ns nominal, 3.398 ns filled
   * - L39
     - as L38, rule on root nets
     - 3.134
     -
     - +0.901 / +0.777
     - stopped at the fill, no gain in the flow report

The ungated branch's root buffer hung from the root net behind the trunk's
tail buffer, the root gates beside it. From the trunk net, ahead of the tail,
the branch skips that stage, while the root gates' trees keep it and are
balanced to the branch as before. Its mean arrival at slow fell from 2.795 to
2.625 ns at the clock-tree stage and the latest falling edge on the filled
extraction from 3.558 to 3.398 ns, with the timing of L27. The filled figure
of L38's build in the level's folder is in S11's record.

Clock-tree trials
-----------------

The trials below ran only the clock-tree stage, or were stopped after it, on
the placed databases of the RTL named by their gate count, and were judged by
the flow's own insertion report at slow, which reads about 0.3 ns above the
routed figure (L27: 3.626 ns).

.. list-table::
   :header-rows: 1
   :widths: 6 12 52 14

   * - Trial
     - Gates
     - Tree
     - Falling edge, latest (ns)
   * - K1
     - 41
     - own branch from the root for the register-level gates, their trees
       rooted on ``buf_4``
     - 3.711
   * - K2
     - 41
     - as K1, rooted on ``buf_8``
     - 3.648
   * - K3
     - 41
     - ungated branch, inverter pairs
     - 3.731
   * - K4
     - 41
     - ungated branch, ``buf_2`` (L23's settings)
     - 3.714
   * - K5
     - 21
     - ungated branch, inverter pairs
     - 3.639
   * - K6
     - 21
     - own branch, the ten gates of more than 64 registers beside the root
     - mean 3.038 on the gated branch (L25: 2.795)
   * - K7
     - 41
     - as K6, 16 gates beside the root
     - mean 2.862
   * - K8
     - 21
     - inverter pairs, 0.15 ns under the slowest (L27)
     - 3.626
   * - K9
     - 21
     - 0.30 ns under the slowest (L28)
     - 3.624
   * - K10
     - 41
     - 0.30 ns under the slowest (L29)
     - 3.691
   * - K11
     - 21
     - the upper trees built without the gates' insertion delays
     - 4.103
   * - K12
     - 21
     - clock nets on Metal3 and Metal4
     - 4.300
   * - K13
     - 21
     - only ``inv_8`` and ``inv_16`` in the trees
     - 3.719
   * - K14
     - 21
     - the tree builder allowed to copy clock gates
     - 3.626, no copy made
   * - K15
     - 27
     - one gate for each channel of the correlator's groups and of the
       engine's dump copy
     - 3.713
   * - K16
     - 21
     - own branch from the root for the register-level gates
     - 3.836

A branch of its own from the root (K1, K2, L26) did not shorten the gated
registers' path: the gate and the ``buf_16`` at the root of its tree add about
0.33 ns wherever the gate stands, and the tree that reaches gates spread over
the core adds three more stages. A gate beside the root (K6, K7) needs a tree
from the core's middle out to its registers, which was longer still. More,
smaller groups (K15, L35) deepened the tree that reaches the gates more than
they shortened the trees behind them. The options of the trials other than
L38's were taken out of the flow again.

Power by unit
-------------

Sign-off's per-instance report, split with ``scripts/power_split.py``, mW in
the window:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Unit
     - L23
     - L27
     - L29
   * - correlator
     - 18.04
     - 12.85
     - 12.90
   * - phase engine
     - 17.93
     - 11.26
     - 7.70
   * - tone generator
     - 3.14
     - 3.29
     - 3.11
   * - spare groups
     - 1.77
     - 1.63
     - 1.74
   * - other units
     - 2.67
     - 2.73
     - 3.00
   * - standard cells
     - 43.55
     - 31.76
     - 28.45
   * - registers / clock tree and gates / other logic
     - 25.55 / 9.84 / 8.16
     - 17.10 / 7.63 / 7.03
     - 13.53 / 8.13 / 6.80

The correlator's other logic fell by 1.06 mW because the mixers' operands
and products now hold between samples. L29's extra 3.3 mW came from the
engine's channel chains, whose registers fell by a further 3.6 mW while the
clock tree and gates rose by 0.5 mW. The tone generator, the spare groups and
the remaining units changed by less than 0.2 mW each.

Not checked
-----------

- L26, L28, L30, L31, L35, L39 and the trials K1 to K16 were not timed on the
  filled extraction.
- Sign-off's power check ran on L25, L27 and L29 only; L38's is S11's
  (31.709 mW), and the other layouts changed only the clock tree.
- L29's mutant run (on its 41-gate RTL) left three survivors in all
  draws and four in control logic; it was not taken further.
