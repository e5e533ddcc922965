source [file dirname [info script]]/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design muslin_chip
read_sdc $sdc_file

set block [ord::get_db_block]

# each chip's outline is held in a file of its own from its first synthesis, so that no later
# netlist or ECO moves the die, the core or a pad
source $::env(FLOW_OUTLINE)

# bond pads take a 70 um band outside the pad cells, and the seal ring 70 um more at the die's edge
set pad_depth 180.0
set bond_band 70.0
set seal_band 70.0

set pad_count 0
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    incr pad_count
  }
}
lassign $core_box core_x core_y core_right core_top
puts [format "floorplan: die %.0f x %.0f um, core %.2f x %.2f um at (%.2f, %.2f), %d pads" $die_side $die_side \
  [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] $core_x $core_y $pad_count]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] -core_area $core_box

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring; the platform's pad views have no corner site, so the corner rows get one of their own
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site pad_corner_site -offset [expr {$seal_band + $bond_band}]

# every pad at its bond pad's centre from the pad ring table; place_pad takes the pad's lower end along its row
set pad_width 80.0
set rows {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}
set file [open $::env(FLOW_PAD_RING)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] number edge instance signal cell x y
  if {[[[$block findInst $instance] getMaster] getName] ne $cell} {
    error "floorplan: $instance is not a $cell"
  }
  set centre [expr {$edge in {west east} ? $y : $x}]
  place_pad -row [dict get $rows $edge] -location [expr {$centre - $pad_width / 2}] $instance
}
close $file

# ring supplies, named before the abutment joins the pads
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment

# a bond pad against the outer edge of every pad, supplies included; each takes its pad's net,
# and the chip's ports, supply ports too, are made on the bond pads
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -$bond_band] u_pad_*
remove_io_rows

# a signal port keeps only the bond pad's Metal5 shape, since no signal may show above Metal5
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set rects [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach rect $rects {
      odb::dbBox_create $pin $metal5 {*}$rect
    }
    $pin setPlacementStatus FIRM
  }
}

# every pad is placed and fixed
set unplaced 0
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && ![$inst isFixed]} {
    puts "floorplan: pad [$inst getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "floorplan: $unplaced pads not placed"
}

save_stage 1_floorplan
