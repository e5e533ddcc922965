source [file join [file dirname [info script]] layout.tcl]

read_corner typ
read_layout $::env(CHECK_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
load_parasitics power
read_saif -scope muslin_chip $::env(POWER_SAIF)
report_activity_annotation
report_power
