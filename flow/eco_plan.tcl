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

# The spares left must still reach every cell within 150 um for each kind, as the spare-cell check
# of release 1.1 measures it: from each cell's centre, or an SRAM's outline, to the centre of the
# nearest group that still holds a cell of that kind. Each cell keeps its nearest group and that
# distance for each kind, so that taking a group's last cell of a kind only looks again at the
# cells that it served.
set spare_reach 150.0
set group_boxes [dict create]
foreach kind [dict keys $free] {
  foreach inst [dict get $free $kind] {
    regexp {^spare_(\d+_\d+)_} [$inst getName] -> group
    dict lappend group_boxes $group [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+_\d+)_(tielo|tiehi)$} [$inst getName] -> group]} {
    dict lappend group_boxes $group [$inst getBBox]
  }
}
set groups [lsort [dict keys $group_boxes]]
set group_x {}
set group_y {}
foreach group $groups {
  set boxes [dict get $group_boxes $group]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend group_x [expr {($x1 + $x2) / 2.0 / $dbu}]
  lappend group_y [expr {($y1 + $y2) / 2.0 / $dbu}]
}

set cell_boxes {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set xl [expr {[$box xMin] / double($dbu)}]
  set yl [expr {[$box yMin] / double($dbu)}]
  set xh [expr {[$box xMax] / double($dbu)}]
  set yh [expr {[$box yMax] / double($dbu)}]
  if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    set xl [set xh [expr {($xl + $xh) / 2.0}]]
    set yl [set yh [expr {($yl + $yh) / 2.0}]]
  } elseif {![string match BLOCK* $type]} {
    continue
  }
  lappend cell_boxes [list $xl $yl $xh $yh]
}

proc box_distance {box x y} {
  lassign $box xl yl xh yh
  set dx [expr {$x < $xl ? $xl - $x : ($x > $xh ? $x - $xh : 0.0)}]
  set dy [expr {$y < $yl ? $yl - $y : ($y > $yh ? $y - $yh : 0.0)}]
  return [expr {hypot($dx, $dy)}]
}

proc nearest_group {box holders} {
  set best -1
  set best_distance Inf
  foreach index $holders {
    set distance [box_distance $box [lindex $::group_x $index] [lindex $::group_y $index]]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set every_group [lsearch -all $groups *]
set nearest {}
foreach box $cell_boxes {
  lappend nearest [nearest_group $box $every_group]
}
foreach kind [dict keys $free] {
  dict set served $kind $nearest
}
puts "eco: [llength $cell_boxes] cells and SRAMs held to $spare_reach um from [llength $groups] spare groups"

proc holders {kind} {
  set indices {}
  foreach inst [dict get $::free $kind] {
    regexp {^spare_(\d+_\d+)_} [$inst getName] -> group
    lappend indices [lsearch -exact $::groups $group]
  }
  return [lsort -integer -unique $indices]
}

# the farthest cell from the groups that hold a kind once one group gives up its last cell of it;
# with keep set, the cells that it served take their new nearest group
proc reach_without {kind group_index {keep 0}} {
  set remaining [lsearch -all -inline -not -exact [holders $kind] $group_index]
  set farthest 0.0
  set index 0
  set served [dict get $::served $kind]
  foreach box $::cell_boxes entry $served {
    if {[lindex $entry 0] == $group_index} {
      set entry [nearest_group $box $remaining]
      if {$keep} {
        lset served $index $entry
      }
    }
    set farthest [expr {max($farthest, [lindex $entry 1])}]
    incr index
  }
  if {$keep} {
    dict set ::served $kind $served
  }
  return $farthest
}

# each function takes the nearest free spare of its kind to the centre of the pins it joins
# whose use keeps the reach of that kind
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

  set candidates {}
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] spare_x spare_y
    lappend candidates [list $inst [expr {hypot($spare_x - $x, $spare_y - $y)}]]
  }
  set best ""
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate inst distance
    regexp {^spare_(\d+_\d+)_} [$inst getName] -> group
    set last [expr {[llength [lsearch -all -regexp [lmap one [dict get $free $kind] {$one getName}] "^spare_${group}_"]] == 1}]
    if {$last && [reach_without $kind [lsearch -exact $groups $group]] > $spare_reach} {
      continue
    }
    if {$last} {
      set kind_reach [reach_without $kind [lsearch -exact $groups $group] 1]
      puts [format "eco: %-22s takes the last %s of group %s, whose cells now reach %.1f um" $function $kind \
        $group $kind_reach]
    }
    set best $inst
    set best_distance $distance
    break
  }
  if {$best eq ""} {
    error "eco: no free $kind left for $function within the spares' reach"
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
