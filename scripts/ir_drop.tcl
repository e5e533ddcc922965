source [file join [file dirname [info script]] layout.tcl]

read_corner typ
read_layout $::env(CHECK_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
load_parasitics ir
read_saif -scope muslin_chip $::env(POWER_SAIF)
report_activity_annotation
report_power

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(IR_WORK)
file mkdir $work

# cells whose supply pins reach no net draw no current in the analysis
set floating 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] && ![string match BLOCK* $type]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$floating == 0} {
        set first [$inst getName]/[[$iterm getMTerm] getName]
      }
      incr floating
    }
  }
}
puts "ir: $floating supply pins of cells and SRAMs on no net[expr {$floating ? ", such as $first" : ""}]"

# pads draw their own current from the ring, which the core grid does not carry
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}

# sources where each rail's straps lie over its supply pads
foreach {net_name pad_master volts} {VDD sg13g2_IOPadVdd 1.2 VSS sg13g2_IOPadVss 0.0} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set sources {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set pad [$inst getBBox]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set x1 [expr {max([$box xMin], [$pad xMin])}]
        set y1 [expr {max([$box yMin], [$pad yMin])}]
        set x2 [expr {min([$box xMax], [$pad xMax])}]
        set y2 [expr {min([$box yMax], [$pad yMax])}]
        if {$x1 < $x2 && $y1 < $y2} {
          lappend sources [format "%.3f, %.3f, %.3f, %.3f" [expr {($x1 + $x2) / 2.0 / $dbu}] \
            [expr {($y1 + $y2) / 2.0 / $dbu}] [expr {min($x2 - $x1, $y2 - $y1) / double($dbu)}] $volts]
          lappend pads_fed [$inst getName]
        }
      }
    }
  }
  if {![llength $sources]} {
    error "no $net_name strap over a $pad_master"
  }
  set source_file $work/$net_name.vsrc
  set handle [open $source_file w]
  puts $handle [join $sources \n]
  close $handle
  puts "ir: $net_name fed at [llength $sources] points over [llength [lsort -unique $pads_fed]] pads"
  unset pads_fed

  set voltage_file $work/$net_name.voltage.csv
  file delete $voltage_file
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file

  # worst pin from the voltage file: lowest on the supply, highest on ground
  set handle [open $voltage_file]
  gets $handle
  set worst 0.0
  set worst_pin ""
  set pins 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_pin $inst/$terminal
    }
    incr pins
  }
  close $handle
  if {$pins == 0} {
    error "no pins in $voltage_file"
  }
  puts [format "ir: %s worst %.2f mV at %s, %d pins" $net_name [expr {1000.0 * $worst}] $worst_pin $pins]
}
