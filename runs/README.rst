Runs
====

Muslin-PRP was taken from its first synthesis to the final routed layout in the
runs below, listed in the order in which they were made. T3, T4 and T5 are the
synthesis trials at three, four and five tones, P0 is the first placement, L1
to L17 are the layout runs at three tones, S1 to S5 are whole sign-off runs of
the final layout of their time, F1 and F2 are the fill coupling estimates, and
R1 is the release run on a clean rebuild. Release 1.1 adds L18, the metal-only
ECO on L17, its whole sign-off run S6, its fill coupling estimate F3 and its
release run R2, and R3, release 1.0's sign-off on the same build after R2.
Muslin-PRP4, the four-tone chip, adds its first synthesis T6, its layouts L19
and L20 with their whole sign-off runs S7 and S8, and R4, the rebuild of
releases 1.0 and 1.1 after its changes. Its closure adds P1 to P3, the
floorplan trials for the banks' read registers at global route, the layouts
L21 to L23 (L23 is the closed layout), R4b, the rebuild of releases 1.0 and
1.1 after the closure's flow changes, L24, a probe with the table columns at
L19's place, and S9a and S9, the whole sign-off runs of L23. R5a and R5 are
the release runs of 2.0. The four-tone bench is recorded in ``m4_bench.rst``
without a run number. Muslin-PRP4's power revision (release 2.1, level
``muslin4_lp``) adds B1, the power split of L23 in the workload's window, I1,
the insertion check on L23's filled extraction, the layouts L25 to L39 (L38 is
the closed layout) and the clock-tree trials K1 to K16, M1, the mutant run on
its first RTL, W5a to W5i, the trials of ``port_ready``'s hold delay, and S10
and S11, the whole sign-off runs of L27 and L38, and R4c, the rebuild of
releases 1.0, 1.1 and 2.0 after its changes. Release 2.1 adds Q1, the own idle
check on L23 for the integration notes, and R6, the release run of 2.1 with
the rebuild and sign-off of releases 1.0, 1.1 and 2.0 from its commit.
Muslin-PRP5, the five-tone chip (level ``muslin5``), adds its first synthesis
T7, its layouts L40 to L43, the clock-tree trials K17 to K36 and the column
trials P4 to P6, the whole sign-off runs S12 of L42 and S13 of L43, B2, the
power split of S12 against release 2.1, and R7 and R8, the rebuilds of
releases 1.0 to 2.1 after its changes to the shared scripts, and E1, a
rebuild of L43 on which sign-off's extraction and the fill were tried again.
Its bench at five tones is recorded in ``m5_bench.rst`` without a run number.

Slacks are in ns, the worst over the three modes, setup at the slow corner and
hold at slow and fast. Where two figures are given, the first is the flow's own
timing at the end of the stage reached and the second comes from a sign-off
run on the same layout, which the run's record names. The flow's hold figures
of L10 and L12 include the 0.1 ns hold margin that the flow keeps at SRAM
inputs (L10 reads +0.072 without it). Overflow is that of global routing, and
DRC counts the router's markers left after detailed routing. Cell area counts
standard cells without fill and decap, and utilization counts standard cells
and SRAMs over the core. The stage logs under ``build/flow/logs`` that the
records quote come from a repeat of L12 from the floorplan on the same
netlist, which wrote the same final DEF. An empty cell is a figure that the
stage reached does not give or that was not recorded.

.. list-table::
   :header-rows: 1
   :widths: 4 5 16 13 6 13 6 5 10 6 16

   * - No.
     - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Util.
     - Commit
   * - 1
     - P0
     - placed, 4 tones, ideal clocks
     - +0.374 func, -0.885 shift
     -
     -
     -
     -
     -
     -
     - ad4950b (fix 55ddaa0)
   * - 2
     - T3
     - synthesis, 34,608 cells
     -
     -
     -
     -
     -
     -
     -
     - c4d725c
   * - 2
     - T4
     - synthesis, 37,772 cells
     -
     -
     -
     -
     -
     -
     -
     - c4d725c
   * - 2
     - T5
     - synthesis, 45,403 cells
     -
     -
     -
     -
     -
     -
     -
     - c4d725c
   * - 3
     - L1
     - placed, early sign-off, ideal clocks
     - +0.552
     - 0
     - -0.470 (no tree)
     -
     -
     - 644,909
     - 52.3%
     -
   * - 4
     - L2
     - clock tree trials on L1
     - -0.29 to +0.46
     -
     -
     -
     -
     -
     -
     -
   * - 5
     - L3
     - clock tree
     - +0.282
     - 0
     - +0.051
     -
     -
     -
     -
     -
   * - 6
     - L4
     - routed
     - +0.607 (sign-off only)
     - 0
     - +0.054 (sign-off only)
     - 0
     - 86
     -
     -
     -
   * - 7
     - L5
     - final
     - +0.699 / +0.696
     - 0
     - +0.046 / +0.110
     - 0
     - 0
     - 673,487
     - 53.4%
     -
   * - 8
     - L6
     - clock tree, stopped
     - +0.033
     - 0
     - +0.050
     -
     -
     - 661,489
     - 53.2%
     -
   * - 9
     - L7
     - final
     - +0.535
     - 0
     - +0.020
     - 0
     - 0
     - 665,335
     - 53.4%
     -
   * - 10
     - L8
     - final
     - +0.690 / +0.767
     - 0
     - +0.007 / +0.084
     - 0
     - 0
     - 666,170
     - 53.5%
     -
   * - 11
     - L9
     - final
     - -1.287
     - -79.9
     - +0.077
     - 0
     - 0
     - 667,093
     - 53.5%
     -
   * - 12
     - L10
     - final
     - +0.702 / +0.767
     - 0
     - +0.007 / +0.084
     - 0
     - 0
     - 666,168
     - 53.4%
     -
   * - 13
     - L11
     - final
     - +0.624 / +0.732
     - 0
     - +0.000 / +0.085
     - 0
     - 0
     - 675,173
     - 53.8%
     - RTL 9edd99a
   * - 14
     - L12
     - final
     - +0.702 / +0.721
     - 0
     - +0.062 / +0.098
     - 0
     - 0
     - 677,254
     - 53.8%
     - 8bad1ad and d5cab13, RTL 9edd99a
   * - 15
     - S1
     - whole sign-off of L12 (filled database)
     - +0.721
     - 0
     - +0.098
     - 0
     - 0
     - 677,254
     - 53.8%
     - 3bf0150 less the crossing fix
   * - 16
     - L13
     - final after the crossing fix
     - +0.305 flow
     - 0
     - +0.001 flow (with the 0.1 ns memory margin)
     - 0
     - 0 (third call)
     - 672,705
     - 53.7%
     - 3bf0150
   * - 17
     - S2
     - whole sign-off of L13, stopped after 24 checks had passed (crossings
       18 of 18), for L14
     - sign-off slack passed
     - 0
     - sign-off slack passed
     - 0
     - not run
     -
     -
     - 3bf0150
   * - 18
     - L14
     - final with the seal-ring band in the die
     - +0.685 flow
     - 0
     - +0.022 flow (with the 0.1 ns memory margin)
     - 0
     - 0
     - 674,991
     - 53.8%
     - f45e99c
   * - 19
     - S3
     - whole sign-off of L14, stopped after 22 checks: antenna failed on 2
       nets, the other 21 passed
     - sign-off slack passed
     - 0
     - sign-off slack passed
     - 0
     - not run
     -
     -
     - 7cee173
   * - 20
     - L15
     - final with the antenna ECO
     - +0.685 flow
     - 0
     - +0.022 flow (with the 0.1 ns memory margin)
     - 0
     - 0
     - 675,013
     - 53.8%
     - 5c0af8b
   * - 21
     - S4
     - whole sign-off of L15
     - +0.591
     - 0
     - +0.104
     - 0
     - 0
     - 675,013
     - 53.8%
     - 5c0af8b
   * - 22
     - L16
     - final, frozen outline, SRAM read nets kept from repair
     - +0.896 flow, +0.876
     - 0
     - +0.070 flow (with the 0.1 ns memory margin), +0.095
     - 0
     - 0
     - 674,982
     - 53.8%
     - bf1d28d (record 1fa5574)
   * - 23
     - F1
     - fill coupling estimate on L15 (own check, 71.2 pF of fill load
       derived, 25.7 pF extracted as grounded wires)
     - +0.464 (+0.517 grounded)
     -
     - +0.065 (+0.083 grounded)
     -
     -
     -
     -
     - 6ecfc1f
   * - 24
     - L17
     - final, L16's flow on the correlator's overrun fix (ebeff60)
     - +0.255 flow, +0.293
     - 0
     - +0.034 flow (with the 0.1 ns memory margin), +0.101
     - 0
     - 0
     - 673,260
     - 53.7%
     - 884b7c9
   * - 25
     - S5
     - whole sign-off of L17, record renewed
     - +0.293
     - 0
     - +0.101
     - 0
     - 0
     - 673,260
     - 53.7%
     - 884b7c9 (record e593c56)
   * - 26
     - F2
     - fill coupling estimate on L17 (own check)
     - +0.136
     -
     - +0.078
     -
     -
     -
     -
     - 884b7c9
   * - 27
     - R1
     - release run on a clean rebuild of L17 (``make signoff``), 31 passed
     - +0.293
     - 0
     - +0.101
     - 0
     - 0
     - 673,260
     - 53.7%
     - e593c56

   * - 28
     - L18
     - release 1.1, metal-only ECO on L17: 18 spares, 41 nets routed again
     - +0.257 flow, +0.296
     - 0
     - +0.085 flow, +0.102
     - 0
     - 0
     - 673,260
     - 53.7%
     - f14ff2c
   * - 29
     - S6
     - whole sign-off of L18 on the 1.1 configuration, record of ``muslin_eco``
     - +0.296
     - 0
     - +0.102
     - 0
     - 0
     - 673,260
     - 53.7%
     - f14ff2c (record 2b0064d)
   * - 30
     - F3
     - fill coupling estimate on L18 (own check)
     - +0.139
     -
     - +0.078
     -
     -
     -
     -
     - f14ff2c

   * - 31
     - R2
     - release run of 1.1 on a clean rebuild of L17 and L18 (``make signoff-eco``), 32 passed
     - +0.296
     - 0
     - +0.102
     - 0
     - 0
     - 673,260
     - 53.7%
     - 2b0064d
   * - 32
     - R3
     - release 1.0's ``make signoff`` on R2's build after the 1.1 build, 31 passed
     - +0.293
     - 0
     - +0.101
     - 0
     - 0
     - 673,260
     - 53.7%
     - 2b0064d
   * - 33
     - T6
     - synthesis of Muslin-PRP4, four tones, 38,083 cells
     - -
     - -
     - -
     - -
     - -
     - 588,270 at synthesis
     - -
     - 0deb059
   * - 34
     - L19
     - Muslin-PRP4, first full pass to GDS and hand-off views
     - +0.705 flow
     - 0
     - +0.023 flow
     - 0
     - 0
     - 768,202
     - 54.2%
     - 0deb059
   * - 35
     - S7
     - whole sign-off of L19, failed on the three-tone bench, the floorplan faults and the record
     - +0.467
     - 0
     - +0.107
     - 0
     - 0
     - 768,202
     - 54.2%
     - b662e90
   * - 36
     - L20
     - Muslin-PRP4, final with the table columns centred on the core
     - +0.246 flow, +0.329
     - 0
     - +0.024 flow, +0.099
     - 0 (one edge one track over its adjusted capacity)
     - 0
     - 758,445
     - 53.8%
     - 6c006f9
   * - 37
     - S8
     - whole sign-off of L20 with the four-tone bench, record of ``muslin4``, 30 passed
     - +0.329
     - 0
     - +0.099
     - 0
     - 0
     - 758,445
     - 53.8%
     - b88fab9
   * - 38
     - R4
     - releases 1.0 and 1.1 rebuilt after Muslin-PRP4's changes, netlists and DEFs equal to R1's and R2's, no GDS layer changed
     - -
     - -
     - -
     - -
     - -
     - 673,260
     - 53.7%
     - 57056fd (also 0deb059, 5126478)
   * - 39
     - P1
     - Muslin-PRP4 baseline for the bank-register trials, global route, fill load in the estimates
     - +0.446 flow
     - 0
     - +0.061 flow
     - 0
     - -
     - 
     - 
     - b7beea5
   * - 39
     - P2
     - trial A, 10 um halo at the outer ends of both columns, global route
     - +0.419 flow
     - 0
     - +0.089 flow
     - 1 track on one edge, free tracks left
     - -
     - 
     - 
     - b7beea5 with an uncommitted change
   * - 39
     - P3
     - trial B, 30 um halo at the outer ends of the low-gain column, global route, not kept
     - +0.384 flow
     - 0
     - +0.074 flow
     - 1 track on one edge, free tracks left
     - -
     - 
     - 
     - b2e6bb4
   * - 40
     - L21
     - Muslin-PRP4, final, fill load in the estimates, buffer trees
     - +0.253 flow
     - 0
     - +0.025 flow
     - 
     - 0
     - 
     - 
     - b7beea5
   * - 41
     - L22
     - final, inverter trees
     - +0.190 flow
     - 0
     - +0.036 flow
     - 
     - 0
     - 
     - 
     - f94b259 without the gate move (not committed)
   * - 42
     - L23
     - final, inverter trees with each register-level gate among its registers (the closed layout)
     - +0.232 flow, +0.427
     - 0
     - +0.041 flow, +0.098
     - 0
     - 0
     - 768,573
     - 54.2%
     - c8caf54
   * - 43
     - R4b
     - releases 1.0 and 1.1 rebuilt after the closure's flow changes, netlists and DEFs equal to R1's and R2's, no GDS layer changed
     - -
     - -
     - -
     - -
     - -
     - 673,260
     - 53.7%
     - 717e6a7
   * - 44
     - S9a
     - whole sign-off of L23, failed on the fault check (the floorplan check's chain-end rule on inverter trees)
     - +0.427
     - 0
     - +0.098
     - 0
     - 0
     - 768,573
     - 54.2%
     - c181f6a
   * - 45
     - L24
     - probe, not signed off: L23's flow with the table columns at L19's centre
     - +0.314 flow
     - 0
     - +0.054 flow
     - 0
     - 1 after the route stage, 0 after the ECO stage
     - 770,536
     - 54.3%
     - c181f6a with the probe's outline and settings
   * - 46
     - S9
     - whole sign-off of L23 with ``--record``, SIGNOFF PASS muslin4
     - +0.427
     - 0
     - +0.098
     - 0
     - 0
     - 768,573
     - 54.2%
     - f0facba
   * - 47
     - R5a
     - release run of 2.0 on a clean rebuild, in a folder without the shared lock: SIGNOFF PASS muslin4, lock not applicable
     - +0.427
     - 0
     - +0.098
     - 0
     - 0
     - 768,573
     - 54.2%
     - 9217c4a
   * - 48
     - R5
     - release run of 2.0 on a clean rebuild beside the project: SIGNOFF PASS muslin4 with the release bars, 31 passed; releases 1.0 and 1.1 rebuilt from the same commit
     - +0.427
     - 0
     - +0.098
     - 0
     - 0
     - 768,573
     - 54.2%
     - 9217c4a
   * - 49
     - B1
     - sign-off's power check on L23 in the workload's window, split by unit: 43.55 mW of standard cells
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 3e2950e
   * - 50
     - I1
     - the level's insertion check on L23's filled extraction: 3.256 ns at slow, falling edge
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 2739dd1
   * - 51
     - L25
     - power revision, 21 gates, L23's tree settings: 31.76 mW, insertion 3.249 ns nominal
     - +0.299
     - 0
     - +0.029
     - 1 track
     - 0
     - 742,389
     - 53.2%
     - 0e6b0ca
   * - 52
     - L26
     - 41 gates, register-level gates on a branch of their own: stopped at detailed routing
     - -
     - -
     - -
     - -
     - 1
     - -
     - -
     - 0e6b0ca with the 41-gate patch
   * - 53
     - L27
     - 21 gates, trees balanced 0.15 ns under the slowest with inverter pairs: 31.76 mW, 3.142 ns nominal, 3.558 ns filled
     - +0.698
     - 0
     - +0.048
     - 1 track
     - 0
     - 747,678
     - 53.4%
     - 3baf9f8
   * - 54
     - L28
     - as L27, 0.30 ns under the slowest: 3.138 ns nominal
     - +0.634
     - 0
     - +0.023
     - 1 track
     - 0
     - 747,656
     - 53.4%
     - 3baf9f8 with the margin 0.30
   * - 55
     - L29
     - 41 gates, 0.30 ns under the slowest: 28.45 mW, 3.295 ns nominal
     - +0.800
     - 0
     - +0.038
     - 1 track
     - 0
     - 735,398
     - 53.0%
     - 3baf9f8 with the 41-gate patch
   * - 56
     - M1
     - sign-off's coverage and mutant run on the level's RTL: 28 of 30 and 18 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 0e6b0ca
   * - 57
     - K1 to K16
     - clock-tree trials at the clock-tree stage (runs/l25_l39_muslin4_lp.rst)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 58
     - L30
     - as L27, trunk head and ungated root on buf_16: 3.415 ns in the flow's report
     - +0.222
     - 0
     - +0.037
     - 1 track
     - 0
     - 750,314
     - 53.5%
     - 3baf9f8 with trial settings
   * - 59
     - L31
     - as L30, slew aim 0.12 ns: 3.407 ns
     - +0.293
     - 0
     - +0.044
     - 1 track
     - 0
     - 755,681
     - 53.7%
     - 3baf9f8 with trial settings
   * - 60
     - L32
     - as L27, rule on the trees' root nets: 3.539 ns filled
     - +0.697
     - 0
     - +0.039
     - 1 track
     - 0
     - 747,524
     - 53.4%
     - 3baf9f8 with trial settings
   * - 61
     - L33
     - as L27, rule on half the levels: 3.553 ns filled
     - +0.712
     - 0
     - +0.044
     - -
     - 0
     - 747,527
     - 53.4%
     - 3baf9f8 with trial settings
   * - 62
     - L34
     - as L27, skew limit 0.3 ns on the upper trees: 3.615 ns filled
     - +0.762
     - 0
     - +0.026
     - 1 track
     - 0
     - 744,693
     - 53.3%
     - 3baf9f8 with trial settings
   * - 63
     - L35
     - 48 gates, one for each mixer and each tone's sums and dump: stopped at detailed routing
     - -
     - -
     - -
     - -
     - 1
     - -
     - -
     - 3baf9f8 with the 48-gate patch
   * - 64
     - L36
     - as L32, buffers at most 300 um apart: 3.796 ns filled
     - +0.496
     - 0
     - +0.029
     - 1 track
     - 0
     - 759,457
     - 53.9%
     - 3baf9f8 with trial settings
   * - 65
     - L37
     - as L32, slew aim 0.10 ns: 3.559 ns filled
     - +0.654
     - 0
     - +0.054
     - 2 tracks
     - 0
     - 750,420
     - 53.5%
     - 3baf9f8 with trial settings
   * - 66
     - L38
     - the ungated branch from the trunk ahead of the tail: 2.987 ns nominal, 3.398 ns filled (closed layout)
     - +0.768
     - 0
     - +0.031
     - 2 tracks
     - 0
     - 746,734
     - 53.4%
     - 26ac161
   * - 67
     - L39
     - as L38, rule on the trees' root nets: stopped at the fill
     - +0.777
     - 0
     - +0.036
     - -
     - 0
     - 746,811
     - 53.4%
     - 26ac161 with trial settings
   * - 68
     - S10
     - whole sign-off of L27 with --record: stopped in DRC when memory ran out, every check before passed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - c77f384
   * - 69
     - W5a to W5i
     - port_ready's hold delay off the half-cycle path, on L27 and L23 at the clock-tree and global-route stages
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 3baf9f8 with the procedure
   * - 70
     - S11
     - whole sign-off of L38 with --record, SIGNOFF PASS muslin4_lp: 30 passed
     - +0.874
     - 0
     - +0.112
     - 2 tracks
     - 0
     - 746,734
     - 53.4%
     - 26ac161
   * - 71
     - R4c
     - releases 1.0, 1.1 and 2.0 rebuilt on a clean clone after the power revision: 13 netlists and DEFs equal to R5's, release 2.0's GDS compared by layer
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 5456f81
   * - 72
     - Q1
     - the own idle-power check on L23's build, 9.5% (3.30 of 34.66 mW)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 0a969dd
   * - 73
     - R6
     - release run of 2.1 on a clean clone, SIGNOFF PASS muslin4_lp: 31 passed with the release bars; releases 1.0, 1.1 and 2.0 rebuilt and signed off from the same commit
     - +0.874
     - 0
     - +0.112
     - 2 tracks
     - 0
     - 746,734
     - 53.4%
     - d1dc4a3
   * - 74
     - T7
     - first synthesis at five tones, 39,840 cells, 647,719 um2 of standard cells
     - -
     - -
     - -
     - -
     - -
     - 647,719
     - -
     - 0716c71
   * - 75
     - L40
     - routed, columns at the core's middle, release 2.1's clock structure; two router markers left, stopped
     - +0.907 (placed)
     - 0
     - -
     - 1 track
     - 2
     - -
     - -
     - cbbbaae
   * - 76
     - K17 to K36
     - clock-tree stage alone on L40's and P6's placements, 3.404 to 4.108 ns insertion
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 04efeca
   * - 77
     - P4 to P6
     - columns one row north, two south, two north, through detailed routing
     - -
     - -
     - -
     - 2 tracks
     - 1, 0, 0
     - -
     - -
     - 04efeca
   * - 78
     - L41
     - final and filled, clock candidate B; insertion 3.160 ns (mark missed), 3.544 ns filled
     - -
     - -
     - -
     - 2 tracks
     - 0
     - -
     - -
     - 996f528
   * - 79
     - L42, S12
     - final and filled, candidate C; SIGNOFF FAIL muslin5: 28 passed (electrical, faults, record)
     - +0.507
     - 0
     - +0.091
     - 2 tracks
     - 0
     - 881,553
     - 52.8%
     - bb32a42
   * - 80
     - R7
     - releases 1.0 to 2.1 rebuilt after the floorplan scripts' change, 22 files equal, 0 of 57 GDS layers changed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - cbbbaae
   * - 81
     - L43, S13
     - L42 with the ECO stage's fanout repair; whole sign-off with --record, SIGNOFF PASS muslin5: 30 passed
     - +0.507
     - 0
     - +0.091
     - 2 tracks
     - 0
     - 881,568
     - 52.8%
     - fc21c78
   * - 82
     - R8
     - releases 1.0 to 2.1 rebuilt after the clock-tree and ECO options, 22 files equal, 0 of 57 GDS layers changed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - fc21c78
   * - 83
     - B2
     - power split of S12 in the workload's window against release 2.1's L38, standard cells 40.05 against 31.71 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - fc21c78
   * - 84
     - E1
     - L43 rebuilt; sign-off with --only parasitics,crossings, 2 passed; the unfilled DEF extracts to the filled DEF's parasitics
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 0e8477f

The three synthesis trials were one comparison, so they share a place in the
order, as do the three floorplan trials P1 to P3. The layout scripts were committed only with L12, so no commit is given
for L1 to L10, and L11 names only its RTL. S1 and S2 give sign-off's own
figures, with the DRC column counting the kit deck's markers on the GDS.

Records
-------

- ``synthesis.rst``: synthesis trials and the tone count (T3, T4, T5)
- ``first_placement.rst``: first placement and the shift-mode output strobe (P0)
- ``l1_signoff_views.rst``: the sign-off views and the bond pads (L1), with the
  placed picture
- ``l2_l3_clock_tree.rst``: clock tree trials and the first tree with repair (L2, L3)
- ``l4_first_route.rst``: first routed database, 86 router markers and antennas
  at SRAM pins (L4, L5)
- ``l6_l7_clock_gates.rst``: register-level clock gates without a tree (L6, L7, L8)
- ``l8_l10_port_pins.rst``: port pins on TopMetal2 and the extraction of the
  port pins (L8, L9, L10)
- ``l11_l12_table_antenna.rst``: the Metal2 antenna at a table pin and the hold
  repair of the ECO stage (L11, L12), with the congestion map and the final
  layout picture
- ``idle_power.rst``: idle power from 19.5% to 11.9% and 10.6%
- ``testbench_faults.rst``: the two register-bank faults that the testbench found
- ``mutants_coverage.rst``: mutant survivors, the ADC output window, the core
  bench's internal checks, and line and branch coverage
- ``timing_paths.rst``: worst paths of L15 by mode and corner (those of L17 are
  in ``s5_l17_signoff.rst``)
- ``s1_s2_signoff.rst``: the whole sign-off runs, the crossing fault of S1 and
  its fix, the router marker of L13, the seal-ring band of L14 and the antenna
  ECO of L15
- ``l16_frozen_outline.rst``: the frozen outline and pad ring, and the SRAM
  read nets kept from repair (L16)
- ``fill_coupling.rst``: the fill's load on the extracted parasitics, timed in
  every mode at slow and fast (F1, F2)
- ``overrun_window.rst``: the overrun poisoning window in cycles, the gap before
  the dump that the correlator missed, and its fix (ebeff60)
- ``bist_netlist.rst``: memory BIST with stuck SRAM cells on RTL and on the
  final netlist, the project's SRAM model, its gate-level fault and the BIST
  enable mutant
- ``handoff_views.rst``: the hand-off views, their port timing against flat
  timing on L15 and on L17
- ``s5_l17_signoff.rst``: the final layout L17 and its whole sign-off run S5
- ``r1_release.rst``: the release run R1 on a clean rebuild
- ``l18_eco.rst``: release 1.1's ECO (L18): the spares, their reach, the reset
  fanout, timing at placement and routed, the equivalence reference, the mask
  layers that change, release 1.0's hashes and the own checks (F3)
- ``s6_l18_signoff.rst``: the whole sign-off run S6 of L18, against S5
- ``r2_release.rst``: the release run R2 of 1.1 on a clean rebuild, against S5,
  and release 1.0's sign-off after it (R3)
- ``m4_synthesis.rst``: Muslin-PRP4's first synthesis (T6), by unit against release 1.0
- ``l19_l20_muslin4.rst``: Muslin-PRP4's first layouts L19 and L20, the channels kept at
  global route, the congestion map and pictures, S7 and its failures, the own checks and the
  fill coupling
- ``s8_l20_signoff.rst``: the whole sign-off run S8 of L20, against S6
- ``r4_releases.rst``: releases 1.0 and 1.1 rebuilt after Muslin-PRP4's changes (R4)
- ``bank_registers_muslin4.rst``: the banks' read registers and the floorplan
  trials P1 to P3 at global route (a narrower halo at the column ends, not kept)
- ``fill_load_muslin4.rst``: the fill's load in the flow's wire estimates, the
  fill coupling check on L19, L20, L21, L23 and the probe L24
- ``clk_edges_muslin4.rst``: both clock edges inside the insertion target, the
  pad's fall arc, the trees of L21 to L23 and the insertion check of both edges
- ``r4b_releases.rst``: releases 1.0 and 1.1 rebuilt after the closure's flow
  changes (R4b)
- ``s9_l23_signoff.rst``: the closed layout L23, the failed whole run S9a and
  its cause in the floorplan check, the whole sign-off run S9, its worst paths
  and its figures against S8; pictures ``m4_l23_layout.png`` and
  ``m4_l23_congestion.png``
- ``r5_release.rst``: the release run R5 of 2.0 on a clean rebuild (and R5a),
  against S9, and releases 1.0 and 1.1 rebuilt and signed off from the same
  commit
- ``power_baseline_muslin4.rst``: the power split of L23 by unit and register
  group in the workload's window and over the whole run (B1)
- ``insertion_filled_muslin4.rst``: the insertion check on L23's filled
  extraction at each corner's RC scale, and its faults (I1)
- ``l25_l39_muslin4_lp.rst``: the power revision's layouts L25 to L39 and the
  clock-tree trials K1 to K16, with the power split against L23
- ``m4lp_bench.rst``: the power revision's mutant survivors (M1), the core
  bench's checks of the gates and the scan check's chain lengths
- ``w5_port_ready_hold.rst``: ``port_ready``'s hold delay off the half-cycle
  path (W5a to W5i)
- ``r4c_releases.rst``: releases 1.0, 1.1 and 2.0 rebuilt after the power
  revision's changes (R4c)
- ``s11_l38_signoff.rst``: the closed layout L38 of the power revision, the
  stopped run S10 and the whole sign-off run S11; pictures
  ``m4lp_l38_layout.png`` and ``m4lp_l38_congestion.png``
- ``r6_release.rst``: the release run R6 of 2.1 on a clean rebuild, against
  S11, its hand-off package and the fit on release 2.0's board, the idle check
  Q1 on L23, and releases 1.0, 1.1 and 2.0 rebuilt and signed off from the same
  commit
- ``m4_bench.rst``: Muslin-PRP4's testbench and test cases at four tones, the
  overrun probes on both sides of the window's edge, the resets in mid-traffic,
  coverage, and the mutant survivors with the core bench's checks that answer
  them
- ``m5_bench.rst``: Muslin-PRP5's testbench and test cases at five tones
- ``m5_first_pass.rst``: Muslin-PRP5's first synthesis by unit (T7), the
  floorplan at placement and global route (L40), the column trials P4 to P6,
  the clock-tree trials K17 to K36 and candidates B and C (L41, L42), the whole
  sign-off runs S12 and S13 with the failing items by class and cause, the own
  checks and the power split (B2); pictures ``m5_l43_layout.png``, ``m5_l40_placed.png``,
  ``m5_l43_placed.png``, ``m5_l40_congestion.png`` and ``m5_l43_congestion.png``
- ``r7_r8_releases.rst``: releases 1.0 to 2.1 rebuilt after Muslin-PRP5's
  changes to the shared scripts (R7, R8)
- ``e1_fill_extraction.rst``: sign-off's extraction and the fill, tried again
  on a rebuild of L43 (E1)
