# synthesis with the units of muslin_core kept as modules, for the count by unit only:
# tools/synth_units.tcl OUT_DIR SDC RTL_FILES..
SYNTH_UNITS = SYNTH_THREADS=$(THREADS) gatesyn tools/synth_units.tcl
