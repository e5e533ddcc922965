source [file join [file dirname [info script]] layout.tcl]

# the floorplan's target, within the band that the placement check allows
set target 53.0
set band 4.0
run_check utilization [format %.0f-%.0f%% [expr {$target - $band}] [expr {$target + $band}]] {
  read_layout $::env(CHECK_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # standard cells and SRAMs; fill, decap, pads and bond pads stay out
  set cell_area 0.0
  set memory_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    } elseif {[string match BLOCK* $type]} {
      set memory_area [expr {$memory_area + [master_area $master]}]
    }
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  puts [format "utilization: die %.1f x %.1f um, core %.1f x %.1f um (%.0f um2)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
  puts [format "utilization: standard cells %.0f um2, SRAMs %.0f um2" $cell_area $memory_area]
  set utilization [expr {100.0 * ($cell_area + $memory_area) / $core_area}]
  set passed [expr {abs($utilization - $target) <= $band}]
  if {!$passed} {
    puts [format "utilization: %.1f%% is outside %.0f%% plus or minus %.0f points" $utilization $target $band]
  }
  list $passed [format %.1f%% $utilization]
}
