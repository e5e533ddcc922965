# Muslin-PRP4, the four-tone chip with ten SRAMs, made from the same sources as a second chip.
# Its RTL, testbench and own checks are release 1.1's, patched to four tones in a copy under
# build/muslin4/src, and its flow runs the project's stages with its own outline and pad ring.
# Every result lies under build/muslin4, so that building it leaves releases 1.0 and 1.1 as they were.

M4_DIR := $(BUILD)/muslin4
M4_SRC := $(M4_DIR)/src
M4_FLOW_DIR := $(M4_DIR)/flow
M4_FINAL := $(M4_FLOW_DIR)/final
M4_STAMPS := $(M4_DIR)/stamps
M4_CI_DIR := $(M4_DIR)/ci
M4_PATCHES := $(ECO_PATCHES) $(sort $(wildcard muslin4/*.patch))
M4_OUTLINE := flow/outline_muslin4.tcl
M4_SETTINGS := flow/settings_muslin4.tcl
M4_PAD_RING := $(M4_DIR)/pad_ring.csv
M4_SIGNOFF_CONFIG := signoff/muslin4.toml

.PHONY: muslin4-cases muslin4-src muslin4-synth muslin4-floorplan muslin4-place muslin4-picture muslin4-final muslin4-gds \
  muslin4-handoff muslin4-check-floorplan muslin4-equiv muslin4-early muslin4-own-checks muslin4-check-% \
  muslin4-handoff-compare-views muslin4-read-paths muslin4-tones muslin4-bonding-table muslin4-spare-map signoff-muslin4 signoff-muslin4-record \
  muslin4-pin-timing-table muslin4-scan-chain-table

# the test cases at four tones, from the reference model, committed with it
M4_CASES := tests/cases/muslin4

muslin4-cases:
	python3 -m model.make_cases --tones 4 --out $(M4_CASES) --target muslin4-cases

# the project as committed, with release 1.1's patches and the chip's own
$(M4_STAMPS)/src.sum: $(ECO_COPIED) $(M4_PATCHES)
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M4_SRC)/applied: $(M4_STAMPS)/src.sum
	rm -rf $(M4_SRC)
	mkdir -p $(M4_SRC)
	cp -r --parents $(ECO_COPIED) $(M4_SRC)/
	ln -s $(abspath tests/cases) $(M4_SRC)/tests/cases
	for patch in $(M4_PATCHES); do \
	  patch -p1 -d $(M4_SRC) --no-backup-if-mismatch --reject-file=- < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	ls $(M4_PATCHES) > $@

muslin4-src: $(M4_SRC)/applied

M4_RTL = $(patsubst %,$(M4_SRC)/%,$(RTL))

# the pad ring: every pad keeps its place along its row, scaled to the chip's die
$(M4_PAD_RING): flow/pad_ring_scale.py flow/pad_ring.csv $(M4_OUTLINE)
	@mkdir -p $(@D)
	python3 flow/pad_ring_scale.py --pads flow/pad_ring.csv --outline $(M4_OUTLINE) --out $@

# the project's stages on the chip's copy of the RTL, outline and pad ring
M4_MAKE = $(MAKE) --no-print-directory BUILD=$(M4_DIR) RTL="$(M4_RTL)" OUTLINE=$(M4_OUTLINE) PAD_RING=$(M4_PAD_RING) \
  CHIP_SETTINGS=$(M4_SETTINGS)

muslin4-synth: $(M4_SRC)/applied
	$(M4_MAKE) synth

muslin4-floorplan: $(M4_SRC)/applied $(M4_PAD_RING)
	$(M4_MAKE) floorplan

muslin4-place: $(M4_SRC)/applied $(M4_PAD_RING)
	$(M4_MAKE) place

muslin4-picture: $(M4_SRC)/applied $(M4_PAD_RING)
	$(M4_MAKE) picture

muslin4-final: $(M4_SRC)/applied $(M4_PAD_RING)
	$(M4_MAKE) final

muslin4-gds: $(M4_SRC)/applied $(M4_PAD_RING)
	$(M4_MAKE) gds

muslin4-handoff: $(M4_SRC)/applied $(M4_PAD_RING)
	$(M4_MAKE) handoff

muslin4-handoff-compare-views:
	$(M4_MAKE) handoff-compare-views

# the worst setup path from each SRAM kind's data outputs on the chip's final layout
muslin4-read-paths:
	$(M4_MAKE) read-paths

# the placed design against the floorplan and scan targets, with the chip's outline, pad ring,
# ten SRAMs and bonding table
M4_FLOORPLAN_DEF ?= $(M4_FLOW_DIR)/8_placed.def
M4_BONDING_SECTION := Muslin-PRP4 bonding table
muslin4-check-floorplan: $(M4_PAD_RING)
	python3 flow/check_floorplan.py --def $(M4_FLOORPLAN_DEF) --flow flow --outline $(M4_OUTLINE) --pads $(M4_PAD_RING) \
	  --tones 4 --bonding-section "$(M4_BONDING_SECTION)"

# the chip's bonding table in the integration notes, from its pad ring table
muslin4-bonding-table: $(M4_PAD_RING)
	python3 flow/bonding_table.py --pads $(M4_PAD_RING) --doc doc/integration.rst --section "$(M4_BONDING_SECTION)"

# the chip's timing at its pins in the integration notes, from the hand-off views and the flat timing
# of the hand-off comparison at slow and fast
M4_HANDOFF := $(M4_DIR)/handoff
muslin4-pin-timing-table:
	python3 flow/pin_timing_table.py --doc doc/integration.rst --section "Muslin-PRP4 pin timing" \
	  --slow-lib $(M4_HANDOFF)/muslin_chip_slow_1p08V_125C.lib --fast-lib $(M4_HANDOFF)/muslin_chip_fast_1p32V_m40C.lib \
	  --slow-flat $(M4_HANDOFF)/compare/slow_1p08V_125C/flat_signed_off.tsv \
	  --fast-flat $(M4_HANDOFF)/compare/fast_1p32V_m40C/flat_signed_off.tsv

# the chip's scan chains in the integration notes, as the stitch step wrote them
muslin4-scan-chain-table:
	python3 flow/scan_chain_table.py --chains $(M4_FLOW_DIR)/scan_chains.txt --doc doc/integration.rst \
	  --section "Muslin-PRP4 scan chains"

# the placed netlist against the four-tone RTL
muslin4-equiv:
	$(PYTHON) tools/equiv.py --netlist $(M4_FLOW_DIR)/8_placed.v --out $(M4_DIR)/equiv_placed $(M4_RTL)

# sign-off's constraint and tap checks on the placed DEF
muslin4-early:
	signoff run $(M4_SIGNOFF_CONFIG) --early $(M4_FLOW_DIR)/8_placed.def --out $(M4_DIR)/early

# the own checks with the chip's expectations, run in the patched copy on the chip's files; they
# judge the files as they stand, so that a damaged file is judged and not rebuilt
M4_CHECKS = $(MAKE) --no-print-directory -C $(M4_SRC) BUILD=$(abspath $(M4_DIR)) \
  CHECK_NETLIST=$(abspath $(M4_FINAL)/muslin_chip.v) CHECK_DB=$(abspath $(M4_FINAL)/muslin_chip.def) \
  CHECK_CHAINS=$(abspath $(M4_FLOW_DIR)/scan_chains.txt) CHECK_SPEF=$(abspath $(M4_FLOW_DIR)/12_eco.spef) \
  CHECK_FILLED_DEF=$(abspath $(M4_FINAL)/muslin_chip_filled.def) CHECK_FILL_DIR=$(abspath $(M4_DIR)/gds)
M4_SRC_READY = test -f $(M4_SRC)/applied || { echo "$(M4_SRC) holds no patched copy: make muslin4-src"; exit 1; }

muslin4-own-checks:
	@$(M4_SRC_READY)
	$(M4_CHECKS) own-checks

muslin4-check-%:
	@$(M4_SRC_READY)
	$(M4_CHECKS) check-$*

# the core bench at the other tone counts, on the chip's RTL
muslin4-tones:
	@$(M4_SRC_READY)
	$(M4_CHECKS) ci-tones

# the chip from the committed files to GDS and its hand-off views, the whole sign-off run with the
# release bars, which compare the figures with runs/signoff.csv, the own checks and the hand-off
# comparison
signoff-muslin4: muslin4-handoff
	signoff run $(M4_SIGNOFF_CONFIG) --release
	$(MAKE) --no-print-directory muslin4-own-checks
	$(MAKE) --no-print-directory muslin4-handoff-compare-views

# a run that renews the chip's rows of runs/signoff.csv, after a change that moves the figures
signoff-muslin4-record: muslin4-handoff
	signoff run $(M4_SIGNOFF_CONFIG) --record

# continuous integration: the patched copy once, then the bench, the flow through placement with
# its checks in every mode, the equivalence of the placed netlist, the early sign-off and the
# floorplan check, beside release 1.x's steps
M4_CI_STEPS := ci-m4-src ci-m4-bench ci-m4-layout ci-m4-equiv ci-m4-early ci-m4-floorplan
.PHONY: $(M4_CI_STEPS)
ci-steps: $(M4_CI_STEPS)

ci-m4-src:
	$(call ci_step,m4-src,Muslin-PRP4's patched copy)

CI_COMMAND_m4-src = $(MAKE) --no-print-directory muslin4-src $(M4_PAD_RING)

ci-m4-bench: ci-m4-src
	$(call ci_step,m4-bench,Muslin-PRP4 sign-off checks $(SIGNOFF_CI_CHECKS))

CI_COMMAND_m4-bench = signoff run $(M4_SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(CI_DIR)/m4_signoff \
  | tee $(CI_DIR)/m4_bench.out && $(call signoff_passed,$(CI_DIR)/m4_bench.out)

ci-m4-layout: ci-m4-src
	$(call ci_step,m4-layout,Muslin-PRP4's flow through placement and its checks in every mode)

CI_COMMAND_m4-layout = $(MAKE) --no-print-directory muslin4-place \
  && for sdc in $(MODE_SDCS); do \
       FLOW_DIR=$(M4_FLOW_DIR) FLOW_SDC=$$sdc FLOW_CHIP_SETTINGS=$(M4_SETTINGS) $(PNR) flow/ci_checks.tcl > $(CI_DIR)/m4_layout_$$(basename $$sdc .sdc).log 2>&1; \
       status=$$?; grep '^check:' $(CI_DIR)/m4_layout_$$(basename $$sdc .sdc).log; \
       [ $$status -eq 0 ] || exit 1; \
     done

ci-m4-equiv: ci-m4-layout
	$(call ci_step,m4-equiv,equivalence of Muslin-PRP4's placed netlist to its RTL)

CI_COMMAND_m4-equiv = $(PYTHON) tools/equiv.py --netlist $(M4_FLOW_DIR)/8_placed.v --out $(CI_DIR)/m4_equiv $(M4_RTL)

ci-m4-early: ci-m4-layout
	$(call ci_step,m4-early,sign-off constraints and taps on Muslin-PRP4's placed DEF)

CI_COMMAND_m4-early = signoff run $(M4_SIGNOFF_CONFIG) --early $(M4_FLOW_DIR)/8_placed.def --out $(CI_DIR)/m4_early \
  | tee $(CI_DIR)/m4_early.out && $(call signoff_passed,$(CI_DIR)/m4_early.out)

ci-m4-floorplan: ci-m4-layout
	$(call ci_step,m4-floorplan,Muslin-PRP4's placed design against its floorplan and scan targets)

CI_COMMAND_m4-floorplan = $(MAKE) --no-print-directory muslin4-check-floorplan

# the spare-cell map of the chip's final layout
muslin4-spare-map:
	python3 flow/spare_map.py --def $(M4_FINAL)/muslin_chip.def --out doc/spare_cells_muslin4.csv \
	  --target "make muslin4-spare-map"
