source [file dirname [info script]]/settings.tcl
load_stage 7_spares

# slew, load and fanout repair: this also buffers scan_en
estimate_parasitics -placement
repair_design

# setup repair under ideal clocks; hold waits for the clock tree
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added since the grid (scan muxes, spares, repair buffers)
global_connect

save_stage 8_placed
write_def $flow_dir/8_placed.def
write_verilog $flow_dir/8_placed.v
