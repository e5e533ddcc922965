read_db $::env(FILL_ODB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# earlier fill out
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# the metal fill of the GDS, as database fill
proc fill_layer {name boxes} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "fill: no layer $name in the technology"
  }
  set count 0
  foreach {x1 y1 x2 y2} $boxes {
    odb::dbFill_create $::block 0 0 $layer $x1 $y1 $x2 $y2
    incr count
  }
  puts "fill: $name $count shapes"
}
source $::env(FILL_SHAPES)

write_db $::env(FILL_ODB_OUT)
write_def $::env(FILL_DEF_OUT)
