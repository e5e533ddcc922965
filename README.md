# Muslin-PRP

Muslin-PRP is the phase-ranging processor of a phase-shift laser scanner. It takes the
high-gain and low-gain channels of the scanner's receiver (two 12-bit ADCs at 50 MS/s on
one forwarded clock), correlates every sample with three tones, and at the end of each point
measures phase and amplitude for every tone and channel. It keeps the channel that did not
saturate, subtracts the phase of the internal reference path, corrects range walk by
bilinear interpolation over amplitude and temperature, and unwraps the tones into a 24-bit
range. Each point leaves as a 64-bit record through a 1,024-record buffer and an 8-bit
source-synchronous port, at up to 1 Mpt/s. A SPI slave holds the configuration, loads the
range-walk tables and runs the memory BIST.

The chip is one flat level in IHP SG13G2 at 120 MHz: about 32,000 logic cells at synthesis,
six range-walk SRAMs and two buffer SRAMs, 65 pads with bond pads, seal ring and fill, on a
die of 2,304 um square.

![Final layout](runs/layout.png)

## Status

The design is signed off: the whole sign-off run S4 on the final layout (commit 5c0af8b)
ended in `SIGNOFF PASS muslin: 30 passed; not applicable: frozen, rebuilt, levels, record`,
and every own check of the targets that sign-off does not measure passed on the same
database (`make own-checks`). `signoff/pending` is empty. The weaknesses that no check
fails on are listed under Open items below.

RTL freeze: commit 38d2fb0. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Figures come from the whole sign-off run S4 (`signoff run signoff/muslin.toml --record`,
figures in `runs/signoff.csv`) and from `make own-checks` on the same final database, both
on layout L15 of commit 5c0af8b. The runs are listed in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 120 MHz (8.333 ns) at slow 1.08 V, 125 C, hold at slow and fast, every mode | worst setup slack +0.591 ns, worst hold slack +0.104 ns | S4 |
| Point rate | one point per 120 cycles at 1 Mpt/s | 120 cycles (`FIGURE point_cycles`) | S4 bench |
| Sample rate | one pair per 2 cycles | 2.0 cycles (`FIGURE sample_cycles`) | S4 bench |
| Cells | about 32,000 (limit 64,000) | 31,911 logic cells, 33,745 cells at synthesis | S4 |
| clk_core insertion | 3.5 ns or less from the pad | 2.459 ns at slow (own check); pad fall edge 3.35 ns (flow report) | own checks, L15 |
| Idle power | 15% or less of the 1 Mpt/s load | 11.6% (standard cells, typical corner) | own checks |
| Static IR drop | 2% at 1.25 times load (1.6% at load) | 0.061% at load (sign-off), 0.17% at 1.25 times load (own check) | S4, own checks |
| Decap | half of the filler area after routing | 82.4% | own checks |
| Spare cells | within 150 um of every instance, about 2% of cell area | 134.4 um, 1.94% | own checks |
| Utilization | 53% | 53.8% (core 1,521.12 x 1,523.34 um, die 2,304 um square) | S4 |
| Antennas | none | 0 violations | S4 |
| DRC and LVS | clean with seal ring and fill | DRC clean, LVS clean | S4 |
| Scan | eight chains through every functional flop | 8 of 8 chains shift (own check) | own checks |
| Memory BIST on the final netlist | passes | passes (own check) | own checks |
| Coverage and mutants | 90% of lines and branches; mutant bars | 100% and 100%; 93% overall, 85% in control logic | S4 |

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
| `make check` | the test command: sign-off checks lock, design, bench, coverage and mutants; the flow through placement with its constraint, supply and macro checks in every mode; the equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check; the model's self-test; the testbench at 4 and 5 tones |
| `make final` | synthesis, floorplan, placement, clock tree, routing and ECO to `build/flow/final/` |
| `make gds` | fill, seal ring and the merged GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make own-checks` | the targets that sign-off does not measure (scan shift, four-state reset, insertion delay, idle power, IR at 1.25 times load, decap, spare cells, utilization, BIST on the final netlist) |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run and the own checks |

## Layout of the repository

`rtl/` the RTL (one module per file), `tb/` the testbench, `model/` the bit-exact reference
model and the generator of `tests/cases/`, `constraints/` the SDC for the modes `func`,
`shift` and `bist`, `flow/` the layout stages, `scripts/` the own checks, `mk/` the make
targets by area, `signoff/` the sign-off configuration and its locked limits, `doc/` the
specification (`spec.rst`), interface specification (`interface.rst`), review table
(`design_review.rst`) and integration notes (`integration.rst`), `runs/` the run table and
records.

## Open items and known weaknesses

These are written down plainly; none is hidden by a waiver.

- The chip has three tones, not the four of the first plan: flat synthesis gave 34,608
  cells at three tones, 37,772 at four and 45,403 at five, and three comes nearest the
  planned 32,000 ([runs/synthesis.rst](runs/synthesis.rst)). It therefore holds eight
  SRAMs, not ten. The five-tone floorplan of the plan (a flat fifth pair) is not built; the
  macro stage stacks every table pair in the two columns.
- Five mutants of run S4 survive the testbench without changing anything visible at the pins
  within the specification: the ADC capture edge (a half-sample move of the whole ADC
  domain), the buffer's clock-gate enable (power only), the reset of the engine's bank
  pointer, one unwrap register load, and the BIST enable's hold cycle. They are discussed in
  [runs/mutants_coverage.rst](runs/mutants_coverage.rst).
- The BIST fail bits are seen only clear: a memory fault cannot be made from the pins.
- In RTL simulation with random initial values the SPI frame logic keeps its start value
  until its first frame, because the simulator applies an asynchronous reset only on its
  edge; the RTL testbench runs from zero initial values, and every run begins with a short
  reset pulse so that the chip reset gives each asynchronous reset a falling edge. The
  netlist simulations start from random values and pass.
- The reference model poisons a point for 50 sample pairs after its dump on an overrun; the
  RTL poisons it up to its reference cycle, 99 cycles after the dump. The test cases keep
  overruns away from that window, and one run checks only that each point there is either
  poisoned or stored.
- A SPI write is tested with `spi_cs_n` rising 55 ns after the 48th edge, not at the 25 ns
  minimum of the specification.
- Extraction ignores floating fill, so timing is closed on the filled layout without the
  fill's coupling capacitance.
- The own insertion check times the active edge of every register; the pad's falling edge
  at the rising-edge registers (3.35 ns at slow in the flow's report of L14) is covered only by
  the flow's report.
- Timing repair put an inverter pair between one buffer-bank output (`A_DOUT[6]` of bank 0)
  and its read register; the plan asks for no logic there. It is a buffer in function, and
  the path has +0.69 ns of slack at slow.
- The hand-off Liberty views leave out exceptions with `-through` or `-to`, so they may be
  pessimistic at the chip's ports.
- The sign-off IR figure leaves out the pads' own current, and the power figures leave out
  glitch power (the activity comes from a simulation without cell delays).
