set mode $::env(HANDOFF_MODE)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# the mode's constraints with propagated clocks, resolved into one file
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/muslin_chip_$mode.sdc
puts "handoff: $mode constraints written"
