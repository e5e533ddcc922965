source [file dirname [info script]]/settings.tcl
load_scenes 8_placed 0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc place_near {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# a buffer at (x, y) um between a net and some of its loads, which move to the buffer's own net
proc split_net {net loads master name x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  place_near $buffer $x $y
  return $output
}

# clock cells by query
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_reset.* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 5} {
  error "cts: [llength $root_gates] root clock gates found, 5 expected"
}
set port_clock_flop NULL
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_reset.port_clk_q* [$inst getName]]} {
    set port_clock_flop $inst
  }
}
set port_clock_inverter NULL
foreach iterm [[[$port_clock_flop findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_clock_inverter [$iterm getInst]
  }
}
set test_muxes {}
foreach name {u_core.u_clock_reset.u_mux_adc.u_cell u_pad_adc_clk u_core.u_clock_reset.u_mux_spi.u_cell u_pad_spi_sclk} {
  lappend test_muxes [$block findInst $name]
}

# trunk from the pad's core pin, down the die to the middle of the core
set pad_pin [[$block findInst u_pad_clk_core] findITerm p2c]
set pad_net [$pad_pin getNet]
set pad_box [$pad_pin getBBox]
set trunk_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
set head_y [expr {[$core yMax] / double($dbu) - 8.0}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk [split_net $pad_net [loads_of $pad_net] sg13g2_buf_8 clock_trunk_head $trunk_x $head_y]
set root [split_net $trunk [loads_of $trunk] sg13g2_buf_16 clock_trunk_tail $middle_x $middle_y]

# the root feeds the root gates and the port clock's flop; all else takes the ungated branch
set high [list [$port_clock_inverter findITerm A]]
foreach gate $root_gates {
  lappend high [$gate findITerm CLK]
}
set free_loads {}
foreach iterm [loads_of $root] {
  if {$iterm ni $high} {
    lappend free_loads $iterm
  }
}
# The ungated branch may take the clock from the trunk ahead of its tail buffer: its registers
# then skip a stage that the root gates' trees make up with their own gate.
set free_source $root
if {[info exists clock_free_from_trunk] && $clock_free_from_trunk} {
  set free_source $trunk
}
set free [split_net $free_source $free_loads sg13g2_buf_8 clock_free_root [expr {$middle_x - 12.0}] [expr {$middle_y - 8.0}]]
puts [format "cts: trunk from (%.1f, %.1f) to (%.1f, %.1f), root with %d gates and the port clock flop, %d loads ungated" \
  $trunk_x $head_y $middle_x $middle_y [llength $root_gates] [llength $free_loads]]

create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [list $trunk $root] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# root gates in a block beside the end of the trunk
set index 0
foreach gate $root_gates {
  place_near $gate [expr {$middle_x + 8.0 + 12.0 * ($index / 3)}] [expr {$middle_y + 3.78 * ($index % 3 - 1)}]
  incr index
}

# test clock muxes at their pads, so that the functional clocks start there
foreach {mux pad} $test_muxes {
  set box [[$pad findITerm p2c] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 20 * $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 20 * $dbu) / double($dbu)}]
  place_near $mux $x $y
}
detailed_placement

# a tree behind the ungated branch, each root gate, each test mux and each gate that synthesis
# put in at register level
set tree_roots [list [$block findInst clock_free_root]]
foreach gate $root_gates {
  lappend tree_roots $gate
}
foreach {mux pad} $test_muxes {
  lappend tree_roots $mux
}
set register_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ni $root_gates} {
    lappend register_gates $inst
  }
}
puts "cts: [llength $root_gates] root gates and [llength $register_gates] register-level gates"

# A register-level gate of clk_core whose registers spread further than clock_gate_clone_span
# is cloned, a clone for each square of that side that holds its registers, so that the tree
# behind each gate stays among its registers. A square of fewer than clock_gate_clone_least
# registers joins the nearest one that keeps a gate. Each clone takes the gate's enable and test
# enable nets, so the gated function is unchanged.
if {[info exists clock_gate_clone_span]} {
  set clk_core_nets [list $free]
  foreach gate $root_gates {
    lappend clk_core_nets [[output_of $gate] getNet]
  }
  set span [expr {$clock_gate_clone_span * $dbu}]
  set clones 0
  set cloned 0
  foreach gate $register_gates {
    if {[[$gate findITerm CLK] getNet] ni $clk_core_nets} {
      continue
    }
    set output [[output_of $gate] getNet]
    set loads [loads_of $output]
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    if {[tcl::mathfunc::max {*}$xs] - $x_low <= $span && [tcl::mathfunc::max {*}$ys] - $y_low <= $span} {
      continue
    }
    array unset square
    foreach iterm $loads x $xs y $ys {
      lappend square([expr {int(($x - $x_low) / $span)}],[expr {int(($y - $y_low) / $span)}]) [list $iterm $x $y]
    }
    set kept {}
    set small {}
    foreach key [array names square] {
      if {[llength $square($key)] >= $clock_gate_clone_least} {
        lappend kept $key
      } else {
        lappend small $key
      }
    }
    if {[llength $kept] < 2} {
      continue
    }
    set kept [lsort -command {apply {{a b} {expr {[llength $::square($b)] - [llength $::square($a)]}}}} $kept]
    foreach key $kept {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $square($key) {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set centre($key) [list [expr {$sum_x / [llength $square($key)]}] [expr {$sum_y / [llength $square($key)]}]]
    }
    foreach key $small {
      foreach load $square($key) {
        lassign $load iterm x y
        set nearest ""
        set best 0
        foreach other $kept {
          lassign $centre($other) cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
          }
        }
        lappend square($nearest) $load
      }
    }
    set index 0
    foreach key [lrange $kept 1 end] {
      incr index
      set name "[$gate getName]_clone_$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set clone_net [odb::dbNet_create $block ${name}_gclk]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach load $square($key) {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      place_near $clone [expr {[lindex $centre($key) 0] / double($dbu)}] [expr {[lindex $centre($key) 1] / double($dbu)}]
      lappend register_gates $clone
      incr clones
    }
    incr cloned
  }
  puts "cts: $cloned register-level gates cloned into $clones more, none spread over $clock_gate_clone_span um"
}

# Register-level gates of clk_core go to the middle of their registers, so that the tree behind
# each gate starts among its registers and the tree above reaches the gate instead; placement
# leaves a gate beside its enable logic, up to 500 um from the registers.
if {[info exists clock_gates_at_registers] && $clock_gates_at_registers} {
  set clk_core_nets [list $free]
  foreach gate $root_gates {
    lappend clk_core_nets [[output_of $gate] getNet]
  }
  set moved 0
  foreach gate $register_gates {
    if {[[$gate findITerm CLK] getNet] ni $clk_core_nets} {
      continue
    }
    set loads [loads_of [[output_of $gate] getNet]]
    set x 0.0
    set y 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x / double($dbu)}]
      set y [expr {$y + $load_y / double($dbu)}]
    }
    place_near $gate [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    incr moved
  }
  detailed_placement
  puts "cts: $moved register-level gates of clk_core moved to the middle of their registers"
}

# The register-level gates on the ungated branch may take a tree of their own from the branch's
# source, so that a gate's clock does not wait at the leaf level of the ungated tree and the
# tree behind the gate counts from a higher level.
set gate_root NULL
if {[info exists clock_gates_own_tree] && $clock_gates_own_tree} {
  set gate_loads {}
  foreach iterm [loads_of $free] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gate_loads $iterm
    }
  }
  split_net $free_source $gate_loads sg13g2_buf_8 clock_gate_root [expr {$middle_x - 12.0}] [expr {$middle_y + 8.0}]
  set gate_root [$block findInst clock_gate_root]
  detailed_placement
  puts "cts: [llength $gate_loads] register-level gates on a tree of their own"
}

# upper tree nets on the two top signal layers, so that the trunk runs north-south on Metal4
set_routing_layers -signal $signal_layers -clock Metal4-Metal5

# IHP's Liberty allows a fanout of 8, on clocks too. The trees behind the register-level gates
# come first, so that the trees above count the time behind each gate when they are balanced.
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {[info exists clock_tree_cells]} {
  set tree_cells $clock_tree_cells
}
set max_skew 0.1
if {[info exists clock_tree_max_skew]} {
  set max_skew $clock_tree_max_skew
}
set tree_options [list -buf_list $tree_cells -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -distance_between_buffers 900 -max_slew 0.15 -max_skew $max_skew -apply_ndr none]
if {[llength $register_gates] > 0} {
  clock_tree_synthesis -clk_nets [lmap inst $register_gates {[[output_of $inst] getNet] getName}] {*}$tree_options
}
if {$gate_root ne "NULL"} {
  set tree_roots [linsert $tree_roots 1 $gate_root]
}
clock_tree_synthesis -clk_nets [lmap inst $tree_roots {[[output_of $inst] getNet] getName}] {*}$tree_options

# constraints again with propagated clocks; a second read adds to the first, so the source
# latencies that stood in for the tree go first
set ::clock_tree_built 1
foreach mode [modes] {
  set_mode $mode
  foreach clock [all_clocks] {
    unset_clock_latency -source $clock
  }
}
set_mode func
read_modes
estimate_parasitics -placement

# registers and memories behind a tree's root, through its buffers and register-level gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set master [[$iterm getInst] getMaster]
    if {([regexp {^sg13g2_(buf_|slgcp_)} [$master getName]] || [$master getName] in $::tree_cells)
        && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend sinks {*}[tree_sinks [[output_of [$iterm getInst]] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# balance the clk_core trees on their mean arrival at the slow corner: buffers go in ahead of the
# gates and of the ungated branch, so that the gates see the same delay as the registers behind them
set balanced [lrange $tree_roots 0 [expr {$gate_root eq "NULL" ? 5 : 6}]]
foreach inst $balanced {
  set sinks([$inst getName]) [tree_sinks [[output_of $inst] getNet]]
}
set target 0.0
foreach inst $balanced {
  set target [expr {max($target, [mean_arrival $sinks([$inst getName])])}]
}
if {[info exists clock_balance_margin]} {
  set target [expr {$target - $clock_balance_margin}]
  puts [format "cts: trees balanced to %.3f ns, %.3f ns under the slowest" $target $clock_balance_margin]
}
set added 0
foreach inst $balanced {
  set name [$inst getName]
  set before [mean_arrival $sinks($name)]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      set input $iterm
    }
  }
  lassign [$inst getLocation] x y
  set step 0.1
  set mean $before
  while {$target - $mean > $step / 2} {
    if {[info exists clock_balance_inverter]} {
      split_net [$input getNet] [list $input] $clock_balance_inverter clock_balance_$added \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      incr added
      split_net [$input getNet] [list $input] $clock_balance_inverter clock_balance_$added \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    } else {
      split_net [$input getNet] [list $input] sg13g2_buf_2 clock_balance_$added [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
    incr added
    estimate_parasitics -placement
    set step [expr {[mean_arrival $sinks($name)] - $mean}]
    set mean [mean_arrival $sinks($name)]
  }
  puts [format "cts: tree of %-40s %4d sinks, mean arrival %.3f ns, %.3f ns after balancing" \
    $name [llength $sinks($name)] $before [mean_arrival $sinks($name)]]
}
puts "cts: $added buffers balance the trees"
detailed_placement
estimate_parasitics -placement
report_insertion cts
report_scenes "cts: tree"

# setup, then hold, over every mode and both corners
add_memory_hold_margin
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes cts
report_insertion cts
report_checks -path_delay max -scene func_slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scene func_fast -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_area cts

save_stage 9_cts
write_def $flow_dir/9_cts.def
