source [file join [file dirname [info script]] .. flow settings.tcl]

# kit views of each corner: cells, pads, then the two SRAMs
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_corner {corner {with_corner 0}} {
  lassign [dict get $::corner_views $corner] cells pads memories
  set files [list $::kit/sg13g2_stdcell/lib/$cells.lib $::kit/sg13g2_io/lib/$pads.lib]
  foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend files $::kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
  foreach file $files {
    if {$with_corner} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

# the place-and-route database, or its DEF with the flow's LEF views
proc read_layout {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    foreach lef $::lef_files {
      read_lef $lef
    }
    read_def $path
  }
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# extracted parasitics where the layout is routed, else estimates from its global routes or placement
proc load_parasitics {check} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
      error "missing $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    puts "$check: parasitics from $::env(CHECK_SPEF)"
  } elseif {[is_routed]} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    puts "$check: parasitics extracted from the routed layout"
  } else {
    set_wire_estimates
    if {![catch {estimate_parasitics -global_routing}]} {
      puts "$check: note: the layout is routed globally, so parasitics are estimated from the routes"
    } else {
      estimate_parasitics -placement
      puts "$check: note: the layout is not routed, so parasitics are estimated from the placement"
    }
  }
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# runs a check's body; any error fails the check with its message
proc run_check {name limit body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "$name: $result"
    puts "CHECK $name FAIL - $limit"
    exit 1
  }
  lassign $result passed figure
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure $limit"
  exit [expr {$passed ? 0 : 1}]
}
