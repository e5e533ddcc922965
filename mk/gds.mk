.PHONY: gds gds-drc gds-density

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
