set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(FLOW_SDC)

# the views that sign-off reads the layout with: the flow platform's technology, cells, pads,
# bond pad and 512x64 buffer bank, and the kit's 512x16 table, which the platform lacks
set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]

# slow corner for setup
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

# fast corner for hold, from the clock tree on
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]

set site CoreSite

# signals on Metal1 to Metal5: the global routes start at Metal2, since Metal1 in their range gave
# no relief under the cells' rails and pins, and the detailed router still takes Metal1 for access
set signal_layers Metal2-Metal5

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# wire estimates of the flow's IHP platform, read where it is installed
proc set_wire_estimates {} {
  set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source $rc_file
  if {[info exists ::fill_wire_load]} {
    add_fill_wire_load $rc_file
  }
  set_routing_layers -signal $::signal_layers
}

# The metal fill's load, in fF/um for each layer and for the layer-free estimates, on top of the
# platform's figures, so that repair sizes drivers for the filled chip that sign-off's extraction
# does not see.
proc add_fill_wire_load {rc_file} {
  set file [open $rc_file]
  set text [read $file]
  close $file
  set applied {}
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    if {[dict exists $::fill_wire_load $layer]} {
      set capacitance [expr {$capacitance + 1e-3 * [dict get $::fill_wire_load $layer]}]
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
      lappend applied $layer
    }
  }
  foreach {line kind resistance capacitance} [regexp -all -inline -line \
      {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
    set capacitance [expr {$capacitance + 1e-3 * [dict get $::fill_wire_load $kind]}]
    set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
    lappend applied $kind
  }
  if {[llength $applied] != [dict size $::fill_wire_load]} {
    error "fill load set for [lsort $applied] of [lsort [dict keys $::fill_wire_load]] in $rc_file"
  }
}

proc load_stage {stage} {
  read_libraries
  read_db $::flow_dir/$stage.odb
  read_sdc $::sdc_file
  set_wire_estimates
}

# core side of a pad's input, with a net made where nothing reads it yet
proc pad_input_net {pad} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $pad] findITerm p2c]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${pad}_core]
    $iterm connect $net
  }
  return $net
}

# every mode at both corners: repair then sees the scan and BIST paths, which func.sdc holds off
proc load_scenes {stage {tree_built 1}} {
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
  read_db $::flow_dir/$stage.odb
  set ::clock_tree_built $tree_built
  read_modes
  foreach mode [modes] {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
  set_mode func
  set_wire_estimates
}

proc read_modes {} {
  foreach sdc $::env(FLOW_MODE_SDCS) {
    read_sdc -mode [file rootname [file tail $sdc]] $sdc
  }
}

proc modes {} {
  return [lmap sdc $::env(FLOW_MODE_SDCS) {file rootname [file tail $sdc]}]
}

proc scenes {} {
  set names {}
  foreach mode [modes] {
    lappend names ${mode}_slow ${mode}_fast
  }
  return $names
}

# the flow's repair keeps 0.1 ns more hold at the memories' clock pins than elsewhere
proc add_memory_hold_margin {} {
  foreach mode [modes] {
    set_mode $mode
    set_clock_uncertainty -hold 0.15 [get_pins -hierarchical {*/A_CLK */A_BIST_CLK}]
  }
  set_mode func
}

proc report_scenes {label} {
  foreach scene [scenes] {
    puts [format "%s: %-11s setup WNS %7.3f TNS %9.3f ns, hold WNS %7.3f TNS %8.3f ns" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# clk_core insertion delay from the pad at each corner, as the latest arrival at a register or
# memory clock pin for each edge at the pad and at the pin, late derate included
proc report_insertion {label} {
  foreach corner {slow fast} {
    with_output_to_variable text {report_clock_latency -scenes func_$corner -clock clk_core -digits 3}
    puts $text
    set edges ""
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)} $line edges]} {
        continue
      }
      if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency} $line -> low high]} {
        puts [format "%s: insertion %-4s %-12s %.3f to %.3f ns" $label $corner $edges $low $high]
      }
    }
  }
}

# detailed routing goes on from its own wires until no marker and no antenna is left; between
# the calls diodes go in, or bridges where the memories' halos leave no room for a cell
proc route_clean {drc_report antenna_report} {
  set_routing_layers -signal $::signal_layers -clock Metal4-Metal5
  for {set call 1} {$call <= 6} {incr call} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -or_seed 1 \
      -output_drc $drc_report
    set file [open $drc_report]
    set text [read $file]
    close $file
    set markers [regexp -all -line {^violation type} $text]
    set antennas [check_antennas -report_file $antenna_report]
    puts "route: detailed routing call $call, $markers markers, $antennas antenna nets"
    if {$markers == 0 && $antennas == 0} {
      return
    }
    if {$antennas > 0} {
      repair_antennas sg13g2_antennanp -ratio_margin 10
    }

    # a marker that a further call left in place is a knot of its nets' own wires, so
    # those nets lose their wires and the next call routes them again on their guides
    if {$call >= 2} {
      foreach source [lsort -unique [regexp -all -inline {net:\S+} $text]] {
        set net [[ord::get_db_block] findNet [string map {\\ {}} [string range $source 4 end]]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          puts "route: rerouting [$net getName]"
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  error "route: markers or antennas left after six calls of the router"
}

# standard cells without fill and decap, and utilization with the SRAMs over the core
proc report_area {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      incr count
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  puts [format "%s: %d standard cells, %.0f um2, utilization %.1f%%" $label $count $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# extraction with sign-off's rules, once the database is saved. The bond pads go first, and each
# signal port shrinks to a micron square on its pad's pin, since their metal would count as wire
# of the port nets, which sign-off's extraction leaves bare.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc extract_for_timing {spef} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
      odb::dbInst_destroy $inst
    }
  }
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
        set box [$iterm getBBox]
      }
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set pin [odb::dbBPin_create $bterm]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbBox_create $pin $metal5 [expr {$x - $dbu / 2}] [expr {$y - $dbu / 2}] [expr {$x + $dbu / 2}] [expr {$y + $dbu / 2}]
    $pin setPlacementStatus FIRM
  }
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef $spef
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
}

if {[info exists ::env(FLOW_CHIP_SETTINGS)] && $::env(FLOW_CHIP_SETTINGS) ne ""} {
  source $::env(FLOW_CHIP_SETTINGS)
}
