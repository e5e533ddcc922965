source [file dirname [info script]]/settings.tcl
load_scenes 11_routed
add_memory_hold_margin

set block [ord::get_db_block]
file mkdir $flow_dir/reports $flow_dir/final

# the routed wires as the routing stage extracted them
read_spef $flow_dir/11_routed.spef
report_scenes "eco: routed"

set missed 0
foreach scene [scenes] {
  if {[sta::worst_slack -max -scene $scene] < 0.0 || [sta::worst_slack -min -scene $scene] < 0.0} {
    set missed 1
  }
}

if {$missed} {
  # plain fill makes room; decap stays where it is
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }

  # the standing cells are locked, so that only new and resized cells move
  set masters [dict create]
  set standing [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      dict set standing [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin 0.02 -skip_cell_moves
  repair_timing -hold -hold_margin 0.02 -skip_cell_moves

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  dict for {name status} $standing {
    [$block findInst $name] setPlacementStatus $status
  }

  # new routes for every net at a new or resized cell
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  puts "eco: [llength $changed] cells new or resized, $rerouted nets routed again"

  route_clean $flow_dir/reports/eco_drc.rpt $flow_dir/reports/antenna_eco.rpt
  filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
}

report_area eco

# final views, before extraction
save_stage 12_eco
write_def $flow_dir/12_eco.def
write_db $flow_dir/final/muslin_chip.odb
write_def $flow_dir/final/muslin_chip.def

# the netlist without fill, decap and bond pads, which have no function
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_fill_|sg13g2_decap_|bondpad_)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $flow_dir/final/muslin_chip.v

extract_for_timing $flow_dir/12_eco.spef
report_scenes eco
report_insertion eco
report_checks -path_delay max -scene func_slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scene func_fast -group_path_count 3 -format full_clock_expanded
