source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_apply.tcl
set eco_dir $::env(ECO_DIR)
set eco_final_dir $::env(ECO_FINAL_DIR)
file mkdir $eco_dir/reports $eco_final_dir

load_scenes final/muslin_chip
set block [ord::get_db_block]

# the routing stage's layers and room, so that new wires follow the same rules
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# the plan's connections, and new wires for every net that gained or lost a pin
global_route -start_incremental
source $eco_dir/eco_plan.tcl
set rerouted 0
foreach name [lsort [dict keys $eco_touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  puts "eco: net $name routed again"
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion.rpt
puts "eco: $rerouted nets routed again"

# Detailed routing without repair: no cell may be added, so an antenna is a failure of the ECO.
# A marker that a further call left is a knot of its nets' own wires, which lose them and go again.
set drc_report $eco_dir/reports/route_drc.rpt
for {set call 1} {1} {incr call} {
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -or_seed 1 -output_drc $drc_report
  set file [open $drc_report]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^violation type} $text]
  set antennas [check_antennas -report_file $eco_dir/reports/antenna.rpt]
  puts "eco: detailed routing call $call, $markers markers, $antennas antenna nets"
  if {$markers == 0 && $antennas == 0} {
    break
  }
  if {$antennas > 0 || $call == 3} {
    error "eco: markers or antennas left after detailed routing call $call"
  }
  foreach source [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    set net [$block findNet [string map {\\ {}} [string range $source 4 end]]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco: routing [$net getName] again"
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
check_placement
report_area eco

# the final views, before extraction
write_db $eco_dir/14_eco_routed.odb
write_db $eco_final_dir/muslin_chip.odb
write_def $eco_final_dir/muslin_chip.def
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_fill_|sg13g2_decap_|bondpad_)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $eco_final_dir/muslin_chip.v

extract_for_timing $eco_dir/14_eco.spef
report_scenes eco
report_insertion eco
set outputs {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
foreach {delay corner} {max slow min fast} {
  report_checks -path_delay $delay -scene func_$corner -through $outputs -group_path_count 5 \
    -format full_clock_expanded > $eco_dir/reports/routed_${delay}.rpt
}
report_checks -path_delay max -scene func_slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scene func_fast -group_path_count 3 -format full_clock_expanded
