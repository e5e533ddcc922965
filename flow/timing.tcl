source [file dirname [info script]]/settings.tcl
read_libraries
read_db $flow_dir/$::env(TIMING_STAGE).odb
read_sdc $::env(TIMING_SDC)
set_wire_estimates
estimate_parasitics -placement

set mode $::env(TIMING_MODE)

# constraint gaps
with_output_to_variable gaps {check_setup -verbose}
puts $gaps
foreach line [split $gaps \n] {
  if {[regexp {^Warning: (There (are|is) .*)\.$} $line -> gap]} {
    puts "timing: mode $mode $gap"
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst setup end of each path group, ideal clocks
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  puts [format "timing: mode %-5s setup %8.3f ns  %-9s %s" $mode [get_property $path slack] \
    [expr {$clock eq "" ? "-" : [get_property $clock full_name]}] [get_full_name [get_property $path endpoint]]]
}
puts [format "timing: mode %-5s setup TNS %.3f ns, worst hold %.3f ns before the clock tree" $mode \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
