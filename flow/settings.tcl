set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(FLOW_SDC)

set lef_files [list \
  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]

# slow corner for setup
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

set site CoreSite
set signal_layers Metal2-Metal5

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# wire estimates of the flow's IHP platform, read where it is installed
proc set_wire_estimates {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal $::signal_layers
}

proc load_stage {stage} {
  read_libraries
  read_db $::flow_dir/$stage.odb
  read_sdc $::sdc_file
  set_wire_estimates
}

# core side of a pad's input, with a net made where nothing reads it yet
proc pad_input_net {pad} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $pad] findITerm p2c]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${pad}_core]
    $iterm connect $net
  }
  return $net
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
}
