include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR ?= /tmp

BUILD := build
FLOW_DIR := $(BUILD)/flow
SYNTH_DIR := $(FLOW_DIR)/synth
FINAL_DIR := $(FLOW_DIR)/final
STAMPS := $(BUILD)/stamps

RTL := $(wildcard rtl/muslin_pkg.sv) $(filter-out rtl/muslin_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
MODE_SDCS := $(wildcard constraints/func.sdc constraints/shift.sdc constraints/bist.sdc)
SYNTH_NETLIST := $(SYNTH_DIR)/muslin_chip.v
NETLIST := $(SYNTH_NETLIST)

# the chip's outline and pad ring, held for each chip from its first synthesis
OUTLINE ?= flow/outline_muslin.tcl
PAD_RING ?= flow/pad_ring.csv

# settings of a later chip on top of the flow's own, sourced by every layout stage; none for
# releases 1.0 and 1.1
CHIP_SETTINGS ?=

export FLOW_DIR
export FLOW_OUTLINE := $(OUTLINE)
export FLOW_PAD_RING := $(PAD_RING)
export FLOW_CHIP_SETTINGS := $(CHIP_SETTINGS)
export FLOW_SDC := $(SDC)
export FLOW_MODE_SDCS := $(MODE_SDCS)
export NETLIST

.PHONY: all synth floorplan place cts route final picture check check-floorplan bonding-table spare-map read-paths clean-flow FORCE
.DELETE_ON_ERROR:

all: place picture

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/8_placed.def $(FLOW_DIR)/reports/timing.txt
cts: $(FLOW_DIR)/9_cts.odb
route: $(FLOW_DIR)/11_routed.odb
final: $(FINAL_DIR)/muslin_chip.def
picture: $(FLOW_DIR)/placed.png

# A stamp holds the hash of a step's inputs and is rewritten only when that changes,
# so that a step runs again on a change of content and not of time alone.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(STAMPS)/synth.sum: tools/synth.tcl tools/tools.mk $(RTL) $(SDC) $(SDC_FILES)
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(FLOW_DIR)/logs
	@echo "stage synth"
	@start=$$(date +%s); $(SYNTH) $(SYNTH_DIR) $(SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  echo "synth $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/logs/synth.time
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

# layout stages, each from the database of the one before
FLOW_COMMON := flow/settings.tcl $(CHIP_SETTINGS) tools/tools.mk $(SDC) $(SDC_FILES)

define stage
$(STAMPS)/$(1).sum: flow/$(1).tcl $(FLOW_COMMON) $(2)
$(FLOW_DIR)/$(3).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(FLOW_DIR)/logs
	@echo "stage $(1)"
	@start=$$$$(date +%s); $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  && ! grep -q "^Error: " $(FLOW_DIR)/logs/$(1).log \
	  || { tail -20 $(FLOW_DIR)/logs/$(1).log; rm -f $$@; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(FLOW_DIR)/logs/$(1).time
	@grep -E "^(floorplan|macros|scan|place|stitch|spares|timing|cts|route|eco):" $(FLOW_DIR)/logs/$(1).log || true
endef

$(eval $(call stage,floorplan,$(NETLIST) $(OUTLINE) $(PAD_RING),1_floorplan))
$(eval $(call stage,macros,$(FLOW_DIR)/1_floorplan.odb $(OUTLINE),2_macros))
$(eval $(call stage,scan_swap,$(FLOW_DIR)/2_macros.odb,3_scan))
$(eval $(call stage,pdn,$(FLOW_DIR)/3_scan.odb,4_pdn))
$(eval $(call stage,place,$(FLOW_DIR)/4_pdn.odb,5_place))
$(eval $(call stage,stitch,$(FLOW_DIR)/5_place.odb,6_stitch))
$(eval $(call stage,spares,$(FLOW_DIR)/6_stitch.odb,7_spares))
$(eval $(call stage,detail_place,$(FLOW_DIR)/7_spares.odb,8_placed))

# Files that a stage writes beside its database. The empty recipes make make look at them again
# once the stage has run; without one it kept their old dates, and an incremental build left
# the hand-off netlist and LEF of the layout before.
$(FLOW_DIR)/8_placed.def: $(FLOW_DIR)/8_placed.odb ;

# clock tree, routing and the last repairs, timed in every mode
$(eval $(call stage,cts,$(FLOW_DIR)/8_placed.odb $(MODE_SDCS),9_cts))
$(eval $(call stage,global_route,$(FLOW_DIR)/9_cts.odb $(MODE_SDCS),10_grouted))
$(eval $(call stage,detail_route,$(FLOW_DIR)/10_grouted.odb $(MODE_SDCS),11_routed))
$(eval $(call stage,eco,$(FLOW_DIR)/11_routed.odb $(MODE_SDCS) flow/antenna_probe.tcl,12_eco))

$(FLOW_DIR)/9_cts.def: $(FLOW_DIR)/9_cts.odb ;
$(FLOW_DIR)/10_grouted.def: $(FLOW_DIR)/10_grouted.odb ;
$(FLOW_DIR)/11_routed.def: $(FLOW_DIR)/11_routed.odb ;
$(FLOW_DIR)/12_eco.def: $(FLOW_DIR)/12_eco.odb ;
$(FINAL_DIR)/muslin_chip.def $(FINAL_DIR)/muslin_chip.odb $(FINAL_DIR)/muslin_chip.v: $(FLOW_DIR)/12_eco.odb ;

# placed timing at the slow corner, one session for each mode
$(STAMPS)/timing.sum: flow/timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/8_placed.odb $(MODE_SDCS)
$(FLOW_DIR)/reports/timing.txt: $(STAMPS)/timing.sum
	@mkdir -p $(FLOW_DIR)/reports
	@rm -f $@.new
	@for sdc in $(or $(MODE_SDCS),$(SDC)); do \
	  mode=$$(basename $$sdc .sdc); \
	  TIMING_STAGE=8_placed TIMING_SDC=$$sdc TIMING_MODE=$$mode \
	    $(PNR) flow/timing.tcl > $(FLOW_DIR)/reports/timing_$$mode.log 2>&1 || exit 1; \
	  grep "^timing:" $(FLOW_DIR)/reports/timing_$$mode.log >> $@.new || exit 1; \
	done
	@mv $@.new $@
	@cat $@

# picture of the placed chip, drawn by OpenROAD from the DEF
$(FLOW_DIR)/placed.png: flow/picture.tcl $(FLOW_DIR)/8_placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/8_placed.def PICTURE_PNG=$@ PICTURE_RESOLUTION=1.0 \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# the placed design against the floorplan and scan targets, the frozen outline and pad ring, the
# bonding table and the SRAM read paths; FLOORPLAN_DEF=... checks another layout as it stands
ifdef FLOORPLAN_DEF
check-floorplan:
else
FLOORPLAN_DEF := $(FLOW_DIR)/8_placed.def
check-floorplan: $(FLOORPLAN_DEF)
endif
	python3 flow/check_floorplan.py --def $(FLOORPLAN_DEF) --flow flow

# the bonding table of the integration notes, from the pad ring table that places the pads
bonding-table:
	python3 flow/bonding_table.py --pads flow/pad_ring.csv --doc doc/integration.rst

# the spare-cell map of the final layout, committed as doc/spare_cells.csv
spare-map: $(FINAL_DIR)/muslin_chip.def
	python3 flow/spare_map.py --def $(FINAL_DIR)/muslin_chip.def --out doc/spare_cells.csv

# the worst setup path from each SRAM kind's data outputs on the final layout, slow corner
read-paths: $(FINAL_DIR)/muslin_chip.odb
	@mkdir -p $(FLOW_DIR)/reports
	READ_PATHS_DB=$(FINAL_DIR)/muslin_chip.odb READ_PATHS_SPEF=$(FLOW_DIR)/12_eco.spef \
	  $(PNR) flow/read_paths.tcl > $(FLOW_DIR)/reports/read_paths.log 2>&1 || (tail -20 $(FLOW_DIR)/reports/read_paths.log; false)
	@grep "^read_paths:" $(FLOW_DIR)/reports/read_paths.log

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FINAL_DIR) $(FLOW_DIR)/reports $(FLOW_DIR)/logs $(STAMPS)

# further targets, one file for each area
include $(sort $(wildcard mk/*.mk))
