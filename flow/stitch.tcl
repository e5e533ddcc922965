source [file dirname [info script]]/settings.tcl
load_stage 5_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a clock pin behind an inverter is a falling-edge flop
proc falls {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  return [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
}

# a flop whose output goes to the data pin of one flop alone is taken as a synchronizer's first stage
proc first_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[[$load getInst] getMaster] getName]]}]
}

# the capture flop of adc_hi[k], through any buffers that repair put on its net
proc capture_flop {k} {
  set nets [list [pad_input_net u_pad_adc_hi_$k]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [string match sg13g2_sdfrbp* $master]} {
        return $inst
      }
      if {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# each chain starts on the capture flop of its scan input, so that in functional modes the
# scan data path from the ADC pin stays inside adc_clk
set heads {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend heads [capture_flop $k]
}

set flops {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flop_count
    if {$inst ni $heads} {
      lassign [location $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
}
if {$flop_count < 2 * $chain_count} {
  error "stitch: only $flop_count scan flops"
}

# chain k takes the k-th band from the south, so that it runs from adc_hi[k] on the west edge to port_data[k] on the east
set flops [lsort -real -index 2 $flops]
set strip 20.0
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set head [lindex $heads $k]
  set length [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0) - ($head ne "NULL")}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # west to east in strips, up and down in turn
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {int($x / $strip)}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set order {}
  set falling {}
  foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    set inst [lindex $flop 0]
    if {[falls $inst]} {
      lappend falling $inst
    } else {
      lappend order $inst
    }
  }

  # falling-edge flops last; no chain ends on a synchronizer's first stage
  if {[llength $falling] == 0} {
    set last [llength $order]
    while {$last > 0 && [first_stage [lindex $order [expr {$last - 1}]]]} {
      incr last -1
    }
    if {$last == 0} {
      error "stitch: chain $k holds only synchronizer first stages"
    }
    set order [concat [lreplace $order [expr {$last - 1}] [expr {$last - 1}]] [list [lindex $order [expr {$last - 1}]]]]
  }
  if {$head ne "NULL"} {
    set order [linsert $order 0 $head]
  }
  lappend chains [concat $order $falling]
}

# the chain's end replaces the data at its port pad in test mode
set test_mode [pad_input_net u_pad_test_mode]
set mux_master [$db findMaster sg13g2_mux2_2]
proc scan_out_mux {k} {
  set pad [$::block findInst u_pad_port_data_$k]
  set c2p [$pad findITerm c2p]
  set net [$c2p getNet]
  set driver [driver_of $net]
  set cell [$driver getInst]
  if {[string match sg13g2_mux2_* [[$cell getMaster] getName]] && [[$cell findITerm S] getNet] eq $::test_mode} {
    return [$cell findITerm A1]
  }
  set mux [odb::dbInst_create $::block $::mux_master scan_out_mux_$k]
  set data [odb::dbNet_create $::block scan_out_mux_${k}_x]
  $c2p disconnect
  $c2p connect $data
  [$mux findITerm X] connect $data
  [$mux findITerm A0] connect $net
  [$mux findITerm S] connect $::test_mode

  # beside the pad, inside the core
  set box [$pad getBBox]
  set core [$::block getCoreArea]
  $mux setLocation [expr {[$core xMax] - 10 * $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $mux setPlacementStatus PLACED
  return [$mux findITerm A1]
}

set report [open $flow_dir/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set previous [pad_input_net u_pad_adc_hi_$k]
  set order [lindex $chains $k]
  puts $report "chain $k: scan_in adc_hi\[$k\], [llength $order] flops, scan_out port_data\[$k\]"
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst Q]
    puts $report "  [$inst getName]"
  }
  set scan_out [scan_out_mux $k]
  if {[$scan_out getNet] ne "NULL"} {
    $scan_out disconnect
  }
  $scan_out connect $previous
  puts "stitch: chain $k, [llength $order] flops, ends on [[lindex $order end] getName]"
}
close $report

save_stage 6_stitch
