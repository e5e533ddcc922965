# commands of the tools that run the flow's steps

THREADS ?= 8

# synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES..
SYNTH = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# place and route: runs a flow/ stage script and exits
PNR = laypnr -threads $(THREADS) -no_splash -exit

# simulation: four-state, compiles and runs at once
SIM = poppy sim

# equivalence check of a netlist against the RTL: takes a job file
EQUIV = eqcheck --config

# netlist simulation for the own checks, four-state without timing: TOP FILE_LIST LOG [PLUSARGS]
NETLIST_SIM = tools/netlist_sim.sh
