source [file dirname [info script]]/settings.tcl
load_scenes 9_cts
add_memory_hold_margin

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

# the ADC and sync pads reach the capture fence over long wires, and antenna repair places no
# cell inside a fence, so each load there gets a diode beside it in the fence's own group
set diode_master [$db findMaster sg13g2_antennanp]
set fenced 0
foreach pad [$block getInsts] {
  if {[[$pad getMaster] getType] ne "PAD_INPUT"} {
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set group [[$iterm getInst] getGroup]
    if {![$iterm isInputSignal] || $group eq "NULL" || [info exists protected([$net getName])]} {
      continue
    }
    set protected([$net getName]) 1
    set diode [odb::dbInst_create $block $diode_master fence_diode_$fenced]
    [$diode findITerm A] connect $net
    $group addInst $diode
    $diode setLocation {*}[[$iterm getInst] getLocation]
    $diode setPlacementStatus PLACED
    incr fenced
  }
}
global_connect
detailed_placement
puts "route: $fenced diodes at pad wires into the capture fence"

# signals up to Metal5 and upper clock nets on Metal4 and Metal5; Metal2 and Metal3 keep
# room for pin access, which halves the detailed router's time on IHP
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The memories' LEF puts their input gates on Metal3, which the router's antenna check heeds and
# sign-off's does not. Metal2 is kept out of their halos, so that no long Metal2 reaches their pins
# and both checks agree.
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {$value / double($dbu)}}] -layer Metal2 -adjustment 0.9
}

# an overflow left after the rounds stops the stage, so detailed routing starts only without one
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes "route: global, before repair"

# repair on the global routes' wires
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion.rpt

# antennas, with diodes
repair_antennas sg13g2_antennanp -diode_only -ratio_margin 30
check_antennas -report_file $flow_dir/reports/antenna_global.rpt

# decap in every gap of four sites or more, then thinned evenly to 60% of the free row area,
# which leaves room for fill and for later repairs
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
filler_placement -prefix DECAP_ [concat $decap_masters sg13g2_fill_2 sg13g2_fill_1]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set cell_area 0.0
set decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master getName] in $decap_masters} {
    lassign [$inst getLocation] x y
    lappend decaps [list $inst $area $y $x]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$row_area - $cell_area}]
set decap_area [tcl::mathop::+ 0.0 {*}[lmap decap $decaps {lindex $decap 1}]]
set share [expr {max(0.0, 1.0 - 0.6 * $free_area / $decap_area)}]
set index 0
foreach decap [lsort -integer -index 3 [lsort -integer -index 2 $decaps]] {
  if {int(($index + 1) * $share) > int($index * $share)} {
    set decap_area [expr {$decap_area - [lindex $decap 1]}]
    odb::dbInst_destroy [lindex $decap 0]
  }
  incr index
}
global_connect
puts [format "route: decap %.0f um2, %.1f%% of %.0f um2 free in the rows" \
  $decap_area [expr {100.0 * $decap_area / $free_area}] $free_area]

check_placement
estimate_parasitics -global_routing
report_scenes "route: global"
report_insertion "route: global"
report_checks -path_delay max -scene func_slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scene func_fast -group_path_count 3 -format full_clock_expanded

report_area "route: global"

save_stage 10_grouted
write_def $flow_dir/10_grouted.def
