read_db $::env(HANDOFF_ODB)

# pins on their own shapes, every layer in use blocked whole
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/muslin_chip.lef
puts "handoff: abstract written"
