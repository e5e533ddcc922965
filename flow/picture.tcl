set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lef [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the grid
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
