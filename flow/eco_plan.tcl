source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_apply.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

# release 1.0's routed database, and the nets of its logic that the change joins
load_scenes final/muslin_chip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $eco_dir/eco_nets.tcl

# Revision 0x02 in spare gates. Each entry is a cell kind and its pins; a net is a role of
# eco_nets (logic of release 1.0), a new net, or tie_high, the tie-high cell of the spare's group.
# Cells that feed release 1.0's logic come first, so that each later one has placed neighbours.
set functions {
  irq_next                inv   {A eco_irq_next_n Y eco_irq_next}
  irq_next_n              aoi21 {A1 u_core.u_reg_bank.status_bist_done_q A2 u_core.u_reg_bank.irq_enable_bist_done_q
                                 B1 irq_next Y eco_irq_next_n}
  rdata_4                 nand2 {A eco_rdata_4_status_n B eco_rdata_4_irq_enable_n Y eco_rdata_4}
  rdata_4_status_n        aoi21 {A1 read_status A2 u_core.u_reg_bank.status_bist_done_q B1 rdata_4
                                 Y eco_rdata_4_status_n}
  rdata_4_irq_enable_n    nand2 {A read_irq_enable B u_core.u_reg_bank.irq_enable_bist_done_q
                                 Y eco_rdata_4_irq_enable_n}
  rdata_8                 nor2  {A eco_rdata_8_n B read_id Y eco_rdata_8}
  rdata_8_n               inv   {A rdata_8 Y eco_rdata_8_n}
  rdata_9                 inv   {A eco_rdata_9_n Y eco_rdata_9}
  rdata_9_n               nor2  {A rdata_9 B read_id Y eco_rdata_9_n}
  irq_enable_bist_done    flop  {D eco_irq_enable_bist_done_next RESET_B reset_n
                                 Q u_core.u_reg_bank.irq_enable_bist_done_q}
  irq_enable_bist_done_d  mux2  {S write_irq_enable_n A0 wdata_4 A1 u_core.u_reg_bank.irq_enable_bist_done_q
                                 X eco_irq_enable_bist_done_next}
  status_bist_done        flop  {D eco_status_bist_done_next RESET_B reset_n Q u_core.u_reg_bank.status_bist_done_q}
  status_bist_done_d      inv   {A eco_status_bist_done_next_n Y eco_status_bist_done_next}
  status_bist_done_d_n    aoi21 {A1 u_core.u_reg_bank.status_bist_done_q A2 eco_status_clear_n B1 eco_bist_done_rise
                                 Y eco_status_bist_done_next_n}
  status_clear_n          mux2  {S wdata_4 A0 tie_high A1 write_status_n X eco_status_clear_n}
  bist_done_last          flop  {D bist_done RESET_B reset_n Q u_core.u_reg_bank.bist_done_q}
  bist_done_rise          nor2  {A eco_bist_done_n B u_core.u_reg_bank.bist_done_q Y eco_bist_done_rise}
  bist_done_n             inv   {A bist_done Y eco_bist_done_n}
}

# loads of release 1.0's logic that take the new values
set moved_loads {
  irq_next eco_irq_next
  rdata_4 eco_rdata_4
  rdata_8 eco_rdata_8
  rdata_9 eco_rdata_9
}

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
