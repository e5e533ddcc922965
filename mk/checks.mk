# the final netlist and database, unless the command line names others
FINAL_DIR ?= $(FLOW_DIR)/final
CHECK_NETLIST ?= $(FINAL_DIR)/muslin_chip.v
CHECK_DB ?= $(FINAL_DIR)/muslin_chip.def
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
# the final database's extraction, made by the flow with sign-off's rules after the bond pads
# are taken out; the DEF alone would count each bond pad's metal as wire of its port net
CHECK_SPEF ?= $(FLOW_DIR)/12_eco.spef
# the filled layout and the fill's shapes, which sign-off's extraction leaves out
CHECK_FILLED_DEF ?= $(FINAL_DIR)/muslin_chip_filled.def
CHECK_FILL_DIR ?= $(BUILD)/gds
CHECK_THREADS ?= 4
CHECKS_DIR := $(BUILD)/checks
ACTIVITY_DIR := $(CHECKS_DIR)/activity

OWN_CHECKS := scan xreset insertion idle_power ir_125 decap spares utilization bist_netlist fill_coupling
CHECK_TARGETS := $(addprefix check-,$(OWN_CHECKS))

.PHONY: own-checks $(CHECK_TARGETS)

$(CHECK_TARGETS): THREADS := $(CHECK_THREADS)
$(CHECK_TARGETS): export SIM_THREADS := $(CHECK_THREADS)
$(CHECK_TARGETS): export NETLIST_SIM := $(NETLIST_SIM)
$(CHECK_TARGETS): export CHECK_SPEF := $(CHECK_SPEF)

# the result line of each check is kept for the summary
define check_result
  status=$$?; mkdir -p $(CHECKS_DIR); \
  grep "^CHECK $(1) " $(CHECKS_DIR)/$(1).log > $(CHECKS_DIR)/$(1).result \
    || echo "CHECK $(1) FAIL - no result line" | tee $(CHECKS_DIR)/$(1).result; \
  if grep -q "^CHECK $(1) PASS " $(CHECKS_DIR)/$(1).result && [ $$status -eq 0 ]; then true; else false; fi
endef

# simulations of the netlist
check-scan:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --work $(CHECKS_DIR)/scan | tee $(CHECKS_DIR)/scan.log; $(call check_result,scan)

check-xreset:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_xreset.py --netlist $(CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/xreset | tee $(CHECKS_DIR)/xreset.log; $(call check_result,xreset)

# memory BIST: a clean run, a run with stuck cells in table 4 and buffer bank 1, and a clean run after it
check-bist_netlist:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_bist_netlist.py --netlist $(CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/bist_netlist | tee $(CHECKS_DIR)/bist_netlist.log; $(call check_result,bist_netlist)

.PHONY: bist-netlist
bist-netlist: check-bist_netlist

# power from the testbench's activity on the netlist, analysed on the layout
check-idle_power:
	@mkdir -p $(CHECKS_DIR)
	@PNR="$(PNR)" python3 scripts/check_idle_power.py --netlist $(CHECK_NETLIST) --db $(CHECK_DB) \
	  --activity $(ACTIVITY_DIR) --work $(CHECKS_DIR)/idle_power | tee $(CHECKS_DIR)/idle_power.log; \
	  $(call check_result,idle_power)

check-ir_125:
	@mkdir -p $(CHECKS_DIR)
	@PNR="$(PNR)" python3 scripts/check_ir_125.py --netlist $(CHECK_NETLIST) --db $(CHECK_DB) \
	  --activity $(ACTIVITY_DIR) --work $(CHECKS_DIR)/ir_125 | tee $(CHECKS_DIR)/ir_125.log; \
	  $(call check_result,ir_125)

# timing with the fill's capacitance, by OpenROAD as sign-off times, so that the figures without
# fill equal sign-off's
FILL_TIMER ?= openroad -no_splash -threads 1 -exit
check-fill_coupling:
	@mkdir -p $(CHECKS_DIR)
	@FILL_TIMER="$(FILL_TIMER)" python3 scripts/fill_coupling.py --def $(CHECK_FILLED_DEF) \
	  --fill-script flow/fill_chip.py --fill-log $(CHECK_FILL_DIR)/fill.log \
	  --fill-gds $(CHECK_FILL_DIR)/fill_metal.gds $(CHECK_FILL_DIR)/fill_feol.gds \
	  --work $(CHECKS_DIR)/fill_coupling --threads $(CHECK_THREADS) | tee $(CHECKS_DIR)/fill_coupling.log; \
	  $(call check_result,fill_coupling)

# layout figures
define layout_check
check-$(1):
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$$(CHECK_DB) $$(PNR) scripts/check_$(1).tcl > $(CHECKS_DIR)/$(1).log 2>&1; \
	  status=$$$$?; grep -E "^($(1): |CHECK |Error)" $(CHECKS_DIR)/$(1).log; (exit $$$$status); \
	  $$(call check_result,$(1))
endef

$(foreach check,insertion decap spares utilization,$(eval $(call layout_check,$(check))))

# every own check, then a summary
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	  echo "$$check $$(( $$(date +%s) - start )) s" > $(CHECKS_DIR)/$$check.time; \
	done; \
	echo "own checks on $(CHECK_NETLIST) and $(CHECK_DB):"; \
	for check in $(OWN_CHECKS); do \
	  printf "%-50s %s\n" "$$(cat $(CHECKS_DIR)/$$check.result)" "$$(cat $(CHECKS_DIR)/$$check.time)"; \
	done; \
	exit $$status
