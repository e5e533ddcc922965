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

# Signal nets over the cells' fanout limit, where a chip's settings give one (eco_fanout_limit):
# the timing repairs of the earlier stages can leave a driver with a few loads too many.
set crowded {}
if {[info exists eco_fanout_limit]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    # tie cells hold the spares' inputs, and the spare check wants them straight on the tie
    if {$driver ne "NULL" && [llength $loads] > $eco_fanout_limit
        && [[[$driver getInst] getMaster] getType] ne "BLOCK"
        && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend crowded [list $net $loads]
    }
  }
  puts "eco: [llength $crowded] signal nets over the fanout limit of $eco_fanout_limit"
}

if {$missed || [llength $crowded]} {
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

  # half the loads of a crowded net move behind a buffer at their middle
  set split 0
  foreach item $crowded {
    lassign $item net loads
    set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_fanout_$split]
    set output [odb::dbNet_create $block eco_fanout_${split}_out]
    set x 0
    set y 0
    foreach iterm $moved {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr split
  }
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

# Antennas as OpenROAD counts them, which is how sign-off counts them: the router's own check
# counts no gate on some layers of the memories' inputs and passes nets that break the ratio
# there. Each such net gets a diode, legalized beside the memory's halo, and is routed again.
proc antenna_nets {label} {
  set def $::flow_dir/reports/antenna_probe.def
  set report $::flow_dir/reports/antenna_probe_$label.rpt
  write_def $def
  exec env PROBE_LEFS=$::lef_files PROBE_DEF=$def PROBE_REPORT=$report \
    openroad -no_splash -exit [file dirname [info script]]/antenna_probe.tcl >@ stdout
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

set nets [antenna_nets before]
puts "eco: [llength $nets] nets break an antenna rule as sign-off counts it: $nets"
if {[llength $nets]} {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set standing [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      dict set standing [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "BLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master eco_diode_$count]
      [$diode findITerm A] connect $net
      set box [$iterm getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      incr count
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  dict for {name status} $standing {
    [$block findInst $name] setPlacementStatus $status
  }
  global_connect
  global_route -end_incremental
  puts "eco: $count diodes for [llength $nets] nets"

  route_clean $flow_dir/reports/eco_drc.rpt $flow_dir/reports/antenna_eco.rpt
  filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement

  set nets [antenna_nets after]
  if {[llength $nets]} {
    error "eco: antennas left after the diodes: $nets"
  }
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
