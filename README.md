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

The design is made as chips of different tone counts from one set of sources. Muslin-PRP
has three tones and eight SRAMs (releases 1.0 and 1.1), and Muslin-PRP4 has four tones and
ten SRAMs (releases 2.0 and 2.1). Release 1.1 is a metal-only ECO of 1.0 that adds revision
0x02 of the register bank and an interrupt at the end of a memory BIST run. Release 2.1 is a
power revision of 2.0 with register-level clock gates, which fits the same board. A five-tone
chip, Muslin-PRP5 (sign-off level `muslin5`, twelve SRAMs), is in development toward release
3.0: its first full pass, layout L43, passes sign-off (S13), and its closure and release follow. The
[specification](doc/spec.rst) and the [interface specification](doc/interface.rst) describe
every chip, and the [integration notes](doc/integration.rst) give its pins, bonding, pin
timing, scan chains and hand-off views.

![Release 2.1, Muslin-PRP4 power revision, layout L38](runs/m4lp_l38_layout.png)

Release 2.1, layout L38 of the sign-off run S11 and the release run R6: the GDS with seal
ring, fill hidden, from `make muslin4_lp-gds`, halved by `flow/picture_scale.py`
([runs/s11_l38_signoff.rst](runs/s11_l38_signoff.rst)).

## Status

| Release | Chip | Tag | Release commit | Layout | Runs | Sign-off |
|---|---|---|---|---|---|---|
| 1.0 | Muslin-PRP: three tones, eight SRAMs, 2,304 um die | `v1.0` | e593c56 (tag on 74f94e9) | L17 | S5, R1, R3; rebuilt in R4, R4b, R5, R4c, R6 | `SIGNOFF PASS muslin: 31 passed` on `signoff/muslin.toml`, again from 2.1's release commit (R6) |
| 1.1 | revision 0x02 and the BIST interrupt, metal-only ECO on 1.0 | `v1.1` | 2b0064d (tag on 5e18f4c) | L18 | S6, R2; rebuilt in R4, R4b, R5, R4c, R6 | `SIGNOFF PASS muslin_eco: 32 passed` on `signoff/muslin_eco.toml`, again from 2.1's release commit (R6) |
| 2.0 | Muslin-PRP4: four tones, ten SRAMs, 2,406 um die | `v2.0` | 9217c4a | L23 | S9, R5; rebuilt in R4c, R6 | `SIGNOFF PASS muslin4: 31 passed` on `signoff/muslin4.toml` with the release bars (R5, and again from 2.1's release commit in R6) |
| 2.1 | Muslin-PRP4 power revision: register-level clock gates, same pins, pad ring and outline | `v2.1` | d1dc4a3 | L38 | S11, R6 | `SIGNOFF PASS muslin4_lp: 31 passed` on `signoff/muslin4_lp.toml` with the release bars (R6) |
| 3.0, in development | Muslin-PRP5: five tones, twelve SRAMs, 2,542 um die | none yet | not released (first pass at fc21c78) | L43 | S12, S13 | `SIGNOFF PASS muslin5: 30 passed` on `signoff/muslin5.toml` with `--record` (S13), not with the release bars |

Each release's notes give its changes, runs, contents and known weaknesses:
[1.0](doc/release.rst), [1.1](doc/release_1.1.rst), [2.0](doc/release_2.0.rst) and
[2.1](doc/release_2.1.rst). Muslin-PRP5's first pass is recorded in
[runs/m5_first_pass.rst](runs/m5_first_pass.rst), and releases 1.0 to 2.1 rebuilt byte for byte after its
changes to the shared scripts ([runs/r7_r8_releases.rst](runs/r7_r8_releases.rst)). The RTL freezes are 38d2fb0 for release 1.0 (ebeff60 changed the
correlator after it, after a failing test), 6d56325 for Muslin-PRP4 and 0e6b0ca for its power
revision. A later change needs a reason from a report, a review or a failing test.

## Targets and results

The targets are the specification's (Targets, and the chapters Muslin-PRP4 and Muslin-PRP4
power revision). Each release's figures come from its whole sign-off run with `--record`, at
the commit named in its column, whose figures are the release's rows of
[runs/signoff.csv](runs/signoff.csv), and from the own checks and the hand-off comparison on
the same files. Its release run repeated every figure on a clean rebuild (R1, R2, R5, R6),
and R6 rebuilt all four releases from 2.1's release commit d1dc4a3 with the same files and
figures. The runs are listed in [runs/README.rst](runs/README.rst).

| Target | Specification | 1.0: L17, S5 (884b7c9) | 1.1: L18, S6 (f14ff2c) | 2.0: L23, S9 (f0facba) | 2.1: L38, S11 (26ac161) | 3.0 first pass: L43, S13 (fc21c78) | Measured by |
|---|---|---|---|---|---|---|---|
| Clock, every mode | 120 MHz (8.333 ns) at slow 1.08 V, 125 C, hold at slow and fast | setup +0.434 ns (func), +0.293 ns (shift); hold +0.101 ns | setup +0.435 ns (func), +0.296 ns (shift); hold +0.102 ns | setup +0.427 ns (func), +0.523 ns (shift) at slow; hold +0.098 ns at fast | setup +0.919 ns (func), +0.874 ns (shift) at slow; hold +0.112 ns at fast | setup +0.507 ns (func, shift, bist) at slow; hold +0.091 ns at fast | sign-off (`bist` times the `func` paths in S5, S9 and S11) |
| Timing with the metal fill | closed on the filled layout | setup +0.136 ns, hold +0.078 ns with the fill's derived load (F2) | setup +0.139 ns, hold +0.078 ns (F3) | setup +0.361 ns, hold +0.100 ns with the fill's derived load and as grounded wires | setup +0.885 ns, hold +0.100 ns | setup +0.482 ns, hold +0.105 ns | own check `fill_coupling` |
| Point rate | one point per 120 cycles at 1 Mpt/s | 120 cycles | 120 cycles | 120 cycles at four tones | 120 cycles | 120 cycles at five tones | bench, `FIGURE point_cycles` |
| Sample rate | one pair per 2 cycles | 2.0 cycles | 2.0 cycles | 2.0 cycles at four tones | 2.0 cycles | 2.0 cycles at five tones | bench, `FIGURE sample_cycles` |
| Engine interval | at most 100 cycles at `NUM_TONES` 3 to 5 | not recorded | not recorded | 100.012 cycles a record in the stress run on the four-tone RTL ([runs/m4_bench.rst](runs/m4_bench.rst)) | not recorded | 100.012 cycles a record in the stress run on the five-tone RTL ([runs/m5_bench.rst](runs/m5_bench.rst)) | stress run; CI tone-count test at 4 and 5 tones |
| Cells | about 32,000 (limit 64,000) | 31,810 logic cells, 33,743 cells at synthesis | 31,828 and 33,761 (18 spares used, none added) | 38,055 at synthesis, 47,163 standard cells after layout | 32,888 at synthesis (sign-off), 32,916 in the synthesis log | 39,810 at synthesis (limit 80,000), 50,424 standard cells after layout | sign-off |
| Die | at most 5,308,416 um2 (2,304 um square) on 1.x; goal of at most 5,788,836 um2 on 2.x | 2,304 x 2,304 um, core 1,521.12 x 1,523.34 um at (391.20, 389.34) | unchanged | 2,406 x 2,406 um (5,788,836 um2, at the goal), core 1,624.32 x 1,625.40 um at (390.72, 389.34) | 2,406 x 2,406 um (goal passed), Muslin-PRP4's pad ring and bonding | 2,542 x 2,542 um (6,461,764 um2), core 1,758.72 x 1,761.48 um at (391.20, 389.34); no goal until the RTL freeze | sign-off goals, floorplan check |
| Metal-only change | release 1.1: no cell added, removed, moved or resized; only Metal1 to Metal5 and Via1 to Via4 change | no goal | 0, 0, 0, 0 cells; 51 nets routed again; 13 of 57 GDS layers differ, all metal, via and metal fill up to Metal5 | no goal | no goal | no goal | S6, `make eco-xor` |
| Fit on release 2.0's board | release 2.1: the same pins, pad places and budgets | no goal | no goal | (the reference) | the same LEF, pads and DEF pins; every pin-timing margin positive | no goal (a new die) | `make muslin4_lp-board-check`, integration notes |
| clk_core insertion | 3.5 ns or less from the pad, both edges, every corner | 2.349 ns at slow, active edge (own check); pad fall edge 3.23 ns (flow report) | 2.351 ns at slow | 2.982 ns at slow, both pad edges (falling; rising 2.262 ns); 3.131 ns in the flow's report with the late derate; 3.256 ns on the filled extraction (I1) | 2.987 ns at slow on the flow's extraction, 3.398 ns on the filled extraction at the slow RC scale (falling edge) | 3.050 ns at slow on the flow's extraction (pass mark 3.05 ns), 3.383 ns on the filled extraction (falling edge) | own check `insertion`, I1 |
| Idle power | 15% or less of the 1 Mpt/s load | 10.2% (standard cells, typical corner) | 10.2% | 9.5% | 12.8% of the level's own load | 14.7% of the chip's own load | own check `idle_power` |
| Standard-cell power at 1 Mpt/s | release 2.1's goal: at most 32.7 mW in the workload's window | no goal | no goal | no goal; 43.55 mW in the window (B1) | 31.709 mW, 27.2% under L23 | no goal; 40.05 mW in the window, 26.3% over L38 (B2) | sign-off's power check and goal, B1 |
| Sign-off's power figure | no limit | 21.94 mW over the whole workload run | 21.943 mW over the whole workload run | 21.08 mW over the whole workload run; 55.46 mW in the window, 11.87 mW of it pads (B1) | 43.62 mW in the window, 11.87 mW of it pads | 51.95 mW in the window, 11.84 mW of it pads | sign-off, typical corner |
| Static IR drop | 2% at 1.25 times load (1.6% at load) | 0.063% at load (sign-off), 0.17% at 1.25 times load (own check) | 0.063%, 0.17% | 0.072% at the whole run's power, 0.21% | 0.155% at the windowed load, 0.18% | 0.193% at the windowed load, 0.21% at 1.25 times load | sign-off, own check `ir_125` |
| Decap | half of the filler area after routing | 82.3% | 82.3% | 84.0% | 83.5% | 83.6% | own check |
| Spare cells | within 150 um of every instance, about 2% of cell area | 134.1 um, 1.95% | 141.9 um for the kinds left (by kind in `doc/spare_cells.rst`), 1.90% | 81 groups, 131.7 um, 2.16% | 81 groups, 146.6 um, 2.22% | 100 groups, 126.8 um, 2.33% | own check |
| Utilization | 53% | 53.7% | 53.7% | 54.2% | 53.4% | 52.8% | sign-off, own check |
| SRAM read paths | no logic between an SRAM output and its read register | 0 of 224 data outputs with a cell | unchanged | 0 of 256 data outputs with a cell; the farthest bank read register 228.8 um from its pin; read paths +0.846 ns (banks), +0.968 ns (tables) | not recorded | 0 of 288 data outputs with a cell; the farthest bank read register 156.4 um from its pin | floorplan check, `make muslin4-read-paths` |
| Antennas | none | 0 violations | 0 violations | 0 violations | 0 violations | 0 violations | sign-off |
| DRC and LVS | clean with seal ring and fill | DRC clean, LVS clean | DRC clean, LVS clean | DRC clean, LVS clean | DRC clean, LVS clean | DRC clean, LVS clean | sign-off |
| Scan | eight chains through every functional flop | 8 of 8 chains of 658 and 659 flops shift | 8 of 8 (the three new flops are spares outside the chains) | 8 of 8 chains of 738 and 739 flops shift | 8 of 8 chains of 739 and 738 flops shift through the new gates with `test_mode` high | 8 of 8 chains of 854 and 853 flops shift | own check `scan` |
| Memory BIST | passes, and flags a faulty SRAM | clean runs pass; stuck cells in table 4 and buffer bank 1 read `BIST` 0x00900002 on RTL (`bist` run) and on the final netlist (own check) | the same, with `STATUS` 0x210 after each run and 0x200 after the clear | stuck cells in table 7 and bank 1 read `BIST` 0x02800002 on RTL and on the final netlist; table 4 and bank 0 read 0x01100002 on RTL | stuck cells in table 7 and bank 1 read `BIST` 0x02800002 on RTL, clean runs before and after on the final netlist | stuck cells in table 9 and bank 1 read `BIST` 0x0A000002, table 4 and bank 0 0x04100002 on RTL; clean runs before and after on the final netlist | bench, own check `bist_netlist` |
| Coverage and mutants | 90% of lines and branches; mutant bars | 100% and 100%; 96.7% overall, 90% in control logic | 100% and 100%; 96.7%, 90% | 100% and 100%; 96.7% overall (29 of 30), 85% in control logic (17 of 20) | 100% and 100%; 28 of 30 overall, 18 of 20 in control logic (bars 26 and 14) | 100% and 100%; 29 of 30 overall, 18 of 20 in control logic | sign-off |
| Equivalence with the RTL | proved by sign-off and in CI | 16,794 of 16,924 compare points proved, the other 130 on 20,000 random cycles | synthesized and final netlists proved equal to the patched RTL (`make eco-equiv`, R2) | the placed netlist in CI (`make muslin4-equiv`) | sign-off's netlist check, and the placed netlist (`make muslin4_lp-equiv`) | sign-off's netlist check, and the placed netlist (`make muslin5-equiv`) | sign-off, equivalence check |
| Hand-off views | port timing of the Liberty views no easier than flat timing by more than 0.05 ns | at most 0.012 ns easier at slow, typical and fast | at most 0.012 ns easier | at most 0.011 ns easier | at most 0.012 ns easier | at most 0.013 ns easier | hand-off comparison |

The SRAMs are timed with the kit's Liberty views at every corner. Power and IR figures use
the typical corner and the testbench's workload run, without glitches. Release 2.0's
configuration gives the power check no window, so its figure averages the whole workload
run, whose first 375 us set the registers up over SPI. Release 2.1's locked limits give it
the workload's window of records at 1 Mpt/s (375.2 to 446.2 us), in which B1 measured
release 2.0's layout ([runs/power_baseline_muslin4.rst](runs/power_baseline_muslin4.rst)).

## Open items

Each release has one row in `signoff/pending`, because sign-off's extraction reads no
database fill. The own check `fill_coupling` stands in with the fill's load. The full text
of every open item and known weakness stands in the release notes' section Known
weaknesses, and release 1.0's hold for every release.

| Release | Open item | Where |
|---|---|---|
| 1.0 | sign-off's timing of the filled layout leaves the fill out | `signoff/pending`, `fill_coupling` |
| 1.0 | the board's 10 pF lies above every output pad's Liberty capacitance limit | [release 1.0 notes](doc/release.rst), Known weaknesses |
| 1.0 | the hand-off Liberty views cannot carry the chip's `-ignore_clock_latency` bounds | [release 1.0 notes](doc/release.rst), Known weaknesses |
| 1.0 | capture mode is not timed, and no ATPG patterns exist | [release 1.0 notes](doc/release.rst), Known weaknesses |
| 1.0 | 130 of sign-off's 16,924 equivalence compare points rest on random cycles | [release 1.0 notes](doc/release.rst), Known weaknesses |
| 1.1 | sign-off's timing of the filled layout leaves the fill out | `signoff/pending`, `fill_coupling_eco` |
| 1.1 | `files.synth` is release 1.0's synthesized netlist with the ECO's cells, not a new synthesis | [release 1.1 notes](doc/release_1.1.rst), Known weaknesses |
| 1.1 | `STATUS[4]` and `IRQ_ENABLE[4]` are undefined after test mode until the chip reset | [release 1.1 notes](doc/release_1.1.rst), Known weaknesses |
| 1.1 | the spares left reach every cell within 141.9 um (134.1 um on 1.0) | [release 1.1 notes](doc/release_1.1.rst), Known weaknesses |
| 2.0 | sign-off's timing of the filled layout leaves the fill out | `signoff/pending`, `fill_coupling_muslin4` |
| 2.0 | the banks' read registers stand up to 228.8 um from their pins | [release 2.0 notes](doc/release_2.0.rst), Known weaknesses |
| 2.0 | the pad's falling edge sets the insertion delay, 0.52 ns inside the target | [release 2.0 notes](doc/release_2.0.rst), Known weaknesses |
| 2.0 | four mutant survivors change no pin at four tones | [release 2.0 notes](doc/release_2.0.rst), Known weaknesses |
| 2.1 | sign-off's timing of the filled layout leaves the fill out | `signoff/pending`, `fill_coupling_muslin4_lp` |
| 2.1 | the insertion keeps 0.102 ns to the limit on the filled extraction | [release 2.1 notes](doc/release_2.1.rst), Known weaknesses |
| 2.1 | the falling-edge `port_clk` flop ends scan chain 2, and the `port_clk` pad is 0.23 ns slower | [release 2.1 notes](doc/release_2.1.rst), Known weaknesses |
| 2.1 | the engine's channel chains are not gated, and `port_ready`'s hold change is not carried | [release 2.1 notes](doc/release_2.1.rst), Known weaknesses |
| 2.1 | mutant survivor 112 is equivalent by enumeration only | [release 2.1 notes](doc/release_2.1.rst), Known weaknesses |
| 3.0 | sign-off's timing of the filled layout leaves the fill out | `signoff/pending`, `fill_coupling_muslin5` |
| 3.0 | the insertion stands at the tree's pass mark of 3.05 ns on the flow's extraction, 0.117 ns inside the limit on the filled one | [runs/m5_first_pass.rst](runs/m5_first_pass.rst), Open for closure |
| 3.0 | idle power at 14.7% of the chip's load against at most 15%, and the clock tree 40% above L38's in the window | [runs/m5_first_pass.rst](runs/m5_first_pass.rst), Open for closure |
| 3.0 | the banks' read registers up to 156.4 um from their pins | [runs/m5_first_pass.rst](runs/m5_first_pass.rst), Open for closure |
| 3.0 | no RTL freeze yet, so the die is not a locked goal, and no release run with the release bars | [runs/m5_first_pass.rst](runs/m5_first_pass.rst), Open for closure |

## Building

The project needs the installed sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts'
IHP platform views in `$FLOW_HOME`, OpenROAD, KLayout and Verilator. The synthesis,
place-and-route, simulation and equivalence tools, their versions and which step each runs
are listed in [tools/README.rst](tools/README.rst).

`make check` is the test command that CI runs (`.ci/run` runs `make -j1 check` on a clean
checkout). It runs sign-off's lock, design, bench, coverage and mutant checks on the RTL of
every chip and of release 1.1, and for each chip the flow through placement with its checks
in every mode, the equivalence of the placed netlist with the RTL, the early sign-off and
the floorplan check, with the model's self-test and the core bench at the other tone counts.
Each release is rebuilt from the committed files and signed off by its own target:

| Command | Release | What it does |
|---|---|---|
| `make signoff` | 1.0 | the chip to GDS and hand-off views, then the whole sign-off run of `signoff/muslin.toml` with the release bars, the own checks and the hand-off comparison |
| `make signoff-eco` | 1.1 | release 1.0's layout and GDS, the patched copy, the ECO, its fill, GDS and hand-off views, then the whole sign-off run of `signoff/muslin_eco.toml` with the release bars, the own checks, the hand-off comparison, the equivalence proofs and the layer comparison of the two GDS |
| `make signoff-muslin4` | 2.0 | the chip to GDS and hand-off views, then the whole sign-off run of `signoff/muslin4.toml` with the release bars, the own checks and the hand-off comparison |
| `make signoff-muslin4_lp` | 2.1 | the same for the power revision with `signoff/muslin4_lp.toml` |
| `make signoff-muslin5` | 3.0, in development | the same for Muslin-PRP5 with `signoff/muslin5.toml`, without the release bars until its release |

Every target is described chip by chip in [doc/make_targets.rst](doc/make_targets.rst),
and `make help` lists each target of the Makefile and `mk/` with the comment above it or
above its group.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | the RTL, one module per file, and the testbench with the SRAM simulation model |
| `model/`, `tests/` | the bit-exact reference model, the test cases it generates (`tests/cases/`, a folder for each other tone count), the core bench and the netlist benches of the own checks |
| `eco/`, `muslin4/`, `muslin4_lp/`, `muslin5/` | the patches and design file of release 1.1, Muslin-PRP4, its power revision and Muslin-PRP5, which make applies to a copy under `build/` |
| `constraints/` | the SDC of the modes `func`, `shift` and `bist` |
| `flow/`, `scripts/` | the layout stages, each chip's outline and settings and the pad ring table; the own checks |
| `Makefile`, `mk/`, `tools/` | the make targets by area and chip; the tools' make include, synthesis script and notes |
| `signoff/` | each level's sign-off configuration, the locked limits and the open items (`pending`) |
| `doc/` | the specification, interface specification, review table, integration notes, test notes, spare-cell maps, release notes and make targets |
| `runs/` | the run table and the run records |
