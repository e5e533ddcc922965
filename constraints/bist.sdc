set sdc_mode bist
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] functional.sdc]

# test clock muxes select the functional clocks, clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# the memories run on their BIST ports
set_case_analysis 1 $bist_enable
