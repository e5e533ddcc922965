source [file dirname [info script]]/settings.tcl
load_stage 4_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# a tie cell beside each load, so that constants do not cross the die
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# An SRAM's data output goes straight to its read register, because the macro's clock-to-output
# time leaves about 1.3 ns of the period. These nets are kept from every repair from here on,
# the timing-driven placement's included, since the flag stays in the database.
set read_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      lappend read_pins $iterm
    }
  }
}

global_placement -timing_driven -density 0.60

# each read register just outside its SRAM's halo, in front of the pin, so that the net needs no buffer
set halo [expr {round(41.0 * $dbu)}]
set moved 0
foreach pin $read_pins {
  set macro [[$pin getInst] getBBox]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create \
    west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
    south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  foreach iterm [[$pin getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set register [$iterm getInst]
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    switch $side {
      west {set x [expr {[$macro xMin] - $halo - $width}]}
      east {set x [expr {[$macro xMax] + $halo}]}
      south {set y [expr {[$macro yMin] - $halo - $height}]}
      north {set y [expr {[$macro yMax] + $halo}]}
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $register setLocation $x $y
    incr moved
  }
}
puts "place: [llength $read_pins] SRAM data outputs kept from repair, $moved read registers at their pins"

save_stage 5_place
