set sdc_mode shift
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan.sdc]

# test clock muxes pass scan_clk and clock gates stay open
set_case_analysis 1 [get_ports test_mode]

# scan flops take the chain
set_case_analysis 1 [get_ports scan_en]
