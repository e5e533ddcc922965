# Muslin-PRP5, the five-tone chip with twelve SRAMs, made from release 2.1's sources as a third chip.
# Its RTL, testbench and own checks are release 2.1's (release 1.1's, Muslin-PRP4's and the power
# revision's patches) with the chip's own patches in muslin5/, in a copy under build/muslin5/src.
# Its flow runs the project's stages with its own outline, pad ring and settings, and every result
# lies under build/muslin5, so that building it leaves the released chips as they were.

M5_DIR := $(BUILD)/muslin5
M5_SRC := $(M5_DIR)/src
M5_FLOW_DIR := $(M5_DIR)/flow
M5_FINAL := $(M5_FLOW_DIR)/final
M5_STAMPS := $(M5_DIR)/stamps
M5_OWN_PATCHES := $(sort $(wildcard muslin5/*.patch))
M5_PATCHES := $(ECO_PATCHES) $(sort $(wildcard muslin4/*.patch)) $(sort $(wildcard muslin4_lp/*.patch)) $(M5_OWN_PATCHES)
M5_OUTLINE := flow/outline_muslin5.tcl
M5_SETTINGS := flow/settings_muslin5.tcl
M5_PAD_RING := $(M5_DIR)/pad_ring.csv
M5_SIGNOFF_CONFIG := signoff/muslin5.toml

.PHONY: muslin5-cases muslin5-src muslin5-synth muslin5-floorplan muslin5-place muslin5-picture muslin5-cts \
  muslin5-route muslin5-final muslin5-gds muslin5-handoff muslin5-handoff-compare-views muslin5-check-floorplan \
  muslin5-equiv muslin5-early muslin5-own-checks muslin5-check-% muslin5-tones muslin5-read-paths \
  muslin5-spare-map signoff-muslin5 signoff-muslin5-record

# the test cases at five tones, from the reference model, committed with it
M5_CASES := tests/cases/muslin5

muslin5-cases:
	python3 -m model.make_cases --tones 5 --out $(M5_CASES) --target muslin5-cases

# the project as committed, with the released chips' patches and the chip's own
$(M5_STAMPS)/src.sum: $(ECO_COPIED) $(M5_PATCHES)
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M5_SRC)/applied: $(M5_STAMPS)/src.sum
	rm -rf $(M5_SRC)
	mkdir -p $(M5_SRC)
	cp -r --parents $(ECO_COPIED) $(M5_SRC)/
	ln -s $(abspath tests/cases) $(M5_SRC)/tests/cases
	for patch in $(M5_PATCHES); do \
	  patch -p1 -d $(M5_SRC) --no-backup-if-mismatch --reject-file=- < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	ls $(M5_PATCHES) > $@

muslin5-src: $(M5_SRC)/applied

M5_RTL = $(patsubst %,$(M5_SRC)/%,$(RTL))

# the pad ring: every pad keeps its place along its row, scaled from release 1.0's to the chip's die
$(M5_PAD_RING): flow/pad_ring_scale.py flow/pad_ring.csv $(M5_OUTLINE)
	@mkdir -p $(@D)
	python3 flow/pad_ring_scale.py --pads flow/pad_ring.csv --outline $(M5_OUTLINE) --out $@

# the project's stages on the chip's copy of the RTL, with its outline, pad ring and settings
M5_MAKE = $(MAKE) --no-print-directory BUILD=$(M5_DIR) RTL="$(M5_RTL)" OUTLINE=$(M5_OUTLINE) PAD_RING=$(M5_PAD_RING) \
  CHIP_SETTINGS=$(M5_SETTINGS)

muslin5-synth: $(M5_SRC)/applied
	$(M5_MAKE) synth

muslin5-floorplan: $(M5_SRC)/applied $(M5_PAD_RING)
	$(M5_MAKE) floorplan

muslin5-place: $(M5_SRC)/applied $(M5_PAD_RING)
	$(M5_MAKE) place

muslin5-picture: $(M5_SRC)/applied $(M5_PAD_RING)
	$(M5_MAKE) picture

muslin5-cts: $(M5_SRC)/applied $(M5_PAD_RING)
	$(M5_MAKE) cts

muslin5-route: $(M5_SRC)/applied $(M5_PAD_RING)
	$(M5_MAKE) route

muslin5-final: $(M5_SRC)/applied $(M5_PAD_RING)
	$(M5_MAKE) final

muslin5-gds: $(M5_SRC)/applied $(M5_PAD_RING)
	$(M5_MAKE) gds

muslin5-handoff: $(M5_SRC)/applied $(M5_PAD_RING)
	$(M5_MAKE) handoff

muslin5-handoff-compare-views:
	$(M5_MAKE) handoff-compare-views

muslin5-read-paths:
	$(M5_MAKE) read-paths

# the placed design against the floorplan and scan targets, with the chip's outline, pad ring,
# twelve SRAMs, flat tables and bonding table
M5_FLOORPLAN_DEF ?= $(M5_FLOW_DIR)/8_placed.def
M5_BONDING_SECTION := Muslin-PRP5 bonding table
muslin5-check-floorplan: $(M5_PAD_RING)
	python3 flow/check_floorplan.py --def $(M5_FLOORPLAN_DEF) --flow flow --outline $(M5_OUTLINE) --pads $(M5_PAD_RING) \
	  --tones 5 --settings $(M5_SETTINGS) --bonding-section "$(M5_BONDING_SECTION)"

# the chip's bonding table in the integration notes, from its pad ring table
muslin5-bonding-table: $(M5_PAD_RING)
	python3 flow/bonding_table.py --pads $(M5_PAD_RING) --doc doc/integration.rst --section "$(M5_BONDING_SECTION)"

# the placed netlist against the five-tone RTL
muslin5-equiv:
	$(PYTHON) tools/equiv.py --netlist $(M5_FLOW_DIR)/8_placed.v --out $(M5_DIR)/equiv_placed $(M5_RTL)

# sign-off's constraint and tap checks on the placed DEF
muslin5-early:
	signoff run $(M5_SIGNOFF_CONFIG) --early $(M5_FLOW_DIR)/8_placed.def --out $(M5_DIR)/early

# the own checks with the chip's expectations, run in the patched copy on the chip's files; they
# judge the files as they stand, so that a damaged file is judged and not rebuilt
M5_CHECKS = $(MAKE) --no-print-directory -C $(M5_SRC) BUILD=$(abspath $(M5_DIR)) \
  CHECK_NETLIST=$(abspath $(M5_FINAL)/muslin_chip.v) CHECK_DB=$(abspath $(M5_FINAL)/muslin_chip.def) \
  CHECK_CHAINS=$(abspath $(M5_FLOW_DIR)/scan_chains.txt) CHECK_SPEF=$(abspath $(M5_FLOW_DIR)/12_eco.spef) \
  CHECK_FILLED_DEF=$(abspath $(M5_FINAL)/muslin_chip_filled.def) CHECK_FILL_DIR=$(abspath $(M5_DIR)/gds)
M5_SRC_READY = test -f $(M5_SRC)/applied || { echo "$(M5_SRC) holds no patched copy: make muslin5-src"; exit 1; }

muslin5-own-checks:
	@$(M5_SRC_READY)
	$(M5_CHECKS) own-checks

muslin5-check-%:
	@$(M5_SRC_READY)
	$(M5_CHECKS) check-$*

# the core bench at the chip's tone count and the others, on the chip's RTL
muslin5-tones:
	@$(M5_SRC_READY)
	$(M5_CHECKS) ci-tones

# the chip from the committed files to GDS and its hand-off views, the whole sign-off run, the own
# checks and the hand-off comparison
signoff-muslin5: muslin5-handoff
	signoff run $(M5_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory muslin5-own-checks
	$(MAKE) --no-print-directory muslin5-handoff-compare-views

signoff-muslin5-record: muslin5-handoff
	signoff run $(M5_SIGNOFF_CONFIG) --record

muslin5-spare-map:
	python3 flow/spare_map.py --def $(M5_FINAL)/muslin_chip.def --out doc/spare_cells_muslin5.csv \
	  --target "make muslin5-spare-map"

# global route, and its use per gcell and layer as a map, for judging the floorplan
.PHONY: muslin5-global-route muslin5-congestion
muslin5-global-route: $(M5_SRC)/applied $(M5_PAD_RING)
	$(M5_MAKE) $(M5_FLOW_DIR)/10_grouted.odb

muslin5-congestion: muslin5-global-route
	@mkdir -p $(M5_FLOW_DIR)/reports
	CONGESTION_DB=$(M5_FLOW_DIR)/10_grouted.odb CONGESTION_TXT=$(M5_FLOW_DIR)/reports/congestion.txt \
	  $(PNR) flow/congestion_map.tcl > $(M5_FLOW_DIR)/logs/congestion.log 2>&1 || { tail -5 $(M5_FLOW_DIR)/logs/congestion.log; exit 1; }
	python3 flow/congestion_png.py --map $(M5_FLOW_DIR)/reports/congestion.txt --out $(M5_FLOW_DIR)/congestion.png

# cells, flops and standard-cell area by unit, against release 2.1's RTL counted the same way in a
# copy of its own under the chip's folder
M5_BASE_SRC := $(M5_DIR)/base_2.1/src
M5_BASE_RTL = $(patsubst %,$(M5_BASE_SRC)/%,$(RTL))
.PHONY: muslin5-synth-units
$(M5_STAMPS)/base_src.sum: $(ECO_COPIED) $(M4LP_PATCHES)
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M5_BASE_SRC)/applied: $(M5_STAMPS)/base_src.sum
	rm -rf $(M5_BASE_SRC)
	mkdir -p $(M5_BASE_SRC)
	cp -r --parents $(ECO_COPIED) $(M5_BASE_SRC)/
	for patch in $(M4LP_PATCHES); do \
	  patch -p1 -d $(M5_BASE_SRC) --no-backup-if-mismatch --reject-file=- < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	ls $(M4LP_PATCHES) > $@

muslin5-synth-units: $(M5_SRC)/applied $(M5_BASE_SRC)/applied
	$(MAKE) --no-print-directory BUILD=$(M5_DIR)/base_2.1 RTL="$(M5_BASE_RTL)" synth-units UNITS_NAME=2.1
	$(M5_MAKE) synth-units UNITS_NAME=5t UNITS_BASE=$(M5_DIR)/base_2.1/flow/synth_units/units.csv UNITS_BASE_NAME=2.1

# the clock tree's pass mark on the flow's extraction of the routed layout, before fill; the
# level's insertion check on the filled extraction confirms it
.PHONY: muslin5-clock-mark muslin5-clock-segments
muslin5-clock-mark:
	FLOW_DIR=$(M5_FLOW_DIR) FLOW_CHIP_SETTINGS=$(M5_SETTINGS) FLOW_OUTLINE=$(M5_OUTLINE) \
	  $(PNR) flow/insertion_mark.tcl > $(M5_FLOW_DIR)/logs/insertion_mark.log 2>&1; \
	  status=$$?; grep -E "^(mark|Error)" $(M5_FLOW_DIR)/logs/insertion_mark.log; exit $$status

# the latest clk_core pin's path from the pad, stage by stage, on the routed layout
muslin5-clock-segments:
	FLOW_DIR=$(M5_FLOW_DIR) FLOW_CHIP_SETTINGS=$(M5_SETTINGS) FLOW_OUTLINE=$(M5_OUTLINE) SEGMENTS_STAGE=12_eco \
	  SEGMENTS_SPEF=$(M5_FLOW_DIR)/12_eco.spef $(PNR) flow/clock_segments.tcl > $(M5_FLOW_DIR)/logs/clock_segments.log 2>&1; \
	  status=$$?; grep -E "^(segments|Error)" $(M5_FLOW_DIR)/logs/clock_segments.log; exit $$status

# continuous integration: the patched copy once, then the bench with mutants and coverage on the
# five-tone RTL, the flow through placement with its checks in every mode, the equivalence of the
# placed netlist, the early sign-off and the floorplan check, beside the released chips' steps
M5_CI_STEPS := ci-m5-src ci-m5-bench ci-m5-layout ci-m5-equiv ci-m5-early ci-m5-floorplan
.PHONY: $(M5_CI_STEPS)
ci-steps: $(M5_CI_STEPS)

ci-m5-src:
	$(call ci_step,m5-src,Muslin-PRP5's patched copy)

CI_COMMAND_m5-src = $(MAKE) --no-print-directory muslin5-src $(M5_PAD_RING)

ci-m5-bench: ci-m5-src
	$(call ci_step,m5-bench,Muslin-PRP5 sign-off checks $(SIGNOFF_CI_CHECKS))

CI_COMMAND_m5-bench = signoff run $(M5_SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(CI_DIR)/m5_signoff \
  | tee $(CI_DIR)/m5_bench.out && $(call signoff_passed,$(CI_DIR)/m5_bench.out)

ci-m5-layout: ci-m5-src
	$(call ci_step,m5-layout,Muslin-PRP5's flow through placement and its checks in every mode)

CI_COMMAND_m5-layout = $(MAKE) --no-print-directory muslin5-place \
  && for sdc in $(MODE_SDCS); do \
       FLOW_DIR=$(M5_FLOW_DIR) FLOW_SDC=$$sdc FLOW_CHIP_SETTINGS=$(M5_SETTINGS) FLOW_OUTLINE=$(M5_OUTLINE) $(PNR) flow/ci_checks.tcl > $(CI_DIR)/m5_layout_$$(basename $$sdc .sdc).log 2>&1; \
       status=$$?; grep '^check:' $(CI_DIR)/m5_layout_$$(basename $$sdc .sdc).log; \
       [ $$status -eq 0 ] || exit 1; \
     done

ci-m5-equiv: ci-m5-layout
	$(call ci_step,m5-equiv,equivalence of Muslin-PRP5's placed netlist to its RTL)

CI_COMMAND_m5-equiv = $(PYTHON) tools/equiv.py --netlist $(M5_FLOW_DIR)/8_placed.v --out $(CI_DIR)/m5_equiv $(M5_RTL)

ci-m5-early: ci-m5-layout
	$(call ci_step,m5-early,sign-off constraints and taps on Muslin-PRP5's placed DEF)

CI_COMMAND_m5-early = signoff run $(M5_SIGNOFF_CONFIG) --early $(M5_FLOW_DIR)/8_placed.def --out $(CI_DIR)/m5_early \
  | tee $(CI_DIR)/m5_early.out && $(call signoff_passed,$(CI_DIR)/m5_early.out)

ci-m5-floorplan: ci-m5-layout
	$(call ci_step,m5-floorplan,Muslin-PRP5's placed design against its floorplan and scan targets)

CI_COMMAND_m5-floorplan = $(MAKE) --no-print-directory muslin5-check-floorplan

# standard-cell power in the workload's window by unit, from the chip's last sign-off run, against
# sign-off's power check of release 2.1 run in a checkout of its release commit (M5_POWER_AGAINST)
.PHONY: muslin5-power-split
M5_POWER_RUN ?= $(BUILD)/signoff/muslin5
muslin5-power-split:
	@test -n "$(M5_POWER_AGAINST)" || { echo "M5_POWER_AGAINST: the output folder of release 2.1's power check"; exit 1; }
	$(M4LP_POWER_SPLIT) $(M5_POWER_RUN) --name muslin5 --against $(M5_POWER_AGAINST) --against-name L38 \
	  --tsv $(M5_DIR)/power_split.tsv > $(M5_DIR)/power_split.txt || { rm -f $(M5_DIR)/power_split.txt; exit 1; }
	cat $(M5_DIR)/power_split.txt
