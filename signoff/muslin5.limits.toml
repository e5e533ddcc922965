# Muslin-PRP5 sign-off limits, from the specification: the five-tone, twelve-SRAM chip

kind = "block"
kit = "ihp-sg13g2"

# planned size 40,000 cells at five tones; the ceiling is twice that
cells = 80000

[limits]
# 2% per rail at 1.25 times the sustained 1 Mpt/s power, computed at 1.0 times
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# functional and memory BIST clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["port_clk"]
modes = ["func", "bist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 20 MHz, the port clock divided from it
[[timing.clock]]
name = ["port_clk"]
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# ADC data to its forwarded clock at the pins
[[timing.port]]
name = ["adc_hi*", "adc_lo*"]
modes = ["func", "bist"]
input_ns = [1.0, 9.0]
against = "pin"

# output port to the forwarded port_clk, 1.0 ns hold at the receiver
[[timing.port]]
name = ["port_data*", "port_valid"]
modes = ["func", "bist"]
output_ns = [-1.0, 7.5]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["port_clk"]
modes = ["func", "bist"]
load_ff = 10000.0

# SPI, 20 ns each way
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
against = "pin"

# throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_sample_cycles"
max = 2.0

[[goal]]
figure = "bench_point_cycles"
max = 120

# power at the sustained 1 Mpt/s load: the workload run's window of records, at the typical corner
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# standard cells in that window, recorded; pads and SRAMs left out
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw - macro_power_mw"
