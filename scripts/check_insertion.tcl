source [file join [file dirname [info script]] layout.tcl]

set limit 3.5
run_check insertion ${limit}ns {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    read_corner $corner 1
  }
  read_layout $::env(CHECK_DB)
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  # the budget is the nominal delay, so the sign-off derates are taken off
  unset_timing_derate
  load_parasitics insertion

  # every register takes clk_core on the rising edge of its clock pin: from the pad's rising
  # edge, or from its falling edge behind an inversion (the port_clk flop)
  set worst 0.0
  foreach corner {slow typ fast} {
    with_output_to_variable text {report_clock_latency -clock clk_core -corner $corner -digits 3}
    set found 0
    set corner_worst 0.0
    set open_block ""
    foreach line [concat [split $text \n] {{rise -> end}}] {
      if {[regexp {^(rise|fall) -> (rise|fall|end)$} $line -> source_edge pin_edge]} {
        if {$open_block ne ""} {
          error "no latency for $open_block at corner $corner:\n$text"
        }
        set open_block [expr {$pin_edge eq "rise" ? "$source_edge -> rise" : ""}]
        set pin ""
        continue
      }
      regexp {network latency (\S+)$} $line -> pin
      if {$open_block ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> earliest total]} {
        if {$pin eq "" || ![string is double -strict $total]} {
          error "unparsed clock latency report at corner $corner: $line"
        }
        puts [format "insertion: %-4s pad %-4s edge %6.3f ns at %s" $corner $source_edge $total $pin]
        set corner_worst [expr {max($corner_worst, $total)}]
        set open_block ""
        incr found
      }
    }
    if {$corner_worst > $limit} {
      puts "insertion: over $limit ns at the $corner corner"
    }
    set worst [expr {max($worst, $corner_worst)}]
    if {$found != 2} {
      error "$found of the two pad edges reach clk_core registers at corner $corner:\n$text"
    }
  }
  list [expr {$worst <= $limit}] [format %.3fns $worst]
}
