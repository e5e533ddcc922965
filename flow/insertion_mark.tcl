source [file dirname [info script]]/settings.tcl
load_scenes 12_eco
read_spef $flow_dir/12_eco.spef

# the flow's extraction without the late derate, as the level's insertion check times it
foreach mode [modes] {
  set_mode $mode
  set_timing_derate -late -cell_delay 1.0
  set_timing_derate -late -net_delay 1.0
}
set_mode func

with_output_to_variable text {report_clock_latency -scenes func_slow -clock clk_core -digits 3}
set edges ""
set latest ""
foreach line [split $text \n] {
  if {[regexp {^(rise|fall) -> (rise|fall)} $line edges]} {
    continue
  }
  if {[string match "fall ->*" $edges] && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency} $line -> low high]} {
    if {$latest eq "" || $high > $latest} {
      set latest $high
    }
  }
}
if {$latest eq ""} {
  error "mark: no latency of the pad's falling edge in the report"
}
set passed [expr {$latest <= $clock_insertion_mark}]
puts [format "mark: clk_core insertion %.3f ns at slow from the pad's falling edge on the flow's extraction, pass mark %.3f ns: %s" \
  $latest $clock_insertion_mark [expr {$passed ? "PASS" : "MISS"}]]
if {!$passed} {
  exit 1
}
