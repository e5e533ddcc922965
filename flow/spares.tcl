source [file dirname [info script]]/settings.tcl
load_stage 6_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one group of gates and two scan flops on each point of a grid no coarser than 200 um
set max_pitch 200.0
if {[info exists spare_max_pitch]} {
  set max_pitch $spare_max_pitch
}
set columns [expr {int(ceil([$core dx] / $dbu / $max_pitch))}]
set rows [expr {int(ceil([$core dy] / $dbu / $max_pitch))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set group_cells {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv_a sg13g2_inv_1
  inv_b sg13g2_inv_1
  mux2 sg13g2_mux2_1
  aoi21 sg13g2_a21oi_1
  flop_a sg13g2_sdfrbp_1
  flop_b sg13g2_sdfrbp_1
}

# keep-outs: SRAMs with their halos
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a group inside a fence joins the fence's own cells
proc fence_group {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# room for a group of 60 x 8 um around its point
set reach_x [expr {30 * $dbu}]
set reach_y [expr {4 * $dbu}]
proc blocked {x y} {
  if {$x - $::reach_x < [$::core xMin] || $x + $::reach_x > [$::core xMax] ||
      $y - $::reach_y < [$::core yMin] || $y + $::reach_y > [$::core yMax]} {
    return 1
  }
  foreach box $::keepouts {
    lassign $box x1 y1 x2 y2
    if {$x + $::reach_x > $x1 && $x - $::reach_x < $x2 && $y + $::reach_y > $y1 && $y - $::reach_y < $y2} {
      return 1
    }
  }
  return 0
}

# nearest free point on rings of growing radius
proc free_point {x y} {
  set step [expr {5 * $::dbu}]
  for {set radius 0} {$radius < 400 * $::dbu} {incr radius $step} {
    set best {}
    set count [expr {max(1, int(2 * 3.14159 * $radius / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      set angle [expr {2 * 3.14159 * $i / $count}]
      set px [expr {round($x + $radius * cos($angle))}]
      set py [expr {round($y + $radius * sin($angle))}]
      if {![blocked $px $py]} {
        return [list $px $py]
      }
    }
  }
  error "spares: no room near ($x, $y)"
}

set clock [pad_input_net u_pad_clk_core]
set tie_low_master [$db findMaster sg13g2_tielo]
set tie_high_master [$db findMaster sg13g2_tiehi]
set spare_area 0.0
set moved 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {[blocked $x $y]} {
      lassign [free_point $x $y] x y
      incr moved
    }
    set prefix spare_${column}_${row}

    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set tie_low [odb::dbInst_create $block $tie_low_master ${prefix}_tielo]
    set tie_high [odb::dbInst_create $block $tie_high_master ${prefix}_tiehi]
    [$tie_low findITerm L_LO] connect $low
    [$tie_high findITerm L_HI] connect $high
    set cells [list $tie_low $tie_high]

    foreach {role master_name} $group_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect $clock}
          RESET_B {$iterm connect $high}
          default {$iterm connect $low}
        }
      }
    }

    # side by side on one row around the point; legalized with the rest
    set fence [fence_group $x $y]
    set offset [expr {$x - $reach_x}]
    foreach inst $cells {
      if {$fence ne "NULL"} {
        $fence addInst $inst
      }
      $inst setLocation $offset [expr {$y - $reach_y / 2}]
      $inst setPlacementStatus PLACED
      set master [$inst getMaster]
      set offset [expr {$offset + [$master getWidth]}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      if {![string match sg13g2_sdf* [$master getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spares: %d groups on a %.1f x %.1f um grid, %d moved out of keep-outs" \
  [expr {$columns * $rows}] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $moved]
puts [format "spares: %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

save_stage 7_spares
