foreach lef $::env(FILL_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_DEF)
foreach lib $::env(FILL_LIBS) {
  read_liberty $lib
}

# Extraction reads no database fill, so for the grounded case each fill shape becomes a wire of
# a ground net of its own, which extraction sees as it sees the supply wires.
if {$::env(FILL_ROLE) eq "extract_fill"} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block fill_ground]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    odb::dbFill_destroy $fill
    incr count
  }
  puts "fill_timing: $count fill shapes made grounded wires"
}

if {[string match extract* $::env(FILL_ROLE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FILL_RULES)
  write_spef $::env(FILL_SPEF)
  puts "fill_timing: extracted $::env(FILL_SPEF)"
  exit 0
}

read_spef $::env(FILL_SPEF)

# the clock tree is built, so the SDC propagates every clock
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -violators
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "fill_timing: %s %s %s setup %.4f hold %.4f" \
  $::env(FILL_MODE) $::env(FILL_CORNER) $::env(FILL_LOAD) $setup $hold]
