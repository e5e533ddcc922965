# Muslin-PRP

Muslin-PRP is the phase-ranging processor of a phase-shift laser scanner. It takes the
high-gain and low-gain channels of the scanner's receiver (two 12-bit ADCs at 50 MS/s on
one forwarded clock), correlates every sample with several tones, and at the end of each point
measures phase and amplitude for every tone and channel. It keeps the channel that did not
saturate, subtracts the phase of the internal reference path, corrects range walk by
bilinear interpolation over amplitude and temperature, and unwraps the tones into a 24-bit
range. Each point leaves as a 64-bit record through a 1,024-record buffer and an 8-bit
source-synchronous port, at up to 1 Mpt/s. A SPI slave holds the configuration, loads the
range-walk tables and runs the memory BIST. Each chip is one flat level in IHP SG13G2 at
120 MHz with 65 pads, bond pads, seal ring and fill.

## Status

| Release | Chip | Tag | Release commit | Layout | Runs | Sign-off |
|---|---|---|---|---|---|---|
| 1.0 | Muslin-PRP: three tones, eight SRAMs, 2,304 um die | `v1.0` | e593c56 (tag on 74f94e9) | L17 | S5, R1, R3; rebuilt in R4, R4b, R5, R4c, R6 | `SIGNOFF PASS muslin: 31 passed` on `signoff/muslin.toml`, again from 2.1's release commit (R6) |
| 1.1 | revision 0x02 and the BIST interrupt, metal-only ECO on 1.0 | `v1.1` | 2b0064d (tag on 5e18f4c) | L18 | S6, R2; rebuilt in R4, R4b, R5, R4c, R6 | `SIGNOFF PASS muslin_eco: 32 passed` on `signoff/muslin_eco.toml`, again from 2.1's release commit (R6) |
| 2.0 | Muslin-PRP4: four tones, ten SRAMs, 2,406 um die | `v2.0` | 9217c4a | L23 | S9, R5; rebuilt in R4c, R6 | `SIGNOFF PASS muslin4: 31 passed` on `signoff/muslin4.toml` with the release bars (R5, and again from 2.1's release commit in R6) |
| 2.1 | Muslin-PRP4 power revision: register-level clock gates, same pins, pad ring and outline | `v2.1` | d1dc4a3 | L38 | S11, R6 | `SIGNOFF PASS muslin4_lp: 31 passed` on `signoff/muslin4_lp.toml` with the release bars (R6) |

What is closed and open, by release:

- 1.0: signed off with the release bars (R1), the own checks and the hand-off comparison
  passing. Open: `fill_coupling` in `signoff/pending` (sign-off's extraction reads no database
  fill; the own check stands in). Its make target still rebuilds the same netlists, DEFs and
  GDS layers (R4, R4b, R5, R6), and it signs off again from the release commits of 2.0 and 2.1
  (`SIGNOFF PASS muslin: 31 passed`, R5 and R6).
- 1.1: signed off with the release bars (R2), release 1.0's files unchanged by its build;
  rebuilt byte for byte and signed off again from the release commits of 2.0 and 2.1
  (`SIGNOFF PASS muslin_eco: 32 passed`, R5 and R6). Open: `fill_coupling_eco`, as for 1.0. The
  weaknesses of the ECO are listed below.
- 2.0: signed off with the release bars (R5, a clean checkout of 9217c4a) on the closed layout
  L23, every recorded figure equal to S9's and the netlists, DEFs and GDS layers equal to S9's
  build, the die goal passing, and rebuilt and signed off again from the release commit of
  2.1 with the same figures (R6); closed in Muslin-PRP4's
  closure: the frozen outline and its die goal (RTL freeze 6d56325), the fill's load in the
  flow's estimates (b7beea5), both clock edges inside the insertion target (c8caf54), the
  floorplan check's edge rule for inverter trees (f0facba). Open: `fill_coupling_muslin4` in
  `signoff/pending`, and the banks' read registers, up to 228.8 um from their pins (a
  floorplan trial brought them nearer but cost setup and was not kept). Sign-off's power
  figure averages the whole workload run; in the window at 1 Mpt/s it reads 55.46 mW (B1).
- 2.1: signed off with the release bars (R6, a clean checkout of d1dc4a3) on the closed layout
  L38, every recorded figure equal to S11's, the die goal and the power goal passing (standard
  cells 31.709 mW in the window at 1 Mpt/s against at most 32.7 mW), the netlists, DEFs and GDS
  layers equal to S11's build, the own checks (insertion 3.398 ns on the filled extraction) and
  the hand-off comparison passing; its hand-off package, its fit on release 2.0's board (the same
  LEF, pad ring and pins, `make muslin4_lp-board-check`), the integration notes (Muslin-PRP4
  power revision) and the release notes [doc/release_2.1.rst](doc/release_2.1.rst). Open:
  `fill_coupling_muslin4_lp` in `signoff/pending` (the own checks stand in).

## Muslin-PRP4 power revision (release 2.1)

Release 2.1 is a power revision of Muslin-PRP4 for battery-powered scanners, sign-off level
`muslin4_lp`: a new layout of the same chip that keeps its function, registers, `ID`
0x4D500204, pins, pad ring, pad cells and outline, so that it replaces release 2.0 on the same
board. It is built from Muslin-PRP4's copy with the patches in `muslin4_lp/` applied after
Muslin-PRP4's, into `build/muslin4_lp`, with the settings `flow/settings_muslin4_lp.tcl` and the
configuration `signoff/muslin4_lp.toml`, whose locked limits give the power check the workload's
window of records at 1 Mpt/s and hold the standard cells to at most 32.7 mW there. The
specification's chapter Muslin-PRP4 power revision describes it.

![Muslin-PRP4 power revision, layout L38](runs/m4lp_l38_layout.png)

Sign-off's per-instance power of L23 in the window (B1) put 36.0 of its 43.55 mW of standard
cells in the correlator and the phase engine, most of it at the clock pins of load-enable
registers. The revision's RTL patch (0e6b0ca) gives the 21 largest register groups of the two
units register-level clock gates from the ungated branch, each enabled by its root gate's enable
ANDed with the group's load condition in place of the registers' load enable, and holds the
mixers' operands between samples. The registers behind the gates made the ungated branch one gate
and its root buffer deeper, so the clock tree takes that branch from the trunk ahead of its tail
buffer and balances the root gates' trees 0.15 ns under it (3baf9f8, 26ac161). L38 is the closed
layout ([runs/l25_l39_muslin4_lp.rst](runs/l25_l39_muslin4_lp.rst)). Its whole sign-off run S11,
with `--record` at commit 26ac161, ended in `SIGNOFF PASS muslin4_lp: 30 passed; not applicable: frozen, rebuilt, levels, record`, and the own checks and the
hand-off comparison passed on the same files ([runs/s11_l38_signoff.rst](runs/s11_l38_signoff.rst)).

RTL freeze of the power revision: commit 0e6b0ca, whose `muslin4_lp/rtl.patch` L38 and S11 were
built from, at the level's first full pass. A later change needs a reason from a report, a
review or a failing test.

Release 2.1 is commit d1dc4a3, tagged `v2.1`. The release run R6 built it from a clean checkout
in an empty environment with `make signoff-muslin4_lp` and ended in
`SIGNOFF PASS muslin4_lp: 31 passed; not applicable: frozen, rebuilt, levels` with the release
bars, every recorded figure equal to S11's, the own checks and the hand-off comparison with S11's
figures, and the netlists, DEFs and GDS layers equal to S11's build
([runs/r6_release.rst](runs/r6_release.rst)). The integration notes (Muslin-PRP4 power revision)
give its power at 1 Mpt/s and at idle, static IR, insertion on the filled extraction, spare-cell
map, BIST words, pin timing against release 2.0 and scan chains.

| Target | Power revision (L38) | Release 2.0 (L23) | Runs |
|---|---|---|---|
| Standard cells at 1 Mpt/s (goal at most 32.7 mW) | 31.71 mW, 27.2% under L23 | 43.55 mW | S11, B1 |
| Power in the window, pads included | 43.62 mW (11.87 mW of pads) | 55.46 mW | S11, B1 |
| Idle power, share of the level's own load | 12.8% | 9.5% | own checks |
| Clock | setup +0.919 ns (func), +0.874 ns (shift) at slow; hold +0.112 ns at fast | setup +0.427 ns, hold +0.098 ns | S11 |
| clk_core insertion, both pad edges | 2.987 ns at slow on the flow's extraction, 3.398 ns on the filled extraction at the slow RC scale (falling edge) | 2.982 ns, 3.256 ns filled (I1) | own checks, I1 |
| Timing with the metal fill | setup +0.885 ns, hold +0.100 ns | +0.361 ns, +0.100 ns | own checks |
| Cells | 32,888 at synthesis (sign-off), 32,916 in the synthesis log | 38,055 | S11 |
| Die, pad ring | 2,406 x 2,406 um, Muslin-PRP4's pad ring and bonding | the same | S11 goals, floorplan check |
| Static IR drop | 0.155% at the windowed load (sign-off), 0.18% at 1.25 times load | 0.072% (whole-run power), 0.21% | S11, own checks |
| Decap, spare cells, utilization | 83.5%; 81 groups, 146.6 um, 2.22%; 53.4% | 84.0%; 131.7 um, 2.16%; 54.2% | own checks |
| Scan | 8 of 8 chains of 739 and 738 flops shift through the new gates with `test_mode` high | 8 of 8 | own checks |
| Memory BIST | stuck cells in table 7 and bank 1 read `BIST` 0x02800002 on RTL, clean runs before and after on the final netlist | the same | S11 bench, own checks |
| Mutants | 28 of 30 overall, 18 of 20 in control logic (bars 26 and 14) | 29 of 30, 17 of 20 | S11 |
| Hand-off views | at most 0.012 ns easier than flat timing | 0.011 ns | hand-off comparison |
| Equivalence | sign-off's netlist check and the placed netlist against the level's RTL | | S11, `make muslin4_lp-equiv` |

## Release 2.0: Muslin-PRP4

Muslin-PRP4 is the chip of the first plan at four tones: the same design with `NUM_TONES` 4
and revision 0x02's register bank (`ID` 0x4D500204), ten SRAMs (eight range-walk tables and
the two buffer banks), 38,055 cells at synthesis and a die of 2,406 um square. It is built
from the same sources as a second chip, sign-off level `muslin4`, with its patches in
`muslin4/` applied to a copy under `build/muslin4/src`, its four-tone test cases in
`tests/cases/muslin4/`, its outline in `flow/outline_muslin4.tcl` and its settings in
`flow/settings_muslin4.tcl`. The release notes are in [doc/release_2.0.rst](doc/release_2.0.rst).

![Muslin-PRP4, layout L23](runs/m4_l23_layout.png)

L23 is the closed layout: the fill's derived load in the wire estimates of placement, clock
tree and global-route repair, trees of inverters with each register-level clock gate among its
registers, and the frozen outline (commit c8caf54's flow). Its whole sign-off run S9, with
`--record` at commit f0facba, ended in `SIGNOFF PASS muslin4: 30 passed; not applicable:
frozen, rebuilt, levels, record`, the die goal passing, and the own checks and the hand-off
comparison passed on the same files ([runs/s9_l23_signoff.rst](runs/s9_l23_signoff.rst)). The
first whole run of L23, S9a, had failed on the fault check, because the floorplan check took
every register that an inverter clocks for a falling-edge one; f0facba traces each register's
edge from the clock pads instead. The closure's runs are recorded in
[runs/fill_load_muslin4.rst](runs/fill_load_muslin4.rst) (L21, L23, the probe L24),
[runs/clk_edges_muslin4.rst](runs/clk_edges_muslin4.rst) (L21 to L23),
[runs/bank_registers_muslin4.rst](runs/bank_registers_muslin4.rst) (P1 to P3) and
[runs/r4b_releases.rst](runs/r4b_releases.rst) (R4b), the first pass in
[runs/l19_l20_muslin4.rst](runs/l19_l20_muslin4.rst) and
[runs/s8_l20_signoff.rst](runs/s8_l20_signoff.rst).

Release 2.0 is commit 9217c4a, tagged `v2.0`. The release run R5 built it from a clean
checkout of that commit with an empty build folder (`make signoff-muslin4`, in an empty
environment) and ended in `SIGNOFF PASS muslin4: 31 passed; not applicable: frozen, rebuilt,
levels` with the release bars: every recorded figure equal to S9's, the die goal passing, the
own checks and the hand-off comparison passing with S9's figures, the netlists and DEFs equal
to S9's build byte for byte and no GDS layer different. The hand-off package is built by
`make muslin4-handoff` into `build/muslin4/handoff` ([runs/r5_release.rst](runs/r5_release.rst)).

RTL freeze of Muslin-PRP4: commit 6d56325, which copies in the chip's locked limits with the
die goal of 5,788,836 um2 (the 2,406 um die of `flow/outline_muslin4.tcl`). `muslin4/rtl.patch`
has not changed since; a later change needs a reason from a report, a review or a failing test.

Muslin-PRP4's figures come from S9 and from `make muslin4-own-checks` and
`make muslin4-handoff-compare-views` on the same files; the release run R5 repeated every one. The targets are the specification's,
the same as release 1.0's, with the insertion limit held for both pad edges and the die goal
of the chip's locked limits.

| Target | Muslin-PRP4 (L23) | Runs |
|---|---|---|
| Clock | setup +0.427 ns (func), +0.523 ns (shift) at slow; hold +0.098 ns at fast | S9, R5 |
| Timing with the metal fill | setup +0.361 ns, hold +0.100 ns with the fill's derived load and as grounded wires | own checks |
| Point rate, sample rate | 120 cycles, 2.0 cycles at four tones | S9 bench |
| Cells | 38,055 at synthesis (limit 64,000), 47,163 standard cells after layout | S9 |
| Die | 2,406 x 2,406 um (5,788,836 um2, at the locked goal), core 1,624.32 x 1,625.40 um at (390.72, 389.34) | S9 goals, floorplan check |
| clk_core insertion | 2.982 ns at slow, both pad edges at every clock pin (falling edge; rising 2.262 ns); 3.131 ns in the flow's report with the late derate | own checks, L23 |
| Idle power | 9.5% | own checks |
| Static IR drop | 0.072% at load (sign-off), 0.21% at 1.25 times load (own check) | S9, own checks |
| Decap | 84.0% | own checks |
| Spare cells | 81 groups, 131.7 um, 2.16% | own checks |
| Utilization | 54.2% | S9, own checks |
| SRAM read paths | 0 of 256 data outputs with a cell; the farthest bank read register 228.8 um from its pin; read paths +0.846 ns (banks), +0.968 ns (tables) | floorplan check, `make muslin4-read-paths` |
| Antennas, DRC, LVS | 0 violations, DRC clean, LVS clean | S9 |
| Scan | 8 of 8 chains of 738 and 739 flops shift | own checks |
| Memory BIST | stuck cells in table 7 and bank 1 read `BIST` 0x02800002 on RTL and on the final netlist; table 4 and bank 0 read 0x01100002 on RTL | S9 bench, own checks |
| Coverage and mutants | 100% and 100%; 96.7% overall, 85% in control logic | S9 |
| Hand-off views | at most 0.011 ns easier than flat timing at slow, typical and fast | hand-off comparison |
| Releases 1.0 and 1.1 | netlists and DEFs rebuilt byte for byte, no GDS layer changed | R4, R4b |

Sign-off's `power_mw` of 21.08 mW (S9, R5) is the average over the whole workload run of the
testbench, whose first 375 us set the registers up over SPI with no line active, since release
2.0's configuration gives the power check no window. In the workload's window of records at
1 Mpt/s (375.2 to 446.2 us) the same check reads 55.46 mW on L23: 43.55 mW of standard cells,
11.87 mW of pads and 0.04 mW of SRAMs (run B1, [runs/power_baseline_muslin4.rst](runs/power_baseline_muslin4.rst)).

## Releases 1.0 and 1.1

![Release 1.0, layout L17](runs/layout.png)

Release 1.0 correlates with three tones: about 32,000 logic cells at synthesis, six
range-walk SRAMs and two buffer SRAMs, on a die of 2,304 um square. Release 1.1 adds an
interrupt at the end of a memory BIST run and revision 0x02 of the register bank, as a
metal-only ECO on release 1.0.

Release 1.0 is signed off. The release run R1 rebuilt the chip from a clean checkout of
commit e593c56 with an empty build folder (`make signoff`) and ended in
`SIGNOFF PASS muslin: 31 passed; not applicable: frozen, rebuilt, levels`, with the release
bars, the own checks and the hand-off comparison passing, every recorded figure equal to
S5's and the rebuilt DEF and netlist equal to S5's byte for byte
([runs/r1_release.rst](runs/r1_release.rst), [doc/release.rst](doc/release.rst)).
Its RTL, constraints and sign-off configuration are unchanged since. The floorplan and macro
stages now read the die, core box, pad ring and table column height from a file of each chip
(`flow/outline_muslin.tcl` holds release 1.0's), and run R4 rebuilt releases 1.0 and 1.1 from
main after Muslin-PRP4's changes: synthesized and final netlists, final DEFs and filled DEFs
equal to R1's and R2's byte for byte, and no GDS layer different from the GDS built from the
release commits ([runs/r4_releases.rst](runs/r4_releases.rst)). Muslin-PRP4's closure
changed the Makefile, `flow/settings.tcl` and `flow/cts.tcl` only where a chip's own settings
ask for it, and run R4b rebuilt both releases from commit 717e6a7 with the same outcome
([runs/r4b_releases.rst](runs/r4b_releases.rst)). The floorplan check now reads each scan
register's clock edge from the clock tree's polarity (commit f0facba); it passes release
1.0's and 1.1's final DEFs as before.

Release 1.1 carries revision 0x02: `ID` reads 0x4D500203, `STATUS[4]` (`BIST_DONE`) is set
at the end of every BIST run and `IRQ_ENABLE[4]` enables it into `irq`. It is built from 18
spare cells of release 1.0's routed database; no cell is added, removed, moved or resized,
and only metal and vias up to Metal5 and Via4 and their fill differ from release 1.0's GDS
([runs/l18_eco.rst](runs/l18_eco.rst)). The RTL, testbench and own-check changes are patches
in `eco/`. The release run R2 rebuilt release 1.0's layout and release 1.1 from a clean
checkout of commit 2b0064d with an empty build folder (`make signoff-eco`) and ended in
`SIGNOFF PASS muslin_eco: 32 passed; not applicable: rebuilt, levels` with the release bars.
The own checks, the hand-off comparison, the equivalence proofs and the layer comparison
passed, every recorded figure equals S6's, and release 1.0's 25 built files hashed the same
before and after the 1.1 build ([runs/r2_release.rst](runs/r2_release.rst)). Run R3 then ran
release 1.0's `make signoff` on the same build and gave `SIGNOFF PASS muslin: 31 passed` with
every recorded figure equal to S5's and R1's own-check figures. The tag `v1.1`
is on a later commit, whose changes after 2b0064d are documents, run records and the picture
of the ECO's wires (`make eco-picture`). The release notes are in
[doc/release_1.1.rst](doc/release_1.1.rst).

One item stands open in `signoff/pending` for each release: sign-off's extraction reads no
database fill, and the own check `fill_coupling` stands in for it.

RTL freeze of release 1.0: commit 38d2fb0. Commit ebeff60 changed the correlator after the
freeze, after a failing test: a gap word read between a point's last sample and its dump now
poisons the point ([runs/overrun_window.rst](runs/overrun_window.rst)). L17 and S5 contain
this change.

## Targets and results

Release 1.0's figures come from the whole sign-off run S5 (`make signoff-record`, figures in
`runs/signoff.csv`) and from `make own-checks` on the same final database, layout L17 of commit
884b7c9; the release run R1 repeated both on a clean rebuild. Release 1.1's come from the whole
sign-off run S6 of `signoff/muslin_eco.toml` (`make signoff-eco-record`, commit f14ff2c) and
from `make eco-own-checks` on the same database, layout L18; the release run R2 repeated them on
a clean rebuild. The runs are listed in [runs/README.rst](runs/README.rst).

| Target | Specification | Release 1.0 (L17) | Release 1.1 (L18) | Runs |
|---|---|---|---|---|
| Clock | 120 MHz (8.333 ns) at slow 1.08 V, 125 C, hold at slow and fast, every mode | worst setup slack +0.293 ns (shift), +0.434 ns (func); worst hold slack +0.101 ns | +0.296 ns (shift), +0.435 ns (func); +0.102 ns | S5, S6 |
| Timing with the metal fill | closed on the filled layout | setup +0.136 ns, hold +0.078 ns with the fill's derived load | setup +0.139 ns, hold +0.078 ns | own checks (F2, F3) |
| Point rate | one point per 120 cycles at 1 Mpt/s | 120 cycles (`FIGURE point_cycles`) | 120 cycles | S5, S6 bench |
| Sample rate | one pair per 2 cycles | 2.0 cycles (`FIGURE sample_cycles`) | 2.0 cycles | S5, S6 bench |
| Cells | about 32,000 (limit 64,000) | 31,810 logic cells, 33,743 cells at synthesis | 31,828 and 33,761 (18 spares used, none added) | S5, S6 |
| Die | 2,304 um square at most (5,308,416 um2) | 2,304 x 2,304 um, core 1,521.12 x 1,523.34 um at (391.20, 389.34) | unchanged | S5, S6 |
| Metal-only change | no cell added, removed, moved or resized; only Metal1 to Metal5 and Via1 to Via4 change | | 0, 0, 0, 0 cells; 51 nets routed again; 13 of 57 GDS layers differ, all metal, via and metal fill up to Metal5 | S6, `make eco-xor` |
| clk_core insertion | 3.5 ns or less from the pad | 2.349 ns at slow (own check); pad fall edge 3.23 ns (flow report) | 2.351 ns at slow | own checks |
| Idle power | 15% or less of the 1 Mpt/s load | 10.2% (standard cells, typical corner) | 10.2% | own checks |
| Static IR drop | 2% at 1.25 times load (1.6% at load) | 0.063% at load (sign-off), 0.17% at 1.25 times load (own check) | 0.063%, 0.17% | S5, S6, own checks |
| Decap | half of the filler area after routing | 82.3% | 82.3% | own checks |
| Spare cells | within 150 um of every instance, about 2% of cell area | 134.1 um, 1.95% | 141.9 um for the kinds left (by kind in `doc/spare_cells.rst`), 1.90% | own checks |
| Utilization | 53% | 53.7% | 53.7% | S5, S6, own checks |
| SRAM read paths | no logic between an SRAM output and its read register | 0 of 224 data outputs with a cell (floorplan check) | unchanged | L17, L18 |
| Antennas | none | 0 violations | 0 violations | S5, S6 |
| DRC and LVS | clean with seal ring and fill | DRC clean, LVS clean | DRC clean, LVS clean | S5, S6 |
| Scan | eight chains through every functional flop | 8 of 8 chains of 658 and 659 flops shift (own check) | 8 of 8 (the three new flops are spares outside the chains) | own checks |
| Memory BIST | passes, and flags a faulty SRAM | clean runs pass; stuck cells in table 4 and buffer bank 1 read `BIST` 0x00900002 on RTL (`bist` run) and on the final netlist (own check) | the same, with `STATUS` 0x210 after each run and 0x200 after the clear | S5, S6 bench, own checks |
| Coverage and mutants | 90% of lines and branches; mutant bars | 100% and 100%; 96.7% overall, 90% in control logic | 100% and 100%; 96.7%, 90% | S5, S6 |
| Hand-off views | port timing of the Liberty views no easier than sign-off's | at most 0.012 ns easier, tolerance 0.05 ns, at slow, typical and fast | at most 0.012 ns easier at slow, typical and fast | hand-off comparison |

The SRAMs are timed with the kit's Liberty views at every corner. Power and IR figures use
the typical corner and the testbench's workload run, without glitches.

## Building

The project needs the installed sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts'
IHP platform views in `$FLOW_HOME`, OpenROAD, KLayout and Verilator. The synthesis,
place-and-route, simulation and equivalence tools, their versions and which step each runs
are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make check` | the test command: sign-off checks lock, design, bench, coverage and mutants; the flow through placement with its constraint, supply and macro checks in every mode; the equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan, pad ring, bonding table, SRAM read path and scan check; the model's self-test; the core bench at 4 and 5 tones with its checks inside the core; the patches of release 1.1 applied to a copy, and sign-off's lock, design, bench, coverage and mutants on the patched RTL and testbench; for Muslin-PRP4 and for its power revision, each chip's patched copy, sign-off's lock, design, bench, coverage and mutants on its RTL, its flow through placement with the same checks in every mode, the equivalence of its placed netlist with its RTL, the early sign-off on its placed DEF and its floorplan check. The steps run four at a time (`CI_JOBS`), each chip's in its own build folder |
| `make final` | synthesis, floorplan, placement, clock tree, routing and ECO to `build/flow/final/` |
| `make gds` | fill, seal ring and the merged GDS |
| `make handoff` | GDS, LEF, netlist with and without supply pins, Liberty and SPEF for each corner (each written in a session of its own, extracted as sign-off extracts), and SDC for each mode, in `build/handoff/` |
| `make handoff-compare` | port timing of each corner's Liberty view against flat timing of the netlist with SPEF and SDC; fails if a view is more than 0.05 ns easier |
| `make own-checks` | the targets that sign-off does not measure (scan shift, four-state reset, insertion delay, idle power, IR at 1.25 times load, decap, spare cells, utilization, BIST on the final netlist, timing with the fill's load) |
| `make bist-netlist` | memory BIST on the final netlist: a clean run, a run with stuck SRAM cells, and a clean run again |
| `make bonding-table`, `make spare-map` | the bonding table of the integration notes from the pad ring table, and the spare-cell map `doc/spare_cells.csv` from the final layout |
| `make read-paths` | the worst path from each SRAM kind's data output to its read register |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the whole sign-off run with the release bars, the own checks and the hand-off comparison |
| `make signoff-record` | the whole sign-off run that renews `runs/signoff.csv` |
| `make signoff-eco` | release 1.1 from a clean checkout: release 1.0's layout and GDS, the patched copy, the ECO, its fill, GDS and hand-off views, with release 1.0's files hashed before and after; then the whole sign-off run of `signoff/muslin_eco.toml` with the release bars, the own checks with release 1.1's expectations, the hand-off comparison, the equivalence of the patched netlists to the patched RTL, and the layer comparison of the two GDS |
| `make signoff-eco-record` | the same build and the whole sign-off run of release 1.1 that renews its rows of `runs/signoff.csv` |
| `make eco-src`, `make eco-route`, `make eco-gds`, `make eco-handoff` | the steps of release 1.1: the patched copy in `build/eco/src`, the ECO stage into `build/eco/flow` and `build/eco/final`, fill, seal ring and GDS into `build/eco/gds` and `build/eco/final`, hand-off views into `build/eco/handoff` |
| `make eco-own-checks`, `make eco-check-NAME` | the own checks of release 1.1 (the patched scripts, run on the ECO's files) |
| `make eco-xor`, `make eco-spare-map`, `make eco-equiv`, `make release-hashes` | the layer comparison of the two GDS, the spare-cell map `doc/spare_cells_1.1.csv`, the equivalence proofs of release 1.1, and the hashes of release 1.0's built files |

Every step of release 1.1 takes release 1.0's routed database as its start and writes only
under `build/eco`, so that building it leaves release 1.0's build as it was.

Muslin-PRP4 builds under `build/muslin4` with targets of its own:

| Command | What it does |
|---|---|
| `make muslin4-src` | the patched copy in `build/muslin4/src`: release 1.1's patches, then those of `muslin4/` (`NUM_TONES` 4 at the top, the testbench, the core bench and the own checks at four tones) |
| `make muslin4-synth`, `make muslin4-place`, `make muslin4-final`, `make muslin4-gds`, `make muslin4-handoff` | the project's flow stages on the four-tone RTL, with the chip's outline `flow/outline_muslin4.tcl` and its pad ring, scaled from release 1.0's along each row (`flow/pad_ring_scale.py`), into `build/muslin4/flow`, `build/muslin4/gds` and `build/muslin4/handoff` |
| `make muslin4-picture` | the picture of the placed chip |
| `make muslin4-check-floorplan` | the floorplan check with the chip's outline, ten SRAMs and bonding table (`M4_FLOORPLAN_DEF=...` checks another DEF) |
| `make muslin4-equiv`, `make muslin4-early` | the equivalence of the placed netlist with the four-tone RTL, and the early sign-off on the placed DEF |
| `make muslin4-own-checks`, `make muslin4-check-NAME` | the own checks with the chip's expectations, run in the patched copy on the chip's files |
| `make muslin4-handoff-compare-views`, `make muslin4-tones` | the hand-off comparison of the chip's views, and the core bench on the four-tone RTL |
| `make muslin4-cases`, `make muslin4-bonding-table`, `make muslin4-spare-map` | the four-tone test cases in `tests/cases/muslin4`, the chip's bonding table in the integration notes, and its spare-cell map `doc/spare_cells_muslin4.csv` |
| `make muslin4-pin-timing-table`, `make muslin4-scan-chain-table` | the chip's timing at its pins (from its hand-off Liberty views and the hand-off comparison's flat timing at slow and fast) and its scan chains (from the stitch step), as tables of the integration notes |
| `make muslin4-synth-units`, `make synth-units` | cells, flops and area by unit at four and at three tones |
| `make signoff-muslin4` | the chip from a clean checkout to GDS and hand-off views, then the whole sign-off run of `signoff/muslin4.toml` with the release bars, the own checks and the hand-off comparison |
| `make signoff-muslin4-record` | the same build and the whole sign-off run that renews the chip's rows of `runs/signoff.csv` |
| `make muslin4-read-paths` | the worst path from each SRAM kind's data outputs on the chip's final layout |

Muslin-PRP4's power revision builds under `build/muslin4_lp` with the same targets, named
`muslin4_lp-` in place of `muslin4-` (`make muslin4_lp-src`, `muslin4_lp-place`, `muslin4_lp-final`,
`muslin4_lp-gds`, `muslin4_lp-handoff`, `muslin4_lp-own-checks`, `muslin4_lp-check-NAME`,
`muslin4_lp-tones`, `muslin4_lp-equiv`, `muslin4_lp-early`, `muslin4_lp-check-floorplan`,
`muslin4_lp-handoff-compare-views`, `muslin4_lp-read-paths`, `muslin4_lp-spare-map`,
`muslin4_lp-scan-chain-table`, `signoff-muslin4_lp`, `signoff-muslin4_lp-record`), and these of its own:

| Command | What it does |
|---|---|
| `make muslin4_lp-power-baseline` | sign-off's power check on release 2.0's build of L23 in the workload's window, and its split by unit and register group, into `build/muslin4_lp/power_baseline` |
| `make muslin4_lp-power-split` | the split of the level's last sign-off power report against that baseline |
| `make muslin4_lp-l23-insertion` | the level's insertion check, on the filled extraction, run on release 2.0's layout |
| `make muslin4_lp-board-check` | the revision's hand-off LEF, pad ring and DEF pins against release 2.0's build (`flow/board_compare.py`) |
| `make muslin4_lp-pin-timing-table` | the revision's timing at its pins with the change against release 2.0's views, as a table of the integration notes |

## Layout of the repository

`eco/` the patches of release 1.1 (RTL, testbench, netlist benches, own checks) and its design
file, `muslin4/` the patches of Muslin-PRP4 and its design file, `rtl/` the RTL (one module per file), `tb/` the testbench and the SRAM simulation model,
`model/` the bit-exact reference model and the generator of `tests/cases/` (four-tone cases
in `tests/cases/muslin4/`), `tests/` the
core bench and the netlist benches of the own checks, `constraints/` the SDC for the modes
`func`, `shift` and `bist`, `flow/` the layout stages and the pad ring table, `scripts/` the
own checks, `mk/` the make targets by area, `signoff/` the sign-off configurations of both releases and
of Muslin-PRP4 and its power revision (`muslin.toml`, `muslin_eco.toml`, `muslin4.toml`, `muslin4_lp.toml`), the locked limits and the open items, `doc/` the specification (`spec.rst`), interface
specification (`interface.rst`), review table (`design_review.rst`), integration notes
(`integration.rst`), test notes (`test.rst`), spare-cell maps (`spare_cells.rst`,
`spare_cells.csv`, `spare_cells_1.1.csv`, `spare_cells_muslin4.csv`, `spare_cells_muslin4_lp.csv`) and release notes (`release.rst`,
`release_1.1.rst`, `release_2.0.rst` and `release_2.1.rst`), `runs/` the run table and records.

## Open items and known weaknesses

These are written down plainly; none is hidden by a waiver. The first group is the power
revision's, the second Muslin-PRP4's, the third release 1.1's own; the rest hold for all.

- On release 2.1's L38 the falling-edge `port_clk` flop ends scan chain 2, not chain 1 as on
  L23, and the `port_clk` pad's delay is 0.23 ns longer at slow; every pin-timing margin stays
  positive against the same budgets (integration notes, Muslin-PRP4 power revision pin timing).
- The power revision's insertion keeps 0.102 ns to the 3.5 ns limit on the filled extraction at
  slow (L38), against 0.244 ns on L23; every register on the ungated branch lies within 0.15 ns
  of the latest. Trials that did not gain are in
  [runs/l25_l39_muslin4_lp.rst](runs/l25_l39_muslin4_lp.rst).
- The engine's channel chains (normalize, vector, scale and range walk) keep their load enables
  on the engine's root gate. Gating them took 3.3 mW more off (L29) but put the insertion over
  the limit with the fill's load.
- Mutant survivor 112 (the radix-4 multiply's step counter) is equivalent by an enumeration of
  the control's states; sign-off's prover left it undecided
  ([runs/m4lp_bench.rst](runs/m4lp_bench.rst)). A revision gate held open only while its root
  gate is open, on registers whose input does not move at the extra edges, is seen by no check.
- `port_ready`'s hold delay can stand ahead of the half-cycle path's join (W5a to W5i), but L38
  does not carry the change, which had no routed and signed-off pass
  ([runs/w5_port_ready_hold.rst](runs/w5_port_ready_hold.rst)).
- The 162 spare flops take every edge of the ungated branch and draw 1.6 mW in the window, about
  5% of the revision's standard-cell power.

- The banks' read registers could not all stand in front of their pins: the 88 um channels
  between the low-gain column and the banks leave one row between the halos, and the farthest
  read register is 228.8 um from its bank pin on L23 (182.4 um on L20, 65.8 um on release 1.0).
  The read paths keep +0.846 ns (banks) and +0.968 ns (tables) at slow in the flow's timing of
  L23. One floorplan attempt, a 30 um halo at the low-gain column's pinless ends, brought the
  farthest to 109.9 um at global route but lost 44 to 62 ps of setup and filled the end
  channels to 100% on Metal3, so it was not kept
  ([runs/bank_registers_muslin4.rst](runs/bank_registers_muslin4.rst)). This stays open; what
  limits it is the channel height that the frozen outline leaves.
- The fill's load is in the flow's estimates from L20's fill check. On L23 the own check keeps
  +0.361 ns of setup, and on the probe L24 with the columns where L19 missed by 0.469 ns it
  keeps +0.429 ns; the L19 endpoint keeps +1.4 to +1.5 ns on both, still driven by the same
  small gates, which repair found inside their slack and slew limits. L24 is a probe, not a
  signed-off layout: its route stage left router markers beside the high-gain column that the
  probe's own settings let it go past ([runs/fill_load_muslin4.rst](runs/fill_load_muslin4.rst)).
  Why L19 lost 1.9 ns more on that endpoint was not traced, since L19 was not rebuilt.
- The falling edge of the `clk_core` pad sets the insertion delay: 2.982 ns at slow (3.131 ns
  in the flow's report with the late derate), 0.52 ns inside the target. About 1 ns of it is
  the pad's own fall arc, which no tree can shorten. The inverter trees and the moved gates cost the worst
  `func` path, the half-cycle port path, about 0.17 ns in the flow's timing against buffer
  trees on the same placement, and sign-off still keeps +0.427 ns there
  ([runs/clk_edges_muslin4.rst](runs/clk_edges_muslin4.rst)).
- Four mutant survivors change no pin at four tones (release 1.0's three and a dump register
  of the correlator); the core bench checks each inside the core and each is planted there
  as a fault ([runs/m4_bench.rst](runs/m4_bench.rst)). Gate-level simulation at four tones is
  sign-off's own (S9); the core bench runs on RTL only.

- Release 1.1's `files.synth` is release 1.0's synthesized netlist with the ECO's 18 functions
  added as new cells (`flow/eco_netlist.py`), not a new synthesis of the patched RTL. A new
  synthesis (35,046 cells) built the correlator's multipliers otherwise, and sign-off's netlist
  proof left 151 of their registers undecided. The equivalence checker proves both the
  patched synthesized netlist and the ECO's final netlist equal to the patched RTL
  (`make eco-equiv`), and sign-off's `rtl` check compares the final netlist with the patched
  RTL ([runs/l18_eco.rst](runs/l18_eco.rst)).
- The ECO took 18 spares from five groups. The spares left reach every cell within 141.9 um for
  NAND2, NOR2, AOI21 and inverters, 137.3 um for MUX2 and 134.1 um for flops (134.1 um for all
  kinds in release 1.0), and take 1.90% of the cell area (1.95%).
- The three new flops stand outside the scan chains and take functional data during shift, so
  `STATUS[4]` and `IRQ_ENABLE[4]` are undefined after test mode until the chip reset; this is
  reasoned in the test notes and not simulated.
- The testbench sees `STATUS[4]` only through reads and `irq`: it places a clear in the very
  cycle of the set and sees the bit stay, but a clear lost on its way to the core in that cycle
  would pass as well. The set cycle is judged against `irq`'s rise, not against the bit.
- The reference model gives revision 0x01 only. Its scenario checks read `STATUS[3:0]`, and the
  testbench checks the new bits against the interface specification.
- Release 1.1's ECO was timed at placement with estimated wires and after routing with
  extracted wires, without crosstalk, as release 1.0.

- Sign-off's extraction reads no database fill: the filled DEF's 1,282,505 fill squares give
  the same parasitics as the unfilled DEF, so its timing of the filled layout leaves the
  fill out. This stands in `signoff/pending` as `fill_coupling`. The own check
  `fill_coupling` stands in. It adds the fill's load, derived from the fill shapes as
  grounded metal (70.2 pF on L17) and also extracted as grounded wires, and every mode keeps
  at least +0.136 ns of setup slack and +0.078 ns of hold slack at slow and fast
  ([runs/fill_coupling.rst](runs/fill_coupling.rst)). Crosstalk through floating fill is
  not analysed, no IR run was made with the fill's load, and the check takes the slow and
  fast capacitance scales (1.12, 0.88) as fixed numbers.
- The board's 10 pF lies above every output pad's Liberty limit (2.63, 4.53 and 9.69 pF for
  `sg13g2_IOPadOut30mA`, 2.10, 4.21 and 6.50 pF for the 16 mA pad and 0.66, 1.11 and 1.69 pF
  for the 4 mA pad at slow, typical and fast), and inside their delay tables. At 10 pF the
  port data pads take 4.16 to 4.24 ns (rise) and 3.91 to 3.92 ns (fall) at slow with
  transitions of 2.44 and 2.54 ns, `spi_miso` 4.50 and 4.08 ns and `irq` 8.79 and 8.61 ns
  (transition 14.2 ns). Port timing holds at every corner: `port_data` and `port_valid`
  setup +3.915 ns and hold +2.029 ns at slow, `spi_miso` +22.18 and +6.19 ns. Sign-off
  lists the pad pins under `[[timing.macro_pin]]` and does not judge their slew
  ([doc/integration.rst](doc/integration.rst), Output pads at the board's load).
- The hand-off Liberty views cannot carry the chip's `-ignore_clock_latency` bounds on
  `rst_n`, `point_sync`, `ref_flag`, `irq` and `spi_cs_n`, which a top must not apply to
  them. They give `clk_core` a least period of 10.20 ns at slow, from the half-cycle path
  of the falling-edge `port_clk` flop doubled, which is not a requirement of the chip, and
  they flag every output pad over its capacitance limit. The LEF view's Metal5 and
  TopMetal2 obstructions cover the pin squares ([runs/handoff_views.rst](runs/handoff_views.rst)).
- Three mutants survive sign-off's mutant run without changing anything at the pins: the
  buffer's clock-gate enable (power only), the reset of the engine's bank pointer and one
  unwrap register load. Sign-off's mutant run simulates a flattened copy that no bench can
  probe inside. The core bench of the CI tones step checks each of the three inside the
  core, and each is planted there as a fault. The ADC capture edge is caught since the ADC
  source drives data only inside the ADC's output window, and the BIST enable's hold cycle
  since the SRAM model checks the datasheet's rule on `A_BIST_EN`
  ([runs/mutants_coverage.rst](runs/mutants_coverage.rst)).
- The SRAMs are simulated with the project's model `tb/sram_models.sv` around the kit's
  behavioural array, which adds the datasheet's rule on `A_BIST_EN` and stuck cells. The
  faults made are single stuck-at bits in one word of two SRAMs (no coupling, transition or
  decoder faults), and the rule is checked only at BIST clock edges in the runs that arm it
  ([runs/bist_netlist.rst](runs/bist_netlist.rst)).
- An overrun pulse exactly in a point's dump cycle is in no case, since pairs read every
  second cycle give only even distances. The collision rule for SPI table writes follows
  the RTL (a write waits out one interpolation's four corner reads), and only a write to
  the table that a point reads first is tested exactly
  ([runs/overrun_window.rst](runs/overrun_window.rst)).
- In RTL simulation with random initial values the SPI frame logic keeps its start value
  until its first frame, because the simulator applies an asynchronous reset only on its
  edge; the RTL testbench runs from zero initial values, and every run begins with a short
  reset pulse so that the chip reset gives each asynchronous reset a falling edge. The
  netlist simulations start from random values and pass.
- Sign-off's RTL equivalence proved 16,794 of its 16,924 compare points; the other 130, in
  the correlator's mixers, rest on 20,000 random cycles (S5).
- The own insertion check times the active edge of every register; the pad's falling edge
  at the rising-edge registers (3.23 ns at slow in the flow's report of L17) is covered only
  by the flow's report.
- On L17, 29 spare groups reach the tie-low of their flops' inputs through a repair buffer
  (`doc/spare_cells.csv`). A metal-only fix that uses such an input cuts the buffer's output,
  not the tie.
- Capture mode is not timed and no ATPG patterns exist; the order of entering and leaving
  test mode in the test notes is reasoned from the design, not simulated.
- The chip has three tones, not the four of the first plan: flat synthesis gave 34,608
  cells at three tones, 37,772 at four and 45,403 at five, and three comes nearest the
  planned 32,000 ([runs/synthesis.rst](runs/synthesis.rst)). It therefore holds eight
  SRAMs, not ten; Muslin-PRP4 is the four-tone chip with ten. The five-tone floorplan of the
  plan (a flat fifth pair) is not built; the macro stage stacks every table pair in the two
  columns.
- The sign-off IR figure leaves out the pads' own current, and the power figures leave out
  glitch power (the activity comes from a simulation without cell delays).
