include = "signoff/muslin.limits.toml"
design = "design.json"

# synthesized netlist and final layout
[files]
synth = "build/flow/synth/muslin_chip.v"
def = "build/flow/final/muslin_chip_filled.def"
gds = "build/flow/final/muslin_chip.gds"

# the kit's corners, with the pads' views at the same core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the kit's behavioural array, with the datasheet's rule on A_BIST_EN and stuck cells for the BIST run
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the specification's port budgets beyond the locked limits
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["port_ready"]
modes = ["func", "bist"]
input_ns = [1.0, 7.5]

[[timing.port]]
name = ["spi_miso", "irq"]
load_ff = 10000.0

[[timing.port]]
name = ["port_clk"]
modes = ["shift"]
load_ff = 10000.0

[[timing.port]]
name = ["adc_hi*", "adc_lo*", "spi_cs_n", "spi_mosi", "port_ready"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["port_data*", "port_valid", "spi_miso", "irq"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000.0

# the board's 10 pF lies beyond the output pads' own capacitance limit but inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_port_data_*/pad", "u_pad_port_valid/pad", "u_pad_port_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the controller board loads every output with 10 pF, which the pads' delay tables cover"

# scan flops and chains are inserted after the floorplan; scan enters and leaves on functional pins
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched after placement, in on adc_hi[7:0] and out on port_data[7:0] behind the test_mode mux"

# sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.write_gray"]
reason = "Gray-coded write pointer into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo_read.read_gray"]
reason = "Gray-coded read pointer into adc_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.store"]
reason = "FIFO words are read only behind the synchronized write pointer, and held until the read pointer passes them"

# line and reference inputs
[[crossing]]
scheme = "synchroniser"
from = ["point_sync", "ref_flag"]
reason = "asynchronous pins, synchronized in adc_clk so that they align with the samples"

# spi handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle"]
reason = "request toggle into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.hold_command", "u_core.u_spi_slave.hold_data"]
reason = "command and write data, held from the request toggle until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_core_side.ack_toggle"]
reason = "acknowledge toggle into spi_sclk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_core_side.read_data"]
reason = "read data, held from the acknowledge until the next request and taken only once the acknowledge is seen"

# spi_cs_n
[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.*"]
reason = "spi_cs_n resets the frame logic asynchronously and releases it at least 25 ns before the first spi_sclk rise"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
reason = "the core waits for spi_cs_n high after reset before it performs requests"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so scan controls the reset from the pin"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "the SPI logic takes rst_n directly, and the core serves frames only once it has seen spi_cs_n high after the reset, so a frame that the reset cuts makes no write and a read returns 0 (Muslin-PRP interface specification, Collisions)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_reset.dp_hold"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through the reset synchronizers of clk_core and adc_clk"

# test controls
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by the tester, and at 0 in functional use"

[power]
mode = "func"

# the layout is made on the flow platform's views, with the pads' and bond pads' LEFs,
# so the checks read the same ones
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# each own check is seen to fail on a damaged copy of the file that it reads
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_chain_cut.py build/flow/final/muslin_chip.v build/flow/scan_chains.txt"
command = "make check-scan"
says = "CHECK scan FAIL"
needs = ["build/flow/final/muslin_chip.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "port_valid_floating"
build = "python3 tests/faults/port_valid_floating.py build/flow/final/muslin_chip.v"
command = "make check-xreset"
says = "CHECK xreset FAIL"
needs = ["build/flow/final/muslin_chip.v"]

[[fault]]
name = "bist_data_stuck"
build = "python3 tests/faults/bist_data_stuck.py build/flow/final/muslin_chip.v"
command = "make check-bist_netlist"
says = "CHECK bist_netlist FAIL"
needs = ["build/flow/final/muslin_chip.v"]

[[fault]]
name = "clock_tree_delay_cells"
build = "python3 tests/faults/clock_tree_delay_cells.py build/flow/final/muslin_chip.def"
command = "make check-insertion"
says = "CHECK insertion FAIL"
needs = ["build/flow/final/muslin_chip.def", "build/flow/12_eco.spef"]

[[fault]]
name = "decap_as_fill"
build = "python3 tests/faults/decap_as_fill.py build/flow/final/muslin_chip.def"
command = "make check-decap"
says = "CHECK decap FAIL"
needs = ["build/flow/final/muslin_chip.def"]

[[fault]]
name = "spare_group_moved"
build = "python3 tests/faults/spare_group_moved.py build/flow/final/muslin_chip.def"
command = "make check-spares"
says = "CHECK spares FAIL"
needs = ["build/flow/final/muslin_chip.def"]

[[fault]]
name = "core_row_added"
build = "python3 tests/faults/core_row_added.py build/flow/final/muslin_chip.def"
command = "make check-utilization"
says = "CHECK utilization FAIL"
needs = ["build/flow/final/muslin_chip.def"]

[[fault]]
name = "clock_gates_open"
build = "python3 tests/faults/clock_gates_open.py build/flow/final/muslin_chip.v"
command = "make check-idle_power"
says = "CHECK idle_power FAIL"
needs = ["build/flow/final/muslin_chip.v", "build/flow/final/muslin_chip.def", "build/flow/12_eco.spef"]

[[fault]]
name = "supply_stripes_thinned"
build = "python3 tests/faults/supply_stripes_thinned.py build/flow/final/muslin_chip.def"
command = "make check-ir_125"
says = "CHECK ir_125 FAIL"
needs = ["build/flow/final/muslin_chip.v", "build/flow/final/muslin_chip.def", "build/flow/12_eco.spef"]

[[fault]]
name = "handoff_view_early"
build = "python3 tests/faults/handoff_view_early.py build/handoff/muslin_chip_slow_1p08V_125C.lib"
command = "make handoff-compare-views"
says = "handoff-compare slow_1p08V_125C: FAIL"
needs = ["build/handoff/muslin_chip_slow_1p08V_125C.lib", "build/handoff/muslin_chip_typ_1p20V_25C.lib",
  "build/handoff/muslin_chip_fast_1p32V_m40C.lib", "build/handoff/muslin_chip_slow_1p08V_125C.spef",
  "build/handoff/muslin_chip_typ_1p20V_25C.spef", "build/handoff/muslin_chip_fast_1p32V_m40C.spef",
  "build/handoff/muslin_chip.lef", "build/handoff/muslin_chip.v", "build/handoff/muslin_chip_func.sdc"]

[[fault]]
name = "fill_beside_wires"
patch = "tests/faults/fill_beside_wires.patch"
command = "make check-fill_coupling"
says = "CHECK fill_coupling FAIL"
needs = ["build/flow/final/muslin_chip_filled.def", "build/gds/fill.log", "build/gds/fill_metal.gds", "build/gds/fill_feol.gds"]

[[fault]]
name = "core_moved"
build = "python3 tests/faults/core_moved.py build/flow/final/muslin_chip.def"
command = "make check-floorplan FLOORPLAN_DEF=build/flow/final/muslin_chip.def"
says = "FAIL  core box"
needs = ["build/flow/final/muslin_chip.def"]

[[fault]]
name = "pads_swapped"
build = "python3 tests/faults/pads_swapped.py build/flow/final/muslin_chip.def"
command = "make check-floorplan FLOORPLAN_DEF=build/flow/final/muslin_chip.def"
says = "FAIL  bonding table"
needs = ["build/flow/final/muslin_chip.def"]

[[fault]]
name = "read_path_buffered"
build = "python3 tests/faults/read_path_buffered.py build/flow/final/muslin_chip.def"
command = "make check-floorplan FLOORPLAN_DEF=build/flow/final/muslin_chip.def"
says = "FAIL  SRAM read paths"
needs = ["build/flow/final/muslin_chip.def"]

# the core bench's checks inside the core, each planted as the mutant that the sign-off's
# flattened mutant run cannot tell apart at the pins
[[fault]]
name = "buffer_gate_open"
patch = "tests/faults/buffer_gate_open.patch"
command = "make ci-tones"
says = "BENCH FAIL a root clock gate passed edges while the chip was idle"

[[fault]]
name = "bank_pointer_unreset"
patch = "tests/faults/bank_pointer_unreset.patch"
command = "make ci-tones"
says = "BENCH FAIL engine bank pointer"

[[fault]]
name = "unwrap_shift_load"
patch = "tests/faults/unwrap_shift_load.patch"
command = "make ci-tones"
says = "BENCH FAIL unwrap shift register"

# the SRAM model's rule on the BIST enable, and the stuck cells of the bist run
[[fault]]
name = "bist_enable_early"
patch = "tests/faults/bist_enable_early.patch"
fails = "bench:run/test=bist,seed=1"

[[fault]]
name = "bist_fail_bits_lost"
patch = "tests/faults/bist_fail_bits_lost.patch"
fails = "bench:run/test=bist,seed=1"
