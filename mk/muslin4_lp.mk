# Muslin-PRP4's power revision, release 2.1: the same chip with register-level clock gates, as
# a new layout on Muslin-PRP4's outline, pad ring and floorplan. Its patches in muslin4_lp/ are
# applied after release 1.1's and Muslin-PRP4's to a copy under build/muslin4_lp/src, and every
# result lies under build/muslin4_lp, so that building it leaves the released chips as they were.

M4LP_DIR := $(BUILD)/muslin4_lp
M4LP_SRC := $(M4LP_DIR)/src
M4LP_FLOW_DIR := $(M4LP_DIR)/flow
M4LP_FINAL := $(M4LP_FLOW_DIR)/final
M4LP_STAMPS := $(M4LP_DIR)/stamps
M4LP_OWN_PATCHES := $(sort $(wildcard muslin4_lp/*.patch))
M4LP_PATCHES := $(ECO_PATCHES) $(sort $(wildcard muslin4/*.patch)) $(M4LP_OWN_PATCHES)
M4LP_SETTINGS := flow/settings_muslin4_lp.tcl
M4LP_PAD_RING := $(M4LP_DIR)/pad_ring.csv
M4LP_SIGNOFF_CONFIG := signoff/muslin4_lp.toml

.PHONY: muslin4_lp-src muslin4_lp-synth muslin4_lp-floorplan muslin4_lp-place muslin4_lp-picture muslin4_lp-cts \
  muslin4_lp-route muslin4_lp-final muslin4_lp-gds muslin4_lp-handoff muslin4_lp-handoff-compare-views \
  muslin4_lp-check-floorplan muslin4_lp-equiv muslin4_lp-early muslin4_lp-own-checks muslin4_lp-check-% \
  muslin4_lp-tones muslin4_lp-read-paths muslin4_lp-spare-map muslin4_lp-pin-timing-table \
  signoff-muslin4_lp signoff-muslin4_lp-record

# the project as committed, with release 1.1's, Muslin-PRP4's and the revision's patches
$(M4LP_STAMPS)/src.sum: $(ECO_COPIED) $(M4LP_PATCHES)
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M4LP_SRC)/applied: $(M4LP_STAMPS)/src.sum
	rm -rf $(M4LP_SRC)
	mkdir -p $(M4LP_SRC)
	cp -r --parents $(ECO_COPIED) $(M4LP_SRC)/
	ln -s $(abspath tests/cases) $(M4LP_SRC)/tests/cases
	for patch in $(M4LP_PATCHES); do \
	  patch -p1 -d $(M4LP_SRC) --no-backup-if-mismatch --reject-file=- < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	ls $(M4LP_PATCHES) > $@

muslin4_lp-src: $(M4LP_SRC)/applied

M4LP_RTL = $(patsubst %,$(M4LP_SRC)/%,$(RTL))

# Muslin-PRP4's pad ring, scaled to the same die
$(M4LP_PAD_RING): flow/pad_ring_scale.py flow/pad_ring.csv $(M4_OUTLINE)
	@mkdir -p $(@D)
	python3 flow/pad_ring_scale.py --pads flow/pad_ring.csv --outline $(M4_OUTLINE) --out $@

# the project's stages on the level's RTL, with Muslin-PRP4's outline; the level's settings take
# Muslin-PRP4's first
M4LP_MAKE = $(MAKE) --no-print-directory BUILD=$(M4LP_DIR) RTL="$(M4LP_RTL)" OUTLINE=$(M4_OUTLINE) PAD_RING=$(M4LP_PAD_RING) \
  CHIP_SETTINGS=$(M4LP_SETTINGS)

muslin4_lp-synth: $(M4LP_SRC)/applied
	$(M4LP_MAKE) synth

muslin4_lp-floorplan: $(M4LP_SRC)/applied $(M4LP_PAD_RING)
	$(M4LP_MAKE) floorplan

muslin4_lp-place: $(M4LP_SRC)/applied $(M4LP_PAD_RING)
	$(M4LP_MAKE) place

muslin4_lp-picture: $(M4LP_SRC)/applied $(M4LP_PAD_RING)
	$(M4LP_MAKE) picture

muslin4_lp-cts: $(M4LP_SRC)/applied $(M4LP_PAD_RING)
	$(M4LP_MAKE) cts

muslin4_lp-route: $(M4LP_SRC)/applied $(M4LP_PAD_RING)
	$(M4LP_MAKE) route

muslin4_lp-final: $(M4LP_SRC)/applied $(M4LP_PAD_RING)
	$(M4LP_MAKE) final

muslin4_lp-gds: $(M4LP_SRC)/applied $(M4LP_PAD_RING)
	$(M4LP_MAKE) gds

muslin4_lp-handoff: $(M4LP_SRC)/applied $(M4LP_PAD_RING)
	$(M4LP_MAKE) handoff

muslin4_lp-handoff-compare-views:
	$(M4LP_MAKE) handoff-compare-views

muslin4_lp-read-paths:
	$(M4LP_MAKE) read-paths

# the placed design against Muslin-PRP4's floorplan, scan targets and bonding table
M4LP_FLOORPLAN_DEF ?= $(M4LP_FLOW_DIR)/8_placed.def
muslin4_lp-check-floorplan: $(M4LP_PAD_RING)
	python3 flow/check_floorplan.py --def $(M4LP_FLOORPLAN_DEF) --flow flow --outline $(M4_OUTLINE) --pads $(M4LP_PAD_RING) \
	  --tones 4 --bonding-section "$(M4_BONDING_SECTION)"

# the placed netlist against the level's RTL, in which every gate is written
muslin4_lp-equiv:
	$(PYTHON) tools/equiv.py --netlist $(M4LP_FLOW_DIR)/8_placed.v --out $(M4LP_DIR)/equiv_placed $(M4LP_RTL)

muslin4_lp-early:
	signoff run $(M4LP_SIGNOFF_CONFIG) --early $(M4LP_FLOW_DIR)/8_placed.def --out $(M4LP_DIR)/early

# the own checks with the level's expectations, in the level's copy on the level's files
M4LP_CHECK_FILES = CHECK_NETLIST=$(abspath $(M4LP_FINAL)/muslin_chip.v) CHECK_DB=$(abspath $(M4LP_FINAL)/muslin_chip.def) \
  CHECK_CHAINS=$(abspath $(M4LP_FLOW_DIR)/scan_chains.txt) CHECK_SPEF=$(abspath $(M4LP_FLOW_DIR)/12_eco.spef) \
  CHECK_FILLED_DEF=$(abspath $(M4LP_FINAL)/muslin_chip_filled.def) CHECK_FILL_DIR=$(abspath $(M4LP_DIR)/gds)
M4LP_CHECKS = $(MAKE) --no-print-directory -C $(M4LP_SRC) BUILD=$(abspath $(M4LP_DIR)) $(M4LP_CHECK_FILES)
M4LP_SRC_READY = test -f $(M4LP_SRC)/applied || { echo "$(M4LP_SRC) holds no patched copy: make muslin4_lp-src"; exit 1; }

muslin4_lp-own-checks:
	@$(M4LP_SRC_READY)
	$(M4LP_CHECKS) own-checks

muslin4_lp-check-%:
	@$(M4LP_SRC_READY)
	$(M4LP_CHECKS) check-$*

muslin4_lp-tones:
	@$(M4LP_SRC_READY)
	$(M4LP_CHECKS) ci-tones

# the level to GDS and hand-off views, the whole sign-off run with the release bars, the own
# checks and the hand-off comparison
signoff-muslin4_lp: muslin4_lp-handoff
	signoff run $(M4LP_SIGNOFF_CONFIG) --release
	$(MAKE) --no-print-directory muslin4_lp-own-checks
	$(MAKE) --no-print-directory muslin4_lp-handoff-compare-views

signoff-muslin4_lp-record: muslin4_lp-handoff
	signoff run $(M4LP_SIGNOFF_CONFIG) --record

muslin4_lp-spare-map:
	python3 flow/spare_map.py --def $(M4LP_FINAL)/muslin_chip.def --out doc/spare_cells_muslin4_lp.csv \
	  --target "make muslin4_lp-spare-map"

# the revision on release 2.0's board: its hand-off LEF and its final DEF's pad ring and pins against
# release 2.0's, then its timing at the pins against release 2.0's views, into the integration notes
M4LP_HANDOFF := $(M4LP_DIR)/handoff
.PHONY: muslin4_lp-board-check muslin4_lp-scan-chain-table
muslin4_lp-board-check:
	python3 flow/board_compare.py --lef $(M4LP_HANDOFF)/muslin_chip.lef --against-lef $(M4_HANDOFF)/muslin_chip.lef \
	  --def $(M4LP_FINAL)/muslin_chip.def --against-def $(M4_FINAL)/muslin_chip.def

muslin4_lp-pin-timing-table:
	python3 flow/pin_timing_table.py --doc doc/integration.rst --section "Muslin-PRP4 power revision pin timing" \
	  --slow-lib $(M4LP_HANDOFF)/muslin_chip_slow_1p08V_125C.lib --fast-lib $(M4LP_HANDOFF)/muslin_chip_fast_1p32V_m40C.lib \
	  --slow-flat $(M4LP_HANDOFF)/compare/slow_1p08V_125C/flat_signed_off.tsv \
	  --fast-flat $(M4LP_HANDOFF)/compare/fast_1p32V_m40C/flat_signed_off.tsv \
	  --against-slow-lib $(M4_HANDOFF)/muslin_chip_slow_1p08V_125C.lib \
	  --against-fast-lib $(M4_HANDOFF)/muslin_chip_fast_1p32V_m40C.lib

muslin4_lp-scan-chain-table:
	python3 flow/scan_chain_table.py --chains $(M4LP_FLOW_DIR)/scan_chains.txt --doc doc/integration.rst \
	  --section "Muslin-PRP4 power revision scan chains"

# sign-off's power in the workload's window on release 2.0's layout L23, the baseline of every
# candidate layout, and the split of the level's last sign-off run against it
M4LP_POWER_BASELINE := $(M4LP_DIR)/power_baseline
M4LP_POWER_RUN ?= $(BUILD)/signoff/muslin4_lp
M4LP_POWER_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
M4LP_POWER_SPLIT = python3 -B scripts/power_split.py $(addprefix --liberty ,$(M4LP_POWER_LIBERTY))

.PHONY: muslin4_lp-power-baseline muslin4_lp-power-split

muslin4_lp-power-baseline: $(M4LP_SRC)/applied
	signoff run $(M4LP_SIGNOFF_CONFIG) -D build=$(M4_DIR) --only power --out $(M4LP_POWER_BASELINE)/signoff
	$(M4LP_POWER_SPLIT) $(M4LP_POWER_BASELINE)/signoff --name L23 --tsv $(M4LP_POWER_BASELINE)/split.tsv \
	  > $(M4LP_POWER_BASELINE)/split.txt || { rm -f $(M4LP_POWER_BASELINE)/split.txt; exit 1; }
	cat $(M4LP_POWER_BASELINE)/split.txt

muslin4_lp-power-split:
	$(M4LP_POWER_SPLIT) $(M4LP_POWER_RUN) --name muslin4_lp --against $(M4LP_POWER_BASELINE)/signoff --against-name L23 \
	  --tsv $(M4LP_DIR)/power_split.tsv > $(M4LP_DIR)/power_split.txt || { rm -f $(M4LP_DIR)/power_split.txt; exit 1; }
	cat $(M4LP_DIR)/power_split.txt

# the filled insertion check on release 2.0's layout
M4LP_L23_FILES = CHECK_DB=$(abspath $(M4_FINAL)/muslin_chip.def) CHECK_SPEF=$(abspath $(M4_FLOW_DIR)/12_eco.spef) \
  CHECK_FILLED_DEF=$(abspath $(M4_FINAL)/muslin_chip_filled.def) CHECK_FILL_DIR=$(abspath $(M4_DIR)/gds)

.PHONY: muslin4_lp-l23-insertion
muslin4_lp-l23-insertion: $(M4LP_SRC)/applied
	$(MAKE) --no-print-directory -C $(M4LP_SRC) BUILD=$(abspath $(M4LP_DIR)/l23_checks) $(M4LP_L23_FILES) check-insertion

# continuous integration: the level's copy, its bench with coverage and mutants, the flow through
# placement with its checks in every mode, the equivalence of the placed netlist, the early
# sign-off and the floorplan check, beside the released chips' steps
M4LP_CI_STEPS := ci-m4lp-src ci-m4lp-bench ci-m4lp-layout ci-m4lp-equiv ci-m4lp-early ci-m4lp-floorplan
.PHONY: $(M4LP_CI_STEPS)
ci-steps: $(M4LP_CI_STEPS)

ci-m4lp-src:
	$(call ci_step,m4lp-src,the power revision's patched copy)

CI_COMMAND_m4lp-src = $(MAKE) --no-print-directory muslin4_lp-src $(M4LP_PAD_RING)

ci-m4lp-bench: ci-m4lp-src
	$(call ci_step,m4lp-bench,the power revision's sign-off checks $(SIGNOFF_CI_CHECKS))

CI_COMMAND_m4lp-bench = signoff run $(M4LP_SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(CI_DIR)/m4lp_signoff \
  | tee $(CI_DIR)/m4lp_bench.out && $(call signoff_passed,$(CI_DIR)/m4lp_bench.out)

ci-m4lp-layout: ci-m4lp-src
	$(call ci_step,m4lp-layout,the power revision's flow through placement and its checks in every mode)

CI_COMMAND_m4lp-layout = $(MAKE) --no-print-directory muslin4_lp-place \
  && for sdc in $(MODE_SDCS); do \
       FLOW_DIR=$(M4LP_FLOW_DIR) FLOW_SDC=$$sdc FLOW_CHIP_SETTINGS=$(M4LP_SETTINGS) $(PNR) flow/ci_checks.tcl > $(CI_DIR)/m4lp_layout_$$(basename $$sdc .sdc).log 2>&1; \
       status=$$?; grep '^check:' $(CI_DIR)/m4lp_layout_$$(basename $$sdc .sdc).log; \
       [ $$status -eq 0 ] || exit 1; \
     done

ci-m4lp-equiv: ci-m4lp-layout
	$(call ci_step,m4lp-equiv,equivalence of the power revision's placed netlist to its RTL)

CI_COMMAND_m4lp-equiv = $(PYTHON) tools/equiv.py --netlist $(M4LP_FLOW_DIR)/8_placed.v --out $(CI_DIR)/m4lp_equiv $(M4LP_RTL)

ci-m4lp-early: ci-m4lp-layout
	$(call ci_step,m4lp-early,sign-off constraints and taps on the power revision's placed DEF)

CI_COMMAND_m4lp-early = signoff run $(M4LP_SIGNOFF_CONFIG) --early $(M4LP_FLOW_DIR)/8_placed.def --out $(CI_DIR)/m4lp_early \
  | tee $(CI_DIR)/m4lp_early.out && $(call signoff_passed,$(CI_DIR)/m4lp_early.out)

ci-m4lp-floorplan: ci-m4lp-layout
	$(call ci_step,m4lp-floorplan,the power revision's placed design against its floorplan and scan targets)

CI_COMMAND_m4lp-floorplan = $(MAKE) --no-print-directory muslin4_lp-check-floorplan
