if {![info exists sdc_mode] || $sdc_mode ni {func shift bist}} {
    error "common.sdc: set sdc_mode to func, shift or bist before sourcing it"
}

set core_period 8.333
set adc_period 20.0
set spi_period 50.0
set scan_period 50.0

# clocks
if {$sdc_mode eq "shift"} {
    create_clock -name scan_clk -period $scan_period [get_ports clk_core]
    set port_master scan_clk
} else {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
    create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]
    set port_master clk_core
}

# port_clk is the toggle flop on the falling edge of the ungated clk_core, forwarded through
# its pad, so its edges are the master's falling edges and its data are timed at the pin;
# in shift mode the flop carries chain data and the clock only keeps the pin out of the strobe
create_generated_clock -name port_clk -source [get_ports clk_core] -master_clock $port_master \
    -edges {2 4 6} [get_ports port_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# until the tree is built, port_clk leads the port registers' clock by the pad's fall arc,
# its flop and its output pad, less their own insertion, about 4 ns at the slow corner
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency -source 4.0 [get_clocks port_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board drivers and loads; the driver gives the pads an input transition of about 0.6 ns
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# BIST enable of every memory, held by each mode's case analysis
set bist_enable [get_pins -hierarchical */A_BIST_EN]
if {![llength $bist_enable]} {
    error "common.sdc: no memory has an A_BIST_EN pin"
}

# asynchronous inputs
if {$sdc_mode eq "shift"} {
    set async_bound $scan_period
} else {
    set async_bound $core_period
}
set async_inputs [get_ports {rst_n point_sync ref_flag}]

# rst_n is released through the reset synchronizers, and point_sync and ref_flag enter
# through two-flop synchronizers, so only the wire to the first stage is bounded
set_max_delay $async_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
