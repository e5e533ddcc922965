.PHONY: gds gds-drc gds-density handoff

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAMS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

FINAL_DIR ?= $(FLOW_DIR)/final
FINAL_ODB := $(FINAL_DIR)/muslin_chip.odb
FINAL_DEF := $(FINAL_DIR)/muslin_chip.def
FINAL_NETLIST := $(FINAL_DIR)/muslin_chip.v
FILLED_ODB := $(FINAL_DIR)/muslin_chip_filled.odb
FILLED_DEF := $(FINAL_DIR)/muslin_chip_filled.def
FINAL_GDS := $(FINAL_DIR)/muslin_chip.gds
GDS_DIR := $(BUILD)/gds

gds: $(FINAL_GDS) $(GDS_DIR)/muslin_chip.png

# the views that the layout was made with, and the cells' layouts, read where they are installed
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)
GDS_MERGE = $(GDS_PYTHON) flow/gds_merge.py --top muslin_chip --tech $(PLATFORM_DIR)/sg13g2.lyt \
  --map $(PLATFORM_DIR)/sg13g2.map --lef $(GDS_LEFS) --gds $(GDS_CELLS)

# design alone, from which the seal ring and the fill are sized
$(STAMPS)/gds_design.sum: flow/gds_merge.py mk/gds.mk $(FINAL_DEF)
$(GDS_DIR)/design.gds: $(STAMPS)/gds_design.sum
	@mkdir -p $(@D)
	$(GDS_MERGE) --def $(FINAL_DEF) --out $@ > $(GDS_DIR)/design.log 2>&1 || (tail -5 $(GDS_DIR)/design.log; false)
	@grep "^gds:" $(GDS_DIR)/design.log

# the kit's seal ring around the die, grown where the bond pads need room
$(GDS_DIR)/seal.gds: $(GDS_DIR)/design.gds flow/gds_seal_size.py
	size=$$($(GDS_PYTHON) flow/gds_seal_size.py --gds $< --top muslin_chip --grid 10) && \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	    -r $(KIT_KLAYOUT)/tech/scripts/sealring.py $$size -rd output=$(abspath $@) > $(GDS_DIR)/seal.log 2>&1
	@test -s $@

# metal and front-end fill inside the seal ring
$(GDS_DIR)/fill_metal.gds $(GDS_DIR)/fill_feol.gds $(GDS_DIR)/fill_metal.tcl &: \
    $(GDS_DIR)/design.gds $(GDS_DIR)/seal.gds flow/fill_chip.py
	@start=$$(date +%s); $(GDS_PYTHON) flow/fill_chip.py --gds $(GDS_DIR)/design.gds --seal $(GDS_DIR)/seal.gds \
	  --top muslin_chip --metal-gds $(GDS_DIR)/fill_metal.gds --feol-gds $(GDS_DIR)/fill_feol.gds \
	  --metal-tcl $(GDS_DIR)/fill_metal.tcl --threads $(GDS_THREADS) > $(GDS_DIR)/fill.log 2>&1 \
	  || { tail -20 $(GDS_DIR)/fill.log; exit 1; }; \
	  echo "fill $$(( $$(date +%s) - start )) s" >> $(GDS_DIR)/fill.log
	@cat $(GDS_DIR)/fill.log

# the metal fill goes into the database too, so that the database holds what the GDS draws
$(FILLED_ODB) $(FILLED_DEF) &: $(FINAL_ODB) $(GDS_DIR)/fill_metal.tcl flow/fill_db.tcl
	FILL_ODB_IN=$(FINAL_ODB) FILL_SHAPES=$(GDS_DIR)/fill_metal.tcl FILL_ODB_OUT=$(FILLED_ODB) \
	  FILL_DEF_OUT=$(FILLED_DEF) $(PNR) flow/fill_db.tcl > $(GDS_DIR)/fill_db.log 2>&1 \
	  || (tail -20 $(GDS_DIR)/fill_db.log; false)

# the filled database, with the seal ring and the front-end fill in the top cell
$(FINAL_GDS): $(FILLED_DEF) $(GDS_DIR)/seal.gds $(GDS_DIR)/fill_feol.gds flow/gds_merge.py
	$(GDS_MERGE) --def $(FILLED_DEF) --add $(GDS_DIR)/seal.gds $(GDS_DIR)/fill_feol.gds --out $@ \
	  > $(GDS_DIR)/final.log 2>&1 || (tail -5 $(GDS_DIR)/final.log; false)
	@grep "^gds:" $(GDS_DIR)/final.log

$(GDS_DIR)/muslin_chip.png: $(FINAL_GDS) flow/gds_picture.py
	$(GDS_PYTHON) flow/gds_picture.py --gds $< --layers $(PLATFORM_DIR)/sg13g2.lyp --out $@

# the kit's decks on the final GDS; sign-off runs its own
GDS_DRC_OPTIONS ?=
gds-drc: $(FINAL_GDS)
	rm -rf $(GDS_DIR)/drc
	@start=$$(date +%s); $(GDS_PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(abspath $<) --topcell=muslin_chip \
	  --run_dir=$(abspath $(GDS_DIR))/drc --mp=$(GDS_THREADS) $(GDS_DRC_OPTIONS) > $(GDS_DIR)/drc.log 2>&1; \
	  status=$$?; echo "drc $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

gds-density: $(FINAL_GDS)
	rm -rf $(GDS_DIR)/density
	$(GDS_PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(abspath $<) --topcell=muslin_chip \
	  --run_dir=$(abspath $(GDS_DIR))/density --density_only --density_thr=$(GDS_THREADS) > $(GDS_DIR)/density.log 2>&1

# hand-off views: GDS, abstract, netlist, and per corner and mode the timing view, parasitics and constraints
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_RC_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

corner_libs = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_$(3).lib)
LIBS_slow_1p08V_125C := $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
LIBS_typ_1p20V_25C := $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
LIBS_fast_1p32V_m40C := $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/muslin_chip,.gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/muslin_chip_$(corner).lib $(HANDOFF_DIR)/muslin_chip_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/muslin_chip_$(mode).sdc)

# the views name the flow, not the tool that wrote them
UNSTAMP = sed -i -e '1{/generated-by:/d}'
UNSTAMP_SPEF = sed -i -e '1,10s/^\*PROGRAM .*/*PROGRAM "place and route"/' -e '1,10s/^\*VERSION .*/*VERSION ""/'

handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_FILES))

$(HANDOFF_DIR)/muslin_chip.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/muslin_chip.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/muslin_chip.lef: $(FINAL_ODB) flow/handoff_abstract.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DIR=$(@D) $(PNR) flow/handoff_abstract.tcl > $(@D)/logs/abstract.log 2>&1 \
	  || (tail -20 $(@D)/logs/abstract.log; false)
	$(UNSTAMP) $@

# the timing views leave out the board driver of every input, which they would count into each arc
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/logs/constraints
$(HANDOFF_SDC_DIR)/func.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	for sdc in $(SDC_FILES); do sed '/^ *set_driving_cell/d' $$sdc > $(@D)/$$(basename $$sdc); done

$(HANDOFF_DIR)/muslin_chip_%.lib $(HANDOFF_DIR)/muslin_chip_%.spef: $(FILLED_ODB) $(HANDOFF_SDC_DIR)/func.sdc flow/handoff_timing.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(LIBS_$*)" HANDOFF_ODB=$(FILLED_ODB) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/func.sdc \
	  HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_DIR=$(@D) $(PNR) flow/handoff_timing.tcl \
	  > $(@D)/logs/timing_$*.log 2>&1 || (tail -20 $(@D)/logs/timing_$*.log; false)
	$(UNSTAMP) $(@D)/muslin_chip_$*.lib
	$(UNSTAMP_SPEF) $(@D)/muslin_chip_$*.spef

$(HANDOFF_DIR)/muslin_chip_%.sdc: constraints/%.sdc $(SDC_FILES) $(FINAL_ODB) flow/handoff_mode.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_MODE=$* HANDOFF_LIBS="$(LIBS_slow_1p08V_125C)" HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SDC=$< \
	  HANDOFF_DIR=$(@D) $(PNR) flow/handoff_mode.tcl > $(@D)/logs/mode_$*.log 2>&1 \
	  || (tail -20 $(@D)/logs/mode_$*.log; false)
	$(UNSTAMP) $@
