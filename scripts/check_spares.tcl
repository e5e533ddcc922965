source [file join [file dirname [info script]] layout.tcl]

set reach 150.0
set share_range {1.5 3.0}

# the tie cell behind a net, through buffers and inverters that repair may have put in;
# returns the number of such cells, or -1 where no tie cell drives the net
proc tie_depth {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return $depth
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL" && $depth < 4} {
      return [tie_depth [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
    }
  }
  return -1
}
run_check spares [format "%.0fum/%.1f-%.1f%%" $reach {*}$share_range] {
  read_layout $::env(CHECK_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # the cells of a group as the spare-cell stage names them: spare_COLUMN_ROW_ROLE
  set stage [file join [file dirname [info script]] .. flow spares.tcl]
  set handle [open $stage]
  set text [read $handle]
  close $handle
  if {![regexp {set group_cells \{([^\}]*)\}} $text -> group_cells] || [llength $group_cells] % 2} {
    error "no group_cells list in $stage"
  }
  set roles [dict create tielo sg13g2_tielo tiehi sg13g2_tiehi {*}$group_cells]

  # groups, their cells and outlines
  set spare_area 0.0
  set cell_area 0.0
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[regexp {^spare_(\d+_\d+)_(\w+)$} [$inst getName] -> group role]} {
      if {![dict exists $roles $role]} {
        error "spare cell [$inst getName] has no role of the group"
      }
      if {[$master getName] ne [dict get $roles $role]} {
        puts "spares: [$inst getName] is a [$master getName], the group has a [dict get $roles $role]"
        set wrong_master 1
      }
      dict set groups $group $role $inst
      set spare_area [expr {$spare_area + [master_area $master]}]
      set cell_area [expr {$cell_area + [master_area $master]}]
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [master_area $master]}]
      lappend logic $inst
    } elseif {[string match BLOCK* $type]} {
      lappend logic $inst
    }
  }
  if {![info exists groups]} {
    error "no spare cells in $::env(CHECK_DB)"
  }

  # complete groups with every input tied off, clocks aside
  set faults 0
  set buffered 0
  set centres {}
  dict for {group cells} $groups {
    foreach role [dict keys $roles] {
      if {![dict exists $cells $role]} {
        puts "spares: group $group has no $role"
        incr faults
      }
    }
    set x1 Inf
    set y1 Inf
    set x2 -Inf
    set y2 -Inf
    dict for {role inst} $cells {
      set box [$inst getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          puts "spares: [$inst getName]/$pin is unconnected"
          incr faults
          continue
        }
        if {$pin eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set depth [tie_depth $net]
        if {$depth < 0} {
          puts "spares: [$inst getName]/$pin is on [$net getName], which no tie cell drives"
          incr faults
        } elseif {$depth > 0} {
          incr buffered
        }
      }
    }
    lappend centres [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]
  }

  # distance from each cell's centre, or from an SRAM's outline, to the nearest group
  set farthest 0.0
  set farthest_inst ""
  foreach inst $logic {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] / double($dbu)}]
    set yl [expr {[$box yMin] / double($dbu)}]
    set xh [expr {[$box xMax] / double($dbu)}]
    set yh [expr {[$box yMax] / double($dbu)}]
    if {[string match CORE* [[$inst getMaster] getType]]} {
      set xl [set xh [expr {($xl + $xh) / 2.0}]]
      set yl [set yh [expr {($yl + $yh) / 2.0}]]
    }
    set nearest Inf
    foreach {x y} $centres {
      set dx [expr {$x < $xl ? $xl - $x : ($x > $xh ? $x - $xh : 0.0)}]
      set dy [expr {$y < $yl ? $yl - $y : ($y > $yh ? $y - $yh : 0.0)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_inst [$inst getName]
    }
  }

  set share [expr {100.0 * $spare_area / $cell_area}]
  puts [format "spares: %d groups, %.0f um2, %.2f%% of %.0f um2 of standard cells" [dict size $groups] \
    $spare_area $share $cell_area]
  puts [format "spares: %d cells and SRAMs, the farthest %.1f um from a group (%s)" [llength $logic] \
    $farthest $farthest_inst]
  if {$farthest > $reach} {
    puts "spares: $farthest_inst is beyond $reach um from the nearest group"
  }
  if {$buffered} {
    puts "spares: note: $buffered spare inputs reach their tie cell through buffers or inverters"
  }
  puts "spares: $faults missing cells or inputs not tied"
  lassign $share_range low high
  set passed [expr {$farthest <= $reach && $share >= $low && $share <= $high && $faults == 0 &&
                    ![info exists wrong_master]}]
  list $passed [format "%.1fum/%.2f%%" $farthest $share]
}
