source [file dirname [info script]]/settings.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# the floorplan's positions are given for a 1590 um core
set plan_side 1590.0
set scale_x [expr {$core_width / $plan_side}]
set scale_y [expr {$core_height / $plan_side}]
set site_width 0.48
set row_height 3.78
set halo 40.0

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# core-relative position to die coordinates on the site and row grid
proc place_at {name x y orient} {
  set die_x [expr {$::core_x + round($x / $::site_width) * $::site_width}]
  set die_y [expr {$::core_y + round($y / $::row_height) * $::row_height}]
  place_macro -macro_name $name -location [list $die_x $die_y] -orientation $orient -exact
  set inst [$::block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-44s %-4s core (%7.2f %7.2f) to (%7.2f %7.2f)" $name $orient \
    [expr {[$box xMin] / double($::dbu) - $::core_x}] [expr {[$box yMin] / double($::dbu) - $::core_y}] \
    [expr {[$box xMax] / double($::dbu) - $::core_x}] [expr {[$box yMax] / double($::dbu) - $::core_y}]]
}

# range-walk tables: high gain west, low gain east, each column turned so that its pins face the engine
set tables [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist]
set per_channel [expr {[llength $tables] / 2}]
# a chip may stand fewer tables in each column and lay the rest of each channel flat (flat_tables)
if {![info exists tables_per_column]} {
  set tables_per_column $per_channel
}
set per_column $tables_per_column
# turned, a table's width runs north-south
set table_height [expr {[[[$block findInst [lindex $tables 0]] getMaster] getWidth] / double($dbu)}]
set gap 40.0
set column_height [expr {$per_column * $table_height + ($per_column - 1) * $gap}]
# each column's middle at the height that the chip's outline file gives
source $::env(FLOW_OUTLINE)
set column_y [expr {$column_centre_y - $column_height / 2}]
set columns [list \
  [list [lrange $tables 0 [expr {$per_column - 1}]] [expr {400.0 * $scale_x}] R90] \
  [list [lrange $tables $per_channel [expr {$per_channel + $per_column - 1}]] [expr {1000.0 * $scale_x}] R270]]
foreach column $columns {
  lassign $column names x orient
  set y $column_y
  foreach name $names {
    place_at $name $x $y $orient
    set y [expr {$y + $table_height + $gap}]
  }
}

# the rest of each channel flat at the places that the chip's settings give, high gain first
set flat [concat [lrange $tables $per_column [expr {$per_channel - 1}]] [lrange $tables [expr {$per_channel + $per_column}] end]]
if {[llength $flat] > 0} {
  if {![info exists flat_tables] || [llength $flat_tables] != [llength $flat]} {
    error "macros: [llength $flat] tables outside the columns, and no place for each in flat_tables"
  }
  foreach name $flat place $flat_tables {
    lassign $place x y orient
    place_at $name $x $y $orient
  }
}

# buffer banks flat on the south and north edges, pins inward, 80 um from the east edge
set banks [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set east_channel 80.0
set bank_x [expr {floor(($core_width - $east_channel - $bank_width) / $site_width) * $site_width}]
set north_y [expr {floor(($core_height - $bank_height) / $row_height) * $row_height}]
place_at [lindex $banks 0] $bank_x 0.0 MX
place_at [lindex $banks 1] $bank_x $north_y R0

# halos as placement blockages, and no rows under the macros
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach name [concat $tables $banks] {
  set box [[$block findInst $name] getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  set x1 [expr {max([$box xMin] - $halo_dbu, [lindex $core_box 0]) / double($dbu)}]
  set y1 [expr {max([$box yMin] - $halo_dbu, [lindex $core_box 1]) / double($dbu)}]
  set x2 [expr {min([$box xMax] + $halo_dbu, [lindex $core_box 2]) / double($dbu)}]
  set y2 [expr {min([$box yMax] + $halo_dbu, [lindex $core_box 3]) / double($dbu)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst $name
}
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# capture fence at the south-west corner, sized for its cells with scan at 40% density
set capture {}
set capture_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_core.u_adc_capture.* [$inst getName]]} {
    lappend capture $inst
    set master [$inst getMaster]
    set capture_area [expr {$capture_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
if {[llength $capture] == 0} {
  error "macros: no cells of u_core.u_adc_capture"
}
set fence_side [expr {max(100.0, sqrt(1.3 * $capture_area / 0.4))}]
set fence_side [expr {ceil($fence_side / $row_height) * $row_height}]
set region [odb::dbRegion_create $block capture_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
  [expr {[$core xMin] + round($fence_side * $dbu)}] [expr {[$core yMin] + round($fence_side * $dbu)}]
set group [odb::dbGroup_create $region capture_fence]
foreach inst $capture {
  $group addInst $inst
}
puts [format "macros: capture fence %.1f um square for %d cells of %.0f um2" \
  $fence_side [llength $capture] $capture_area]

save_stage 2_macros
