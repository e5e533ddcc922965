# tester: inputs change 0 to 20 ns after a falling edge of scan_clk, outputs are
# sampled 10 ns before the next rising edge, so that the falling-edge port_clk flop
# can end a chain
set tester_inputs [get_ports {adc_hi[*] adc_lo[*] spi_cs_n spi_mosi port_ready}]
set tester_outputs [get_ports {port_data[*] port_valid spi_miso irq}]
set_input_delay -clock scan_clk -clock_fall -max 20.0 $tester_inputs
set_input_delay -clock scan_clk -clock_fall -min 0.0 $tester_inputs
set_output_delay -clock scan_clk -max 10.0 $tester_outputs
set_output_delay -clock scan_clk -min 0.0 $tester_outputs
