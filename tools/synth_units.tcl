# output folder, constraints, RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# libraries, wire estimates and cell choice as in synth.tcl, so that the counts compare
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# The units keep the ports of the RTL and nothing is moved across them, so that each cell
# belongs to the unit whose RTL it comes from. The flat synthesis stays the flow's netlist.
set_keep_hierarchy -ports muslin_core clock_reset adc_capture sample_fifo_read tone_gen correlator \
  phase_engine point_buffer port_tx spi_slave spi_core_side reg_bank mem_bist sram_512x16 sram_512x64

read_rtl -top muslin_chip $rtl_files
read_sdc -read_dir [file dirname $sdc_file] $sdc_file

set_dont_touch [get_cells u_pad_*]

synthesize

report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/muslin_chip.v
