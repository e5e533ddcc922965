set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)

# one corner a session: with several loaded, a view takes clock-to-output from the slowest
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# propagated clocks; the SDC has no board driver, which the view would count into every arc
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_operating_conditions -analysis_type on_chip_variation

# the corner's extraction, as sign-off times it
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name muslin_chip_$corner -cell_name muslin_chip $out_dir/muslin_chip_$corner.lib
puts "handoff: $corner timing view written"
