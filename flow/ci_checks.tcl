source [file dirname [info script]]/settings.tcl
read_libraries
read_db $flow_dir/8_placed.odb
set_wire_estimates

set block [ord::get_db_block]
set mode [file rootname [file tail $sdc_file]]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}

# constraints read without a warning, so that a query that matches nothing fails
with_output_to_variable sdc_log {read_sdc $sdc_file}
puts -nonewline $sdc_log
set sdc_warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) [^\]]+\].*$} $sdc_log]
result "constraints of $mode read cleanly" [expr {[llength $sdc_warnings] == 0}] \
  "[llength $sdc_warnings] warnings [lrange $sdc_warnings 0 9]"
estimate_parasitics -placement

# unconstrained endpoints
# check_setup also lists the sources of forwarded clocks and the pins that set_max_delay
# bounds from an unclocked input, which are timed all the same
with_output_to_variable gaps {check_setup -unconstrained_endpoints -verbose}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set listed 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $gaps -> listed
set names [regexp -all -line -inline {^  \S+$} $gaps]
if {[llength $names] != $listed} {
  error "check: $listed unconstrained endpoints counted but [llength $names] listed"
}
set unconstrained {}
foreach name $names {
  set name [string trim $name]
  if {$name in $clock_sources} {
    continue
  }
  set endpoint [get_ports -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_pins -quiet $name]
  }
  if {$endpoint eq "" || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
result "constrained endpoints in $mode" [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] unconstrained [lrange $unconstrained 0 19]"

# supply pins
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net isSpecial]} {
    dict set supply_nets [$net getName] [$net getSigType]
  }
}
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $supply_nets [$net getName]] ||
        [dict get $supply_nets [$net getName]] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "supply pins connected" [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] open [lrange $open_supplies 0 9]"

# the pads feed the ring, so the chip has no supply ports
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net -dont_require_terminals} grid_ok] && $grid_ok}]
  result "power grid of $net connected" $connected "check_power_grid on the placed design"
}

# macros placed, fixed, inside the core and on the manufacturing grid
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults [$inst getPlacementStatus]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  if {[llength $faults]} {
    lappend bad_macros "[$inst getName] ([join $faults {, }])"
  }
}
result "macros legal" [expr {[llength $bad_macros] == 0}] "[llength $bad_macros] illegal $bad_macros"

# overlaps of cells, macros and pads, and cells off their rows
set placement_ok [expr {![catch {check_placement -verbose} placement_error]}]
result "placement legal" $placement_ok [expr {$placement_ok ? "check_placement" : $placement_error}]

if {$failures > 0} {
  error "check: $failures checks failed in mode $mode"
}
