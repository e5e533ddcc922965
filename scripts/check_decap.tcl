source [file join [file dirname [info script]] layout.tcl]

set limit 50
run_check decap ${limit}% {
  read_layout $::env(CHECK_DB)

  # decap and fill cells are both spacers in the kit's LEF; decap masters carry the name
  set decap_area 0.0
  set fill_area 0.0
  set decap_cells 0
  set fill_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      continue
    }
    if {[string match *decap* [$master getName]]} {
      set decap_area [expr {$decap_area + [master_area $master]}]
      incr decap_cells
    } else {
      set fill_area [expr {$fill_area + [master_area $master]}]
      incr fill_cells
    }
  }
  set filler_area [expr {$decap_area + $fill_area}]
  puts [format "decap: %d decap cells %.0f um2, %d fill cells %.0f um2" $decap_cells $decap_area \
    $fill_cells $fill_area]
  if {$filler_area == 0.0} {
    error "no decap or fill cells in $::env(CHECK_DB): the layout is not filled"
  }
  set share [expr {100.0 * $decap_area / $filler_area}]
  puts [format "decap: decap is %.1f%% of the %.0f um2 of filler area" $share $filler_area]
  if {$share < $limit} {
    puts "decap: under half of the filler area"
  }
  list [expr {$share >= $limit}] [format %.1f%% $share]
}
