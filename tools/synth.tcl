# output folder, constraints, RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# slow corner, macros last so that the cells set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# without the technology LEF the library's wire load model doubles the logic
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# pads only where the RTL places them, scan flops only from the scan swap,
# register-level clock gates only with a test enable
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1}

# registers stay as written, so that the RTL check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register-level gates carry a test enable, which the scan swap ties to test_mode
set_clock_gating -cells sg13g2_slgcp_1

read_rtl -top muslin_chip $rtl_files
read_sdc -read_dir [file dirname $sdc_file] $sdc_file

# pads whose core pin nothing reads yet (scan_en before stitching, supplies) stay
set_dont_touch [get_cells u_pad_*]

synthesize -stages $out_dir/stages
write_hints $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/muslin_chip.v
