.PHONY: handoff handoff-compare

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist

# the views that sign-off times the chip with: the platform's cells, the kit's pads and SRAMs
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_$(3).lib)
LIBS_slow_1p08V_125C := $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
LIBS_typ_1p20V_25C := $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
LIBS_fast_1p32V_m40C := $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# the layout's views, as the flow and sign-off read them
HANDOFF_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# sign-off's extraction: the kit's rules at nominal, capacitance scaled for maximum and minimum RC
HANDOFF_RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_SCALE_slow_1p08V_125C := 1.12
RC_SCALE_typ_1p20V_25C := 1.0
RC_SCALE_fast_1p32V_m40C := 0.88

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/muslin_chip,.gds .lef .v _pg.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/muslin_chip_$(corner).lib $(HANDOFF_DIR)/muslin_chip_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/muslin_chip_$(mode).sdc)

# the views name the flow, not the tool that wrote them
UNSTAMP = sed -i -e '1{/generated-by:/d}'

handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_FILES))

$(HANDOFF_DIR)/muslin_chip.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/muslin_chip.v $(HANDOFF_DIR)/muslin_chip_pg.v &: $(FINAL_ODB) flow/handoff_netlist.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DIR=$(@D) $(PNR) flow/handoff_netlist.tcl > $(@D)/logs/netlist.log 2>&1 \
	  || (tail -20 $(@D)/logs/netlist.log; false)
	$(UNSTAMP) $(@D)/muslin_chip.v $(@D)/muslin_chip_pg.v

$(HANDOFF_DIR)/muslin_chip.lef: $(FINAL_ODB) flow/handoff_abstract.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DIR=$(@D) $(PNR) flow/handoff_abstract.tcl > $(@D)/logs/abstract.log 2>&1 \
	  || (tail -20 $(@D)/logs/abstract.log; false)
	$(UNSTAMP) $@

# the place-and-route tool has no way to scale an extraction, so OpenROAD extracts, as sign-off does
$(HANDOFF_DIR)/muslin_chip_%.spef: $(FILLED_DEF) flow/handoff_extract.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_CORNER=$* HANDOFF_RC_SCALE=$(RC_SCALE_$*) HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(FILLED_DEF) \
	  HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_DIR=$(@D) openroad -no_splash -no_init -threads 1 -exit \
	  flow/handoff_extract.tcl > $(@D)/logs/extract_$*.log 2>&1 || (tail -20 $(@D)/logs/extract_$*.log; false)
	@grep -q "^handoff: $* parasitics written" $(@D)/logs/extract_$*.log

# the timing views leave out the board driver of every input, which they would count into each arc
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/logs/constraints
$(HANDOFF_SDC_DIR)/func.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	for sdc in $(SDC_FILES); do sed '/^ *set_driving_cell/d' $$sdc > $(@D)/$$(basename $$sdc); done

$(HANDOFF_DIR)/muslin_chip_%.lib: $(FINAL_ODB) $(HANDOFF_DIR)/muslin_chip_%.spef $(HANDOFF_SDC_DIR)/func.sdc \
    flow/handoff_timing.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(LIBS_$*)" HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/func.sdc \
	  HANDOFF_SPEF=$(@D)/muslin_chip_$*.spef HANDOFF_DIR=$(@D) $(PNR) flow/handoff_timing.tcl \
	  > $(@D)/logs/timing_$*.log 2>&1 || (tail -20 $(@D)/logs/timing_$*.log; false)
	@grep -q "^handoff: $* timing view written" $(@D)/logs/timing_$*.log
	$(UNSTAMP) $@

$(HANDOFF_DIR)/muslin_chip_%.sdc: constraints/%.sdc $(SDC_FILES) $(FINAL_ODB) flow/handoff_mode.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_MODE=$* HANDOFF_LIBS="$(LIBS_slow_1p08V_125C)" HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SDC=$< \
	  HANDOFF_DIR=$(@D) $(PNR) flow/handoff_mode.tcl > $(@D)/logs/mode_$*.log 2>&1 \
	  || (tail -20 $(@D)/logs/mode_$*.log; false)
	$(UNSTAMP) $@

# port timing of each Liberty view against flat timing of the netlist with the corner's SPEF
HANDOFF_TOLERANCE ?= 0.05
COMPARE_DIR := $(HANDOFF_DIR)/compare

# the comparison reads the views as they stand, so that a damaged view is judged and not rebuilt
compare_corner = python3 flow/handoff_compare.py --corner $(1) --libs $(LIBS_$(1)) --lefs $(HANDOFF_LEFS) \
  --netlist $(HANDOFF_DIR)/muslin_chip.v --spef $(HANDOFF_DIR)/muslin_chip_$(1).spef \
  --view $(HANDOFF_DIR)/muslin_chip_$(1).lib --abstract $(HANDOFF_DIR)/muslin_chip.lef \
  --mode-sdc constraints/func.sdc --handoff-sdc $(HANDOFF_DIR)/muslin_chip_func.sdc \
  --tolerance $(HANDOFF_TOLERANCE) --work $(COMPARE_DIR)/$(1) > $(COMPARE_DIR)/$(1).log 2>&1; \
  status=$$?; cat $(COMPARE_DIR)/$(1).log; [ $$status -eq 0 ] || failed=1;

.PHONY: handoff-compare-views
handoff-compare-views:
	@mkdir -p $(COMPARE_DIR)
	@failed=0; $(foreach corner,$(HANDOFF_CORNERS),$(call compare_corner,$(corner))) \
	  grep -h "PASS\|FAIL" $(foreach corner,$(HANDOFF_CORNERS),$(COMPARE_DIR)/$(corner).log); exit $$failed

handoff-compare: $(HANDOFF_FILES)
	@$(MAKE) --no-print-directory handoff-compare-views
