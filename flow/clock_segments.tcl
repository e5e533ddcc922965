source [file dirname [info script]]/settings.tcl
load_scenes $::env(SEGMENTS_STAGE)
if {[info exists ::env(SEGMENTS_SPEF)] && $::env(SEGMENTS_SPEF) ne ""} {
  read_spef $::env(SEGMENTS_SPEF)
} else {
  estimate_parasitics -placement
}
set_mode func

# the clk_core pin whose arrival is latest at the slow corner, by either edge at the pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latest 0.0
set latest_pin ""
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [get_property $clocks full_name] clk_core] < 0} {
    continue
  }
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
}
puts [format "segments: latest clk_core pin %s at %.3f ns, slow corner" $latest_pin $latest]

# back from that pin to the pad through each driving cell's clock input
proc input_of {inst} {
  foreach name {A CLK A0 A1} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach name {A CLK A0 A1 c2p} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set chain {}
set name [string map {\\ {}} $latest_pin]
set slash [string last / $name]
set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
while {$iterm ne "NULL"} {
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  lappend chain [list $iterm $driver [llength [$net getITerms]]]
  if {$driver eq "NULL" || [[$driver getInst] getName] eq "u_pad_clk_core"} {
    break
  }
  set iterm [input_of [$driver getInst]]
}

# each stage: the driver's output and the load pin, with both edges' arrivals and the distance
puts [format "segments: %-52s %-16s %7s %7s %6s %8s" "driver output" "cell" "rise" "fall" "fanout" "distance"]
foreach link [lreverse $chain] {
  lassign $link load driver fanout
  foreach iterm [list $driver $load] {
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    lassign [$inst getLocation] x y
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$iterm eq $driver} {
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [format %.0f [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]]
      puts [format "segments: %-52s %-16s %7.3f %7.3f %6d %8s" $pin_name [[$inst getMaster] getName] $rise $fall [expr {$fanout - 1}] $distance]
    } else {
      puts [format "segments:   %-50s %-16s %7.3f %7.3f" $pin_name [[$inst getMaster] getName] $rise $fall]
    }
  }
}
