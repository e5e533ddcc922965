source [file dirname [info script]]/settings.tcl
load_stage 2_macros

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [pad_input_net u_pad_scan_en]
set test_mode [pad_input_net u_pad_test_mode]

set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# every flop, synchronizer stages included; the chains keep those off their ends
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# the kit's scan twin has the same pins plus SCD and SCE, so the flop is made anew under its own name
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# register-level clock gates come with their test enable tied off: open them in test mode
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq $test_mode} {
    continue
  }
  if {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![string match sg13g2_tie* $driver]} {
      puts "scan: clock gate [$inst getName] keeps its test enable from $driver"
      continue
    }
    $enable disconnect
  }
  $enable connect $test_mode
  incr opened
}
puts "scan: $opened clock gates take test_mode on their test enable"

# tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan: $removed unused tie cells removed"

save_stage 3_scan
