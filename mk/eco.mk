# Release 1.1: revision 0x02 as a metal-only ECO on the routed database of release 1.0.
# Release 1.0's sources stay as they are. The RTL, testbench and own-check changes are patches in
# eco/, applied to a copy of the project under build/eco/src, and every ECO result has its own
# folder, so that building release 1.1 leaves release 1.0's build as it was.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_DIR)/final
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(FLOW_DIR)/final
ECO_SIGNOFF_CONFIG := signoff/muslin_eco.toml
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco-src eco-synth eco-plan eco-route eco-gds eco-handoff eco-own-checks eco-handoff-compare \
  eco-handoff-compare-views eco-tones eco-equiv eco-resynth eco-xor eco-xor-views eco-picture eco-spare-map release-hashes signoff-eco signoff-eco-record ci-eco

# the project as committed, with the patches applied
ECO_COPIED := Makefile design.json $(wildcard mk/*.mk tools/* flow/* scripts/* constraints/* signoff/* \
  rtl/*.sv tb/*.sv tests/*.sv tests/faults/* model/*.py)
$(ECO_STAMPS)/src.sum: $(ECO_COPIED) $(ECO_PATCHES)
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	ln -s $(abspath tests/cases) $(ECO_SRC)/tests/cases
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --reject-file=- < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	ls $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied

ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(RTL))

# Release 1.0's synthesized netlist with the ECO's functions as new cells, on nets found by function
# as in the final netlist. Sign-off proves the layout against it, and the equivalence checker
# proves it against the patched RTL. A new synthesis of the patched RTL differs from release 1.0's
# across the whole chip, so that sign-off's netlist proof left mixer registers undecided.
$(ECO_DIR)/synth/eco_nets.tcl: flow/eco_find.py $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 flow/eco_find.py --netlist $(SYNTH_NETLIST) --liberty $(ECO_LIBERTY) --out $@ \
	  > $(@D)/find.log 2>&1 || { cat $(@D)/find.log; exit 1; }

$(ECO_DIR)/synth/muslin_chip.v: flow/eco_netlist.py flow/eco_functions.tcl $(ECO_DIR)/synth/eco_nets.tcl $(SYNTH_NETLIST)
	python3 flow/eco_netlist.py --netlist $(SYNTH_NETLIST) --functions flow/eco_functions.tcl \
	  --nets $(ECO_DIR)/synth/eco_nets.tcl --out $@ > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }

eco-synth: $(ECO_DIR)/synth/muslin_chip.v

# a new synthesis of the patched RTL, kept for comparison
$(ECO_DIR)/resynth/muslin_chip.v: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	$(SYNTH) $(@D) $(ECO_SRC)/$(SDC) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

eco-resynth: $(ECO_DIR)/resynth/muslin_chip.v

# the ECO stages: the nets to join, found by function in release 1.0's final netlist; the spares
# chosen by distance and timed at placement; the plan applied and routed
ECO_ENV = ECO_DIR=$(ECO_FLOW) ECO_FINAL_DIR=$(ECO_FINAL)

$(ECO_FLOW)/eco_nets.tcl: flow/eco_find.py $(ECO_BASE)/muslin_chip.v
	@mkdir -p $(@D)
	python3 flow/eco_find.py --netlist $(ECO_BASE)/muslin_chip.v --liberty $(ECO_LIBERTY) --out $@ \
	  > $(ECO_FLOW)/find.log 2>&1 || { cat $(ECO_FLOW)/find.log; exit 1; }

$(ECO_FLOW)/eco_plan.tcl $(ECO_FLOW)/13_eco_plan.odb &: flow/eco_plan.tcl flow/eco_apply.tcl flow/eco_functions.tcl flow/settings.tcl \
    $(ECO_FLOW)/eco_nets.tcl $(ECO_BASE)/muslin_chip.odb $(MODE_SDCS)
	$(ECO_ENV) $(PNR) flow/eco_plan.tcl > $(ECO_FLOW)/plan.log 2>&1 && ! grep -q "^Error: " $(ECO_FLOW)/plan.log \
	  || { tail -20 $(ECO_FLOW)/plan.log; rm -f $(ECO_FLOW)/13_eco_plan.odb; exit 1; }
	@grep -E "^eco: (\S+ +(inv|nand2|nor2|mux2|aoi21|flop) |ECO at|release 1.0 at)" $(ECO_FLOW)/plan.log

eco-plan: $(ECO_FLOW)/13_eco_plan.odb

$(ECO_FINAL)/muslin_chip.odb $(ECO_FINAL)/muslin_chip.def $(ECO_FINAL)/muslin_chip.v $(ECO_FLOW)/14_eco.spef &: \
    flow/eco_route.tcl flow/eco_apply.tcl flow/settings.tcl $(ECO_FLOW)/eco_plan.tcl $(ECO_BASE)/muslin_chip.odb $(MODE_SDCS)
	@mkdir -p $(ECO_FINAL)
	$(ECO_ENV) $(PNR) flow/eco_route.tcl > $(ECO_FLOW)/route.log 2>&1 && ! grep -q "^Error: " $(ECO_FLOW)/route.log \
	  || { tail -20 $(ECO_FLOW)/route.log; rm -f $(ECO_FINAL)/muslin_chip.odb; exit 1; }
	@grep -E "^eco: ([0-9]+ nets|detailed routing|(func|shift|bist)_(slow|fast) |[0-9]+ standard)" $(ECO_FLOW)/route.log

eco-route: $(ECO_FINAL)/muslin_chip.def

# the patched synthesized netlist and the ECO netlist against the patched RTL, as the continuous
# integration proves the placed netlist of release 1.0
eco-equiv: $(ECO_DIR)/synth/muslin_chip.v $(ECO_FINAL)/muslin_chip.v
	@$(ECO_SRC_READY)
	$(PYTHON) tools/equiv.py --netlist $(ECO_DIR)/synth/muslin_chip.v --out $(ECO_DIR)/equiv_synth $(ECO_RTL)
	$(PYTHON) tools/equiv.py --netlist $(ECO_FINAL)/muslin_chip.v --out $(ECO_DIR)/equiv_final $(ECO_RTL)

# Release 1.0's fill, seal ring, GDS and hand-off steps, pointed at the ECO's folders. Make is
# told not to remake release 1.0's last stage, whose files the ECO's final views stand in for.
ECO_VIEWS = $(MAKE) --no-print-directory -o $(FLOW_DIR)/12_eco.odb FINAL_DIR=$(ECO_FINAL) GDS_DIR=$(ECO_DIR)/gds \
  STAMPS=$(ECO_STAMPS) HANDOFF_DIR=$(ECO_DIR)/handoff

eco-gds: $(ECO_FINAL)/muslin_chip.def
	$(ECO_VIEWS) gds

eco-handoff: eco-gds
	$(ECO_VIEWS) handoff

eco-handoff-compare: eco-handoff
	$(ECO_VIEWS) handoff-compare-views

eco-handoff-compare-views:
	$(ECO_VIEWS) handoff-compare-views

# the own checks with release 1.1's expectations, run in the patched copy on the ECO's files
ECO_CHECKS = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_DIR)) \
  CHECK_NETLIST=$(abspath $(ECO_FINAL)/muslin_chip.v) CHECK_DB=$(abspath $(ECO_FINAL)/muslin_chip.def) \
  CHECK_CHAINS=$(abspath $(FLOW_DIR)/scan_chains.txt) CHECK_SPEF=$(abspath $(ECO_FLOW)/14_eco.spef) \
  CHECK_FILLED_DEF=$(abspath $(ECO_FINAL)/muslin_chip_filled.def) CHECK_FILL_DIR=$(abspath $(ECO_DIR)/gds)

# they judge the files as they stand, so that a damaged file is judged and not rebuilt
ECO_SRC_READY = test -f $(ECO_SRC)/applied || { echo "$(ECO_SRC) holds no patched copy: make eco-src"; exit 1; }

eco-own-checks:
	@$(ECO_SRC_READY)
	$(ECO_CHECKS) own-checks

eco-check-%:
	@$(ECO_SRC_READY)
	$(ECO_CHECKS) check-$*

# the core bench at the other tone counts, on the patched RTL
eco-tones:
	@$(ECO_SRC_READY)
	$(ECO_CHECKS) ci-tones

# layers of the two releases' GDS that differ, which only metal and vias up to Metal5 may do; the
# comparison reads the GDS as they stand, so that a damaged one is judged and not rebuilt
eco-xor: eco-gds
	$(MAKE) --no-print-directory eco-xor-views

eco-xor-views:
	$(GDS_PYTHON) flow/gds_xor.py $(FINAL_DIR)/muslin_chip.gds $(ECO_FINAL)/muslin_chip.gds \
	  --layers $(PLATFORM_DIR)/sg13g2.lyp --threads $(GDS_THREADS) --table $(ECO_DIR)/gds_xor.csv \
	  > $(ECO_DIR)/gds_xor.log 2>&1; status=$$?; cat $(ECO_DIR)/gds_xor.log; exit $$status

# the wires that the ECO changed, over the TopMetal1 grid of the region that holds them
eco-picture: eco-gds
	@mkdir -p $(ECO_DIR)/picture
	$(GDS_PYTHON) flow/gds_xor.py $(FINAL_DIR)/muslin_chip.gds $(ECO_FINAL)/muslin_chip.gds --threads $(GDS_THREADS) \
	  --table $(ECO_DIR)/picture/gds_xor.csv --markers $(ECO_DIR)/picture/changes.gds > $(ECO_DIR)/picture/gds_xor.log 2>&1
	$(GDS_PYTHON) flow/eco_picture.py --gds $(ECO_FINAL)/muslin_chip.gds --changes $(ECO_DIR)/picture/changes.gds \
	  --out $(ECO_DIR)/picture/eco_wires.png

# the spare-cell map of release 1.1, with the spares that the ECO used
eco-spare-map: $(ECO_FINAL)/muslin_chip.def
	python3 flow/spare_map.py --def $(ECO_FINAL)/muslin_chip.def --out doc/spare_cells_1.1.csv --mark-used \
	  --target "make eco-spare-map"

# release 1.0's final, filled and GDS files, its fill and its stamps, hashed before and after
# release 1.1 is built
RELEASE_FILES = $(addprefix $(FLOW_DIR)/final/muslin_chip,.def .v .odb _filled.def _filled.odb .gds) \
  $(addprefix $(BUILD)/gds/,design.gds seal.gds fill_metal.gds fill_feol.gds fill_metal.tcl) $(sort $(wildcard $(BUILD)/stamps/*.sum))
release-hashes:
	@sha256sum $(RELEASE_FILES)

# release 1.1 from the committed files: release 1.0's layout and GDS, the ECO, its fill, GDS and
# hand-off views, the sign-off run with the release bars, the own checks and the hand-off
# comparison, and the layer comparison of the two GDS
ECO_SIGNOFF_BUILD = gds && $(MAKE) --no-print-directory release-hashes > $(ECO_DIR)/release_before.sha256 \
  && $(MAKE) --no-print-directory eco-src eco-synth eco-handoff \
  && $(MAKE) --no-print-directory release-hashes > $(ECO_DIR)/release_after.sha256 \
  && diff $(ECO_DIR)/release_before.sha256 $(ECO_DIR)/release_after.sha256 \
  && echo "release 1.0's final, filled and GDS files are unchanged by the 1.1 build"

signoff-eco:
	@mkdir -p $(ECO_DIR)
	$(MAKE) --no-print-directory $(ECO_SIGNOFF_BUILD)
	signoff run $(ECO_SIGNOFF_CONFIG) --release
	$(MAKE) --no-print-directory eco-own-checks
	$(MAKE) --no-print-directory eco-handoff-compare
	$(MAKE) --no-print-directory eco-equiv
	$(MAKE) --no-print-directory eco-xor

# a run that renews release 1.1's rows of runs/signoff.csv
signoff-eco-record:
	@mkdir -p $(ECO_DIR)
	$(MAKE) --no-print-directory $(ECO_SIGNOFF_BUILD)
	signoff run $(ECO_SIGNOFF_CONFIG) --record

# continuous integration: the patches still apply, and the patched testbench passes on the
# patched RTL
ci-steps: ci-eco

ci-eco:
	$(call ci_step,eco,patches of release 1.1 and the patched testbench)

CI_COMMAND_eco = $(MAKE) --no-print-directory eco-src \
  && signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco_signoff \
  | tee $(CI_DIR)/eco.out && $(call signoff_passed,$(CI_DIR)/eco.out)
