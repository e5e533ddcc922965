source [file dirname [info script]]/settings.tcl
load_stage 4_pdn

# a tie cell beside each load, so that constants do not cross the die
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

global_placement -timing_driven -density 0.60

save_stage 5_place
