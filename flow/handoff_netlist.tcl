read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# fill, decap and bond pads have no function, so neither netlist holds them
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_fill_|sg13g2_decap_|bondpad_)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/muslin_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_DIR)/muslin_chip_pg.v
puts "handoff: netlists written without [join $physical {, }]"
