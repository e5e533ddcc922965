# continuous integration, step by step in this order

CI_DIR := $(BUILD)/ci
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/muslin.toml
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TONES_BENCH := tests/tones_tb.sv
BENCH_HELPERS := $(filter-out tb/muslin_tb.sv,$(sort $(wildcard tb/*.sv)))
CELL_MODELS := $(addprefix -v $(KIT_VERILOG)/,sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CI_STEPS := ci-bench ci-layout ci-equiv ci-early ci-floorplan ci-model ci-tones

CI_JOBS ?= 4

.PHONY: check ci-steps $(CI_STEPS)

# the steps side by side, each chip's in its own build folder
check:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt
	@$(MAKE) --no-print-directory -j$(CI_JOBS) ci-steps
	@echo "ci: all steps passed"
	@cat $(CI_DIR)/times.txt

ci-steps: $(CI_STEPS)

# each step writes build/ci/STEP.log and prints its time, and a failure stops make
define ci_step
	@mkdir -p $(CI_DIR)
	@echo "ci: $(1): $(2)"
	@start=$$(date +%s); \
	if ( $(CI_COMMAND_$(1)) ) > $(CI_DIR)/$(1).log 2>&1; then \
	  took=$$(( $$(date +%s) - start )); \
	  printf "%-10s %5d s  passed\n" $(1) $$took >> $(CI_DIR)/times.txt; \
	  echo "ci: $(1) passed in $$took s"; \
	else \
	  took=$$(( $$(date +%s) - start )); \
	  printf "%-10s %5d s  FAILED\n" $(1) $$took >> $(CI_DIR)/times.txt; \
	  tail -n 40 $(CI_DIR)/$(1).log; \
	  echo "ci: $(1) FAILED after $$took s, see $(CI_DIR)/$(1).log"; \
	  exit 1; \
	fi
endef

# the last line of a sign-off run is its verdict, and PARTIAL is the best that a run of some checks can give
signoff_passed = tail -n 1 $(1) | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'

ci-bench:
	$(call ci_step,bench,sign-off checks $(SIGNOFF_CI_CHECKS))

CI_COMMAND_bench = signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(CI_DIR)/signoff \
  | tee $(CI_DIR)/bench.out && $(call signoff_passed,$(CI_DIR)/bench.out)

# the flow through placement, then the placed design in every mode
ci-layout:
	$(call ci_step,layout,flow through placement and its checks in every mode)

CI_COMMAND_layout = $(MAKE) --no-print-directory place \
  && for sdc in $(MODE_SDCS); do \
       FLOW_SDC=$$sdc $(PNR) flow/ci_checks.tcl > $(CI_DIR)/layout_$$(basename $$sdc .sdc).log 2>&1; \
       status=$$?; grep '^check:' $(CI_DIR)/layout_$$(basename $$sdc .sdc).log; \
       [ $$status -eq 0 ] || exit 1; \
     done

ci-equiv: ci-layout
	$(call ci_step,equiv,equivalence of the placed netlist to the RTL)

CI_COMMAND_equiv = $(PYTHON) tools/equiv.py --netlist $(FLOW_DIR)/8_placed.v --out $(CI_DIR)/equiv $(RTL)

ci-early: ci-layout
	$(call ci_step,early,sign-off constraints and taps on the placed DEF)

CI_COMMAND_early = signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/8_placed.def --out $(CI_DIR)/early \
  | tee $(CI_DIR)/early.out && $(call signoff_passed,$(CI_DIR)/early.out)

ci-floorplan: ci-layout
	$(call ci_step,floorplan,placed design against the floorplan and scan targets)

CI_COMMAND_floorplan = $(MAKE) --no-print-directory check-floorplan

ci-model:
	$(call ci_step,model,reference model self-test)

CI_COMMAND_model = $(PYTHON) -m model.test_model

# the core at the other tone counts, one point line each, as many as tests/cases holds
TONE_COUNTS := $(sort $(patsubst tests/cases/tones%_info.hex,%,$(wildcard tests/cases/tones*_info.hex)))

ci-tones:
	$(call ci_step,tones,testbench at NUM_TONES $(or $(TONE_COUNTS),of no case))

CI_COMMAND_tones = [ $(words $(TONE_COUNTS)) -ge 2 ] || { echo "cases for two tone counts expected in tests/cases"; exit 1; }; \
  for tones in $(TONE_COUNTS); do \
    $(SIM) -G NUM_TONES=$$tones --top tones_tb --seed 1 $(RTL) $(BENCH_HELPERS) $(TONES_BENCH) $(CELL_MODELS) \
      > $(CI_DIR)/tones_$$tones.log 2>&1; \
    status=$$?; grep -E 'NUM_TONES|BENCH (PASS|FAIL)' $(CI_DIR)/tones_$$tones.log; \
    [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CI_DIR)/tones_$$tones.log \
      && ! grep -q 'BENCH FAIL' $(CI_DIR)/tones_$$tones.log || exit 1; \
  done
