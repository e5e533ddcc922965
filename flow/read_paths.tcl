source [file dirname [info script]]/settings.tcl
read_libraries
read_db $::env(READ_PATHS_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(READ_PATHS_SPEF)

# worst setup path through the data outputs of each SRAM kind, slow corner
foreach kind {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $kind" *]] {
    if {[string match A_DOUT* [get_property $pin lib_pin_name]]} {
      lappend outputs $pin
    }
  }
  report_checks -through $outputs -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
  set path [lindex [find_timing_paths -through $outputs -path_delay max -sort_by_slack] 0]
  puts [format "read_paths: %-32s %3d outputs, worst setup slack %6.3f ns at %s" $kind [llength $outputs] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
