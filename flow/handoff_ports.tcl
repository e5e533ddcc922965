foreach lef $::env(PORTS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)

# constraints as sign-off reads them: after the tree, from the repository's root
set ::clock_tree_built 1
source $::env(PORTS_SDC)
if {[info exists ::env(PORTS_SPEF)]} {
  read_spef $::env(PORTS_SPEF)
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst path of each port for every pair of launch and capture clocks
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

set report [open $::env(PORTS_REPORT) w]
foreach side {max min} {
  foreach port [all_inputs] {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $report [join [list $side [get_full_name $port] [clock_name [get_property $end startpoint_clock]] \
        [clock_name [get_property $end endpoint_clock]] [get_property $end slack] [get_full_name [get_property $end endpoint]]] \t]
    }
  }
  foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $report [join [list $side [get_full_name $port] [clock_name [get_property $end startpoint_clock]] \
        [clock_name [get_property $end endpoint_clock]] [get_property $end slack] [get_full_name [get_property $end startpoint]]] \t]
    }
  }
}
close $report

# each output pad at the board's load: the arc from the core side to the pad, and the pad's slew
if {[info exists ::env(PORTS_PADS)]} {
  set pads [open $::env(PORTS_PADS) w]
  foreach port [all_outputs] {
    set pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
    set inst [get_cells -of_objects $pin]
    set edge [get_timing_edges -from [get_pins [get_full_name $inst]/c2p] -to $pin]
    set figures {}
    foreach property {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
      lappend figures [get_property $edge $property]
    }
    foreach property {slew_max_rise slew_max_fall} {
      lappend figures [get_property $pin $property]
    }
    puts $pads [join [list [get_full_name $port] [get_full_name $inst] [get_property $inst ref_name] {*}$figures] \t]
  }
  close $pads
}
puts "ports: report written"
