# adc interface
set adc_data [get_ports {adc_hi[*] adc_lo[*]}]
set_input_delay -clock adc_clk -max 9.0 $adc_data
set_input_delay -clock adc_clk -min 1.0 $adc_data

# output port
set port_outputs [get_ports {port_data[*] port_valid}]
set_output_delay -clock port_clk -max 7.5 $port_outputs
set_output_delay -clock port_clk -min -1.0 $port_outputs

# the port registers load only at the rising edge that starts the clk_core cycle in which port_clk
# falls, so their data has two clk_core cycles to the next port_clk rise and is held half a port cycle
set_multicycle_path -setup 2 -start -from [get_clocks clk_core] -to $port_outputs
set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to $port_outputs

# the receiver changes port_ready after a port_clk rise, and only the launch edge after the next
# rise uses it, three clk_core cycles after the nearest edge; the launch edge half a cycle after
# the same rise must still see the old value, so hold stays one cycle before the setup edge
set port_ready [get_ports port_ready]
set_input_delay -clock port_clk -max 7.5 $port_ready
set_input_delay -clock port_clk -min 1.0 $port_ready
set_multicycle_path -setup 3 -end -from $port_ready -to [get_clocks clk_core]
set_multicycle_path -hold 1 -end -from $port_ready -to [get_clocks clk_core]

# spi, mode 0: the controller shifts on the falling edge and samples miso on the rising edge
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# irq is a level that the controller reads without a clock, so a bound of two clk_core
# periods replaces the clk_core relationship
set_output_delay -clock clk_core 0.0 [get_ports irq]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# clock domain crossings: gray pointers and held data between adc_clk and clk_core,
# request and acknowledge toggles and held data between spi_sclk and clk_core; each
# bound keeps the skew between bits under one clk_core cycle
foreach {launch capture} {adc_clk clk_core clk_core adc_clk spi_sclk clk_core clk_core spi_sclk} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# spi_cs_n also enters clk_core through a synchronizer; its bound counts from the
# spi_sclk edge that its input delay refers to
set_max_delay [expr {20.0 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
