# Cells, flops and standard-cell area by unit, from a second synthesis of the same RTL that keeps the
# units of muslin_core apart. It serves the count only; the flow goes on from the flat synthesis.

include tools/units.mk

UNITS_DIR := $(FLOW_DIR)/synth_units
UNITS_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UNITS_BASE ?=
UNITS_NAME ?= this

.PHONY: synth-units muslin4-synth-units eco-synth-units

$(STAMPS)/synth_units.sum: tools/synth_units.tcl tools/units.mk $(RTL) $(SDC) $(SDC_FILES)
$(UNITS_DIR)/cells.rpt: $(STAMPS)/synth_units.sum
	@mkdir -p $(@D)
	@echo "stage synth-units"
	@$(SYNTH_UNITS) $(@D) $(SDC) $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

$(UNITS_DIR)/units.txt: flow/unit_cells.py $(UNITS_DIR)/cells.rpt $(SYNTH_NETLIST) $(UNITS_BASE)
	python3 flow/unit_cells.py --units $(UNITS_DIR)/cells.rpt --units-netlist $(UNITS_DIR)/muslin_chip.v \
	  --flat $(SYNTH_DIR)/cells.rpt --flat-netlist $(SYNTH_NETLIST) --flat-log $(SYNTH_DIR)/synth.log \
	  --liberty $(UNITS_LIBERTY) --csv $(UNITS_DIR)/units.csv --name $(UNITS_NAME) \
	  $(if $(UNITS_BASE),--base $(UNITS_BASE) --base-name $(UNITS_BASE_NAME)) > $@.new
	@mv $@.new $@
	@cat $@

synth-units: $(UNITS_DIR)/units.txt

# the four-tone chip, with its growth by unit over release 1.0
muslin4-synth-units: $(M4_SRC)/applied $(UNITS_DIR)/units.txt
	$(M4_MAKE) synth-units UNITS_NAME=4t UNITS_BASE=$(UNITS_DIR)/units.csv UNITS_BASE_NAME=3t

# release 1.1's RTL at three tones, which parts revision 0x02's cells from the tone count's
eco-synth-units: $(ECO_SRC)/applied $(UNITS_DIR)/units.txt
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR)/units RTL="$(ECO_RTL)" synth-units \
	  UNITS_NAME=1.1 UNITS_BASE=$(UNITS_DIR)/units.csv UNITS_BASE_NAME=1.0
