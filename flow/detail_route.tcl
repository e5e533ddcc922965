source [file dirname [info script]]/settings.tcl
load_scenes 10_grouted
add_memory_hold_margin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

route_clean $flow_dir/reports/route_drc.rpt $flow_dir/reports/antenna_route.rpt

# plain fill cells in the gaps that decap left
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set decap_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[string match sg13g2_decap_* [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  }
}
puts [format "route: decap %.0f um2 and fill %.0f um2, decap %.1f%% of the filler area" \
  $decap_area $fill_area [expr {100.0 * $decap_area / ($decap_area + $fill_area)}]]

report_area route

# the database and DEF go out before extraction, which drops the router's patches
save_stage 11_routed
write_def $flow_dir/11_routed.def

extract_for_timing $flow_dir/11_routed.spef
report_scenes route
report_insertion route
report_checks -path_delay max -scene func_slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scene func_fast -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
