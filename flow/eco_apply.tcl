# commands of an ECO plan on the open database; each net that gains or loses a pin is noted,
# so that its wires can be destroyed and drawn again
set eco_touched [dict create]

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  eco_touch $net
  puts "eco: new net $name"
}

# every load of a net goes over to another, which its new driver will feed
proc eco_move_loads {from to} {
  set old [eco_find_net $from]
  set new [eco_find_net $to]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getInst] isDoNotTouch] || [$old isDoNotTouch]} {
      error "eco: $name on $from is dont_touch"
    }
    $iterm disconnect
    $iterm connect $new
    puts "eco: load $name moved from $from to $to"
  }
  eco_touch $old
  eco_touch $new
}

# a pin of a spare cell leaves its tie and joins a net; the spares and their ties are kept from
# repair by dont_touch, which is lifted for the edit and set again
proc eco_connect {inst_name pin net_name} {
  set iterm [eco_find_iterm $inst_name $pin]
  set inst [$iterm getInst]
  set net [eco_find_net $net_name]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "nothing" : [$old getName]}]
  eco_touch $old
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  eco_touch $net
  puts "eco: $inst_name/$pin from $old_name to $net_name"
}
