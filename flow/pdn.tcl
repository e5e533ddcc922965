source [file dirname [info script]]/settings.tcl
load_stage 3_scan

# supply nets of cells and SRAMs; VDDARRAY! is the array supply, on VDD here
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring in the gap to the pads; pdngen joins it to the supply buses by straps over the supply pads
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 5.0 \
  -core_offsets 12.0 -connect_to_pads

# Metal5 runs horizontal like the rails, so the rails go straight up to TopMetal1 by via stacks
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# flat buffer banks: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name bank_grid -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -orient {R0 MX} -halo 2.0 -grid_over_pg_pins
add_pdn_stripe -grid bank_grid -layer Metal5 -width 3.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

# turned range-walk tables: their Metal4 pins run east-west, so TopMetal1 crosses them
define_pdn_grid -name table_grid -macro -cells {RM_IHPSG13_1P_512x16_c2_bm_bist} \
  -orient {R90 R270 MXR90 MYR90} -halo 2.0 -grid_over_pg_pins
add_pdn_stripe -grid table_grid -layer TopMetal1 -width 4.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid table_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid table_grid -layers {TopMetal1 TopMetal2}

# flat range-walk tables, where a chip has them: Metal5 straps across their upright Metal4
# supply pins, as over the banks
if {[info exists flat_tables]} {
  define_pdn_grid -name flat_table_grid -macro -cells {RM_IHPSG13_1P_512x16_c2_bm_bist} \
    -orient {R0 MX} -halo 2.0 -grid_over_pg_pins
  add_pdn_stripe -grid flat_table_grid -layer Metal5 -width 3.0 -pitch 20.0 -offset 4.0
  add_pdn_connect -grid flat_table_grid -layers {Metal4 Metal5}
  add_pdn_connect -grid flat_table_grid -layers {Metal5 TopMetal1}
}

pdngen

# pdngen joins the ring to the pad buses only at some pads of the west and east edges, so
# each core supply pad gets a strap of its own. The buses run vss innermost (160 to 178 um
# deep), then vdd (140 to 158): VDD leaves its pad on TopMetal2 and VSS on TopMetal1, and a
# VSS strap on the west and east edges hops to TopMetal2 to pass the outer VDD ring. Straps
# are as wide as the ring, so that the ring corners' via joins them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strap_width [expr {12 * $dbu}]
foreach via [$block getVias] {
  if {[string match via6_7_12000_12000_* [$via getName]]} {
    set ring_via $via
  }
}

# supply shapes by net and layer, each net's ring segment on each side, and the vias
# between the top metals, which a new strap's vias must keep clear of
set top_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[string match via6_7_* [$via getName]]} {
          lappend top_vias $rect
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      lappend shapes($net_name,$layer) $rect
      if {[$box getWireShapeType] eq "STRIPE" && $layer in {TopMetal1 TopMetal2}} {
        lappend pad_straps($net_name) $rect
      }
      if {[$box getWireShapeType] eq "RING"} {
        if {[$box getDX] < [$box getDY]} {
          set side [expr {[$box xMin] < [$die xCenter] ? "west" : "east"}]
        } else {
          set side [expr {[$box yMin] < [$die yCenter] ? "south" : "north"}]
        }
        set ring($net_name,$side) $rect
      }
    }
  }
}

# a strap from depth d1 to d2, counted inward from the pad's outer edge, shifted across the pad
proc strap_rect {side pad_box d1 d2 offset} {
  lassign $pad_box x1 y1 x2 y2
  set half [expr {$::strap_width / 2}]
  set across [expr {$side in {west east} ? ($y1 + $y2) / 2 + $offset : ($x1 + $x2) / 2 + $offset}]
  switch $side {
    west {return [list [expr {$x1 + $d1}] [expr {$across - $half}] [expr {$x1 + $d2}] [expr {$across + $half}]]}
    east {return [list [expr {$x2 - $d2}] [expr {$across - $half}] [expr {$x2 - $d1}] [expr {$across + $half}]]}
    south {return [list [expr {$across - $half}] [expr {$y1 + $d1}] [expr {$across + $half}] [expr {$y1 + $d2}]]}
    north {return [list [expr {$across - $half}] [expr {$y2 - $d2}] [expr {$across + $half}] [expr {$y2 - $d1}]]}
  }
}

# 5 um clear of the other net on the same layer
proc clear_of {rect layer net_name} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  if {![info exists ::shapes($other,$layer)]} {
    return 1
  }
  lassign $rect x1 y1 x2 y2
  set gap [expr {5 * $::dbu}]
  foreach shape $::shapes($other,$layer) {
    lassign $shape a1 b1 a2 b2
    if {$x1 - $gap < $a2 && $a1 < $x2 + $gap && $y1 - $gap < $b2 && $b1 < $y2 + $gap} {
      return 0
    }
  }
  return 1
}

# depth of the far edge of a ring segment
proc ring_depth {side pad_box rect} {
  lassign $pad_box x1 y1 x2 y2
  lassign $rect a1 b1 a2 b2
  switch $side {
    west {return [expr {$a2 - $x1}]}
    east {return [expr {$x2 - $a1}]}
    south {return [expr {$b2 - $y1}]}
    north {return [expr {$y2 - $b1}]}
  }
}

set strapped 0
set by_pdngen 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd {set net_name VDD}
    sg13g2_IOPadVss {set net_name VSS}
    default {continue}
  }
  set box [$inst getBBox]
  set pad_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # a pad that pdngen already joined to the ring keeps that strap alone
  set joined 0
  if {[info exists pad_straps($net_name)]} {
    foreach rect $pad_straps($net_name) {
      lassign $rect a1 b1 a2 b2
      if {$a1 < [$box xMax] && [$box xMin] < $a2 && $b1 < [$box yMax] && [$box yMin] < $b2} {
        set joined 1
      }
    }
  }
  if {$joined} {
    incr strapped
    incr by_pdngen
    continue
  }
  set distance [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  set own_ring [ring_depth $side $pad_box $ring($net_name,$side)]
  set at_ring [list [expr {$own_ring - $strap_width}] $own_ring]

  # pieces as layer and depths, vias as depths
  if {$net_name eq "VDD"} {
    set pieces [list [list TopMetal2 [expr {145 * $dbu}] $own_ring]]
    set vias [expr {$side in {west east} ? [list $at_ring] : {}}]
  } elseif {$side in {west east}} {
    set hop [expr {184 * $dbu}]
    set pieces [list [list TopMetal1 [expr {163 * $dbu}] [expr {$hop + $strap_width}]] \
      [list TopMetal2 $hop $own_ring]]
    set vias [list [list $hop [expr {$hop + $strap_width}]] $at_ring]
  } else {
    set pieces [list [list TopMetal1 [expr {163 * $dbu}] $own_ring]]
    set vias [list $at_ring]
  }

  # the place nearest the pad's middle where no piece meets the other net and no via meets
  # another via, such as the ring's own at a corner
  set found ""
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14} {
    set offset [expr {$step * 2 * $dbu}]
    set clear 1
    foreach piece $pieces {
      lassign $piece layer d1 d2
      if {![clear_of [strap_rect $side $pad_box $d1 $d2 $offset] $layer $net_name]} {
        set clear 0
      }
    }
    set gap [expr {2 * $dbu}]
    foreach via $vias {
      lassign [strap_rect $side $pad_box {*}$via $offset] x1 y1 x2 y2
      foreach rect $top_vias {
        lassign $rect a1 b1 a2 b2
        if {$x1 - $gap < $a2 && $a1 < $x2 + $gap && $y1 - $gap < $b2 && $b1 < $y2 + $gap} {
          set clear 0
        }
      }
    }
    if {$clear} {
      set found $offset
      break
    }
  }
  if {$found eq ""} {
    error "pdn: no room for a strap from [$inst getName]"
  }

  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach piece $pieces {
    lassign $piece layer d1 d2
    lassign [strap_rect $side $pad_box $d1 $d2 $found] x1 y1 x2 y2
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  }
  foreach via $vias {
    lassign [strap_rect $side $pad_box {*}$via $found] x1 y1 x2 y2
    odb::dbSBox_create $swire $ring_via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
  }
  incr strapped
}
puts "pdn: $strapped core supply pads strapped to the ring, $by_pdngen of them by pdngen"

# the chip has no supply ports: the pads feed the ring
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $flow_dir/pdn_$net.rpt
}

save_stage 4_pdn
