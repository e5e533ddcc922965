source [file dirname [info script]]/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design muslin_chip
read_sdc $sdc_file

# core size from the synthesized area
set block [ord::get_db_block]
set logic_area 0.0
set sram_area 0.0
set pad_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch -glob -- [$master getType] {
    BLOCK {set sram_area [expr {$sram_area + $area}]}
    PAD* {incr pad_count}
    default {set logic_area [expr {$logic_area + $area}]}
  }
}

# scan, the clock tree and repair add about a quarter to the synthesized cells
set growth 1.25
set utilization 0.53
set placed_area [expr {$growth * $logic_area}]
set core_side [expr {sqrt(($placed_area + $sram_area) / $utilization)}]

puts "floorplan: standard cells at synthesis      [format %10.0f $logic_area] um2"
puts "floorplan: standard cells after repair      [format %10.0f $placed_area] um2 (x $growth)"
puts "floorplan: SRAMs                            [format %10.0f $sram_area] um2"
puts "floorplan: core for $utilization utilization          [format %10.0f [expr {$core_side * $core_side}]] um2, [format %.1f $core_side] um square"

# pads stand 70 um outside the core so that the core ring fits between;
# bond pads take a further 70 um band outside the pad cells, and the seal ring
# 70 um more at the die's edge
set site_width 0.48
set row_height 3.78
set pad_depth 180.0
set ring_gap 70.0
set bond_band 70.0
set seal_band 70.0
set site_count [expr {int(ceil($core_side / $site_width))}]
set row_count [expr {int(ceil($core_side / $row_height))}]
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set margin [expr {$seal_band + $bond_band + $pad_depth + $ring_gap}]
set die_side [expr {int(ceil(max($core_width, $core_height) + 2 * $margin))}]
set core_x [expr {floor(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]

puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um ($site_count sites, $row_count rows)"
puts "floorplan: die  $die_side x $die_side um = core + 2 x ($ring_gap ring + $pad_depth pads + $bond_band bond pads + $seal_band seal ring)"
puts "floorplan: core at ([format %.2f $core_x], [format %.2f $core_y]), $pad_count pads"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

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

set row_start [expr {$seal_band + $bond_band + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
set pad_width 80.0

# spread a list of pads evenly between two positions along a row, lowest first
proc spread_pads {row from to pads} {
  set count [llength $pads]
  set pitch [expr {($to - $from) / $count}]
  set index 0
  foreach pad $pads {
    set location [expr {round($from + ($index + 0.5) * $pitch - $::pad_width / 2)}]
    place_pad -row $row -location $location $pad
    incr index
  }
}

set row_end [expr {$row_start + $row_length}]

# west, south to north: the ADC low bits turn the south-west corner
set west_pads {u_pad_adc_lo_2 u_pad_adc_lo_1 u_pad_adc_lo_0 u_pad_iovss_w u_pad_iovdd_w
  u_pad_adc_clk u_pad_vss_w u_pad_vdd_w}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend west_pads u_pad_adc_hi_$bit
}
spread_pads IO_WEST $row_start $row_end $west_pads

# south, west to east: nine ADC pads in the west half, supplies in the east half
set south_adc {}
for {set bit 3} {$bit < 12} {incr bit} {
  lappend south_adc u_pad_adc_lo_$bit
}
set south_middle [expr {$row_start + $row_length / 2}]
spread_pads IO_SOUTH $row_start $south_middle $south_adc
spread_pads IO_SOUTH $south_middle $row_end \
  {u_pad_iovdd_s u_pad_vdd_s u_pad_vss_s u_pad_iovss_s u_pad_vdd_s2 u_pad_vss_s2}

# east, south to north: supplies and slow pads at the ends, the port in the middle
set east_pads {u_pad_vdd_e u_pad_vss_e u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi
  u_pad_port_ready u_pad_port_valid u_pad_port_data_0 u_pad_port_data_1 u_pad_port_data_2
  u_pad_port_data_3 u_pad_port_clk u_pad_port_data_4 u_pad_port_data_5 u_pad_port_data_6
  u_pad_port_data_7 u_pad_spi_miso u_pad_irq u_pad_iovdd_e u_pad_iovss_e}
spread_pads IO_EAST $row_start $row_end $east_pads

# north, west to east: clk_core over core x 660, between the west SRAM column and the north buffer
set clock_x [expr {$core_x + 660.0 * $core_width / 1590.0}]
set clock_slot 160.0
spread_pads IO_NORTH $row_start [expr {$clock_x - $clock_slot / 2}] \
  {u_pad_test_mode u_pad_scan_en u_pad_vdd_n}
spread_pads IO_NORTH [expr {$clock_x - $clock_slot / 2}] [expr {$clock_x + $clock_slot / 2}] \
  {u_pad_clk_core}
spread_pads IO_NORTH [expr {$clock_x + $clock_slot / 2}] $row_end \
  {u_pad_vss_n u_pad_rst_n u_pad_point_sync u_pad_ref_flag u_pad_iovdd_n u_pad_iovss_n}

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
