source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_apply.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

# release 1.0's routed database, and the nets of its logic that the change joins
load_scenes final/muslin_chip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $eco_dir/eco_nets.tcl

source [file dirname [info script]]/eco_functions.tcl

# spares by kind, all of them tied off in release 1.0
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+_\d+)_(nand2|nor2|inv|mux2|aoi21|flop)(_[ab])?$} [$inst getName] -> group kind]} {
    dict lappend free $kind $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_of_role {name} {
  if {[dict exists $::eco_nets $name]} {
    return [dict get $::eco_nets $name]
  }
  return $name
}

# where each net's placed pins lie: the driver of a net of release 1.0, the loads that move
# to a new net, and each spare once it is chosen; the reset tree and ties are left out
set points [dict create]
dict for {role net} $eco_nets {
  if {$role eq "reset_n"} {
    continue
  }
  foreach iterm [[eco_find_net $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend points $net [centre [$iterm getInst]]
    }
  }
}
dict for {from to} $moved_loads {
  foreach iterm [[eco_find_net [dict get $eco_nets $from]] getITerms] {
    if {![$iterm isOutputSignal]} {
      dict lappend points $to [centre [$iterm getInst]]
    }
  }
}

# each function takes the nearest free spare of its kind to the centre of the pins it joins
set chosen {}
foreach {function kind pins} $functions {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach {pin role} $pins {
    set net [net_of_role $role]
    if {$role in {reset_n tie_high} || ![dict exists $points $net]} {
      continue
    }
    foreach point [dict get $points $net] {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: $function joins no placed pin"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]

  set best ""
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind left for $function"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  foreach {pin role} $pins {
    dict lappend points [net_of_role $role] [centre $best]
  }
  lappend chosen $function $best $pins
  puts [format "eco: %-22s %-6s %-22s %6.1f um from the centre of its pins at (%.1f, %.1f)" \
    $function $kind [$best getName] [expr {$best_distance / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Each new flop takes the chip reset from the nearest net of the core reset's buffer tree that
# has room for one more load under sign-off's fanout limit.
set max_fanout 8
proc buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return NULL
}
set reset_root [eco_find_net [dict get $eco_nets reset_n]]
while {[buffer_input $reset_root] ne "NULL"} {
  set reset_root [buffer_input $reset_root]
}
set reset_nets {}
set todo [list $reset_root]
while {[llength $todo]} {
  set todo [lassign $todo net]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend todo [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
puts "eco: the core reset [$reset_root getName] reaches [llength $reset_nets] nets through buffers"
set reset_loads [dict create]
foreach net $reset_nets {
  dict set reset_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
}
set reset_choice [dict create]
foreach {function inst pins} $chosen {
  if {"reset_n" ni $pins} {
    continue
  }
  lassign [centre $inst] x y
  set best ""
  foreach net $reset_nets {
    if {[dict get $reset_loads [$net getName]] >= $max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] driver_x driver_y
        set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$net getName]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no net of the core reset has room for [$inst getName]"
  }
  dict incr reset_loads $best
  dict set reset_choice [$inst getName] $best
  puts [format "eco: %-22s reset from %s, driver %.1f um away, %d loads" [$inst getName] $best \
    [expr {$best_distance / $dbu}] [dict get $reset_loads $best]]
}

# the plan as plain commands, which the routing stage applies again
set plan_file $eco_dir/eco_plan.tcl
set plan [open $plan_file w]
puts $plan "# generated by flow/eco_plan.tcl from $flow_dir/final/muslin_chip.odb; do not edit"
set new_nets {}
foreach {function inst pins} $chosen {
  foreach {pin role} $pins {
    if {![dict exists $eco_nets $role] && $role ne "tie_high" && $role ni $new_nets} {
      lappend new_nets $role
      puts $plan [list eco_new_net $role]
    }
  }
}
dict for {from to} $moved_loads {
  puts $plan [list eco_move_loads [dict get $eco_nets $from] $to]
}
foreach {function inst pins} $chosen {
  regexp {^spare_(\d+_\d+)_} [$inst getName] -> group
  foreach {pin role} $pins {
    if {$role eq "tie_high"} {
      set net spare_${group}_high
    } elseif {$role eq "reset_n"} {
      set net [dict get $reset_choice [$inst getName]]
    } else {
      set net [net_of_role $role]
    }
    puts $plan [list eco_connect [$inst getName] $pin $net]
  }
}
close $plan
puts "eco: plan written to $plan_file"

# release 1.0 and the ECO timed alike, with wires estimated from placement
set_wire_estimates
estimate_parasitics -placement
report_scenes "eco: release 1.0 at placement"

source $plan_file
estimate_parasitics -placement
report_scenes "eco: ECO at placement"

# every path through a new cell, setup at slow and hold at fast in each mode
set outputs {}
foreach {function inst pins} $chosen {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend outputs $pin
    foreach mode [modes] {
      foreach {corner delay} {slow max fast min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $delay -scene ${mode}_$corner] 0]
        set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        puts [format "eco: %-22s %-22s %-5s %-4s %s slack %s" $function [$inst getName] $mode $corner \
          [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
      }
    }
  }
}
foreach {delay corner} {max slow min fast} {
  report_checks -path_delay $delay -scene func_$corner -through $outputs -group_path_count 5 \
    -format full_clock_expanded > $eco_dir/reports/plan_${delay}.rpt
}

write_db $eco_dir/13_eco_plan.odb
