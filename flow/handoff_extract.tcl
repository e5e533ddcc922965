set corner $::env(HANDOFF_CORNER)
set scale $::env(HANDOFF_RC_SCALE)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# one extraction at nominal, then the corner's capacitance, as sign-off scales it;
# resistance stays as extracted at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
if {$scale != 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
write_spef $::env(HANDOFF_DIR)/muslin_chip_$corner.spef
puts "handoff: $corner parasitics written, capacitance x $scale"
