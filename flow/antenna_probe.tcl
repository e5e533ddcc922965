foreach lef $::env(PROBE_LEFS) {
  read_lef $lef
}
read_def $::env(PROBE_DEF)
check_antennas -report_file $::env(PROBE_REPORT)
